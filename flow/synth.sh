#!/usr/bin/env bash
# Synthesis of krump_top for the LFE5U-85F-8BG554
# usage: flow/synth.sh UPGRADE OUTDIR    (run from the repository root)
set -euo pipefail
upgrade=$1
out=$2
mkdir -p "$out"
export TMPDIR=/tmp

# list the sources
python3 flow/sources.py > "$out/sources.txt"
echo "synth.sh: $(wc -l < "$out/sources.txt") source files, UPGRADE=$upgrade"

# synthesise; -nowidelut keeps every LUT a LUT4 for the placer. read_slang elaborates in
# seconds but turns the shared loop and function variables of several units into
# conflicting drivers, so the flow stays on read_verilog.
start=$(date +%s)
yosys -q -l "$out/yosys.log" -p "
read_verilog -defer -I rtl/gen $(tr '\n' ' ' < "$out/sources.txt")
chparam -set UPGRADE $upgrade krump_top
hierarchy -top krump_top
synth_ecp5 -nowidelut -top krump_top -json $out/krump_top.json
tee -q -o $out/stat.txt stat
"
echo "synth.sh: wrote $out/krump_top.json in $(( $(date +%s) - start )) s"
