#!/usr/bin/env bash
# Run each CI test target in order, log it, and print one summary line.
set -uo pipefail
log_dir=${BUILD:-build}/ci
mkdir -p "$log_dir"
passed=0; failed=0; failed_names=()
for target in "$@"; do
  start=$(date +%s)
  echo "-- $target"
  if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
    passed=$((passed + 1)); result=pass
  else
    failed=$((failed + 1)); result=FAIL; failed_names+=("$target")
  fi
  tail -n 3 "$log_dir/$target.log" | sed 's/^/   | /'
  echo "   $result $target ($(( $(date +%s) - start )) s)"
done
if [ "$failed" -gt 0 ]; then
  echo "failed targets: ${failed_names[*]} (logs in $log_dir)"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
