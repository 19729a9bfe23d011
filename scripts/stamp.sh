#!/usr/bin/env bash
# Run a build stage only when the content of its inputs or its command changed.
# usage: scripts/stamp.sh STAMPFILE INPUT... -- COMMAND...
set -euo pipefail
stamp=$1; shift
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done
[ "${1:-}" = "--" ] || { echo "stamp.sh: missing -- before the command" >&2; exit 2; }
shift
for f in "${inputs[@]}"; do
  [ -e "$f" ] || { echo "stamp.sh: input $f does not exist" >&2; exit 2; }
done
digest=$( { printf '%s\n' "$*"; for f in "${inputs[@]}"; do
  if [ -d "$f" ]; then find "$f" -type f -print0 | sort -z | xargs -0 sha256sum; else sha256sum "$f"; fi
done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stamp.sh: $stamp up to date"
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$digest" > "$stamp"
