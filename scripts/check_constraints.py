#!/usr/bin/env python3
"""Pin constraint check."""

from __future__ import annotations

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE_DIRS = [Path("/usr/local/share/trellis/database"), Path("/usr/share/fpga-trellis/database"),
                 Path("/usr/share/trellis/database")]
LEFT_BANKS = {6, 7}
RIGHT_BANKS = {2, 3}
IO_TYPES_25V = {"LVDS", "LVCMOS25"}
# constraint names that differ from the specification's clock names
CLOCK_ALIASES = {"slot_clk_p": "slot_clk", "rgmii_rxc": "clk_rx", "osc_clk": "oscillator"}
LANES_PER_LINK = 3
LEFT_LINKS = range(0, 4)


def top_ports(path: Path) -> dict[str, tuple[str, int]]:
    """Port name -> (direction, width) from the module header of krump_top."""
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"module\s+krump_top\b.*?\);", text, re.S)
    if not header:
        raise SystemExit(f"check_constraints: no krump_top header in {path}")
    ports: dict[str, tuple[str, int]] = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)",
                             header.group(0)):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports[match.group(5)] = (match.group(1), width)
    if not ports:
        raise SystemExit("check_constraints: no ports parsed")
    return ports


def spec_clocks(path: Path) -> dict[str, float]:
    """Clock name -> MHz from the table of specification section 6.1."""
    text = path.read_text()
    section = re.search(r"### 6\.1 Clocks and PLLs\n(.*?)\n### ", text, re.S)
    if not section:
        raise SystemExit("check_constraints: specification section 6.1 not found")
    clocks: dict[str, float] = {}
    for line in section.group(1).splitlines():
        cells = [c.strip() for c in line.strip().strip("|").split("|")]
        if len(cells) < 3 or cells[0] in ("clock", "") or set(cells[0]) <= {"-"}:
            continue
        names = [n.strip() for n in cells[0].split("/")]
        freqs = [f.strip() for f in cells[1].replace("MHz", "").split("/")]
        if len(freqs) == 1:
            freqs = freqs * len(names)
        for name, freq in zip(names, freqs):
            clocks[name] = float(freq)
        if "oscillator" in cells[2]:
            osc = re.search(r"(\d+) MHz oscillator", cells[2])
            if osc:
                clocks["oscillator"] = float(osc.group(1))
    if not clocks:
        raise SystemExit("check_constraints: no clocks parsed from section 6.1")
    return clocks


def parse_lpf(path: Path) -> dict[str, dict]:
    sites, io_types, freqs, banks = {}, {}, {}, {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        if m := re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line):
            sites[m.group(1)] = m.group(2)
        elif m := re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line):
            t = re.search(r"IO_TYPE=(\w+)", m.group(2))
            io_types[m.group(1)] = t.group(1) if t else None
        elif m := re.fullmatch(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', line, re.I):
            freqs[m.group(1)] = float(m.group(2))
        elif m := re.fullmatch(r"BANK\s+(\d+)\s+VCCIO\s+([\d.]+)\s*V\s*;", line):
            banks[int(m.group(1))] = float(m.group(2))
        else:
            raise SystemExit(f"check_constraints: {path}:{number}: unparsed line: {raw}")
    return {"sites": sites, "io_types": io_types, "freqs": freqs, "banks": banks}


def pin_database(database: Path) -> dict[str, dict]:
    iodb = database / "ECP5" / "LFE5U-85F" / "iodb.json"
    if not iodb.exists():
        raise SystemExit(f"check_constraints: device database missing: {iodb}")
    data = json.loads(iodb.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, where in data["packages"]["CABGA554"].items():
        info = meta.get((where["row"], where["col"], where["pio"]), {})
        pins[pin] = {"bank": info.get("bank"), "pio": where["pio"],
                     "bel": f"X{where['col']}/Y{where['row']}/PIO{where['pio']}"}
    return pins


def packed_io(path: Path) -> dict[str, dict]:
    """Port bit -> site, I/O type and bel of the I/O cells in a netlist packed by nextpnr."""
    if not path.is_file():
        raise SystemExit(f"check_constraints: packed netlist missing: {path}")
    modules = json.loads(path.read_text())["modules"]
    if len(modules) != 1:
        raise SystemExit(f"check_constraints: {path} holds {len(modules)} modules, expected one")
    cells = next(iter(modules.values()))["cells"]
    io = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and name.endswith("$tr_io"):
            attributes = cell.get("attributes", {})
            io[name[: -len("$tr_io")]] = {"site": attributes.get("LOC"), "io_type": attributes.get("IO_TYPE"),
                                         "bel": attributes.get("BEL")}
    if not io:
        raise SystemExit(f"check_constraints: no I/O cells in {path}")
    return io


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "krump.lpf"))
    parser.add_argument("--top", default=str(ROOT / "rtl" / "top" / "krump_top.v"))
    parser.add_argument("--spec", default=str(ROOT / "doc" / "specification.md"))
    parser.add_argument("--database", default=None)
    parser.add_argument("--packed", type=Path, default=None,
                        help="check the pins and I/O types nextpnr applied in this packed netlist")
    args = parser.parse_args()

    database = Path(args.database) if args.database else next((d for d in DATABASE_DIRS if d.exists()), None)
    if database is None:
        raise SystemExit("check_constraints: no Trellis database found")
    pins = pin_database(database)
    ports = top_ports(Path(args.top))
    lpf = parse_lpf(Path(args.lpf))
    clocks = spec_clocks(Path(args.spec))
    packed = packed_io(args.packed) if args.packed else None

    passed = failed = 0

    def check(condition: bool, message: str) -> None:
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            print("FAIL:", message)

    # banks
    for bank, volts in sorted(lpf["banks"].items()):
        check(volts == 2.5, f"bank {bank} at {volts} V, not 2.5 V")

    # every port bit placed, typed and on a 2.5 V bank
    used: dict[str, str] = {}
    for name, (direction, width) in ports.items():
        for bit in range(width):
            key = f"{name}[{bit}]" if width > 1 else name
            site = lpf["sites"].get(key)
            io_type = lpf["io_types"].get(name) or lpf["io_types"].get(key)

            # take the site and I/O type from the packed cell instead
            if packed is not None:
                cell = packed.get(key)
                check(cell is not None, f"{key}: no I/O cell in the packed netlist")
                if cell is None:
                    continue
                site, io_type = cell["site"], cell["io_type"]
                check(site is None or cell["bel"] == pins.get(site, {}).get("bel"),
                      f"{key}: packed on {cell['bel']}, not on site {site}")

            check(site is not None, f"{key}: no LOCATE")
            if site is None:
                continue
            check(site in pins, f"{key}: site {site} is not a CABGA554 pin")
            check(site not in used, f"{key}: site {site} also used by {used.get(site)}")
            used[site] = key
            check(io_type in IO_TYPES_25V, f"{key}: I/O type {io_type} not a 2.5 V type")
            # the LVDS pairs of the architecture's pin table carry the _p suffix
            if name.endswith("_p"):
                check(io_type == "LVDS", f"{key}: differential port with I/O type {io_type}")
            info = pins.get(site, {})
            bank = info.get("bank")
            check(bank in lpf["banks"], f"{key}: bank {bank} has no VCCIO constraint")
            if io_type == "LVDS" and direction == "output":
                check(bank in LEFT_BANKS | RIGHT_BANKS and info.get("pio") in ("A", "B"),
                      f"{key}: LVDS output on bank {bank} PIO {info.get('pio')}, not a true-LVDS site")
            if name == "link_rx_p":
                link = bit // LANES_PER_LINK
                side = LEFT_BANKS if link in LEFT_LINKS else RIGHT_BANKS
                check(bank in side, f"{key}: link {link} on bank {bank}, wrong side")

    # clocks at the specification's frequencies
    constrained = {CLOCK_ALIASES.get(n, n): f for n, f in lpf["freqs"].items()}
    for name, mhz in sorted(clocks.items()):
        if name == "slot_ref":
            continue  # sampled as data by clk125 only (section 6.2)
        check(name in constrained, f"clock {name} has no FREQUENCY constraint")
        if name in constrained:
            check(constrained[name] == mhz,
                  f"clock {name} constrained at {constrained[name]} MHz, specified {mhz} MHz")
    for name in constrained:
        check(name in clocks, f"FREQUENCY on {name}, which the specification's clock table lacks")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
