#!/usr/bin/env bash
# Pack the upgrade image as the primary and the shipping image as the golden fallback into one
# SPI flash image. usage: flow/multiboot.sh SHIPPING.config UPGRADE.config OUTDIR
set -euo pipefail
shipping_config=$1
upgrade_config=$2
out=$3
mkdir -p "$out"

# uncompressed bitstreams of both images
ecppack "$shipping_config" "$out/shipping.bit"
ecppack "$upgrade_config" "$out/upgrade.bit"

# primary at 0, golden at 4 MB of a 128 Mbit flash. ecpmulti 1.4 stops with std::out_of_range
# when it is given a single input, so the shipping image is also the second input at 8 MB
# (ecpmulti wants the golden address below the other addresses).
ecpmulti --flashsize 128 \
    --input "$out/upgrade.bit" --input "$out/shipping.bit" --address 0x800000 \
    --golden "$out/shipping.bit" --goldenaddr 0x400000 \
    --output "$out/flash.bin"
test -s "$out/flash.bin"
echo "multiboot.sh: wrote $out/flash.bin ($(stat -c %s "$out/flash.bin") bytes)"
