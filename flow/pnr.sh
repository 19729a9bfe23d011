#!/usr/bin/env bash
# Place, route and pack krump_top on the LFE5U-85F-8BG554
# usage: flow/pnr.sh NETLIST OUTDIR SEED PLACER TIMING [FLOORPLAN]   (from the repository root)
#   PLACER static or heap; TIMING strict (timing failure fails the run) or explore
#   FLOORPLAN a nextpnr pre-place script, default flow/floorplan.py, "none" for no floorplan
set -euo pipefail
netlist=$1
out=$2
seed=$3
placer=$4
timing=$5
floorplan=${6:-flow/floorplan.py}
mkdir -p "$out"

# PNR_EXTRA adds nextpnr options for experiments
read -r -a options <<< "${PNR_EXTRA:-}"
[ "$timing" = explore ] && options+=(--timing-allow-fail)
[ "$floorplan" != none ] && options+=(--pre-place "$floorplan")

# place and route, one core; a stalled legaliser ends at the time limit
start=$(date +%s)
status=0
timeout "${PNR_TIME_LIMIT:-3h}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$netlist" --lpf constraints/krump.lpf \
    --placer "$placer" --seed "$seed" \
    --textcfg "$out/krump.config" --report "$out/report.json" --write "$out/routed.json" \
    --log "$out/nextpnr.log" --quiet "${options[@]}" || status=$?
echo "pnr.sh: place and route took $(( $(date +%s) - start )) s, nextpnr status $status"
[ "$status" -eq 0 ] || exit "$status"

# pack the bitstream
ecppack --compress "$out/krump.config" "$out/krump.bit"
echo "pnr.sh: wrote $out/krump.bit"
