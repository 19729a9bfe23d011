#!/usr/bin/env python3
"""Planted faults of the request path reference: the bench must fail on each."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from request_vectors import PLANTS  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    passed = failed = 0
    for name in sorted(arguments.only or PLANTS):
        script = os.path.join(arguments.build, name + ".txt")
        log = os.path.join(arguments.build, name + ".log")
        subprocess.run([sys.executable, os.path.join(HERE, "request_vectors.py"), script, "--plant", name],
                       check=True, stdout=subprocess.DEVNULL)
        with open(log, "w") as output:
            result = subprocess.run([arguments.bench, "+script=" + script], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=600)
        last = ""
        with open(log) as output:
            for line in output:
                if line.rstrip().endswith(" failed"):
                    last = line.strip()
        caught = result.returncode != 0 and last and not last.endswith(" 0 failed")
        print("%-24s %s (%s): %s" % (name, "caught" if caught else "NOT CAUGHT", PLANTS[name], last or "no result"))
        if caught:
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
