#!/usr/bin/env bash
# Synthesis of krump_top
set -euo pipefail
upgrade=$1
out=$2
boundaries=${3:-flat}
mkdir -p "$out/units"
export TMPDIR=/tmp

# list the sources
python3 flow/sources.py > "$out/sources.txt"
sources=$(tr '\n' ' ' < "$out/sources.txt")
echo "synth.sh: $(wc -l < "$out/sources.txt") source files, UPGRADE=$upgrade, $boundaries"

# Elaborate the quadrant units side by side, as they take most of the elaboration time. The
# main run finds each of them under its derived name and takes it unchanged, so the netlist is
# the one a single run makes. Each stub copies the parameter list of the unit's instance in
# krump_top, because the derived name depends on which parameters are set and on their types.
start=$(date +%s)
rm -f "$out"/units/*
for unit in hough_finder track_scheduler input_builder; do
  parameters=$(sed -n "/^ *$unit #(/,/^ *)/p" rtl/top/krump_top.v |
      grep -oE '[.][A-Z_0-9]+[(][^)]*[)]' | paste -sd, -) || true
  [ -n "$parameters" ] || { echo "synth.sh: no parameters of $unit found in krump_top"; exit 1; }
  for quadrant in 0 1 2 3; do
    cat > "$out/units/${unit}_$quadrant.v" <<EOF
module elaborate_stub;
    localparam integer UPGRADE = $upgrade;
    localparam integer quadrant = $quadrant;
    $unit #($parameters) unit ();
endmodule
EOF
  done
done
ls "$out"/units/*.v | xargs -P "${SYNTH_JOBS:-4}" -I {} \
    yosys -q -l {}.log -p "read_verilog -defer -I rtl/gen $sources {}; hierarchy -top elaborate_stub;
        delete elaborate_stub; write_rtlil {}.il"
echo "synth.sh: quadrant units elaborated in $(( $(date +%s) - start )) s"

# Keep the unit boundaries for CI when asked. Each distinct module is then synthesised once,
# which takes about 40% less time, but nothing is optimised across a boundary, so the netlist
# has about 5% more LUT4 and flip-flops than the flat one that place and route use.
options=-nowidelut
[ "$boundaries" = hierarchy ] && options="$options -noflatten"

# synthesise; -nowidelut keeps every LUT a LUT4 for the placer. The area registers keep their
# own hierarchy through synthesis, so that their copies are not merged, and are flattened last.
# read_slang elaborates in seconds but turns the shared loop and function variables of several
# units into conflicting drivers, so the flow stays on read_verilog.
yosys -q -l "$out/yosys.log" -p "
$(for unit in "$out"/units/*.il; do echo "read_rtlil -nooverwrite $unit"; done)
read_verilog -defer -I rtl/gen $sources
chparam -set UPGRADE $upgrade krump_top
hierarchy -top krump_top
synth_ecp5 $options -top krump_top
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
write_json $out/krump_top.json
tee -q -o $out/stat.txt stat
"
echo "synth.sh: wrote $out/krump_top.json in $(( $(date +%s) - start )) s"

# check that the main run took every quadrant unit from the stubs
unit_name='module .([$]paramod[^\]*)?.(hough_finder|track_scheduler|input_builder)\b'
if grep -E "Generating RTLIL representation for $unit_name" "$out/yosys.log"; then
    echo "synth.sh: the main run elaborated a quadrant unit again"; exit 1
fi
cached=$(grep -E "Found cached RTLIL representation for $unit_name" "$out/yosys.log" | sort -u | wc -l) || true
stubs=$(ls "$out"/units/*.v | wc -l)
if [ "$cached" -ne "$stubs" ]; then
    echo "synth.sh: the main run took $cached of the $stubs quadrant units from the stubs"; exit 1
fi
echo "synth.sh: the main run took all $stubs quadrant units from the stubs"
