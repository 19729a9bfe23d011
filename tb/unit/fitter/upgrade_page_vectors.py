"""Engine vectors for a layout-1 page-1 load of the upgrade image (design review DR-2).

The upgrade fitter and classifier take 13 inputs, and their weight rows follow the schedule
cycles of layout 1 (Specification, sections 4.7, 4.8 and 8.3). This script reads page 0 from
the upgrade memory images (rtl/gen/upgrade/*.mem) through the rows of layout 1, draws a random
page 1, and computes every expected output with its own forward pass, so that the bench checks
the engines against the specification and not against krump.network. Rows 0..31 of the layer 1
and 2 blocks and rows 0..15 of the layer 3 block are written, with zero wherever layout 1 holds
no weight. Writes:
  fitter_load.hex, classifier_load.hex: one table write per line, `address data`, the address
    {page, table[2:0], word[9:0]} of the engines' write port (word = 4*row + lane for a weight,
    addr + 512 for an activation entry);
  network_pages.hex: candidates in the format of network.hex with x12 after x11, one every 8
    to 10 slots from local slot 0x0700 (after the load), pages alternating in runs of 1 to 3.

Usage: python3 tb/unit/fitter/upgrade_page_vectors.py OUT_DIR [MEM_DIR] [SEED] [COUNT]
"""

from __future__ import annotations

import pathlib
import sys

import numpy as np

FIRST_EVENT_SLOT = 0x0700
INPUTS = 13
PAGE_ROWS = 256
LANES = 4
LANE_BITS = 9
TABLE_SIZE = 1024
TABLE_OFFSET = 512
BIAS_INPUT = 256
SHIFT = 8
LOADED_ROWS = 32
LAYER3_LOADED_ROWS = 16

# layout 1 (Specification, section 8.3)
LAYER1_BIAS_ROW = 13
LAYER2_BIAS_ROW = 17
LAYER2_FIRST_ROW = 18

# networks: hidden units, weight blocks of layers 1 and 2, write-port table numbers
FIT_HIDDEN = 14
CLS_HIDDEN = 8
FIT_BLOCKS = 4
CLS_BLOCKS = 2
FIT_LAYER3_CYCLES = 8
FIT_ACT_TABLES = (5, 6)
CLS_ACT_TABLES = (3, 4)


def sat10(value: np.ndarray) -> np.ndarray:
    """Saturate to -512..511."""
    return np.clip(value, -512, 511)


def signed9(value: np.ndarray) -> np.ndarray:
    """Two's complement of 9-bit fields."""
    value = np.asarray(value, dtype=np.int64) & 0x1FF
    return np.where(value >= 256, value - 512, value)


def read_mem(path: pathlib.Path) -> np.ndarray:
    """Words of a $readmemh image, comment lines skipped."""
    words = [int(line.split("//")[0], 16) for line in path.read_text().splitlines()
             if line.split("//")[0].strip()]
    return np.array(words, dtype=np.int64)


def lanes(words: np.ndarray) -> np.ndarray:
    """(2, 256, 4) signed lanes of a 512-word weight image."""
    fields = np.stack([(words >> (LANE_BITS * j)) & 0x1FF for j in range(LANES)], axis=-1)
    return signed9(fields).reshape(2, PAGE_ROWS, LANES)


class Network:
    """Both pages of one network as block lanes and activation tables."""

    def __init__(self, blocks: list[np.ndarray], tables: list[np.ndarray], hidden: int) -> None:
        self.blocks = blocks                # per block (2, 256, 4)
        self.tables = tables                # layer 1 and layer 2 tables, (2, 1024)
        self.hidden = hidden

    def hidden_weight(self, page: int, unit: int, row: int) -> int:
        """Weight of multiplier ``unit`` (0..hidden-1) in schedule row ``row``."""
        block, lane = divmod(unit, LANES)
        return int(self.blocks[block][page, row, lane])

    def layer1(self, page: int) -> np.ndarray:
        """W1 (hidden, 14) from rows 0..13: x[0..11], x[12], bias."""
        return np.array([[self.hidden_weight(page, m, c) for c in range(INPUTS + 1)]
                         for m in range(self.hidden)], dtype=np.int64)

    def layer2(self, page: int) -> np.ndarray:
        """W2 (hidden, hidden + 1) from rows 18.. and the bias in row 17."""
        return np.array([[self.hidden_weight(page, m, LAYER2_FIRST_ROW + i) for i in range(self.hidden)]
                         + [self.hidden_weight(page, m, LAYER2_BIAS_ROW)] for m in range(self.hidden)],
                        dtype=np.int64)


def fitter_layer3(net: Network, page: int) -> np.ndarray:
    """W3 (2, 15): multiplier 14 + 2o + half, row k, input k + 8*half (Specification, 4.7)."""
    w3 = np.zeros((2, FIT_HIDDEN + 1), dtype=np.int64)
    for o in range(2):
        for half in range(2):
            for k in range(FIT_LAYER3_CYCLES):
                i = k + FIT_LAYER3_CYCLES * half
                if i <= FIT_HIDDEN:
                    w3[o, i] = net.blocks[FIT_BLOCKS][page, k, 2 * o + half]
    return w3


def classifier_layer3(net: Network, page: int) -> np.ndarray:
    """W3 (1, 9): multiplier 8 in lane 0 of block 2, row c - 30 (Specification, 4.8)."""
    return net.blocks[CLS_BLOCKS][page, :CLS_HIDDEN + 1, 0][None, :].astype(np.int64)


def dense(inputs: np.ndarray, weights: np.ndarray) -> np.ndarray:
    """sum_i W[m][i]*in[i] + W[m][n]*256, exact."""
    return weights[:, :-1] @ inputs + weights[:, -1] * BIAS_INPUT


def activate(accumulator: np.ndarray, table: np.ndarray, page: int) -> np.ndarray:
    """table[page][sat10(acc >>> 8) + 512]."""
    return table[page][sat10(accumulator >> SHIFT) + TABLE_OFFSET].astype(np.int64)


def hidden_layers(net: Network, x: np.ndarray, page: int) -> np.ndarray:
    """h2 of one candidate."""
    h1 = activate(dense(x, net.layer1(page)), net.tables[0], page)
    return activate(dense(h1, net.layer2(page)), net.tables[1], page)


def fitter_forward(net: Network, x: np.ndarray, page: int) -> tuple[int, int]:
    """z0 and theta (Specification, section 4.7)."""
    out = sat10(dense(hidden_layers(net, x, page), fitter_layer3(net, page)) >> SHIFT)
    return int(out[0]), int(out[1])


def classifier_forward(net: Network, x: np.ndarray, page: int) -> int:
    """score = clamp((a3 >>> 8) + 128, 0, 255) (Specification, section 4.8)."""
    a3 = dense(hidden_layers(net, x, page), classifier_layer3(net, page))
    return int(np.clip((a3[0] >> SHIFT) + 128, 0, 255))


def read_network(mem_dir: pathlib.Path, prefix: str, block_count: int, hidden: int) -> Network:
    """Both pages of one network from its memory images."""
    blocks = [lanes(read_mem(mem_dir / f"{prefix}_w{b}.mem")) for b in range(block_count + 1)]
    tables = [signed9(read_mem(mem_dir / f"{prefix}_act{n}.mem")).reshape(2, TABLE_SIZE)
              for n in (1, 2)]
    return Network(blocks, tables, hidden)


def used_rows(hidden_blocks: int, hidden: int) -> np.ndarray:
    """(256, 4) per block of layers 1 and 2: rows and lanes the layout-1 schedule reads."""
    mask = np.zeros((hidden_blocks, PAGE_ROWS, LANES), dtype=bool)
    for m in range(hidden):
        block, lane = divmod(m, LANES)
        mask[block, :INPUTS + 1, lane] = True
        mask[block, LAYER2_BIAS_ROW:LAYER2_FIRST_ROW + hidden, lane] = True
    return mask


def draw_weights(rng: np.random.Generator, sigma: float) -> np.ndarray:
    """(256, 4) weights of moderate size, so that few sums saturate, with both extremes."""
    values = np.clip(np.round(rng.normal(0.0, sigma, size=(PAGE_ROWS, LANES))), -256, 255)
    values[rng.integers(PAGE_ROWS // 16), rng.integers(LANES)] = -256
    values[rng.integers(PAGE_ROWS // 16), rng.integers(LANES)] = 255
    return values.astype(np.int64)


def randomise_page1(rng: np.random.Generator, net: Network, layer3: np.ndarray) -> None:
    """Random page 1 in the rows and lanes that layout 1 uses, zero elsewhere, random tables."""
    hidden_blocks = len(net.blocks) - 1
    used = used_rows(hidden_blocks, net.hidden)
    for b in range(hidden_blocks):
        layer1 = draw_weights(rng, 24.0)
        layer2 = draw_weights(rng, 40.0)
        rows = np.arange(PAGE_ROWS)[:, None]
        net.blocks[b][1] = np.where(used[b], np.where(rows <= LAYER1_BIAS_ROW, layer1, layer2), 0)
    net.blocks[-1][1] = np.where(layer3, draw_weights(rng, 20.0), 0)
    for table in net.tables:
        table[1] = rng.integers(-256, 256, size=TABLE_SIZE)


def fitter_layer3_rows() -> np.ndarray:
    """(256, 4) of block 4 that hold a weight: rows 0..7, input 15 of each output excluded."""
    mask = np.zeros((PAGE_ROWS, LANES), dtype=bool)
    mask[:FIT_LAYER3_CYCLES] = True
    mask[FIT_LAYER3_CYCLES - 1, 1] = False
    mask[FIT_LAYER3_CYCLES - 1, 3] = False
    return mask


def classifier_layer3_rows() -> np.ndarray:
    """(256, 4) of block 2 that hold a weight: lane 0, rows 0..8."""
    mask = np.zeros((PAGE_ROWS, LANES), dtype=bool)
    mask[:CLS_HIDDEN + 1, 0] = True
    return mask


def load_lines(net: Network, act_tables: tuple[int, int]) -> list[str]:
    """Write-port lines of page 1."""
    lines = []
    for b, block in enumerate(net.blocks):
        rows = LAYER3_LOADED_ROWS if b == len(net.blocks) - 1 else LOADED_ROWS
        for row in range(rows):
            for lane in range(LANES):
                address = (1 << 13) | (b << 10) | (4 * row + lane)
                lines.append(f"{address:04x} {int(block[1, row, lane]) & 0x1FF:03x}")
    for number, table in zip(act_tables, net.tables):
        for entry in range(TABLE_SIZE):
            address = (1 << 13) | (number << 10) | entry
            lines.append(f"{address:04x} {int(table[1, entry]) & 0x1FF:03x}")
    return lines


def main(argv: list[str]) -> int:
    """Write the three files."""
    out = pathlib.Path(argv[1])
    mem_dir = pathlib.Path(argv[2]) if len(argv) > 2 else pathlib.Path("rtl/gen/upgrade")
    seed = int(argv[3]) if len(argv) > 3 else 2801
    count = int(argv[4]) if len(argv) > 4 else 200
    rng = np.random.default_rng(seed)
    fitter = read_network(mem_dir, "fit", FIT_BLOCKS, FIT_HIDDEN)
    classifier = read_network(mem_dir, "cls", CLS_BLOCKS, CLS_HIDDEN)
    randomise_page1(rng, fitter, fitter_layer3_rows())
    randomise_page1(rng, classifier, classifier_layer3_rows())
    out.mkdir(parents=True, exist_ok=True)
    command = f"python3 tb/unit/fitter/upgrade_page_vectors.py OUT {mem_dir} {seed} {count}"
    for name, net, tables in (("fitter_load.hex", fitter, FIT_ACT_TABLES),
                              ("classifier_load.hex", classifier, CLS_ACT_TABLES)):
        header = f"# generated by `{command}`; address {{page, table, word}} data\n"
        (out / name).write_text(header + "\n".join(load_lines(net, tables)) + "\n")

    x = rng.integers(-512, 512, size=(count, INPUTS))
    x[:, 12] = 8 * rng.integers(0, 61, size=count) - 240
    x[rng.random((count, INPUTS)) < 0.15] = 511
    x[rng.random((count, INPUTS)) < 0.15] = -512
    pages = np.zeros(count, dtype=np.int64)
    page = 0
    n = 0
    while n < count:
        run = int(rng.integers(1, 4))
        pages[n:n + run] = page
        page ^= 1
        n += run
    lines = [f"# generated by `{command}`; e page x0 .. x11 x12 z0 theta score"]
    event_slot = FIRST_EVENT_SLOT
    for k in range(count):
        z0, theta = fitter_forward(fitter, x[k], int(pages[k]))
        score = classifier_forward(classifier, x[k], int(pages[k]))
        fields = [f"{event_slot:04x}", f"{int(pages[k]):x}"]
        fields += [f"{int(v) & 0x3FF:03x}" for v in x[k]]
        fields += [f"{z0 & 0x3FF:03x}", f"{theta & 0x3FF:03x}", f"{score:02x}"]
        lines.append(" ".join(fields))
        event_slot += 8 + int(rng.integers(3))
    (out / "network_pages.hex").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
