#!/usr/bin/env bash
# Install the tools and Python packages the checks use
set -euo pipefail

need_apt=()
for tool in yosys:yosys nextpnr-ecp5:nextpnr-ecp5 ecppack:fpga-trellis verilator:verilator iverilog:iverilog make:make g++:g++; do
  command -v "${tool%%:*}" >/dev/null 2>&1 || need_apt+=("${tool#*:}")
done
if [ ! -f /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json ] && \
   [ ! -f /usr/share/fpga-trellis/database/ECP5/LFE5U-85F/iodb.json ]; then
  need_apt+=(fpga-trellis)
fi
if [ "${#need_apt[@]}" -gt 0 ]; then
  echo "installing: ${need_apt[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${need_apt[@]}"
fi

# Python packages of the model and its tests
python3 -c "import numpy" 2>/dev/null || python3 -m pip install -q numpy
python3 -c "import pytest" 2>/dev/null || python3 -m pip install -q pytest

for tool in yosys nextpnr-ecp5 ecppack verilator iverilog python3; do
  command -v "$tool" >/dev/null || { echo "missing after install: $tool"; exit 1; }
  printf '%-14s %s\n' "$tool" "$(command -v "$tool")"
done
python3 -c "import numpy, pytest" || { echo "missing after install: numpy or pytest"; exit 1; }
