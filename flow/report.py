#!/usr/bin/env python3
"""Summary of a place-and-route run"""

from __future__ import annotations

import argparse
import json
import os
import re
import sys
from pathlib import Path

ESTIMATES = {
    "shipping": {"LUT4": 49000, "EBR": 110, "MULT18X18D": 72, "PLL": 3},
    "upgrade": {"LUT4": 55400, "EBR": 126, "MULT18X18D": 108, "PLL": 3},
}
CROSSING_BOUND_NS = 8.0
CROSSING_CLOCKS = ("clk125", "clk100")
HANDOFF_SENDER = re.compile(r"engine\[(\d+)\]\.(to_fit|from_fit)\.((?:\w+_)?held)_clk\d+$")
WORST_PATHS = 10

# Cell delays in ns, the speed-8 figures of the Trellis timing database that nextpnr uses
LUT_DELAY = 0.180
CARRY_IN_DELAY = 0.355
CARRY_SUM_DELAY = 0.328
CARRY_THROUGH_DELAY = 0.056
FF_CLOCK_TO_Q = 0.395
FF_CLOCK_TO_Q_MIN = 0.328
LUT_DELAY_MIN = 0.153
EBR_CLOCK_TO_OUT = 4.263
MULTIPLIER_DELAY = 3.066
OTHER_CLOCK_TO_OUT = 0.5
FF_SETUP = {"LSR": 0.1}
FF_HOLD = {"DI": 0.232, "M": 0.232, "CE": 0.116, "LSR": 0.0}
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLK0", "WCK", "CLKR", "CLKW", "SCLK")


def collect_arcs(context) -> dict:
    """Every net arc with its delay (routed, or nextpnr's estimate before routing) and the clock
    of every clocked cell."""
    cells = {}
    for name, cell in context.cells:
        mode = str(cell.params["MODE"]) if "MODE" in cell.params else ""
        clock = None
        for port in CLOCK_PORTS:
            try:
                net = cell.ports[port].net
            except (KeyError, IndexError):
                continue
            if net is not None:
                clock = str(net.name)
                break
        cells[str(name)] = [str(cell.type), mode, clock]
    arcs = []
    for name, net in context.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            delay = context.getDelayNS(context.getNetinfoRouteDelay(net, user))
            arcs.append([str(driver.cell.name), str(driver.port), str(user.cell.name), str(user.port),
                         round(delay, 4), str(name)])
    return {"cells": cells, "arcs": arcs}


def dump_arcs(context, out: Path) -> None:
    """Write every routed net arc and the clock of every clocked cell."""
    data = collect_arcs(context)
    out.write_text(json.dumps(data))
    print(f"report.py: {len(data['arcs'])} net arcs written to {out}")


def clock_name(text: str | None) -> str:
    if text is None:
        return "none"
    text = text.replace("posedge ", "").replace("negedge ", "")
    text = text.replace("$glbnet$", "")
    return text


def path_delay(path: dict) -> float:
    return sum(step["delay"] for step in path["path"])


def register_name(cell: str) -> str:
    """Register a flip-flop belongs to, without the bit suffix Yosys and nextpnr add."""
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)


def logic_delay(name: str, kind: str, mode: str, source: str, target: str) -> float | None:
    """Delay through a combinational cell, None for no arc."""
    if kind == "MULT18X18D":
        return MULTIPLIER_DELAY if source[:1] in "AB" and target.startswith("P") else None
    if kind != "TRELLIS_COMB":
        return None
    if mode == "CCU2":
        if target == "FCO" and source == "FCI":
            # The first half of a CCU2C hands its carry on inside the slice
            return 0.0 if name.endswith("COMB0") else CARRY_THROUGH_DELAY
        if target == "FCO":
            return CARRY_IN_DELAY
        if target == "F":
            return CARRY_SUM_DELAY if source == "FCI" else LUT_DELAY
        return None
    if target in ("F", "OFX") and source in ("A", "B", "C", "D", "M", "FXA", "FXB"):
        return LUT_DELAY
    return None


def arrivals(data: dict):
    """Latest arrival at every pin from net arcs, with the path endpoints."""
    cells = data["cells"]
    fanout: dict[str, list] = {}
    inputs: dict[str, list] = {}
    for driver, driver_port, user, user_port, delay, net in data["arcs"]:
        fanout.setdefault(driver, []).append((driver_port, user, user_port, delay, net))
        inputs.setdefault(user, []).append(user_port)

    def combinational(cell: str) -> bool:
        kind, mode, clock = cells[cell]
        if kind == "MULT18X18D":
            return clock is None
        return kind == "TRELLIS_COMB" and mode != "DPRAM"

    # Arrival at every pin: (time, clock, previous pin, routing, levels)
    arrival: dict[tuple, tuple] = {}
    pending = {cell: len(set(ports)) for cell, ports in inputs.items() if combinational(cell)}
    ready = []
    for cell, (kind, mode, clock) in cells.items():
        if cell not in fanout:
            continue
        if combinational(cell):
            # Constant drivers are LUTs without inputs
            if cell not in pending:
                ready.append(cell)
            continue
        launch = FF_CLOCK_TO_Q if kind == "TRELLIS_FF" else (
            EBR_CLOCK_TO_OUT if kind == "DP16KD" else OTHER_CLOCK_TO_OUT)
        if clock is not None:
            for port, *_ in fanout[cell]:
                arrival[(cell, port)] = (launch, clock_name(clock), None, 0.0, 0)
        ready.append(cell)
    seen_inputs: dict[str, set] = {}
    endpoints = []
    while ready:
        cell = ready.pop()
        for port, user, user_port, delay, net in fanout.get(cell, []):
            key = (user, user_port)
            source = arrival.get((cell, port))
            if source is not None:
                time, clock, _, routing, levels = source
                value = (time + delay, clock, (cell, port), routing + delay, levels)
                if key not in arrival or arrival[key][0] < value[0]:
                    arrival[key] = value
                if user not in pending:
                    endpoints.append(key)
            if user not in pending:
                continue
            seen = seen_inputs.setdefault(user, set())
            if user_port in seen:
                continue
            seen.add(user_port)
            if len(seen) < pending[user]:
                continue

            # All inputs known: the output takes the latest input through its arc
            kind, mode, _ = cells[user]
            for out_port in {arc[0] for arc in fanout.get(user, [])}:
                best = None
                for in_port in seen:
                    through = logic_delay(user, kind, mode, in_port, out_port)
                    pin = arrival.get((user, in_port))
                    if through is None or pin is None:
                        continue
                    candidate = (pin[0] + through, pin[1], (user, in_port), pin[3], pin[4] + 1)
                    if best is None or candidate[0] > best[0]:
                        best = candidate
                if best is not None:
                    arrival[(user, out_port)] = best
            ready.append(user)

    return arrival, endpoints


def analyse(arcs_path: Path, periods: dict[str, float]):
    """Longest register-to-register paths per capture clock from the routed net arcs."""
    data = json.loads(arcs_path.read_text())
    cells = data["cells"]
    arrival, endpoints = arrivals(data)

    # Worst endpoints per capture clock, one per register
    worst: dict[str, dict] = {}
    for cell, port in set(endpoints):
        time, launch, previous, routing, levels = arrival[(cell, port)]
        capture = clock_name(cells[cell][2])
        if launch != capture or capture not in periods:
            continue
        total = time + (FF_SETUP.get(port, 0.0) if cells[cell][0] == "TRELLIS_FF" else 0.0)
        register = register_name(cell)
        best = worst.setdefault(capture, {})
        if register not in best or best[register][0] < total:
            best[register] = (total, cell, port, routing, levels)
    result = {}
    for clock, registers in worst.items():
        ranked = sorted(registers.values(), reverse=True)[:WORST_PATHS]
        paths = []
        for total, cell, port, routing, levels in ranked:
            pin = (cell, port)
            while arrival[pin][2] is not None:
                pin = arrival[pin][2]
            paths.append({"delay": total, "from": pin[0], "to": cell, "levels": levels, "routing": routing})
        result[clock] = paths
    return result


def handoff_groups(arcs_path: Path) -> dict[str, tuple]:
    """Worst sender-to-receiver delay of every hand-off group, named by its sender register."""
    data = json.loads(arcs_path.read_text())
    cells = data["cells"]
    groups: dict[str, tuple] = {}
    for driver, _, user, _, delay, _ in data["arcs"]:
        match = HANDOFF_SENDER.match(register_name(driver))
        if match is None or cells[user][0] != "TRELLIS_FF" or cells[user][2] == cells[driver][2]:
            continue
        group = f"{match.group(2)}.{match.group(3)}"
        total = FF_CLOCK_TO_Q + delay
        if group not in groups or groups[group][0] < total:
            groups[group] = (total, driver, user)
    return groups


def hold_margins(report: dict) -> dict[str, tuple]:
    """Smallest hold margin per clock at zero clock skew, a lower bound from the last net's minimum delay."""
    margins: dict[str, tuple] = {}
    for net in report.get("detailed_net_timings", []):
        launch = clock_name(net.get("event"))
        through_lut = net["port"] != "Q"
        for end in net["endpoints"]:
            if end["port"] not in FF_HOLD or clock_name(end.get("event")) != launch:
                continue
            minimum = FF_CLOCK_TO_Q_MIN + (LUT_DELAY_MIN if through_lut else 0.0) + end["delay"][0]
            margin = minimum - FF_HOLD[end["port"]]
            if launch not in margins or margin < margins[launch][0]:
                margins[launch] = (margin, net["driver"], end["cell"], end["port"])
    return margins


def main() -> int:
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
    passed = 0
    for section in ("fmax", "utilization", "critical_paths", "detailed_net_timings"):
        if not report.get(section):
            problems.append(f"report section {section} is empty")
        else:
            passed += 1

    # Resources
    used = {kind: entry["used"] for kind, entry in report.get("utilization", {}).items()}
    available = {kind: entry["available"] for kind, entry in report.get("utilization", {}).items()}
    luts = re.search(r"Total LUT4s:\s+(\d+)/\s*(\d+)", log)
    if luts is None:
        problems.append("no LUT4 count in the log")
    else:
        passed += 1
    counts = {
        "LUT4": (int(luts.group(1)), int(luts.group(2))) if luts else (0, 0),
        "FF": (used.get("TRELLIS_FF", 0), available.get("TRELLIS_FF", 0)),
        "EBR": (used.get("DP16KD", 0), available.get("DP16KD", 0)),
        "MULT18X18D": (used.get("MULT18X18D", 0), available.get("MULT18X18D", 0)),
        "PLL": (used.get("EHXPLLL", 0), available.get("EHXPLLL", 0)),
    }
    print(f"Resources ({args.image} image):\n")
    print("| resource | used | device | % | customer estimate |")
    print("|---|---|---|---|---|")
    for kind, (count, total) in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"| {kind} | {count} | {total} | {share:.0f} | {ESTIMATES[args.image].get(kind, '')} |")

    # Clocks
    print("\nClocks:\n")
    print("| clock | achieved MHz | constraint MHz | result |")
    print("|---|---|---|---|")
    failing = set()
    periods = {}
    for clock, entry in sorted(report.get("fmax", {}).items()):
        achieved = entry["achieved"]
        constraint = entry["constraint"]
        periods[clock_name(clock)] = 1000.0 / constraint
        result = "pass" if achieved >= constraint else "FAIL"
        if result == "FAIL":
            failing.add(clock_name(clock))
            problems.append(f"{clock_name(clock)} at {achieved:.1f} MHz, needs {constraint:.1f}")
        else:
            passed += 1
        print(f"| {clock_name(clock)} | {achieved:.1f} | {constraint:.1f} | {result} |")

    # Hand-off paths
    crossing = []
    nextpnr_worst = {}
    for path in report.get("critical_paths", []):
        source = clock_name(path["from"])
        target = clock_name(path["to"])
        if source != target and {source, target} == set(CROSSING_CLOCKS):
            crossing.append((path_delay(path), source, target, path))
        if source == target:
            nextpnr_worst[source] = path
    print("\nclk125/clk100 hand-off paths (bound 8 ns):\n")
    if not crossing:
        problems.append("no clk125/clk100 path in the report")
        print("none reported")
    for delay, source, target, path in sorted(crossing, reverse=True):
        result = "pass" if delay < CROSSING_BOUND_NS else "FAIL"
        if result == "FAIL":
            problems.append(f"{source} to {target} path of {delay:.2f} ns")
        else:
            passed += 1
        print(f"- {source} -> {target}: {delay:.2f} ns ({result}), "
              f"{path['path'][0]['from']['cell']} -> {path['path'][-1]['to']['cell']}")

    # Every hand-off group by name, from the routed arcs
    arcs_path = args.run / "arcs.json"
    print("\nHand-off groups, sender register to receiver (bound 8 ns):\n")
    groups = handoff_groups(arcs_path) if arcs_path.is_file() else {}
    if not groups:
        problems.append(f"no hand-off group found in {arcs_path}")
        print("none found")
    for group, (delay, driver, user) in sorted(groups.items()):
        result = "pass" if delay < CROSSING_BOUND_NS else "FAIL"
        if result == "FAIL":
            problems.append(f"hand-off group {group} at {delay:.2f} ns")
        else:
            passed += 1
        print(f"- group {group}: {delay:.2f} ns ({result}), {driver} -> {user}")

    # Worst path of every failing clock as nextpnr reports it
    if failing:
        print("\nWorst path of each failing clock (nextpnr):\n")
        for clock in sorted(failing):
            path = nextpnr_worst.get(clock)
            if path is None:
                continue
            routing = sum(step["delay"] for step in path["path"] if step["type"] == "routing")
            levels = sum(1 for step in path["path"] if step["type"] == "logic")
            print(f"- {clock}: {path_delay(path):.2f} ns, {levels} logic steps, routing {routing:.2f} ns, "
                  f"{path['path'][0]['from']['cell']} -> {path['path'][-1]['to']['cell']}")

    # Ten worst registers of every failing clock from the routed arcs
    if failing and arcs_path.is_file():
        worst = analyse(arcs_path, periods)
        print(f"\nWorst {WORST_PATHS} registers of each failing clock (flow/report.py from arcs.json; "
              "net delays from nextpnr, cell delays from the Trellis speed-8 database):\n")
        for clock in sorted(failing):
            paths = worst.get(clock, [])
            reference = nextpnr_worst.get(clock)
            if paths and reference is not None:
                print(f"{clock}: worst {paths[0]['delay']:.2f} ns here, {path_delay(reference):.2f} ns by nextpnr\n")
            print("| ns | logic levels | routing % | from | to |")
            print("|---|---|---|---|---|")
            for path in paths:
                share = 100.0 * path["routing"] / path["delay"] if path["delay"] else 0.0
                print(f"| {path['delay']:.2f} | {path['levels']} | {share:.0f} | {path['from']} | {path['to']} |")
            print()
    elif failing:
        print("\nNo arcs.json, so only the worst path of each failing clock is listed.")

    # Hold at zero clock skew
    print("\nHold (register to register in one clock, zero clock skew, lower bound):\n")
    violations = re.findall(r"Hold/min time violation[^\n]*", log)
    print(f"nextpnr hold/min-time violation messages in the log: {len(violations)}\n")
    for line in violations[:10]:
        problems.append(line.strip())
    margins = hold_margins(report)
    if not margins:
        print("no detailed net timing in report.json (--detailed-timing-report), margins not computed")
    else:
        print("| clock | smallest margin ns | from | to |")
        print("|---|---|---|---|")
        for clock, (margin, source, target, port) in sorted(margins.items()):
            print(f"| {clock} | {margin:.3f} | {source} | {target}.{port} |")
            if margin < 0:
                problems.append(f"{clock} hold margin {margin:.3f} ns at zero skew")
            else:
                passed += 1

    if problems:
        print("\nProblems:\n")
        for problem in problems:
            print(f"- {problem}")
    print(f"\n{passed} passed, {len(problems)} failed")
    if args.check and problems:
        return 1
    return 0


# Inside nextpnr (--post-route) write the routed arcs for the path table instead
if "ctx" in globals():
    dump_arcs(globals()["ctx"], Path(os.environ.get("PNR_OUT", ".")) / "arcs.json")
elif __name__ == "__main__":
    sys.exit(main())
