#!/usr/bin/env python3
"""Table-load and weight-page vectors for the engine table bench.

Writes tests/cases/unit/tables/: two register-load lists in the format of krump.export (page 1
with weight set B, then page 0 with weight set C), a plan naming the local slot at which each load
starts, and the candidate stream with the fitter and classifier results that the model gives for
the page each candidate carries (Specification, sections 4.7, 4.8, 8.1 and 8.3).

Set A is the EBR initial value of both pages (rtl/gen/*.mem). Sets B and C are drawn from a fixed
seed so that every weight and every activation entry differs from the set it replaces, in both
halves of every activation table, and a load of the same values cannot pass for a load.

Usage: python3 tb/unit/tables/gen_tables.py [--out DIR]
"""

from __future__ import annotations

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from krump import export, network
from krump.network import ClassifierWeights, FitterWeights

REPOSITORY = Path(__file__).resolve().parents[3]
DEFAULT_OUT = REPOSITORY / "tests" / "cases" / "unit" / "tables"
NETWORK_VECTORS = REPOSITORY / "tests" / "cases" / "unit" / "network.hex"
COMMAND = "python3 tb/unit/tables/gen_tables.py"
SEED = 2601

# Bench timing (Specification, sections 4.6 and 4.7)
FIRST_SLOT = 1024                # first local slot after the bench reset
HANDOFF_SLOTS = 21               # candidate held by the hand-off in slot e+21
RESULT_SLOTS = 34                # results loaded into the return hand-off at phase 0 of e+34
SPACING = 8                      # one candidate per 8 slots and quadrant
SLOT_NS = 40
WRITE_NS = 8                     # one table write per clk_sys cycle
LOAD_MARGIN_SLOTS = 3

# Candidate stream
RANDOM_INPUT_SHARE = 4           # every fourth candidate has uniform random inputs
PREFIX_CANDIDATES = 8            # both pages on set A before any load
PAGE1_RUN = 16
ALTERNATING_RUN = 48
RANDOM_RUN = 32
PAIRED_RUN = 16
FINAL_ALTERNATING_RUN = 48
FINAL_RANDOM_RUN = 16
GAP_MAX = 20


@dataclass
class WeightSet:
    """Both networks' tables, two pages each (Specification, section 8.3)."""

    fitter: FitterWeights
    classifier: ClassifierWeights


def differ_everywhere(new: np.ndarray, old: np.ndarray, low: int, high: int) -> np.ndarray:
    """Move every entry of ``new`` that equals ``old`` by one step inside [low, high].

    Weights and table entries are signed 9-bit (Specification, section 4.7).
    """
    result = new.astype(np.int64).copy()
    same = result == old
    result[same & (result < high)] += 1
    result[same & (result >= high)] -= 1
    assert not np.any(result == old)
    return np.clip(result, low, high)


def new_weights(old: np.ndarray, rng: np.random.Generator, scale: float) -> np.ndarray:
    """Permute the rows of one page of a weight matrix, scale it and add noise.

    Every weight differs from ``old`` (Specification, section 4.7 formats).
    """
    rows = rng.permutation(old.shape[0])
    noise = rng.integers(-8, 9, size=old.shape)
    drawn = np.round(old[rows].astype(np.float64) * scale) + noise
    drawn = np.clip(drawn, network.WEIGHT_MIN, network.WEIGHT_MAX)
    return differ_everywhere(drawn, old, network.WEIGHT_MIN, network.WEIGHT_MAX)


def new_table(old: np.ndarray, amplitude: float, scale: float, shift: int) -> np.ndarray:
    """A tanh-shaped table of another amplitude, scale and offset, differing in every entry.

    Specification, section 4.8: tables are free; the defaults are tanh shapes.
    """
    addresses = np.arange(network.INPUT_MIN, network.INPUT_MAX + 1, dtype=np.float64)
    drawn = np.round(amplitude * np.tanh((addresses - shift) / scale))
    drawn = np.clip(drawn, network.TABLE_MIN, network.TABLE_MAX)
    return differ_everywhere(drawn, old, network.TABLE_MIN, network.TABLE_MAX)


def derive(base: WeightSet, page: int, rng: np.random.Generator, scale: float,
           shapes: tuple[tuple[float, float, int], ...]) -> WeightSet:
    """Copy of ``base`` whose page ``page`` is replaced by a new set differing in every entry.

    Specification, sections 4.7, 4.8 and 8.3.
    """
    fit = {n: getattr(base.fitter, n).copy() for n in ("W1", "W2", "W3", "ACT1", "ACT2")}
    cls = {n: getattr(base.classifier, n).copy() for n in ("W1", "W2", "W3", "CACT1", "CACT2")}
    for tables in (fit, cls):
        for name in ("W1", "W2", "W3"):
            tables[name][page] = new_weights(tables[name][page], rng, scale)
    fit["ACT1"][page] = new_table(fit["ACT1"][page], *shapes[0])
    fit["ACT2"][page] = new_table(fit["ACT2"][page], *shapes[1])
    cls["CACT1"][page] = new_table(cls["CACT1"][page], *shapes[2])
    cls["CACT2"][page] = new_table(cls["CACT2"][page], *shapes[3])
    result = WeightSet(FitterWeights(**fit), ClassifierWeights(**cls))
    result.fitter.check()
    result.classifier.check()
    return result


def check_page_changed(old: WeightSet, new: WeightSet, page: int) -> None:
    """Raise unless every entry of every table of ``page`` changed and the other page did not.

    Both address halves of every activation table are included (Specification, section 4.7).
    """
    pairs = [(getattr(old.fitter, n), getattr(new.fitter, n), n)
             for n in ("W1", "W2", "W3", "ACT1", "ACT2")]
    pairs += [(getattr(old.classifier, n), getattr(new.classifier, n), "C" + n)
              for n in ("W1", "W2", "W3", "CACT1", "CACT2")]
    for before, after, name in pairs:
        if np.any(before[page] == after[page]):
            raise SystemExit(f"gen_tables: {name} page {page} keeps an entry")
        if not np.array_equal(before[1 - page], after[1 - page]):
            raise SystemExit(f"gen_tables: {name} page {1 - page} changed")
        if name.endswith(("ACT1", "ACT2")):
            half = network.TABLE_OFFSET
            for part in (slice(0, half), slice(half, None)):
                if np.array_equal(before[page][part], after[page][part]):
                    raise SystemExit(f"gen_tables: {name} page {page} half unchanged")


def network_inputs(count: int, rng: np.random.Generator) -> np.ndarray:
    """Built inputs from the engine vectors, every fourth row uniform random, plus both extremes.

    Inputs are signed 10-bit (Specification, sections 4.5 and 4.7).
    """
    built = []
    for line in NETWORK_VECTORS.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        values = [int(f, 16) for f in fields[2:2 + network.INPUTS]]
        built.append([v - 1024 if v >= 512 else v for v in values])
    if not built:
        raise SystemExit(f"gen_tables: no inputs in {NETWORK_VECTORS}")
    pool = np.array(built, dtype=np.int64)
    rows = pool[rng.permutation(len(pool))]
    inputs = np.resize(rows, (count, network.INPUTS)).copy()
    random_rows = np.arange(count) % RANDOM_INPUT_SHARE == RANDOM_INPUT_SHARE - 1
    inputs[random_rows] = rng.integers(network.INPUT_MIN, network.INPUT_MAX + 1,
                                       size=(int(random_rows.sum()), network.INPUTS))
    inputs[-2] = network.INPUT_MIN
    inputs[-1] = network.INPUT_MAX
    return inputs


def load_slots(start: int, writes: int) -> int:
    """Last local slot in which a load of ``writes`` entries may still write, with margin.

    One window write per clk_sys cycle (Specification, sections 6.1 and 8.1).
    """
    return start + -(-writes * WRITE_NS // SLOT_NS) + LOAD_MARGIN_SLOTS


def plan(rng: np.random.Generator, writes: int) -> tuple[list[tuple[int, int, int]], list[int]]:
    """Candidate (event slot, page, weight-set index) list and the two load start slots.

    Writes go only to the idle page (Specification, section 8.3): a load starts after the last
    candidate on its page has left the engine and ends before the next one is handed off.
    """
    stream: list[tuple[int, int, int]] = []
    e = FIRST_SLOT - HANDOFF_SLOTS + 1

    def add(page: int, weights: int, gap: int = SPACING) -> None:
        nonlocal e
        stream.append((e, page, weights))
        e += gap

    # both pages on the initial values
    for n in range(PREFIX_CANDIDATES):
        add(n % 2, 0)
    load1 = stream[-1][0] + RESULT_SLOTS + 1
    end1 = load_slots(load1, writes)

    # page 0 while page 1 loads, back to back with some gaps
    while e + HANDOFF_SLOTS <= end1:
        add(0, 0, SPACING if rng.random() < 0.75 else int(rng.integers(SPACING, GAP_MAX + 1)))

    # page 1 alone, alternating pages, random pages and gaps, pairs
    for _ in range(PAGE1_RUN):
        add(1, 1)
    for n in range(ALTERNATING_RUN):
        add(n % 2, 1)
    for _ in range(RANDOM_RUN):
        add(int(rng.integers(0, 2)), 1, int(rng.integers(SPACING, GAP_MAX + 1)))
    for n in range(PAIRED_RUN):
        add((n // 2) % 2, 1)
    last_page0 = max(s for s, p, _ in stream if p == 0)
    while e <= last_page0 + RESULT_SLOTS - HANDOFF_SLOTS:
        add(1, 1)
    load0 = last_page0 + RESULT_SLOTS + 1
    end0 = load_slots(load0, writes)

    # page 1 while page 0 loads
    while e + HANDOFF_SLOTS <= end0:
        add(1, 1)

    # both pages after the second load
    for n in range(FINAL_ALTERNATING_RUN):
        add(n % 2, 2)
    for _ in range(FINAL_RANDOM_RUN):
        add(int(rng.integers(0, 2)), 2, int(rng.integers(SPACING, GAP_MAX + 1)))
    return stream, [load1, load0]


def hex_field(value: int, bits: int) -> str:
    """Two's complement of ``bits`` bits, zero-padded hex (tests/cases conventions)."""
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def write_load(path: Path, entries: list[tuple[int, int]], title: str) -> None:
    """Write a load list with krump.export's writer under this generator's first line.

    Table-window addresses of Specification, section 8.1.
    """
    export.write_register_load(path, entries, title)
    lines = path.read_text().splitlines()
    lines[0] = f"// generated by {COMMAND}; {title}; format of python -m krump.export"
    path.write_text("\n".join(lines) + "\n")


def main(argv: list[str] | None = None) -> int:
    """Write the bench vectors and print what they cover (Specification, sections 4.7 to 8.3)."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    args = parser.parse_args(argv)
    rng = np.random.default_rng(SEED)

    # set A: the EBR initial values, both pages equal
    initial_fitter, initial_classifier = export.read_mem_weights()
    set_a = WeightSet(initial_fitter, initial_classifier)
    for name in ("W1", "W2", "W3", "ACT1", "ACT2"):
        table = getattr(set_a.fitter, name)
        if not np.array_equal(table[0], table[1]):
            raise SystemExit(f"gen_tables: initial fitter {name} pages differ")

    # set B on page 1, then set C on page 0
    set_b = derive(set_a, 1, rng, 0.8, ((232.0, 40.0, 24), (200.0, 80.0, -40),
                                        (240.0, 20.0, 12), (210.0, 48.0, -20)))
    check_page_changed(set_a, set_b, 1)
    set_c = derive(set_b, 0, rng, -0.9, ((220.0, 96.0, -30), (250.0, 28.0, 16),
                                         (190.0, 64.0, -10), (236.0, 16.0, 30)))
    check_page_changed(set_b, set_c, 0)
    sets = [set_a, set_b, set_c]

    load1 = export.register_entries(set_b.fitter, set_b.classifier, 1)
    load0 = export.register_entries(set_c.fitter, set_c.classifier, 0)
    if len(load1) != len(load0):
        raise SystemExit("gen_tables: load lists differ in length")
    stream, starts = plan(rng, len(load1))

    # the load lists turn set A into B and B into C, as the write ports would
    for start, entries, target in ((set_a, load1, set_b), (set_b, load0, set_c)):
        fitter, classifier = export.apply_register_load(start.fitter, start.classifier, entries)
        if not (fitter.equal(target.fitter) and classifier.equal(target.classifier)):
            raise SystemExit("gen_tables: a load list does not reproduce its weight set")

    # model results for the page each candidate carries
    inputs = network_inputs(len(stream), rng)
    lines = []
    differ = {"z0": 0, "theta": 0, "score": 0}
    compared = 0
    act2_addresses: dict[str, set[int]] = {"low": set(), "high": set(), "cls": set()}
    for (e, page, index), x in zip(stream, inputs):
        weights = sets[index]
        fit = network.fitter_trace(x, weights.fitter, page)
        score = int(network.classifier_forward(x, weights.classifier, page))
        other = sets[index]
        compared += index > 0
        z0_other, theta_other = network.fitter_forward(x, other.fitter, 1 - page)
        score_other = int(network.classifier_forward(x, other.classifier, 1 - page))
        differ["z0"] += index > 0 and int(fit["z0"]) != int(z0_other)
        differ["theta"] += index > 0 and int(fit["theta"]) != int(theta_other)
        differ["score"] += index > 0 and score != score_other
        if index == 1 and page == 1:
            addresses = network.address(fit["a2"])
            act2_addresses["low"].update(int(a) for a in addresses[:8])
            act2_addresses["high"].update(int(a) for a in addresses[8:])
            cls = network.classifier_trace(x, weights.classifier, page)
            act2_addresses["cls"].update(int(a) for a in network.address(cls["a2"]))
        fields = [hex_field(e, 16), str(page)] + [hex_field(int(v), 10) for v in x]
        fields += [hex_field(int(fit["z0"]), 10), hex_field(int(fit["theta"]), 10),
                   hex_field(score, 8)]
        lines.append(" ".join(fields))

    # the other page must give other results, or a page mix-up would pass
    for name, count in differ.items():
        if count < 0.85 * compared:
            raise SystemExit(f"gen_tables: {name} equal on both pages for {compared - count} "
                             f"of {compared} candidates")
    for name, addresses in act2_addresses.items():
        if min(addresses) >= 0 or max(addresses) < 0:
            raise SystemExit(f"gen_tables: second-layer table ({name}) read in one half only")

    # write the files
    args.out.mkdir(parents=True, exist_ok=True)
    write_load(args.out / "load_page1.txt", load1, "page 1 of every table, weight set B")
    write_load(args.out / "load_page0.txt", load0, "page 0 of every table, weight set C")
    plan_lines = [f"# generated by {COMMAND}; load file, first local slot of its writes",
                  f"load_page1.txt {starts[0]}", f"load_page0.txt {starts[1]}"]
    (args.out / "plan.txt").write_text("\n".join(plan_lines) + "\n")
    header = (f"# generated by {COMMAND}; e page x0 x1 x2 x3 x4 x5 x6 x7 x8 x9 x10 x11 "
              "z0 theta score")
    (args.out / "candidates.hex").write_text("\n".join([header] + lines) + "\n")

    pages = [p for _, p, _ in stream]
    switches = sum(1 for a, b in zip(stream, stream[1:]) if a[1] != b[1] and b[0] - a[0] == SPACING)
    print(f"gen_tables: {len(stream)} candidates ({pages.count(0)} page 0, {pages.count(1)} page 1), "
          f"{switches} page changes 8 slots apart")
    print(f"gen_tables: loads of {len(load1)} writes from slots {starts[0]} and {starts[1]}")
    print(f"gen_tables: of {compared} candidates after a load, results differing from the "
          f"other page: z0 {differ['z0']}, "
          f"theta {differ['theta']}, score {differ['score']}")
    for name, addresses in act2_addresses.items():
        print(f"gen_tables: set B second-layer table {name}: {len(addresses)} addresses, "
              f"{min(addresses)}..{max(addresses)}")
    print(f"gen_tables: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
