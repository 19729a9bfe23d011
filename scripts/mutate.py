#!/usr/bin/env python3
"""Planted faults."""

from __future__ import annotations

import argparse
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutations.tsv"
# A planted fault that stops the build proves nothing about the checks. A build error names a
# source column or counts errors, and a bench's own %Error line at run time does neither.
BUILD_ERROR = re.compile(r"^%Error(-[A-Z0-9_]+)?: \S+:\d+:\d+: |^%Error: Exiting due to \d+ error|syntax error|"
                         r"ERROR: Module|Unable to parse", re.M)
COLUMNS = ["id", "file", "occurrence", "line", "operator", "check", "status"]


def _swap(pattern: str, replacement: str):
    regex = re.compile(pattern)

    def apply(text: str) -> str | None:
        if not regex.search(text):
            return None
        return regex.sub(replacement, text, count=1)

    return apply


def _const_inc(text: str) -> str | None:
    """Increment the first constant value: a sized decimal literal's value, or a plain decimal
    number outside a bit range."""
    code = text.split("//")[0]
    sized = re.search(r"\d+'[sS]?[dD](\d+)", code)
    if sized:
        value = int(sized.group(1))
        return text[: sized.start(1)] + str(value + 1) + text[sized.end(1):]
    ranges = [m.span() for m in re.finditer(r"\[[^\]]*\]", code)]
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", code):
        if any(start <= match.start() < end for start, end in ranges):
            continue
        value = int(match.group(1))
        return text[: match.start()] + str(value + 1) + text[match.end():]
    return None


def _const_dec(text: str) -> str | None:
    """Decrement the constant that const-inc would increment, unless it is zero. On a
    synchroniser's stage count this removes a stage."""
    code = text.split("//")[0]
    sized = re.search(r"\d+'[sS]?[dD](\d+)", code)
    if sized:
        value = int(sized.group(1))
        return text[: sized.start(1)] + str(value - 1) + text[sized.end(1):] if value else None
    ranges = [m.span() for m in re.finditer(r"\[[^\]]*\]", code)]
    for match in re.finditer(r"(?<![\w'.])(\d+)(?![\w'.])", code):
        if any(start <= match.start() < end for start, end in ranges):
            continue
        value = int(match.group(1))
        return text[: match.start()] + str(value - 1) + text[match.end():] if value else None
    return None


def _lpf_frequency_half(text: str) -> str | None:
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHz)", text)
    if not match:
        return None
    half = float(match.group(2)) / 2
    return text[: match.start(2)] + f"{half:g}" + text[match.end(2):]


def _lpf_iotype(text: str) -> str | None:
    if "IO_TYPE=LVDS" in text:
        return text.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    return None


def _lpf_iotype_33(text: str) -> str | None:
    if "IO_TYPE=LVCMOS25" in text:
        return text.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    return None


def _lpf_unlocate(text: str) -> str | None:
    if text.startswith("LOCATE COMP"):
        return "# " + text
    return None


def _tsv_swap_clocks(text: str) -> str | None:
    """Swap the from and to clocks of a row of the crossing list."""
    fields = text.split("\t")
    if len(fields) < 5 or fields[0] != "crossing" or fields[3] == fields[4]:
        return None
    fields[3], fields[4] = fields[4], fields[3]
    return "\t".join(fields)


# fixed operator list
OPERATORS = {
    "eq-to-ne": _swap(r"==", "!="),
    "ne-to-eq": _swap(r"!=", "=="),
    "lt-to-le": _swap(r"(?<![<=])<(?![<=])", "<="),
    "and-to-or": _swap(r"&&", "||"),
    "or-to-and": _swap(r"\|\|", "&&"),
    "plus-to-minus": _swap(r"(?<![+\w])\+(?![+:])", "-"),
    "const-inc": _const_inc,
    "const-dec": _const_dec,
    "lpf-frequency-half": _lpf_frequency_half,
    "lpf-iotype": _lpf_iotype,
    "lpf-iotype-33": _lpf_iotype_33,
    "lpf-unlocate": _lpf_unlocate,
    "tsv-swap-clocks": _tsv_swap_clocks,
}
# operators that only the named check should see: a draw gives them only when asked
ASKED_ONLY = ("lpf-iotype-33", "lpf-unlocate", "const-dec", "tsv-swap-clocks")
# folders of build products that a copy may reuse: their stamps redo them when an input changed
REUSED_BUILDS = ("flow/ship-ci", "flow/upgrade-ci")


def read_table() -> list[dict[str, str]]:
    if not TABLE.exists():
        return []
    rows = []
    for raw in TABLE.read_text().splitlines():
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = raw.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutate: malformed row in {TABLE}: {raw!r}")
        row = dict(zip(COLUMNS, fields))
        row["line"] = row["line"].replace("\\t", "\t")
        rows.append(row)
    return rows


def write_table(rows: list[dict[str, str]]) -> None:
    header = "# planted faults; written by scripts/mutate.py draw, rows only appended\n"
    header += "#" + "\t".join(COLUMNS) + "\n"
    # a tab inside a line of a tab-separated file is written as \t
    body = "".join("\t".join(row[c].replace("\t", "\\t") if c == "line" else row[c] for c in COLUMNS) + "\n"
                   for row in rows)
    TABLE.write_text(header + body)


def locate(path: Path, line_text: str, occurrence: int) -> int:
    """Index of the occurrence-th line whose stripped text equals line_text."""
    seen = 0
    for index, text in enumerate(path.read_text().splitlines()):
        if text.strip() == line_text:
            if seen == occurrence:
                return index
            seen += 1
    raise LookupError(f"{path}: line not found (occurrence {occurrence}): {line_text}")


def changed_lines(name: str, commit: str) -> set[int]:
    """Indices of the lines that the working tree adds to a file since a commit."""
    diff = subprocess.run(["git", "-C", str(ROOT), "diff", "--unified=0", commit, "--", name],
                          stdout=subprocess.PIPE, text=True, check=True).stdout
    added = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, re.M):
        first, count = int(match.group(1)), int(match.group(2) or "1")
        added.update(range(first - 1, first - 1 + count))
    return added


def code_of(text: str) -> str:
    return text.split("//")[0]


def draw(args: argparse.Namespace) -> int:
    rows = read_table()
    rng = random.Random(args.seed)
    next_id = 1 + max((int(r["id"]) for r in rows), default=0)
    candidates = []
    operators = args.operators.split(",")
    unknown = [o for o in operators if o not in OPERATORS]
    if unknown:
        raise SystemExit(f"mutate: unknown operators {unknown}")
    for name in args.files:
        lines = (ROOT / name).read_text().splitlines()
        changed = changed_lines(name, args.changed_since) if args.changed_since else None
        counts: dict[str, int] = {}
        for index, text in enumerate(lines):
            stripped = text.strip()
            occurrence = counts.get(stripped, 0)
            counts[stripped] = occurrence + 1
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            if changed is not None and index not in changed:
                continue
            for operator in operators:
                mutated = OPERATORS[operator](stripped)
                # a fault planted in a comment alone changes nothing
                if mutated is not None and code_of(mutated) != code_of(stripped):
                    candidates.append((name, occurrence, stripped, operator))
    rng.shuffle(candidates)
    taken = {(r["file"], r["line"]) for r in rows}
    added = 0
    for name, occurrence, stripped, operator in candidates:
        if added == args.count:
            break
        if (name, stripped) in taken:
            continue
        rows.append({"id": str(next_id), "file": name, "occurrence": str(occurrence), "line": stripped,
                     "operator": operator, "check": args.check, "status": "active"})
        taken.add((name, stripped))
        next_id += 1
        added += 1
        print(f"drew {next_id - 1}: {name}: {operator}: {stripped}")
    write_table(rows)
    return 0


def copy_tree(destination: Path) -> None:
    if destination.exists():
        shutil.rmtree(destination)
    def ignore(directory: str, names: list[str]) -> set[str]:
        skipped = {n for n in names if n in (".git", "__pycache__", "obj_dir", ".pytest_cache")}
        if Path(directory) == ROOT:
            skipped.add("build")
        return skipped

    shutil.copytree(ROOT, destination, ignore=ignore, symlinks=True)


def plant(row: dict[str, str], work: Path, build: Path) -> Path:
    """Copy the tree, plant the row's fault and seed the copy's build folder."""
    copy = work / f"fault{row['id']}"
    copy_tree(copy)
    target = copy / row["file"]
    lines = target.read_text().splitlines(keepends=True)
    index = locate(target, row["line"], int(row["occurrence"]))
    mutated = OPERATORS[row["operator"]](lines[index].rstrip("\n"))
    if mutated is None:
        raise SystemExit(f"mutate: operator {row['operator']} no longer applies to row {row['id']}")
    lines[index] = mutated + "\n"
    target.write_text("".join(lines))
    row["where"] = f"{row['file']}:{index + 1}"
    (copy / "build").mkdir(exist_ok=True)
    for folder in REUSED_BUILDS:
        if (build / folder).is_dir():
            shutil.copytree(build / folder, copy / "build" / folder,
                            ignore=shutil.ignore_patterns("seed*", "*.log"), symlinks=True)
    return copy


def check_row(row: dict[str, str], work: Path, build: Path, keep: bool) -> tuple[str, bool]:
    """Run the row's check on its planted copy; the verdict line and whether the row passed."""
    start = time.time()
    try:
        copy = plant(row, work, build)
    except (LookupError, SystemExit) as error:
        return f"fault {row['id']} {row['file']}: CANNOT BE PLANTED ({error})", False
    # the copy builds in its own build folder, whatever BUILD the caller has set
    result = subprocess.run(["make", "--no-print-directory", "-C", str(copy), "BUILD=build", row["check"]],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / f"fault{row['id']}.log").write_text(result.stdout)
    caught = False
    if result.returncode != 0 and BUILD_ERROR.search(result.stdout):
        verdict = "DOES NOT BUILD (redraw: the row leaves the table)"
    elif result.returncode != 0:
        caught = True
        verdict = "caught"
    else:
        verdict = "MISSED"

    # a known miss is strict: it must still be missed
    if row["status"] == "known-miss":
        verdict = "missed, a listed known miss" if verdict == "MISSED" else f"{verdict}, but listed as a known miss"
        caught = verdict.startswith("missed")
    if not keep:
        shutil.rmtree(copy)
    return (f"fault {row['id']} {row['where']} {row['operator']} by {row['check']}: "
            f"{verdict} ({time.time() - start:.0f} s)"), caught


def run(args: argparse.Namespace) -> int:
    table = [r for r in read_table() if r["status"] in ("active", "known-miss")]
    if len([r for r in table if r["status"] == "active"]) < 3:
        print(f"mutate: only {len(table)} active planted faults, at least 3 are required")
        return 1
    if not any(r["file"].startswith(("constraints/", "flow/", "mk/")) for r in table):
        print("mutate: no active planted fault in the constraints or the flow settings")
        return 1
    rows = table
    if args.only:
        rows = [r for r in rows if r["id"] in args.only]
    if args.checks:
        rows = [r for r in rows if r["check"] in args.checks.split(",")]
    if args.skip_checks:
        rows = [r for r in rows if r["check"] not in args.skip_checks.split(",")]
    if not rows:
        print("mutate: no planted fault selected")
        return 1
    work = Path(args.work).resolve()
    if ROOT in work.parents and work.relative_to(ROOT).parts[0] != "build":
        raise SystemExit(f"mutate: work folder {work} lies inside the tree outside build/")
    work.mkdir(parents=True, exist_ok=True)
    build = Path(args.build).resolve()
    print(f"mutate: {len(rows)} planted faults, {args.jobs} at a time")
    caught = missed = 0
    known = sum(r["status"] == "known-miss" for r in rows)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(check_row, row, work, build, args.keep) for row in rows]
        for future in concurrent.futures.as_completed(futures):
            line, was_caught = future.result()
            print(line, flush=True)
            caught += was_caught
            missed += not was_caught
    if known:
        print(f"mutate: {known} of the passes are listed known misses (tests/mutations.tsv)")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw", help="append rows to the fault table")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--count", type=int, default=1)
    p_draw.add_argument("--check", required=True, help="make target that must catch the fault")
    p_draw.add_argument("--operators", default=",".join(o for o in OPERATORS if o not in ASKED_ONLY),
                        help="comma-separated subset of: " + ", ".join(OPERATORS))
    p_draw.add_argument("--changed-since", help="draw only lines that the working tree adds since this commit")
    p_draw.add_argument("files", nargs="+")
    p_run = sub.add_parser("run", help="plant every active fault and run its check")
    p_run.add_argument("--work", default=str(ROOT / "build" / "mutants"))
    p_run.add_argument("--only", nargs="*")
    p_run.add_argument("--keep", action="store_true")
    p_run.add_argument("--checks", help="comma-separated checks whose rows run")
    p_run.add_argument("--skip-checks", help="comma-separated checks whose rows do not run")
    p_run.add_argument("--jobs", type=int, default=3, help="planted copies checked at a time")
    p_run.add_argument("--build", default=str(ROOT / "build"), help="build folder whose products a copy reuses")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
