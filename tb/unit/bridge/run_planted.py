#!/usr/bin/env python3
"""Register bridge bench against copies of the bridge with one protocol rule removed."""

from __future__ import annotations

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BRIDGE = ROOT / "rtl/ctrl/reg_bridge.v"

# case that must fail, rule removed (the specification's counterexample name), edits
PLANTED = [
    ("b1_absorb_wrap", "absorb-unmarked", [
        ("            if (reset_unit) begin\n                ack_status <= ACK_ABSORBED;\n",
         "            if (reset_unit) begin\n"),
    ]),
    ("b2_clock_stop", "naive-timeout", [
        ("    reg [1:0]              state;\n",
         "    reg [1:0]              state;\n    reg [9:0]              wait_cycles = 10'd0;\n"
         "    always @(posedge clk_sys)\n"
         "        wait_cycles <= (state == STATE_WAIT) ? wait_cycles + 1'b1 : 10'd0;\n"),
        ("end else if (reset_request_sys && in_reset_sys) begin",
         "end else if ((reset_request_sys && in_reset_sys) || wait_cycles == 10'd1023) begin"),
    ]),
    ("b3_reset_pulses", "two-phase-reset", [
        ("if (!reset_request_sys && hold_sys && !in_reset_sys)",
         "if (!reset_request_sys && hold_sys)"),
        ("end else if (reset_request_sys && in_reset_sys) begin",
         "end else if (in_reset_sys) begin"),
    ]),
    ("b4_release_edge", "short-reset-path", [
        ("sync_level #(.STAGES(3), .INITIAL(1'b1)) reset_to_unit",
         "sync_level #(.STAGES(2), .INITIAL(1'b1)) reset_to_unit"),
        ("&& !hold_sys && in_reset_sys && idle_link)", "&& !hold_sys && in_reset_sys)"),
    ]),
]

CASE_LINE = re.compile(r"^case (\w+): (\d+) passed, (\d+) failed")


def build_and_run(source: Path, work: Path) -> dict[str, int]:
    """Build the bench on one bridge source; failures per case."""
    work.mkdir(parents=True, exist_ok=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", "tb_bridge",
         f"-I{ROOT}/tb/unit/common", "-Mdir", str(work / "obj"),
         str(ROOT / "tb/unit/bridge/tb_bridge.sv"), str(source), str(ROOT / "rtl/ctrl/sync_level.v")],
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise RuntimeError(f"bench build failed, see {work / 'build.log'}")
    run = subprocess.run([str(work / "obj/Vtb_bridge")], capture_output=True, text=True, timeout=600)
    (work / "run.log").write_text(run.stdout + run.stderr)
    failures = {}
    for line in run.stdout.splitlines():
        match = CASE_LINE.match(line)
        if match:
            failures[match.group(1)] = int(match.group(3))
    return failures


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    args = parser.parse_args()

    passed = failed = 0
    original = BRIDGE.read_text()
    for case, rule, edits in PLANTED:
        print(f"{rule}: planting in a copy of {BRIDGE.relative_to(ROOT)}", flush=True)
        text = original
        try:
            for old, new in edits:
                if text.count(old) != 1:
                    raise RuntimeError(f"edit target found {text.count(old)} times: {old.strip()}")
                text = text.replace(old, new)
            work = args.build / rule
            work.mkdir(parents=True, exist_ok=True)
            source = work / "reg_bridge.v"
            source.write_text(text)
            failures = build_and_run(source, work)
        except (RuntimeError, subprocess.TimeoutExpired) as error:
            print(f"  FAIL {rule}: {error}")
            failed += 1
            continue
        caught = [name for name, count in failures.items() if count > 0]
        if failures.get(case, 0) > 0:
            print(f"  ok: case {case} fails ({failures[case]} failed checks); "
                  f"failing cases {', '.join(caught)}")
            passed += 1
        else:
            print(f"  FAIL: case {case} does not fail; failing cases {', '.join(caught) or 'none'}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
