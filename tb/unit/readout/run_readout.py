"""Readout bench runs

Usage: python3 tb/unit/readout/run_readout.py BENCH VECTOR_DIR [--only NAME] [--sweep] [--logs DIR]

Runs every case of VECTOR_DIR, then the clock-loss case at each point of loss/loss.txt, once
with the clock stopped and once with the reset forced while it runs. With --sweep it runs only
the clock-loss case, at every clk125 cycle of one event's copy (loss/loss_sweep.txt), three runs
at a time.
"""

from __future__ import annotations

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

CASES = ("poisson", "back_to_back", "overlap", "full")


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", type=pathlib.Path)
    parser.add_argument("vectors", type=pathlib.Path)
    parser.add_argument("--only", default="")
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--logs", type=pathlib.Path, default=None)
    args = parser.parse_args()
    log_dir = args.logs or args.vectors / ("logs_sweep" if args.sweep else "logs")
    log_dir.mkdir(parents=True, exist_ok=True)

    runs = []
    for case in () if args.sweep else CASES:
        folder = args.vectors / case
        extra = (folder / "arguments.txt").read_text().split() if (folder / "arguments.txt").exists() else []
        runs.append((case, folder, extra))
    loss = args.vectors / "loss"
    point_file = loss / ("loss_sweep.txt" if args.sweep else "loss.txt")
    points = point_file.read_text().split("\n") if point_file.exists() else []
    points = [line.split() for line in points if line.strip()]
    if not points:
        runs.append(("loss", loss, ["+missing_loss_points"]))
    for mode in ("stop", "reset"):
        for slot, phase in points:
            # the reader is stalled before the loss, so whole events wait in the FIFO
            runs.append(("loss_{}_{}_{}".format(mode, slot, phase), loss,
                         ["+loss_slot=" + slot, "+loss_phase=" + phase, "+loss_mode=" + mode,
                          "+stall1_from={}".format(int(slot) - 120),
                          "+stall1_to={}".format(int(slot) + 3)]))

    def execute(run):
        name, folder, extra = run
        command = [str(args.bench), "+stimulus={}/stimulus.hex".format(folder),
                   "+expect={}/expect.hex".format(folder)] + extra
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
            output = result.stdout + result.stderr
            status = result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output, status = str(error), 1
        (log_dir / (name + ".log")).write_text(output)
        summary = [line for line in output.splitlines() if line.endswith(" failed")]
        good = status == 0 and bool(summary) and "+missing_loss_points" not in extra
        return name, good, summary[-1] if summary else "no summary line"

    selected = [run for run in runs if not args.only or args.only in run[0]]
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=3 if args.sweep else 1) as pool:
        for name, good, summary in pool.map(execute, selected):
            passed += good
            failed += not good
            print("{:28} {:6} {}".format(name, "passed" if good else "FAILED", summary), flush=True)
    print("{} passed, {} failed".format(passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
