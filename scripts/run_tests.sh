#!/usr/bin/env bash
# CI target runner
set -uo pipefail

# options
jobs=${CI_JOBS:-6}
declare -A after=() urgent=()
while [ "$#" -gt 0 ]; do
  case $1 in
    --jobs) jobs=$2; shift 2 ;;
    --after) after[${2%%:*}]+=" ${2#*:}"; shift 2 ;;
    --urgent) urgent[$2]=1; shift 2 ;;
    *) break ;;
  esac
done

# targets in order, each once
declare -A state=() started=() seconds=()
targets=()
for target in "$@"; do
  [ -n "${state[$target]:-}" ] && continue
  targets+=("$target"); state[$target]=waiting
done
[ "${#targets[@]}" -gt 0 ] || { echo "run_tests.sh: no targets"; echo "0 passed, 1 failed"; exit 1; }

# fresh logs
log_dir=${BUILD:-build}/ci
mkdir -p "$log_dir"
for target in "${targets[@]}"; do rm -f "$log_dir/$target".{log,rc,cpu}; done
start_all=$(date +%s)
passed=0; failed=0; failed_names=()

# CPU seconds of a target's processes, from the second line of bash's times
cpu_seconds() {
  [ -f "$log_dir/$1.cpu" ] || { echo 0; return; }
  sed -n 2p "$log_dir/$1.cpu" | tr 'ms' '  ' | awk '{ printf "%d", 60 * $1 + $2 + 60 * $3 + $4 }'
}

# Count and report a finished target
finish() {
  local target=$1 result=$2 note=${3:-}
  seconds[$target]=$(( $(date +%s) - ${started[$target]:-$(date +%s)} ))
  state[$target]=$result
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1)); failed_names+=("$target")
  fi
  [ -f "$log_dir/$target.log" ] && tail -n 3 "$log_dir/$target.log" | sed 's/^/   | /'
  printf '%-4s %s (%d s, %d s CPU)%s\n' "$result" "$target" "${seconds[$target]}" "$(cpu_seconds "$target")" \
    "${note:+, $note}"
}

# Start a target once its prerequisites passed; fail it when one of them failed
launch_ready() {
  local target prerequisite blocked running=0
  for target in "${targets[@]}"; do [ "${state[$target]}" = running ] && running=$((running + 1)); done
  for target in "${targets[@]}"; do
    [ "${state[$target]}" = waiting ] || continue
    blocked=
    for prerequisite in ${after[$target]:-}; do
      case ${state[$prerequisite]:-pass} in
        pass) ;;
        FAIL) finish "$target" FAIL "not run because $prerequisite failed"; continue 2 ;;
        *) blocked=1 ;;
      esac
    done
    [ -n "$blocked" ] && continue
    [ "$running" -lt "$jobs" ] || return 0
    started[$target]=$(date +%s)
    state[$target]=running
    running=$((running + 1))
    # the urgent targets form the long pole, so every other target runs at a lower priority
    niceness=10
    [ -n "${urgent[$target]:-}" ] && niceness=0
    ( nice -n "$niceness" make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1
      status=$?
      times > "$log_dir/$target.cpu"
      echo $status > "$log_dir/$target.rc" ) &
  done
}

# Poll the running targets; report the long ones every five minutes
last_report=$start_all
while :; do
  launch_ready
  busy=()
  for target in "${targets[@]}"; do
    [ "${state[$target]}" = running ] || continue
    if [ -f "$log_dir/$target.rc" ]; then
      if [ "$(cat "$log_dir/$target.rc")" = 0 ]; then finish "$target" pass; else finish "$target" FAIL; fi
    else
      busy+=("$target")
    fi
  done
  waiting=0
  for target in "${targets[@]}"; do [ "${state[$target]}" = waiting ] && waiting=$((waiting + 1)); done
  [ "${#busy[@]}" -eq 0 ] && [ "$waiting" -eq 0 ] && break
  now=$(date +%s)
  if [ $((now - last_report)) -ge 300 ]; then
    echo "     $(( (now - start_all) / 60 )) min: running ${busy[*]}; $waiting waiting"
    last_report=$now
  fi
  sleep 1
done
wait

# Times per target, longest first
cpu_total=0
{
  for target in "${targets[@]}"; do
    printf '%6d s %6d s CPU  %-4s %s\n' "${seconds[$target]:-0}" "$(cpu_seconds "$target")" "${state[$target]}" "$target"
  done
} | sort -rn > "$log_dir/times.txt"
for target in "${targets[@]}"; do cpu_total=$((cpu_total + $(cpu_seconds "$target"))); done
echo "wall time $(( $(date +%s) - start_all )) s with $jobs targets at a time, $cpu_total s CPU in all;" \
  "per target in $log_dir/times.txt"
if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failed_names[*]} (logs in $log_dir)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
