#!/usr/bin/env bash
# Static placer legalisation probe
# usage: runs/2026-12-21-stall-probe/probe.sh OUTDIR   (from the repository root)
set -uo pipefail
here=runs/2026-12-21-stall-probe
out=$1
mkdir -p "$out"

# synthesise the two-clock design
TMPDIR=/tmp yosys -q -p "read_verilog $here/two_clocks.v; synth_ecp5 -nowidelut -top two_clocks -json $out/two_clocks.json" \
    || { echo "probe: synthesis failed"; echo "0 passed, 1 failed"; exit 1; }

# case name, tile box, registers, expected outcome (placed or stalled)
cases=(
    "one-tile-one-clock 40,40,40,40 douta,a_ placed"
    "one-tile-two-clocks 40,40,40,40 douta,doutb stalled"
    "two-tiles-two-clocks-empty-area 5,5,6,5 douta,doutb placed"
    "two-tiles-two-clocks-amid-logic 40,40,41,40 douta,doutb stalled"
)
passed=0
failed=0
for entry in "${cases[@]}"; do
    read -r name box cells expected <<< "$entry"
    PROBE_BOX=$box PROBE_CELLS=$cells timeout "${PROBE_TIME_LIMIT:-150}" nextpnr-ecp5 --85k --package CABGA554 \
        --speed 8 --json "$out/two_clocks.json" --out-of-context --freq 100 --seed 1 --placer static \
        --pre-place $here/box.py --timing-allow-fail --log "$out/$name.log" --quiet > "$out/$name.out" 2>&1
    status=$?
    case $status in
        0) outcome=placed ;;
        124) outcome=stalled ;;
        *) outcome="error $status" ;;
    esac
    if [ "$outcome" = "$expected" ]; then
        passed=$((passed + 1))
        echo "probe: $name $outcome, as expected"
    else
        failed=$((failed + 1))
        echo "probe: $name $outcome, expected $expected"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
