#!/usr/bin/env bash
# Check the protocol models with Rumur: the design must hold, each unsafe variant must fail.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$here/../build/formal}
threads=${MODEL_THREADS:-3}
mkdir -p "$work"
command -v rumur >/dev/null || { echo "rumur not installed (apt package rumur)"; exit 1; }

# name, model, constant overrides, expected result (fail:text also names the failed property)
variants=(
  "design|reg_bridge|-|pass"
  "naive-timeout|reg_bridge|NAIVE_TIMEOUT=true|fail"
  "pll-reset-without-flag|reg_bridge|PLL_RESET_WITHOUT_FLAG=true|pass"
  "two-phase-reset|reg_bridge|FOUR_PHASE_RESET=false|fail"
  "absorb-unmarked|reg_bridge|ABSORB_MARKED=false|fail"
  "release-while-pending|reg_bridge|HOLD_RESET_WHILE_PENDING=false|pass"
  "short-reset-path|reg_bridge|HOLD_RESET_WHILE_PENDING=false,SHORT_RESET_PATH=true|fail"

  "request-design|request_protocol|-|pass"
  "request-queue-one|request_protocol|QUEUE_SLOTS=1|pass"
  "request-table-one|request_protocol|ENTRIES=1,SEQ0_MAY_REPEAT=true|pass"
  "request-three-sources|request_protocol|CLIENTS=3,REQUESTS=2,QUEUE_SLOTS=1,SEQ0_MAY_REPEAT=true|pass"
  "request-table-one-strict|request_protocol|ENTRIES=1|fail:request executed twice"
  "host-pipelines-seq0|request_protocol|HOST_WAITS_FOR_SEQ0=false|fail:request executed twice"
  "host-restarts-undrained|request_protocol|RESTART_AFTER_DRAIN=false|fail:reply of another request"
  "repeat-executed|request_protocol|REPEAT_EXECUTED=true|fail:request executed twice"
  "no-sequence|request_protocol|NO_SEQUENCE=true|fail:executed out of seq order"
  "stored-any-source|request_protocol|STORED_ANY_SOURCE=true|fail:reply of another request"
  "seq0-restart-first|request_protocol|SEQ0_RESTART_FIRST=true|fail:request executed twice"
  "short-replies-stored|request_protocol|SHORT_REPLIES_STORED=true|fail:status 4 for the last request executed"
  "host-without-timeout|request_protocol|HOST_RESENDS=false|fail:deadlock"
  "host-ignores-status3|request_protocol|HOST_FOLLOWS_STATUS3=false|fail:every host can finish"
)
failures=0
started=$SECONDS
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

  # the request model has an end rule, so a state with no rule enabled is a deadlock
  options=()
  if [ "$model" = request_protocol ]; then options=(--deadlock-detection stuck); fi
  rumur --threads "$threads" "${options[@]}" --output "$work/$name.c" "$source_file"
  gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  set +e
  variant_start=$SECONDS
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$((SECONDS - variant_start))
  set -e
  if [ "$status" -eq 124 ]; then result=timeout
  elif grep -q "No error found" "$work/$name.log"; then result=pass
  elif grep -q "error(s) found" "$work/$name.log"; then result=fail
  else result=unknown; fi
  states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$work/$name.log" | tail -1 | cut -d, -f1)

  # a named failure must be the first error the verifier reports
  first_error=$(grep -m1 -E "failed|violated|deadlock|undefined value|out of range|not hit" "$work/$name.log" || true)
  verdict=ok
  want=${expected%%:*}
  if [ "$result" != "$want" ]; then verdict=WRONG; fi
  if [ "$verdict" = ok ] && [ "$expected" != "$want" ]; then
    grep -q -- "${expected#*:}" <<< "$first_error" || verdict=WRONG
  fi
  if [ "$verdict" != ok ]; then failures=$((failures + 1)); fi
  printf '%-26s expected %-4s got %-7s %-15s %4d s  %s\n' "$name" "$want" "$result" "$states" "$seconds" "$verdict"
  if [ "$result" = fail ]; then echo "$first_error" | sed 's/^[[:space:]]*/    /; s|/[^ ]*/||'; fi
done
echo "all variants in $((SECONDS - started)) s"
echo "$(( ${#variants[@]} - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
