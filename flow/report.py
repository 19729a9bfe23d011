#!/usr/bin/env python3
"""Summarise a nextpnr run of krump_top (Specification, sections 6.3 and 12).

Reads the JSON report (--report) and the log of one place-and-route run and prints a
short Markdown excerpt: resource counts against the customer's unit estimates, achieved
frequency per clock, the worst clk125/clk100 crossing path against its 8 ns bound, and
the worst path of every clock that fails. With --check, exits non-zero when a clock
fails, the crossing bound is exceeded or a report section is missing.
"""

from __future__ import annotations

import argparse
import json
import re
import sys
from pathlib import Path

# Customer's estimates (Requirements): LUT4, block RAM, multipliers, PLLs
ESTIMATES = {
    "shipping": {"LUT4": 49000, "EBR": 110, "MULT18X18D": 72, "PLL": 3},
    "upgrade": {"LUT4": 55400, "EBR": 126, "MULT18X18D": 108, "PLL": 3},
}
CROSSING_BOUND_NS = 8.0
CROSSING_CLOCKS = ("clk125", "clk100")


def clock_name(text: str) -> str:
    """Net name of a clock as nextpnr prints it, without edge and global prefix."""
    text = text.replace("posedge ", "").replace("negedge ", "")
    return text.replace("$glbnet$", "")


def path_delay(path: dict) -> float:
    """Total delay of a critical path in ns."""
    return sum(step["delay"] for step in path["path"])


def main() -> int:
    """Print the excerpt; with --check, fail on timing or a missing section."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="directory with report.json and nextpnr.log")
    parser.add_argument("--image", choices=ESTIMATES, default="shipping")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    problems: list[str] = []
    report_path = args.run / "report.json"
    log_path = args.run / "nextpnr.log"
    if not report_path.is_file() or not log_path.is_file():
        print(f"report.py: {report_path} or {log_path} missing", file=sys.stderr)
        return 1
    report = json.loads(report_path.read_text())
    log = log_path.read_text()

    for section in ("fmax", "utilization", "critical_paths"):
        if not report.get(section):
            problems.append(f"report section {section} is empty")

    # Resources
    used = {kind: entry["used"] for kind, entry in report.get("utilization", {}).items()}
    available = {kind: entry["available"] for kind, entry in report.get("utilization", {}).items()}
    luts = re.search(r"Total LUT4s:\s+(\d+)/\s*(\d+)", log)
    if luts is None:
        problems.append("no LUT4 count in the log")
    counts = {
        "LUT4": (int(luts.group(1)), int(luts.group(2))) if luts else (0, 0),
        "EBR": (used.get("DP16KD", 0), available.get("DP16KD", 0)),
        "MULT18X18D": (used.get("MULT18X18D", 0), available.get("MULT18X18D", 0)),
        "PLL": (used.get("EHXPLLL", 0), available.get("EHXPLLL", 0)),
    }
    print(f"Resources ({args.image} image):\n")
    print("| resource | used | device | % | customer estimate |")
    print("|---|---|---|---|---|")
    for kind, (count, total) in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"| {kind} | {count} | {total} | {share:.0f} | {ESTIMATES[args.image][kind]} |")

    # Clocks
    print("\nClocks:\n")
    print("| clock | achieved MHz | constraint MHz | result |")
    print("|---|---|---|---|")
    failing = set()
    for clock, entry in sorted(report.get("fmax", {}).items()):
        achieved = entry["achieved"]
        constraint = entry["constraint"]
        result = "pass" if achieved >= constraint else "FAIL"
        if result == "FAIL":
            failing.add(clock_name(clock))
            problems.append(f"{clock_name(clock)} at {achieved:.1f} MHz, needs {constraint:.1f}")
        print(f"| {clock_name(clock)} | {achieved:.1f} | {constraint:.1f} | {result} |")

    # Crossing and failing paths
    crossing = []
    worst_failing = []
    for path in report.get("critical_paths", []):
        source = clock_name(path["from"])
        target = clock_name(path["to"])
        if source != target and {source, target} == set(CROSSING_CLOCKS):
            crossing.append((path_delay(path), source, target, path))
        if source == target and source in failing:
            worst_failing.append((path_delay(path), source, path))
    print("\nclk125/clk100 hand-off paths (bound 8 ns):\n")
    if not crossing:
        problems.append("no clk125/clk100 path in the report")
        print("none reported")
    for delay, source, target, path in sorted(crossing, reverse=True):
        result = "pass" if delay < CROSSING_BOUND_NS else "FAIL"
        if result == "FAIL":
            problems.append(f"{source} to {target} path of {delay:.2f} ns")
        print(f"- {source} -> {target}: {delay:.2f} ns ({result}), "
              f"{path['path'][0]['from']['cell']} -> {path['path'][-1]['to']['cell']}")
    if worst_failing:
        print("\nWorst path of each failing clock:\n")
        for delay, clock, path in sorted(worst_failing, reverse=True):
            steps = [step for step in path["path"] if step["type"] == "routing"]
            print(f"- {clock}: {delay:.2f} ns, {len(path['path'])} steps, "
                  f"{path['path'][0]['from']['cell']} -> {path['path'][-1]['to']['cell']}, "
                  f"routing {sum(step['delay'] for step in steps):.2f} ns")

    if problems:
        print("\nProblems:\n")
        for problem in problems:
            print(f"- {problem}")
    if args.check and problems:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
