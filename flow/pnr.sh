#!/usr/bin/env bash
# Place, route and pack krump_top
# usage: flow/pnr.sh NETLIST OUTDIR SEED static|heap strict|explore [FLOORPLAN|none]   (from the repository root)
set -euo pipefail
netlist=$1
out=$2
seed=$3
placer=$4
timing=$5
floorplan=${6:-flow/floorplan.py}
mkdir -p "$out"
cp constraints/krump.lpf "$out/krump.lpf"

# PNR_EXTRA adds nextpnr options for experiments
read -r -a options <<< "${PNR_EXTRA:-}"
[ "$timing" = explore ] && options+=(--timing-allow-fail)
if [ "$floorplan" != none ]; then
    cp "$floorplan" "$out/floorplan.py"
    options+=(--pre-place "$out/floorplan.py")
fi

# place and route, one core; a stalled legaliser ends at the time limit
echo "pnr.sh: nextpnr-ecp5 seed $seed, placer $placer, timing $timing, floorplan $floorplan, extra ${PNR_EXTRA:-none}"
start=$(date +%s)
status=0
export PNR_OUT=$out
timeout "${PNR_TIME_LIMIT:-3h}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$netlist" --lpf "$out/krump.lpf" \
    --placer "$placer" --seed "$seed" \
    --textcfg "$out/krump.config" --report "$out/report.json" --write "$out/routed.json" \
    --log "$out/nextpnr.log" --quiet --detailed-timing-report \
    --post-route flow/report.py "${options[@]}" || status=$?
echo "pnr.sh: place and route took $(( $(date +%s) - start )) s, nextpnr status $status"
[ "$status" -eq 0 ] || exit "$status"

# pack the bitstream
ecppack --compress "$out/krump.config" "$out/krump.bit"
echo "pnr.sh: wrote $out/krump.bit"
