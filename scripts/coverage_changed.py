#!/usr/bin/env python3
"""Changed lines that the pin bench did not reach.

usage: coverage_changed.py UNCOVERED --since COMMIT [--source DIR]

Reads the uncovered lines that tb/top/coverage.py wrote (path:line: text), takes the lines of rtl/
added or changed since COMMIT from git diff, and prints every changed line that was not reached.
Fails when one is found or when the inputs cannot be read.
"""
from __future__ import annotations

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def changed_lines(since: str) -> dict[str, set[int]]:
    """Line numbers of rtl/ added or changed since a commit, by file."""
    diff = subprocess.run(["git", "-C", str(ROOT), "diff", "--unified=0", since, "HEAD", "--", "rtl"],
                          capture_output=True, text=True, check=True).stdout
    lines: dict[str, set[int]] = {}
    current = None
    for text in diff.splitlines():
        if text.startswith("+++ "):
            current = None if text.endswith("/dev/null") else text[6:]
            continue
        match = re.match(r"@@ -\S+ \+(\d+)(?:,(\d+))? @@", text)
        if match and current:
            start, count = int(match.group(1)), int(match.group(2) or "1")
            lines.setdefault(current, set()).update(range(start, start + count))
    return lines


def main() -> int:
    """Compare the uncovered list with the changed lines."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("uncovered", help="uncovered.txt of tb/top/coverage.py")
    parser.add_argument("--since", required=True, help="commit of the last release")
    args = parser.parse_args()

    # read both lists
    try:
        changed = changed_lines(args.since)
        entries = Path(args.uncovered).read_text().splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    if not changed:
        print(f"FAIL no rtl line changed since {args.since}")
        print("0 passed, 1 failed")
        return 1

    # match each uncovered line against the changed lines
    missed = []
    for entry in entries:
        match = re.match(r"(rtl/[^:]+):(\d+): ?(.*)", entry)
        if not match:
            print(f"FAIL unparsed line: {entry[:80]}")
            print("0 passed, 1 failed")
            return 1
        if int(match.group(2)) in changed.get(match.group(1), set()):
            missed.append(entry)
    total = sum(len(numbers) for numbers in changed.values())
    print(f"coverage_changed: {total} lines in {len(changed)} files changed since {args.since}, "
          f"{len(missed)} not reached")
    for entry in missed:
        print("  " + entry)
    print(f"{total - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
