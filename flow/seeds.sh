#!/usr/bin/env bash
# Place and route on several seeds
# usage: flow/seeds.sh NETLIST OUTDIR IMAGE PLACER TIMING SEED...   (from the repository root)
set -uo pipefail
netlist=$1
out=$2
image=$3
placer=$4
timing=$5
shift 5
seeds=("$@")

# run every seed in the background, each redone only when its inputs changed
for seed in "${seeds[@]}"; do
    run="$out/seed$seed"
    mkdir -p "$run"
    scripts/stamp.sh "$run/pnr.stamp" "$netlist" constraints/krump.lpf flow/floorplan.py flow/pnr.sh -- \
        flow/pnr.sh "$netlist" "$run" "$seed" "$placer" "$timing" > "$run/run.log" 2>&1 &
done
wait

# report every seed
passed=0
committed=fail
for seed in "${seeds[@]}"; do
    run="$out/seed$seed"
    echo "== seed $seed: $(grep -h 'place and route took' "$run/run.log" || echo 'no timing line')"
    if python3 flow/report.py "$run" --image "$image" --check > "$run/summary.md"; then
        result=pass
        passed=$((passed + 1))
        [ "$seed" = "${seeds[0]}" ] && committed=pass
    else
        result=FAIL
    fi
    grep -E "^\| clk|^- |FAIL" "$run/summary.md" | sed 's/^/   /'
    echo "   seed $seed: $result"
    [ -f "$run/routed.json" ] && python3 flow/placement_png.py "$run/routed.json" "$run/placement.png"
done

# The committed seed and one other must meet every clock, the hand-off bound and hold
echo "seeds.sh: $passed of ${#seeds[@]} seeds pass, committed seed ${seeds[0]} $committed"
echo "$passed passed, $(( ${#seeds[@]} - passed )) failed"
if [ "$timing" = strict ]; then
    [ "$committed" = pass ] && [ "$passed" -ge 2 ] || exit 1
fi
