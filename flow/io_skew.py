#!/usr/bin/env python3
"""Routed I/O delays and lane skew"""

from __future__ import annotations

import argparse
import json
import sys
from dataclasses import dataclass, field
from pathlib import Path

TIMING_DIRS = [Path(d) / "ECP5" / "timing" / "speed_8" / "cells.json"
               for d in ("/usr/local/share/trellis/database", "/usr/share/fpga-trellis/database",
                         "/usr/share/trellis/database")]
OUTPUT_SKEW_LIMIT_NS = 0.10

# CLKDIVF check budget (I/O timing budgets, Front-end links): every sample 2.0 ns from a slot_ref edge
# by design, less the shift of slot_ref against clk125 and the assumed spread and jitter
SAMPLE_DISTANCE_NS = 2.0
CLK125_INSERTION_NS = 2.0
INSERTION_SPREAD_NS = 0.5
PHASE_SKEW_JITTER_NS = 0.2


@dataclass(frozen=True)
class Lane:
    """One serial or source-synchronous pin and the I/O cell behind it."""

    port: str
    group: str
    direction: str
    modes: tuple[str, ...]


@dataclass
class Reading:
    """What the routed netlist shows for one lane."""

    lane: Lane
    site: str = ""
    pio_bel: str = ""
    logic_bel: str = ""
    io_type: str = ""
    mode: str = ""
    delay_taps: int | None = None
    edge_clock: str = ""
    edge_clock_ns: float | None = None
    fabric_clock: str = ""
    fabric_clock_ns: float | None = None
    pad_route_ns: float = 0.0
    inner_route_ns: float = 0.0
    cell_ns: tuple[float, float] = (0.0, 0.0)
    fabric_ns: float | None = None
    problems: list[str] = field(default_factory=list)

    @property
    def pin_ns(self) -> tuple[float, float]:
        """Pin to I/O register (input) or edge clock to pin (output), least and most."""
        routed = self.pad_route_ns + self.inner_route_ns
        return (self.cell_ns[0] + routed, self.cell_ns[1] + routed)


def expected_lanes() -> list[Lane]:
    """Every lane of krump_top whose I/O cell carries a timing budget."""
    lanes = []
    for index in range(24):
        group = "links 0-3 (eclk_l)" if index < 12 else "links 4-7 (eclk_r)"
        lanes.append(Lane(f"link_rx_p[{index}]", group, "in", ("IDDRXN:IDDRX2",)))
    lanes.append(Lane("timing_rx_p", "links 0-3 (eclk_l)", "in", ("IDDRXN:IDDRX2",)))
    for index in range(4):
        lanes.append(Lane(f"out_link_p[{index}]", "output link (eclk_l)", "out", ("ODDRXN:ODDRX2",)))
    for name in ["rgmii_rx_ctl"] + [f"rgmii_rxd[{index}]" for index in range(4)]:
        lanes.append(Lane(name, "RGMII receive (clk_rx)", "in", ("IDDRX1_ODDRX1",)))
    for name in ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{index}]" for index in range(4)]:
        lanes.append(Lane(name, "RGMII transmit (clk_sys)", "out", ("IDDRX1_ODDRX1",)))
    return lanes


# Clock pins and the cells they must reach
CLOCK_INPUTS = [("slot_clk_p", "EHXPLLL"), ("slot_clk_p", "DCCA"), ("osc_clk", "EHXPLLL"),
                ("rgmii_rxc", "DCCA")]


def load_json(path: Path, what: str) -> dict:
    if not path.is_file():
        raise SystemExit(f"io_skew.py: {what} missing: {path}")
    print(f"io_skew.py: reading {path}", flush=True)
    return json.loads(path.read_text())


def cell_timing(path: Path) -> dict:
    """IOPath and setup/hold figures of the I/O cells from the Trellis speed-8 database."""
    data = load_json(path, "Trellis speed-8 cell timing")
    timing: dict = {}
    for key, entries in data.items():
        if not key.startswith(("PIO:", "IOLOGIC:")):
            continue
        for entry in entries:
            if entry["type"] == "IOPath":
                delays = entry["rising"] + entry["falling"]
                timing[(key, entry["from_pin"], entry["to_pin"])] = (min(delays) / 1000.0,
                                                                     max(delays) / 1000.0)
            elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                timing[(key, "setup", entry["pin"])] = max(entry["setup"]) / 1000.0
                timing[(key, "hold", entry["pin"])] = max(entry["hold"]) / 1000.0
    for needed in (("PIO:IOTYPE=LVDS", "PAD", "PADDI"), ("PIO:IOTYPE=LVDS", "PADDO", "PAD"),
                   ("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI"), ("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD"),
                   ("IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO"), ("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")):
        if needed not in timing:
            raise SystemExit(f"io_skew.py: {path} has no {needed}")
    return timing


def read_lane(lane: Lane, cells: dict, arcs_in: dict, arcs_out: dict, timing: dict) -> Reading:
    """Find the lane's pad and I/O logic cell, its routed arcs and its cell delays."""
    reading = Reading(lane)
    pad_name = f"{lane.port}$tr_io"
    logic_name = f"{lane.port}$tr_io$IOL"
    pad = cells.get(pad_name)
    logic = cells.get(logic_name)
    if pad is None or pad["type"] != "TRELLIS_IO":
        reading.problems.append(f"no I/O cell {pad_name}")
        return reading
    if logic is None or logic["type"] not in ("IOLOGIC", "SIOLOGIC"):
        reading.problems.append(f"no I/O logic cell {logic_name}")
        return reading

    # placement and mode
    reading.site = pad["attributes"].get("LOC", "")
    reading.io_type = pad["attributes"].get("IO_TYPE", "")
    reading.pio_bel = pad["attributes"].get("NEXTPNR_BEL", "")
    reading.logic_bel = logic["attributes"].get("NEXTPNR_BEL", "")
    parameters = logic["parameters"]
    mode = parameters.get("MODE", "")
    if ":" in lane.modes[0]:
        family = mode
        mode = f"{family}:{parameters.get(f'{family}.MODE', '')}"
    reading.mode = mode
    if mode not in lane.modes:
        reading.problems.append(f"I/O logic in mode {mode}, expected {' or '.join(lane.modes)}")
    if not reading.site or not reading.logic_bel:
        reading.problems.append("not placed")
    delay_value = parameters.get("DELAY.DEL_VALUE")
    if delay_value is not None and set(delay_value.strip()) <= {"0", "1"}:
        reading.delay_taps = int(delay_value, 2)

    # clocks at the I/O logic
    for _, _, user_port, delay, net in arcs_in.get(logic_name, []):
        if user_port == "ECLK":
            reading.edge_clock, reading.edge_clock_ns = net, delay
        elif user_port == "CLK":
            reading.fabric_clock, reading.fabric_clock_ns = net.replace("$glbnet$", ""), delay
    if reading.fabric_clock_ns is None:
        reading.problems.append("no clock arc at the I/O logic")
    if lane.modes[0].startswith(("IDDRXN", "ODDRXN")) and reading.edge_clock_ns is None:
        reading.problems.append("no edge clock arc at the I/O logic")

    # routed arcs between pad and I/O logic, and the fabric side
    pio_key = f"PIO:IOTYPE={reading.io_type}"
    if lane.direction == "in":
        pad_arcs = [arc for arc in arcs_in.get(logic_name, []) if arc[0] == pad_name and arc[2] == "PADDI"]
        inner = [arc for arc in arcs_in.get(logic_name, []) if arc[0] == logic_name and arc[2] == "DI"]
        fabric = [arc[3] for arc in arcs_out.get(logic_name, []) if arc[0].startswith("RXDATA")]
        cell = timing.get((pio_key, "PAD", "PADDI"))
    else:
        pad_arcs = [arc for arc in arcs_out.get(logic_name, []) if arc[0] == "IOLDO" and arc[1] == pad_name]
        inner = []
        fabric = [arc[3] for arc in arcs_in.get(logic_name, [])
                  if arc[2].startswith("TXDATA") and not arc[0].startswith("$PACKER")]
        launch_key = (("IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO") if lane.modes[0].startswith("ODDRXN")
                      else ("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"))
        launch = timing.get(launch_key)
        buffer = timing.get((pio_key, "PADDO", "PAD"))
        cell = (launch[0] + buffer[0], launch[1] + buffer[1]) if launch and buffer else None
    if len(pad_arcs) != 1:
        reading.problems.append(f"{len(pad_arcs)} routed arcs between pad and I/O logic, expected 1")
    else:
        reading.pad_route_ns = pad_arcs[0][3]
    if inner:
        reading.inner_route_ns = inner[0][3]
    if cell is None:
        reading.problems.append(f"no cell timing for {pio_key}")
    else:
        reading.cell_ns = cell
    reading.fabric_ns = max(fabric) if fabric else None
    return reading


def index_arcs(arcs: list) -> tuple[dict, dict]:
    """Arcs by user cell and by driver cell."""
    arcs_in: dict[str, list] = {}
    arcs_out: dict[str, list] = {}
    for driver, driver_port, user, user_port, delay, net in arcs:
        arcs_in.setdefault(user, []).append((driver, driver_port, user_port, delay, net))
        arcs_out.setdefault(driver, []).append((driver_port, user, user_port, delay, net))
    return arcs_in, arcs_out


def report_run(run: Path, timing: dict, output_limit: float, lines: list[str]) -> tuple[int, int]:
    """Read one routed run and append its tables; return passed and failed counts."""
    routed = load_json(run / "routed.json", "routed netlist")
    arcs = load_json(run / "arcs.json", "routed net arcs (flow/report.py --post-route)")
    modules = routed.get("modules", {})
    if len(modules) != 1:
        raise SystemExit(f"io_skew.py: {run / 'routed.json'} holds {len(modules)} modules, expected one")
    top = next(iter(modules.values()))
    cells = top["cells"]
    arcs_in, arcs_out = index_arcs(arcs["arcs"])
    settings = top.get("settings", {})
    passed = failed = 0

    lines += [f"## {run}", "",
              f"Routed netlist of nextpnr ({settings.get('arch.name', '?')}, "
              f"{settings.get('arch.package', '?')}, speed {settings.get('arch.speed', '?')}, "
              f"placer {settings.get('placer', '?')}), LPF {settings.get('input/lpf', '?')}.", ""]

    # lanes
    readings = []
    for lane in expected_lanes():
        reading = read_lane(lane, cells, arcs_in, arcs_out, timing)
        readings.append(reading)
        if reading.problems:
            failed += 1
            print(f"io_skew.py: FAIL {run.name} {lane.port}: {'; '.join(reading.problems)}", flush=True)
        else:
            passed += 1
    print(f"io_skew.py: {run}: {passed} lanes read, {failed} not", flush=True)

    lines += ["| port | group | pin | I/O logic | mode | edge clock | clock | DELAYF taps | "
              "pad route ns | cell ns | pin to register ns | worst fabric arc ns |",
              "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for item in readings:
        if item.problems:
            lines.append(f"| {item.lane.port} | {item.lane.group} | {item.site or '-'} | "
                         f"not read: {'; '.join(item.problems)} |||||||||")
            continue
        taps = "dynamic" if item.lane.modes[0].startswith("IDDRXN") else (
            str(item.delay_taps) if item.lane.direction == "in" else "-")
        lines.append(f"| {item.lane.port} | {item.lane.group} | {item.site} | {item.logic_bel} | "
                     f"{item.mode} | {item.edge_clock or '-'} | {item.fabric_clock} | {taps} | "
                     f"{item.pad_route_ns + item.inner_route_ns:.3f} | "
                     f"{item.cell_ns[0]:.3f} .. {item.cell_ns[1]:.3f} | "
                     f"{item.pin_ns[0]:.3f} .. {item.pin_ns[1]:.3f} | "
                     f"{'constant' if item.fabric_ns is None else f'{item.fabric_ns:.3f}'} |")

    # skew per group
    lines += ["", "| group | lanes | edge clocks | pin to register ns, least .. most | skew ns | "
              "clock arcs at the I/O cells |", "|---|---|---|---|---|---|"]
    groups: dict[str, list[Reading]] = {}
    for item in readings:
        groups.setdefault(item.lane.group, []).append(item)
    for group, members in groups.items():
        good = [item for item in members if not item.problems]
        if len(good) != len(members):
            lines.append(f"| {group} | {len(good)} of {len(members)} read | | | not computed | |")
            continue
        least = min(item.pin_ns[0] for item in good)
        most = max(item.pin_ns[1] for item in good)
        skew = most - least
        clock_delays = {item.edge_clock_ns if item.edge_clock_ns is not None else item.fabric_clock_ns
                        for item in good}
        clocks = ("0.000 on every arc: nextpnr does not time the clock tree" if clock_delays == {0.0}
                  else f"{min(clock_delays):.3f} .. {max(clock_delays):.3f}")
        edges = ", ".join(sorted({item.edge_clock for item in good if item.edge_clock})) or "-"
        lines.append(f"| {group} | {len(good)} | {edges} | {least:.3f} .. {most:.3f} | {skew:.3f} | {clocks} |")
        if group.startswith("output link"):
            if skew <= output_limit:
                passed += 1
            else:
                failed += 1
                print(f"io_skew.py: FAIL {run.name} output link skew {skew:.3f} ns over {output_limit} ns",
                      flush=True)

    # clock pins
    lines += ["", "| clock pin | reaches | cell | routed ns |", "|---|---|---|---|"]
    for port, kind in CLOCK_INPUTS:
        pad_name = f"{port}$tr_io"
        found = [arc for arc in arcs_out.get(pad_name, [])
                 if arc[1] in cells and cells[arc[1]]["type"] == kind]
        if not found:
            failed += 1
            print(f"io_skew.py: FAIL {run.name} {port} reaches no {kind}", flush=True)
            lines.append(f"| {port} | {kind} | not found | |")
            continue
        passed += 1
        for _, user, user_port, delay, _ in found:
            bel = cells[user]["attributes"].get("NEXTPNR_BEL", "")
            lines.append(f"| {port} | {kind}.{user_port} | {user} ({bel}) | {delay:.3f} |")

    # slot_ref as data into the CLKDIVF check
    samplers = [arc for arc in arcs["arcs"] if arc[5] == "slot_ref"]
    if samplers:
        for driver, driver_port, user, user_port, delay, _ in samplers:
            lines.append(f"| slot_ref ({driver}.{driver_port}) | {user}.{user_port} | data | {delay:.3f} |")
    else:
        failed += 1
        print(f"io_skew.py: FAIL {run.name} no slot_ref net", flush=True)
        lines.append("| slot_ref | not found | | |")

    # sampling margin of the CLKDIVF check from the routed slot_ref delay and the CLKOS2 phase
    lines += ["", "| CLKDIVF check | route ns | CLKOS2 shift after 90 degrees, ns | margin ns | bound |",
              "|---|---|---|---|---|"]
    shift = slot_ref_shift(cells, samplers)
    if not samplers or isinstance(shift, str):
        failed += 1
        reason = shift if isinstance(shift, str) else "no slot_ref arc"
        print(f"io_skew.py: FAIL {run.name} slot_ref margin not computed: {reason}", flush=True)
        lines.append(f"| {run.name} | | | not computed: {reason} | 0.000 |")
    else:
        for _, _, user, _, delay, _ in samplers:
            margin = (SAMPLE_DISTANCE_NS - abs(delay + shift - CLK125_INSERTION_NS)
                      - INSERTION_SPREAD_NS - PHASE_SKEW_JITTER_NS)
            lines.append(f"| {user} | {delay:.3f} | {shift:.3f} | {margin:.3f} | 0.000 |")
            if margin >= 0.0:
                passed += 1
            else:
                failed += 1
                print(f"io_skew.py: FAIL {run.name} slot_ref margin {margin:.3f} ns at {user} "
                      f"(route {delay:.3f} ns, shift {shift:.3f} ns)", flush=True)
    lines.append("")
    return passed, failed


def parameter(cell: dict, name: str) -> int | None:
    """Integer parameter of a routed cell, given as a binary string or a decimal."""
    value = str(cell["parameters"].get(name, "")).strip()
    if value and set(value) <= {"0", "1"} and len(value) >= 8:
        return int(value, 2)
    try:
        return int(value)
    except ValueError:
        return None


def slot_ref_shift(cells: dict, samplers: list) -> float | str:
    """Delay of CLKOS2 beyond a quarter of its period, ns, from the PLL's divider and phase settings."""
    drivers = {driver for driver, driver_port, *_ in samplers if driver_port == "CLKOS2"}
    if len(drivers) != 1:
        return f"slot_ref driven by {len(drivers)} CLKOS2 outputs, expected 1"
    pll = cells.get(drivers.pop())
    if pll is None or pll["type"] != "EHXPLLL":
        return "slot_ref driver is not an EHXPLLL"
    names = ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", "CLKOS2_DIV", "CLKOS2_CPHASE", "CLKOS2_FPHASE")
    values = {name: parameter(pll, name) for name in names}
    missing = [name for name, value in values.items() if value is None]
    frequency = pll["attributes"].get("FREQUENCY_PIN_CLKI") or pll["parameters"].get("FREQUENCY_PIN_CLKI")
    if missing or frequency is None:
        return f"PLL settings missing: {', '.join(missing + ([] if frequency else ['FREQUENCY_PIN_CLKI']))}"
    vco_ns = 1000.0 * values["CLKI_DIV"] / (float(frequency) * values["CLKFB_DIV"] * values["CLKOP_DIV"])
    phase_ns = (values["CLKOS2_CPHASE"] - (values["CLKOS2_DIV"] - 1) + values["CLKOS2_FPHASE"] / 8.0) * vco_ns
    return phase_ns - values["CLKOS2_DIV"] * vco_ns / 4.0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="place-and-route folders with routed.json and arcs.json")
    parser.add_argument("--timing", type=Path, default=next((p for p in TIMING_DIRS if p.is_file()), TIMING_DIRS[0]))
    parser.add_argument("--output-skew-limit", type=float, default=OUTPUT_SKEW_LIMIT_NS,
                        help="largest output-link skew at the pins, ns")
    parser.add_argument("--out", type=Path, help="also write the tables to this file")
    args = parser.parse_args()

    timing = cell_timing(args.timing)
    lines = ["# Routed I/O delays", "",
             "Pad routes and clock arcs are nextpnr's routed delays (arcs.json). Cell delays are the "
             "least and most of the Trellis speed-8 cell timing: PAD to PADDI for inputs, ECLK or CLK "
             "to IOLDO and PADDO to PAD for outputs. DELAYF taps are not included.", ""]
    passed = failed = 0
    for run in args.runs:
        run_passed, run_failed = report_run(run, timing, args.output_skew_limit, lines)
        passed += run_passed
        failed += run_failed

    text = "\n".join(lines) + "\n"
    print(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        print(f"io_skew.py: wrote {args.out}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
