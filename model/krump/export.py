"""Weight and activation memory images and register-load files."""

from __future__ import annotations

import argparse
import re
import sys
from pathlib import Path
from typing import Callable

import numpy as np

from krump import network
from krump.network import ClassifierWeights, FitterWeights

GENERATOR_COMMAND = "python -m krump.export"
REPOSITORY = Path(__file__).resolve().parents[2]
DEFAULT_OUT = REPOSITORY / "rtl" / "gen"
UPGRADE_OUT = DEFAULT_OUT / "upgrade"

# Weight layouts and images (Specification, sections 8.1 and 8.3)
LAYOUT_SHIPPING = 0
LAYOUT_UPGRADE = 1
LAYOUT_OF_INPUTS = {network.INPUTS: LAYOUT_SHIPPING, network.UPGRADE_INPUTS: LAYOUT_UPGRADE}
INPUTS_OF_LAYOUT = {layout: inputs for inputs, layout in LAYOUT_OF_INPUTS.items()}
IMAGE_SHIPPING = 0
IMAGE_UPGRADE = 1
IMAGE_NAMES = {IMAGE_SHIPPING: "shipping", IMAGE_UPGRADE: "upgrade"}

# VERSION register: bit 31 image, bits 27..24 layout, bits 23..0 build
VERSION_IMAGE_BIT = 31
VERSION_LAYOUT_SHIFT = 24
VERSION_LAYOUT_MASK = 0xF
VERSION_BUILD_MASK = (1 << VERSION_LAYOUT_SHIFT) - 1
DEFAULT_BUILD = 1

# Memory geometry
PAGE_WORDS = 256
WEIGHT_WORDS = network.PAGES * PAGE_WORDS
TABLE_WORDS = network.PAGES * network.TABLE_SIZE
LANES = 4
LANE_BITS = 9
LANE_MASK = (1 << LANE_BITS) - 1
WEIGHT_DIGITS = 9
TABLE_DIGITS = 3

# Fitter schedule (section 4.7); layout 1 issues the layer-2 bias first, in cycle 17
FIT_LAYER1_START = 0
FIT_LAYER2_START = 17
LAYER2_BIAS_FIRST = {LAYOUT_SHIPPING: False, LAYOUT_UPGRADE: True}
FIT_LAYER3_START = 36
FIT_LAYER3_CYCLES = 8
FIT_WEIGHT_BLOCKS = 4
FIT_LAYER3_BLOCK = 4

# Classifier schedule (section 4.8)
CLS_LAYER1_START = 0
CLS_LAYER2_START = 17
CLS_LAYER3_START = 30
CLS_WEIGHT_BLOCKS = 2
CLS_LAYER3_BLOCK = 2

# Table windows of the register map (section 8.1)
WINDOW_BASE = 0x10000
WINDOW_NETWORK_STRIDE = 0x20000
WINDOW_PAGE_STRIDE = 0x8000
WINDOW_TABLE_STRIDE = 0x1000
WINDOW_WORD_STRIDE = 4
NETWORK_FITTER = 0
NETWORK_CLASSIFIER = 1

FIT_BLOCK_NAMES = [f"fit_w{b}" for b in range(FIT_WEIGHT_BLOCKS + 1)]
FIT_TABLE_NAMES = ["fit_act1", "fit_act2"]
CLS_BLOCK_NAMES = [f"cls_w{b}" for b in range(CLS_LAYER3_BLOCK + 1)]
CLS_TABLE_NAMES = ["cls_act1", "cls_act2"]

# Window table numbers, in the order of the names above
FIT_WINDOW_TABLES = FIT_BLOCK_NAMES + FIT_TABLE_NAMES
CLS_WINDOW_TABLES = CLS_BLOCK_NAMES + CLS_TABLE_NAMES

# Rows the engines read per block and page, the same in both layouts
FIT_BLOCK_ROWS = [FIT_LAYER2_START + network.FIT_HIDDEN + 1] * FIT_WEIGHT_BLOCKS + [FIT_LAYER3_CYCLES]
CLS_BLOCK_ROWS = [CLS_LAYER2_START + network.CLS_HIDDEN + 1] * CLS_WEIGHT_BLOCKS + [network.CLS_HIDDEN + 1]

# First line of a page file
PAGE_HEADER = re.compile(r"^//\s*layout (\d+), (shipping|upgrade) image\b")


class PageRefused(ValueError):
    """A page file whose layout or image differs from the answering image's VERSION."""


def version_word(upgrade: bool, build: int = DEFAULT_BUILD) -> int:
    """VERSION of an image: bit 31 image, bits 27..24 layout, bits 23..0 build (section 8.1)."""
    layout = LAYOUT_UPGRADE if upgrade else LAYOUT_SHIPPING
    return ((int(upgrade) << VERSION_IMAGE_BIT) | (layout << VERSION_LAYOUT_SHIFT)
            | (build & VERSION_BUILD_MASK))


VERSION_SHIPPING = version_word(False)
VERSION_UPGRADE = version_word(True)


def version_layout(version: int) -> int:
    """Weight layout in VERSION bits 27..24."""
    return (version >> VERSION_LAYOUT_SHIFT) & VERSION_LAYOUT_MASK


def version_image(version: int) -> int:
    """Image in VERSION bit 31: 0 shipping, 1 upgrade."""
    return (version >> VERSION_IMAGE_BIT) & 1


def layout_of(inputs: int) -> int:
    """Weight layout of a network with 12 or 13 inputs (Specification, section 8.3)."""
    if inputs not in LAYOUT_OF_INPUTS:
        raise ValueError(f"no weight layout for {inputs} inputs")
    return LAYOUT_OF_INPUTS[inputs]


def layer1_row(i: int) -> int:
    """Row of layer-1 input i (the bias is input N) in both layouts."""
    return FIT_LAYER1_START + i


def layer2_row(i: int, hidden: int, layout: int) -> int:
    """Row of layer-2 input i (i = hidden is the bias) of a network with ``hidden`` units.

    Layout 0: W2[m][i] in row 17 + i, the bias last. Layout 1: the bias in row 17 and
    W2[m][i] in row 18 + i (Specification, section 8.3).
    """
    if not LAYER2_BIAS_FIRST[layout]:
        return FIT_LAYER2_START + i
    return FIT_LAYER2_START if i == hidden else FIT_LAYER2_START + 1 + i


def _pack(lanes: np.ndarray) -> np.ndarray:
    """Pack (..., 4) signed 9-bit lanes into 36-bit words, lane j in bits 9j+8..9j."""
    words = np.zeros(lanes.shape[:-1], dtype=np.int64)
    for j in range(lanes.shape[-1]):
        words |= (lanes[..., j].astype(np.int64) & LANE_MASK) << (LANE_BITS * j)
    return words


def _unpack(words: np.ndarray) -> np.ndarray:
    """Inverse of :func:`_pack`: (...,) words to (..., 4) signed lanes."""
    lanes = np.stack([(words >> (LANE_BITS * j)) & LANE_MASK for j in range(LANES)], axis=-1)
    return np.where(lanes >= 1 << (LANE_BITS - 1), lanes - (1 << LANE_BITS), lanes)


def _table_words(table: np.ndarray) -> np.ndarray:
    """Two pages of a 1024-entry table as 2048 9-bit words, address 1024*page + addr + 512."""
    return table.reshape(-1).astype(np.int64) & LANE_MASK


def _table_values(words: np.ndarray) -> np.ndarray:
    """Inverse of :func:`_table_words`, back to (2, 1024) signed values."""
    values = np.where(words >= 1 << (LANE_BITS - 1), words - (1 << LANE_BITS), words)
    return values.reshape(network.PAGES, network.TABLE_SIZE).astype(np.int16)


def fitter_lanes(w: FitterWeights) -> list[np.ndarray]:
    """Per fitter block the lanes (2, 256, 4) of every word (Specification, sections 4.7, 8.3).

    Blocks 0..3: multiplier 4b+j at address 256*page + c, c the schedule cycle of the weight:
    W1 in rows 0..N (bias last) and W2 in rows 17..31, in the layout of the fitter's input
    count; multipliers 14 and 15 take no part in layers 1 and 2, so block 3 lanes 2 and 3 are
    zero. Block 4: multiplier 14 + 2o + half at address 256*page + (c - 36), c = 36..43,
    weight W3[o][(c - 36) + 8*half], input 15 of each output being weight 0.
    """
    layout = layout_of(w.inputs)
    blocks = [np.zeros((network.PAGES, PAGE_WORDS, LANES), dtype=np.int64)
              for _ in range(FIT_WEIGHT_BLOCKS + 1)]
    for m in range(network.FIT_HIDDEN):
        block, lane = divmod(m, LANES)
        for i in range(w.inputs + 1):
            blocks[block][:, layer1_row(i), lane] = w.W1[:, m, i]
        for i in range(network.FIT_HIDDEN + 1):
            blocks[block][:, layer2_row(i, network.FIT_HIDDEN, layout), lane] = w.W2[:, m, i]
    half_length = FIT_LAYER3_CYCLES
    # multiplier 14 + lane
    for o in range(network.FIT_OUTPUTS):
        for half in range(2):
            lane = 2 * o + half
            for k in range(half_length):
                i = k + half_length * half
                if i <= network.FIT_HIDDEN:
                    blocks[FIT_LAYER3_BLOCK][:, k, lane] = w.W3[:, o, i]
    return blocks


def classifier_lanes(w: ClassifierWeights) -> list[np.ndarray]:
    """Per classifier block the lanes (2, 256, 4) (Specification, sections 4.8 and 8.3).

    Blocks 0 and 1: multiplier 4b+j at address 256*page + c, W1 in rows 0..N and W2 in
    rows 17..25 in the layout of the input count. Block 2: multiplier 8 in lane 0 at address
    256*page + (c - 30), c = 30..38, weight W3[0][c - 30]; lanes 1..3 zero.
    """
    layout = layout_of(w.inputs)
    blocks = [np.zeros((network.PAGES, PAGE_WORDS, LANES), dtype=np.int64)
              for _ in range(CLS_LAYER3_BLOCK + 1)]
    for m in range(network.CLS_HIDDEN):
        block, lane = divmod(m, LANES)
        for i in range(w.inputs + 1):
            blocks[block][:, CLS_LAYER1_START + i, lane] = w.W1[:, m, i]
        for i in range(network.CLS_HIDDEN + 1):
            blocks[block][:, layer2_row(i, network.CLS_HIDDEN, layout), lane] = w.W2[:, m, i]
    for i in range(network.CLS_HIDDEN + 1):
        blocks[CLS_LAYER3_BLOCK][:, i, 0] = w.W3[:, 0, i]
    return blocks


def memory_images(fitter: FitterWeights, classifier: ClassifierWeights) -> dict[str, np.ndarray]:
    """Every memory image by file stem: 512 36-bit words or 2048 9-bit words.

    Both networks must have the same input count, so the images share one layout.
    """
    fitter.check()
    classifier.check()
    if fitter.inputs != classifier.inputs:
        raise ValueError(f"fitter has {fitter.inputs} inputs, classifier {classifier.inputs}")
    images: dict[str, np.ndarray] = {}
    for name, lanes in zip(FIT_BLOCK_NAMES, fitter_lanes(fitter)):
        images[name] = _pack(lanes).reshape(-1)
    images["fit_act1"] = _table_words(fitter.ACT1)
    images["fit_act2"] = _table_words(fitter.ACT2)
    for name, lanes in zip(CLS_BLOCK_NAMES, classifier_lanes(classifier)):
        images[name] = _pack(lanes).reshape(-1)
    images["cls_act1"] = _table_words(classifier.CACT1)
    images["cls_act2"] = _table_words(classifier.CACT2)
    return images


def _digits(name: str) -> int:
    """Hex digits per line of one image."""
    return TABLE_DIGITS if name.endswith(("act1", "act2")) else WEIGHT_DIGITS


def write_mem(path: Path, words: np.ndarray, digits: int, source: str) -> None:
    """Write one $readmemh file, one word per line from address 0."""
    lines = [f"// generated by {GENERATOR_COMMAND} from {source}; do not edit"]
    lines += [f"{int(word):0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def read_mem(path: Path, words: int, digits: int) -> np.ndarray:
    """Read a file written by :func:`write_mem`; raise on any format error."""
    values = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
        values.append(int(text, 16))
    if len(values) != words:
        raise ValueError(f"{path}: {len(values)} words, expected {words}")
    return np.array(values, dtype=np.int64)


def _unused_must_be_zero(name: str, lanes: np.ndarray, used: np.ndarray) -> None:
    """Raise when a lane the schedule never reads holds a nonzero weight."""
    if np.any(lanes[~used] != 0):
        raise ValueError(f"{name}: nonzero weight outside the schedule")


def fitter_from_lanes(blocks: list[np.ndarray], act1: np.ndarray, act2: np.ndarray,
                      layout: int = LAYOUT_SHIPPING) -> FitterWeights:
    """Rebuild fitter weights from block lanes; inverse of :func:`fitter_lanes`."""
    inputs = INPUTS_OF_LAYOUT[layout]
    reference = fitter_lanes(FitterWeights(
        W1=np.ones((network.PAGES, network.FIT_HIDDEN, inputs + 1), np.int16),
        W2=np.ones((network.PAGES, network.FIT_HIDDEN, network.FIT_HIDDEN + 1), np.int16),
        W3=np.ones((network.PAGES, network.FIT_OUTPUTS, network.FIT_HIDDEN + 1), np.int16),
        ACT1=act1, ACT2=act2))
    for name, lanes, used in zip(FIT_BLOCK_NAMES, blocks, reference):
        _unused_must_be_zero(name, lanes, used != 0)
    w1 = np.zeros((network.PAGES, network.FIT_HIDDEN, inputs + 1), np.int16)
    w2 = np.zeros((network.PAGES, network.FIT_HIDDEN, network.FIT_HIDDEN + 1), np.int16)
    w3 = np.zeros((network.PAGES, network.FIT_OUTPUTS, network.FIT_HIDDEN + 1), np.int16)
    rows2 = [layer2_row(i, network.FIT_HIDDEN, layout) for i in range(network.FIT_HIDDEN + 1)]
    for m in range(network.FIT_HIDDEN):
        block, lane = divmod(m, LANES)
        w1[:, m, :] = blocks[block][:, FIT_LAYER1_START:FIT_LAYER1_START + inputs + 1, lane]
        w2[:, m, :] = blocks[block][:, rows2, lane]
    for o in range(network.FIT_OUTPUTS):
        for half in range(2):
            lane = 2 * o + half
            for k in range(FIT_LAYER3_CYCLES):
                i = k + FIT_LAYER3_CYCLES * half
                if i <= network.FIT_HIDDEN:
                    w3[:, o, i] = blocks[FIT_LAYER3_BLOCK][:, k, lane]
    result = FitterWeights(W1=w1, W2=w2, W3=w3, ACT1=act1, ACT2=act2)
    result.check()
    return result


def classifier_from_lanes(blocks: list[np.ndarray], act1: np.ndarray, act2: np.ndarray,
                          layout: int = LAYOUT_SHIPPING) -> ClassifierWeights:
    """Rebuild classifier weights from block lanes; inverse of :func:`classifier_lanes`."""
    inputs = INPUTS_OF_LAYOUT[layout]
    reference = classifier_lanes(ClassifierWeights(
        W1=np.ones((network.PAGES, network.CLS_HIDDEN, inputs + 1), np.int16),
        W2=np.ones((network.PAGES, network.CLS_HIDDEN, network.CLS_HIDDEN + 1), np.int16),
        W3=np.ones((network.PAGES, network.CLS_OUTPUTS, network.CLS_HIDDEN + 1), np.int16),
        CACT1=act1, CACT2=act2))
    for name, lanes, used in zip(CLS_BLOCK_NAMES, blocks, reference):
        _unused_must_be_zero(name, lanes, used != 0)
    w1 = np.zeros((network.PAGES, network.CLS_HIDDEN, inputs + 1), np.int16)
    w2 = np.zeros((network.PAGES, network.CLS_HIDDEN, network.CLS_HIDDEN + 1), np.int16)
    w3 = np.zeros((network.PAGES, network.CLS_OUTPUTS, network.CLS_HIDDEN + 1), np.int16)
    rows2 = [layer2_row(i, network.CLS_HIDDEN, layout) for i in range(network.CLS_HIDDEN + 1)]
    for m in range(network.CLS_HIDDEN):
        block, lane = divmod(m, LANES)
        w1[:, m, :] = blocks[block][:, CLS_LAYER1_START:CLS_LAYER1_START + inputs + 1, lane]
        w2[:, m, :] = blocks[block][:, rows2, lane]
    w3[:, 0, :] = blocks[CLS_LAYER3_BLOCK][:, :network.CLS_HIDDEN + 1, 0]
    result = ClassifierWeights(W1=w1, W2=w2, W3=w3, CACT1=act1, CACT2=act2)
    result.check()
    return result


def weights_from_images(images: dict[str, np.ndarray], layout: int = LAYOUT_SHIPPING
                        ) -> tuple[FitterWeights, ClassifierWeights]:
    """Weight containers from memory images of one layout, keyed by file stem."""
    fit_blocks = [_unpack(images[n].reshape(network.PAGES, PAGE_WORDS)) for n in FIT_BLOCK_NAMES]
    cls_blocks = [_unpack(images[n].reshape(network.PAGES, PAGE_WORDS)) for n in CLS_BLOCK_NAMES]
    fitter = fitter_from_lanes(fit_blocks, _table_values(images["fit_act1"]),
                               _table_values(images["fit_act2"]), layout)
    classifier = classifier_from_lanes(cls_blocks, _table_values(images["cls_act1"]),
                                       _table_values(images["cls_act2"]), layout)
    return fitter, classifier


def read_mem_weights(directory: Path = DEFAULT_OUT, layout: int = LAYOUT_SHIPPING
                     ) -> tuple[FitterWeights, ClassifierWeights]:
    """Read the .mem images of one layout back into weight containers (sections 4.7, 4.8, 8.3).

    rtl/gen holds layout 0 (the shipping fitter, and the release-1.0 classifier that no image
    uses) and rtl/gen/upgrade layout 1; see :func:`read_upgrade_mem_weights`.
    """
    images = {}
    for name in FIT_BLOCK_NAMES + FIT_TABLE_NAMES + CLS_BLOCK_NAMES + CLS_TABLE_NAMES:
        words = TABLE_WORDS if name.endswith(("act1", "act2")) else WEIGHT_WORDS
        images[name] = read_mem(directory / f"{name}.mem", words, _digits(name))
    return weights_from_images(images, layout)


def read_upgrade_mem_weights(directory: Path = UPGRADE_OUT) -> tuple[FitterWeights, ClassifierWeights]:
    """Read the upgrade image's layout-1 images back into weight containers."""
    return read_mem_weights(directory, LAYOUT_UPGRADE)


def window_address(net: int, page: int, table: int, word: int) -> int:
    """Byte address of one word in the table windows (Specification, section 8.1)."""
    return (WINDOW_BASE + net * WINDOW_NETWORK_STRIDE + page * WINDOW_PAGE_STRIDE
            + table * WINDOW_TABLE_STRIDE + word * WINDOW_WORD_STRIDE)


def register_entries(fitter: FitterWeights, classifier: ClassifierWeights, page: int) -> list[tuple[int, int]]:
    """Register writes that load one page of every table, in the layout of the input count.

    A weight word is written one lane at a time, word index 4*row + lane,
    data bits 8..0 the weight; an activation entry has word index addr + 512.
    Only rows that the schedule reads are listed, 0..31 of the fitter and 0..25 of the
    classifier in both layouts.
    """
    images = memory_images(fitter, classifier)
    entries: list[tuple[int, int]] = []
    groups = [(NETWORK_FITTER, FIT_WINDOW_TABLES, FIT_BLOCK_ROWS),
              (NETWORK_CLASSIFIER, CLS_WINDOW_TABLES, CLS_BLOCK_ROWS)]
    for net, names, rows in groups:
        for table, name in enumerate(names):
            if table < len(rows):
                lanes = _unpack(images[name].reshape(network.PAGES, PAGE_WORDS))[page]
                for row in range(rows[table]):
                    for lane in range(LANES):
                        data = int(lanes[row, lane]) & LANE_MASK
                        entries.append((window_address(net, page, table, LANES * row + lane), data))
            else:
                words = images[name].reshape(network.PAGES, network.TABLE_SIZE)[page]
                for index in range(network.TABLE_SIZE):
                    entries.append((window_address(net, page, table, index), int(words[index])))
    return entries


def write_register_load(path: Path, entries: list[tuple[int, int]], source: str,
                        layout: int | None = None, image: int | None = None) -> None:
    """Write (address, data) pairs as two 32-bit hex numbers per line.

    A page file names its layout and image in its first line (Specification, section 8.3);
    without them the file is a plain load list, as the benches use.
    """
    generated = f"generated by {GENERATOR_COMMAND} from {source}; do not edit"
    if layout is None or image is None:
        lines = [f"// {generated}"]
    else:
        lines = [f"// layout {layout}, {IMAGE_NAMES[image]} image: {generated}"]
    lines += [f"{address:08x} {data:08x}" for address, data in entries]
    path.write_text("\n".join(lines) + "\n")


def read_register_load(path: Path) -> list[tuple[int, int]]:
    """Read a file written by :func:`write_register_load`."""
    entries = []
    for line in path.read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            address, data = text.split()
            entries.append((int(address, 16), int(data, 16)))
    return entries


def page_header(path: Path) -> tuple[int, int]:
    """Layout and image (0 shipping, 1 upgrade) named in the first line of a page file."""
    with open(path) as handle:
        first = handle.readline()
    match = PAGE_HEADER.match(first)
    if not match:
        raise PageRefused(f"{path}: the first line names no layout and image")
    image = IMAGE_SHIPPING if match.group(2) == "shipping" else IMAGE_UPGRADE
    return int(match.group(1)), image


def check_window_write(address: int, data: int) -> tuple[int, int, int, int]:
    """(network, page, table, word) of a table-window write; raise when it has no table."""
    offset = address - WINDOW_BASE
    if offset < 0 or offset >= 2 * WINDOW_NETWORK_STRIDE or data < 0 or data > LANE_MASK:
        raise ValueError(f"bad window write {address:#x} {data:#x}")
    net, offset = divmod(offset, WINDOW_NETWORK_STRIDE)
    page, offset = divmod(offset, WINDOW_PAGE_STRIDE)
    table, offset = divmod(offset, WINDOW_TABLE_STRIDE)
    word = offset // WINDOW_WORD_STRIDE
    tables = FIT_WINDOW_TABLES if net == NETWORK_FITTER else CLS_WINDOW_TABLES
    blocks = len(FIT_BLOCK_NAMES) if net == NETWORK_FITTER else len(CLS_BLOCK_NAMES)
    if page >= network.PAGES or table >= len(tables):
        raise ValueError(f"bad window write {address:#x}")
    if table < blocks and word // LANES >= PAGE_WORDS:
        raise ValueError(f"bad window write {address:#x}")
    return net, page, table, word


def load_page(version: int, path: Path, write: Callable[[int, int], object]) -> int:
    """Load a page file into the image that answers VERSION ``version`` (section 8.3).

    The file is read and checked whole before the first write: a page whose layout differs
    from VERSION bits 27..24, or whose image differs from bit 31, raises PageRefused, and a
    line that is no table write raises ValueError. The shipping image has no classifier, so
    the classifier writes of a layout-0 page are left out there. ``write(address, data)``
    performs one register write. Returns the number of writes made.
    """
    layout, image = page_header(path)
    if layout != version_layout(version) or image != version_image(version):
        raise PageRefused(
            f"{path}: layout {layout} {IMAGE_NAMES[image]} page, but VERSION {version:#010x} "
            f"answers layout {version_layout(version)} of the "
            f"{IMAGE_NAMES[version_image(version)]} image")
    entries = read_register_load(path)
    for address, data in entries:
        check_window_write(address, data)
    if image == IMAGE_SHIPPING:
        entries = [(a, d) for a, d in entries if check_window_write(a, d)[0] == NETWORK_FITTER]
    for address, data in entries:
        write(address, data)
    return len(entries)


def apply_register_load(fitter: FitterWeights, classifier: ClassifierWeights,
                        entries: list[tuple[int, int]]) -> tuple[FitterWeights, ClassifierWeights]:
    """Apply window writes to copies of the tables, as the engines' write ports would.

    The tables keep the layout of their input count. Raises on an address outside the
    windows or data wider than 9 bits.
    """
    layout = layout_of(fitter.inputs)
    images = {name: words.copy() for name, words in memory_images(fitter, classifier).items()}
    table_names = {NETWORK_FITTER: FIT_WINDOW_TABLES, NETWORK_CLASSIFIER: CLS_WINDOW_TABLES}
    block_counts = {NETWORK_FITTER: len(FIT_BLOCK_NAMES), NETWORK_CLASSIFIER: len(CLS_BLOCK_NAMES)}
    for address, data in entries:
        net, page, table, word = check_window_write(address, data)
        name = table_names[net][table]
        if table < block_counts[net]:
            row, lane = divmod(word, LANES)
            index = page * PAGE_WORDS + row
            shift = LANE_BITS * lane
            images[name][index] = (images[name][index] & ~(LANE_MASK << shift)) | (data << shift)
        else:
            images[name][page * network.TABLE_SIZE + word] = data
    return weights_from_images(images, layout)


def _source(weights_path: Path) -> str:
    """Name of a weight file in the generated headers, relative to the repository."""
    try:
        return str(weights_path.resolve().relative_to(REPOSITORY))
    except ValueError:
        return weights_path.name


def load_name(page: int, upgrade: bool) -> str:
    """File name of an image's page load list."""
    return f"table_load_page{page}" + ("_upgrade" if upgrade else "") + ".txt"


def export(weights_path: Path, out: Path, load_out: Path, load_page: int,
           upgrade: bool | None = None) -> list[Path]:
    """Write every memory image into ``out`` and the page load list into ``load_out``.

    The layout follows the input count of the weights; ``upgrade`` (default: 13 inputs)
    names the image in the page file's first line and its file name.
    """
    fitter, classifier, _ = network.load_weights(weights_path)
    layout = layout_of(fitter.inputs)
    upgrade = layout == LAYOUT_UPGRADE if upgrade is None else upgrade
    source = _source(weights_path)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for name, words in memory_images(fitter, classifier).items():
        path = out / f"{name}.mem"
        write_mem(path, words, _digits(name), source)
        written.append(path)
    load_out.mkdir(parents=True, exist_ok=True)
    path = load_out / load_name(load_page, upgrade)
    write_register_load(path, register_entries(fitter, classifier, load_page), source,
                        layout, int(upgrade))
    written.append(path)
    return written


def _cleared_page(fitter: FitterWeights, classifier: ClassifierWeights,
                  page: int) -> tuple[FitterWeights, ClassifierWeights]:
    """Copies of both networks with every table of one page set to zero."""
    fit_tables = {n: getattr(fitter, n).copy() for n in ("W1", "W2", "W3", "ACT1", "ACT2")}
    cls_tables = {n: getattr(classifier, n).copy() for n in ("W1", "W2", "W3", "CACT1", "CACT2")}
    for table in list(fit_tables.values()) + list(cls_tables.values()):
        table[page] = 0
    return FitterWeights(**fit_tables), ClassifierWeights(**cls_tables)


def check(mem_dir: Path, weights_path: Path, load_path: Path, load_page: int,
          upgrade: bool = False) -> int:
    """Check that the memory images and the load list reproduce the weight file.

    ``upgrade`` selects the image: its input count, layout and the first line of its page
    file. Returns the number of failed checks; a check that raises counts as failed.
    """
    image = IMAGE_UPGRADE if upgrade else IMAGE_SHIPPING
    layout = LAYOUT_UPGRADE if upgrade else LAYOUT_SHIPPING
    label = IMAGE_NAMES[image]
    results: list[tuple[str, bool]] = []

    def run(name: str, test) -> None:
        try:
            ok = bool(test())
        except Exception as error:  # a check that cannot run fails
            print(f"export check: {label}: {name}: error {error}")
            ok = False
        print(f"export check: {label}: {name}: {'pass' if ok else 'FAIL'}", flush=True)
        results.append((name, ok))

    def weights():
        return network.load_weights(weights_path)[:2]

    def inputs() -> bool:
        fitter, classifier = weights()
        return fitter.inputs == classifier.inputs == INPUTS_OF_LAYOUT[layout]

    def read_back() -> bool:
        fitter, classifier = weights()
        mem_fitter, mem_classifier = read_mem_weights(mem_dir, layout)
        return mem_fitter.equal(fitter) and mem_classifier.equal(classifier)

    def pages_equal() -> bool:
        fitter, classifier = weights()
        tables = [fitter.W1, fitter.W2, fitter.W3, fitter.ACT1, fitter.ACT2, classifier.W1,
                  classifier.W2, classifier.W3, classifier.CACT1, classifier.CACT2]
        return all(np.array_equal(table[0], table[1]) for table in tables)

    def header() -> bool:
        return page_header(load_path) == (layout, image)

    def load_list() -> bool:
        fitter, classifier = weights()
        start_fitter, start_classifier = _cleared_page(fitter, classifier, load_page)
        loaded = apply_register_load(start_fitter, start_classifier, read_register_load(load_path))
        return loaded[0].equal(fitter) and loaded[1].equal(classifier)

    run(f"weight file has {INPUTS_OF_LAYOUT[layout]} inputs", inputs)
    run(f"layout-{layout} memory images read back to the weight file", read_back)
    run("page 1 equals page 0", pages_equal)
    run(f"load list names layout {layout} and the {label} image", header)
    run(f"load list fills a cleared page {load_page}", load_list)
    failed = sum(1 for _, ok in results if not ok)
    print(f"export check: {label}: {len(results) - failed} passed, {failed} failed")
    return failed


def main(argv: list[str] | None = None) -> int:
    """Command line entry point: both images unless one weight file is named."""
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--weights", type=Path, default=None,
                        help="export this weight file only (layout from its input count)")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT,
                        help="shipping images here, upgrade images in its upgrade/ folder")
    parser.add_argument("--load-out", type=Path, default=network.DATA_DIR)
    parser.add_argument("--load-page", type=int, default=1, choices=range(network.PAGES))
    parser.add_argument("--check", action="store_true",
                        help="check --out and the load lists against the weights instead of writing")
    args = parser.parse_args(argv)
    if args.weights is not None:
        upgrade = layout_of(network.load_weights(args.weights)[0].inputs) == LAYOUT_UPGRADE
        images = [(upgrade, args.weights, args.out)]
    else:
        images = [(False, network.DEFAULT_WEIGHTS, args.out),
                  (True, network.UPGRADE_WEIGHTS, args.out / UPGRADE_OUT.name)]
    if args.check:
        failed = 0
        for upgrade, weights_path, out in images:
            load_path = args.load_out / load_name(args.load_page, upgrade)
            failed += check(out, weights_path, load_path, args.load_page, upgrade)
        total = 5 * len(images)
        print(f"{total - failed} passed, {failed} failed")
        return 1 if failed else 0
    for upgrade, weights_path, out in images:
        for path in export(weights_path, out, args.load_out, args.load_page, upgrade):
            print(f"export: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
