#!/usr/bin/env bash
# Route a placed netlist again
# usage: flow/reroute.sh ROUTED_JSON OUTDIR SEED [SCRIPT...]   (from the repository root)
# SCRIPT runs before routing (--pre-route), for example flow/repair.py
set -euo pipefail
routed=$1
out=$2
seed=$3
shift 3
mkdir -p "$out"

# the placement without its routes
python3 - "$routed" "$out/placed.json" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
top = next(iter(design["modules"].values()))
stripped = 0
for net in top["netnames"].values():
    attributes = net.get("attributes", {})
    for key in [key for key in attributes if key.startswith("ROUTING")]:
        del attributes[key]
        stripped += 1
json.dump(design, open(sys.argv[2], "w"))
print(f"reroute.sh: {stripped} routes removed from {sys.argv[1]}")
PYTHON

# route only; the clock constraints of krump.lpf name nets that packing renamed, so nextpnr
# reports against its default target and the run is compared by achieved frequency
scripts=()
for script in "$@"; do scripts+=(--pre-route "$script"); done
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/placed.json" --no-pack --no-place \
    --lpf constraints/krump.lpf --seed "$seed" --log "$out/nextpnr.log" --report "$out/report.json" \
    --detailed-timing-report --write "$out/routed.json" --timing-allow-fail --quiet \
    "${scripts[@]}" || status=$?
echo "reroute.sh: routing took $(( $(date +%s) - start )) s, nextpnr status $status"
grep "Max frequency" "$out/nextpnr.log" | tail -n 5
exit "$status"
