#!/usr/bin/env bash
# Pack the upgrade image as the primary and the shipping image as the golden fallback into one
# SPI flash image. usage: flow/multiboot.sh SHIPPING_RUN UPGRADE_RUN OUTDIR (seed folders of seeds.sh)
set -euo pipefail
shipping_run=$1
upgrade_run=$2
out=$3
mkdir -p "$out"

# Take each image's routed seed only when its own summary meets every clock, the hand-off bound
# and hold. A seed is never routed again here, so a miss stops the flash image.
passed=0
failed=0
for run in "$shipping_run" "$upgrade_run"; do
    summary=$run/summary.md
    verdict=$(tail -n 1 "$summary" 2>/dev/null || true)
    if [ ! -f "$run/pnr.stamp" ] || [ ! -f "$run/krump.config" ]; then
        echo "multiboot.sh: $run has no finished place and route (pnr.stamp, krump.config)"
        failed=$((failed + 1))
    elif [[ ! "$verdict" =~ ^[0-9]+\ passed,\ 0\ failed$ ]] || grep -q "| FAIL |" "$summary"; then
        echo "multiboot.sh: $summary does not pass (${verdict:-no summary})"
        grep -E "^\| .* \| FAIL \|" "$summary" 2>/dev/null | sed 's/^/   /' || true
        failed=$((failed + 1))
    elif [ "$run/krump.config" -nt "$summary" ] || [ "$(dirname "$run")/krump_top.json" -nt "$run/pnr.stamp" ]; then
        echo "multiboot.sh: $summary is older than the routed configuration or its netlist"
        failed=$((failed + 1))
    else
        echo "multiboot.sh: $run meets every clock ($verdict)"
        passed=$((passed + 1))
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi

# uncompressed bitstreams of both images
ecppack "$shipping_run/krump.config" "$out/shipping.bit"
ecppack "$upgrade_run/krump.config" "$out/upgrade.bit"

# primary at 0, golden at 4 MB of a 128 Mbit flash. ecpmulti 1.4 stops with std::out_of_range
# when it is given a single input, so the shipping image is also the second input at 8 MB
# (ecpmulti wants the golden address below the other addresses).
ecpmulti --flashsize 128 \
    --input "$out/upgrade.bit" --input "$out/shipping.bit" --address 0x800000 \
    --golden "$out/shipping.bit" --goldenaddr 0x400000 \
    --output "$out/flash.bin"
test -s "$out/flash.bin"
echo "multiboot.sh: wrote $out/flash.bin ($(stat -c %s "$out/flash.bin") bytes)"
echo "$((passed + 1)) passed, 0 failed"
