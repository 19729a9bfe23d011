#!/usr/bin/env bash
# Check the protocol models with Rumur: the design must hold, each unsafe variant must fail.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/formal}
mkdir -p "$work"
command -v rumur >/dev/null || { echo "rumur not installed (apt package rumur)"; exit 1; }

# name, model, constant overrides, expected result
variants=(
  "design|reg_bridge|-|pass"
  "naive-timeout|reg_bridge|NAIVE_TIMEOUT=true|fail"
  "pll-reset-without-flag|reg_bridge|PLL_RESET_WITHOUT_FLAG=true|pass"
  "two-phase-reset|reg_bridge|FOUR_PHASE_RESET=false|fail"
  "absorb-unmarked|reg_bridge|ABSORB_MARKED=false|fail"
  "release-while-pending|reg_bridge|HOLD_RESET_WHILE_PENDING=false|pass"
  "short-reset-path|reg_bridge|HOLD_RESET_WHILE_PENDING=false,SHORT_RESET_PATH=true|fail"
)
failures=0
for entry in "${variants[@]}"; do
  IFS='|' read -r name model overrides expected <<< "$entry"
  source_file="$work/$name.m"
  cp "$here/$model.m" "$source_file"
  if [ "$overrides" != "-" ]; then
    for assignment in ${overrides//,/ }; do
      key=${assignment%%=*}; value=${assignment#*=}
      grep -q "^  $key: " "$source_file" || { echo "$name: no constant $key"; exit 1; }
      sed -i "s/^  $key: .*;/  $key: $value;/" "$source_file"
    done
  fi
  rumur --output "$work/$name.c" "$source_file"
  gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  set +e
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  set -e
  if [ "$status" -eq 124 ]; then result=timeout
  elif grep -q "No error found" "$work/$name.log"; then result=pass
  elif grep -q "error(s) found" "$work/$name.log"; then result=fail
  else result=unknown; fi
  states=$(grep -o "[0-9]* states" "$work/$name.log" | head -1)
  if [ "$result" = "$expected" ]; then verdict=ok; else verdict=WRONG; failures=$((failures + 1)); fi
  printf '%-24s expected %-4s got %-7s %-14s %s\n' "$name" "$expected" "$result" "$states" "$verdict"
  if [ "$result" = fail ]; then grep -m1 "failed\|deadlock" "$work/$name.log" | sed 's/^/    /'; fi
done
echo "$(( ${#variants[@]} - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
