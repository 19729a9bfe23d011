#!/usr/bin/env python3
"""Table-load and weight-page vectors for the engine table bench."""

from __future__ import annotations

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from krump import export, network
from krump.network import ClassifierWeights, FitterWeights

REPOSITORY = Path(__file__).resolve().parents[3]
DEFAULT_OUT = REPOSITORY / "tests" / "cases" / "unit"
COMMAND = "python3 tb/unit/tables/gen_tables.py"
SEED = 2601
UPGRADE_SEED = 2602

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
class Image:
    """One image's run: its input count, vectors, seed and the folder it writes."""

    name: str
    folder: str
    inputs: int
    seed: int
    vectors: Path


SHIPPING = Image("shipping", "tables", network.INPUTS, SEED, DEFAULT_OUT / "network.hex")
UPGRADE = Image("upgrade", "tables_upgrade", network.UPGRADE_INPUTS, UPGRADE_SEED,
                DEFAULT_OUT / "network_upgrade.hex")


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


def network_inputs(count: int, rng: np.random.Generator, image: Image) -> np.ndarray:
    """Built inputs from the engine vectors, every fourth row uniform random, plus both extremes.

    Inputs are signed 10-bit (Specification, sections 4.5 and 4.7). The random rows draw x[12]
    from the whole 10-bit range too, although the builder gives only -240..240.
    """
    built = []
    for line in image.vectors.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        values = [int(f, 16) for f in fields[2:2 + image.inputs]]
        built.append([v - 1024 if v >= 512 else v for v in values])
    if not built:
        raise SystemExit(f"gen_tables: no inputs in {image.vectors}")
    pool = np.array(built, dtype=np.int64)
    rows = pool[rng.permutation(len(pool))]
    inputs = np.resize(rows, (count, image.inputs)).copy()
    random_rows = np.arange(count) % RANDOM_INPUT_SHARE == RANDOM_INPUT_SHARE - 1
    inputs[random_rows] = rng.integers(network.INPUT_MIN, network.INPUT_MAX + 1,
                                       size=(int(random_rows.sum()), image.inputs))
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


def write_load(path: Path, entries: list[tuple[int, int]], title: str, image: Image) -> None:
    """Write a load list with krump.export's writer under this generator's first line.

    Table-window addresses of Specification, section 8.1. The upgrade's lists are page files
    whose first line names layout 1 and the upgrade image (section 8.3).
    """
    export.write_register_load(path, entries, title)
    generated = f"generated by {COMMAND}; {title}"
    lines = path.read_text().splitlines()
    if image is UPGRADE:
        lines[0] = f"// layout {export.LAYOUT_UPGRADE}, upgrade image: {generated}"
    else:
        lines[0] = f"// {generated}; format of python -m krump.export"
    path.write_text("\n".join(lines) + "\n")


def check_loader(path: Path, entries: list[tuple[int, int]]) -> None:
    """Raise unless the model's loader takes the page whole for the upgrade image and refuses it
    for the shipping image before any write (Specification, section 8.3)."""
    written: list[tuple[int, int]] = []
    export.load_page(export.VERSION_UPGRADE, path, lambda address, data: written.append((address, data)))
    if written != entries:
        raise SystemExit(f"gen_tables: the loader writes {path.name} other than listed")
    refused: list[tuple[int, int]] = []
    try:
        export.load_page(export.VERSION_SHIPPING, path,
                         lambda address, data: refused.append((address, data)))
    except export.PageRefused:
        pass
    else:
        raise SystemExit(f"gen_tables: the shipping image takes {path.name}")
    if refused:
        raise SystemExit(f"gen_tables: {len(refused)} writes of {path.name} before the refusal")


def pages_equal(weights: WeightSet, what: str) -> None:
    """Raise unless both pages of every table hold the same values."""
    tables = [(getattr(weights.fitter, n), n) for n in ("W1", "W2", "W3", "ACT1", "ACT2")]
    tables += [(getattr(weights.classifier, n), "C" + n) for n in ("W1", "W2", "W3", "CACT1", "CACT2")]
    for table, name in tables:
        if not np.array_equal(table[0], table[1]):
            raise SystemExit(f"gen_tables: {what} {name} pages differ")


def initial_set(image: Image) -> WeightSet:
    """Set A, the EBR initial values of both pages.

    The shipping fitter's images in rtl/gen are checked against the release-1.0 weight file,
    whose 12-input classifier no image uses. It is kept in the set because its tables take
    their share of the seeded draws and of the load lists, so the shipping vectors stay as
    they were.
    """
    if image is UPGRADE:
        fitter, classifier = export.read_upgrade_mem_weights()
    else:
        fitter, classifier = network.load_default_weights()
        images = export.memory_images(fitter, classifier)
        for name in export.FIT_BLOCK_NAMES + export.FIT_TABLE_NAMES:
            table = name.endswith(("act1", "act2"))
            digits = export.TABLE_DIGITS if table else export.WEIGHT_DIGITS
            words = export.read_mem(export.DEFAULT_OUT / f"{name}.mem", len(images[name]), digits)
            if not np.array_equal(words, images[name]):
                raise SystemExit(f"gen_tables: rtl/gen/{name}.mem differs from the release-1.0 weights")
    result = WeightSet(fitter, classifier)
    if result.fitter.inputs != image.inputs or result.classifier.inputs != image.inputs:
        raise SystemExit(f"gen_tables: {image.name} tables are not for {image.inputs} inputs")
    pages_equal(result, f"initial {image.name}")
    return result


def moved_occupancy(x: np.ndarray) -> np.ndarray:
    """Inputs with x[12] moved by 256 inside the 10-bit range."""
    moved = x.copy()
    moved[12] += 256 if moved[12] < 0 else -256
    return moved


def generate(image: Image, out: Path) -> None:
    """Write one image's bench vectors and print what they cover (sections 4.7 to 8.3)."""
    rng = np.random.default_rng(image.seed)
    label = f"gen_tables: {image.name}"
    set_a = initial_set(image)
    print(f"{label}: set A from the EBR initial values, {image.inputs} inputs", flush=True)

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
    print(f"{label}: loads of {len(load1)} writes reproduce sets B and C "
          f"(layout {export.layout_of(image.inputs)})", flush=True)

    # model results for the page each candidate carries
    inputs = network_inputs(len(stream), rng, image)
    lines = []
    differ = {"z0": 0, "theta": 0, "score": 0}
    occupancy_differ = {"z0": 0, "theta": 0, "score": 0}
    compared = 0
    act2_addresses: dict[str, set[int]] = {"low": set(), "high": set(), "cls": set()}
    for (e, page, index), x in zip(stream, inputs):
        weights = sets[index]
        fit = network.fitter_trace(x, weights.fitter, page)
        score = int(network.classifier_forward(x, weights.classifier, page))
        compared += index > 0
        z0_other, theta_other = network.fitter_forward(x, weights.fitter, 1 - page)
        score_other = int(network.classifier_forward(x, weights.classifier, 1 - page))
        differ["z0"] += index > 0 and int(fit["z0"]) != int(z0_other)
        differ["theta"] += index > 0 and int(fit["theta"]) != int(theta_other)
        differ["score"] += index > 0 and score != score_other
        if image is UPGRADE:
            z0_moved, theta_moved = network.fitter_forward(moved_occupancy(x), weights.fitter, page)
            score_moved = int(network.classifier_forward(moved_occupancy(x), weights.classifier, page))
            occupancy_differ["z0"] += int(fit["z0"]) != int(z0_moved)
            occupancy_differ["theta"] += int(fit["theta"]) != int(theta_moved)
            occupancy_differ["score"] += score != score_moved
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

    # x[12] must move the results, or an engine that drops it would pass
    if image is UPGRADE:
        for name, count in occupancy_differ.items():
            if count < 0.6 * len(stream):
                raise SystemExit(f"gen_tables: {name} ignores x[12] for {len(stream) - count} "
                                 f"of {len(stream)} candidates")

    # write the files
    folder = out / image.folder
    folder.mkdir(parents=True, exist_ok=True)
    write_load(folder / "load_page1.txt", load1, "page 1 of every table, weight set B", image)
    write_load(folder / "load_page0.txt", load0, "page 0 of every table, weight set C", image)
    if image is UPGRADE:
        check_loader(folder / "load_page1.txt", load1)
        check_loader(folder / "load_page0.txt", load0)
        print(f"{label}: the model's loader takes both lists for VERSION "
              f"{export.VERSION_UPGRADE:#010x} and refuses them for {export.VERSION_SHIPPING:#010x}")
    plan_lines = [f"# generated by {COMMAND}; load file, first local slot of its writes",
                  f"load_page1.txt {starts[0]}", f"load_page0.txt {starts[1]}"]
    (folder / "plan.txt").write_text("\n".join(plan_lines) + "\n")
    columns = " ".join(f"x{i}" for i in range(image.inputs))
    header = f"# generated by {COMMAND}; e page {columns} z0 theta score"
    (folder / "candidates.hex").write_text("\n".join([header] + lines) + "\n")

    pages = [p for _, p, _ in stream]
    switches = sum(1 for a, b in zip(stream, stream[1:]) if a[1] != b[1] and b[0] - a[0] == SPACING)
    print(f"{label}: {len(stream)} candidates ({pages.count(0)} page 0, {pages.count(1)} page 1), "
          f"{switches} page changes 8 slots apart")
    print(f"{label}: loads of {len(load1)} writes from slots {starts[0]} and {starts[1]}")
    print(f"{label}: of {compared} candidates after a load, results differing from the "
          f"other page: z0 {differ['z0']}, theta {differ['theta']}, score {differ['score']}")
    if image is UPGRADE:
        print(f"{label}: of {len(stream)} candidates, results moved by x[12] +-256: "
              f"z0 {occupancy_differ['z0']}, theta {occupancy_differ['theta']}, "
              f"score {occupancy_differ['score']}")
    for name, addresses in act2_addresses.items():
        print(f"{label}: set B second-layer table {name}: {len(addresses)} addresses, "
              f"{min(addresses)}..{max(addresses)}")
    print(f"{label}: wrote {folder}", flush=True)


def main(argv: list[str] | None = None) -> int:
    """Write both images' bench vectors into the folders tables/ and tables_upgrade/."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT,
                        help="parent of the tables/ and tables_upgrade/ folders")
    args = parser.parse_args(argv)
    for image in (SHIPPING, UPGRADE):
        generate(image, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
