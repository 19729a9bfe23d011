# Critical path detour repair

import importlib.util
import os
import re
import statistics
import sys
import time
from pathlib import Path

# Endpoints of each clock within this share of its worst estimated path are critical
CRITICAL_SHARE = 0.8
# A cell whose critical paths run this many tiles further through it than past it is a detour
DETOUR_TILES = 12
# Sites searched around the best point, and the gain a move must bring
SEARCH_TILES = 10
GAIN_TILES = 6
# Cells this close on a path form a run
RUN_TILES = 3
# A cell on more critical links than this is a broadcast source, left where it is
LINK_LIMIT = 32
# Nets wider than this are left out of a unit's farthest neighbour, which a move may lengthen by
# at most REACH_TILES
FANOUT_LIMIT = 24
REACH_TILES = 8
PASSES = 4
LISTED_MOVES = 12
SLICE_BEL = re.compile(r"^X(\d+)/Y(\d+)/SLICE([A-D])\.(K|FF)([01])$")

# Regions over logic cells are not visible here, so a floorplan with them is left as placed
REGION_PARTS = {"fit", "classify", "receivers", "exclusive"}
parts = set(os.environ.get("FLOORPLAN_PARTS", "handoff,blocks,ebr,stores").split(","))
# REPAIR_WATCH names cells (a regular expression) whose judgement is printed
watch = re.compile(os.environ["REPAIR_WATCH"]) if os.environ.get("REPAIR_WATCH") else None
FIXED = int(STRENGTH_FIXED.value) if hasattr(STRENGTH_FIXED, "value") else int(STRENGTH_FIXED)

# The path engine of the run summary, fed with nextpnr's delay estimates
spec = importlib.util.spec_from_file_location("report", Path(__file__).resolve().parent / "report.py")
report = importlib.util.module_from_spec(spec)
spec.loader.exec_module(report)


def mode_of(cell):
    return str(cell.params["MODE"]) if "MODE" in cell.params else ""


def net_of(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


def site_of(name):
    cell = ctx.cells[name]
    if not cell.bel:
        return None
    loc = ctx.getBelLocation(cell.bel)
    return loc.x, loc.y


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def clock_of(cell):
    net = net_of(cell, "CLK")
    return None if net is None else str(net.name)


def crosses_clocks(flop):
    """A flip-flop fed by, or feeding, a flip-flop of another clock (a synchroniser stage)."""
    clock = clock_of(flop)
    for port_name, port in flop.ports:
        net = port.net
        if net is None or str(net.name).startswith("$glbnet"):
            continue
        others = [net.driver.cell]
        if str(port_name) == "Q":
            for user in net.users:
                others.append(user.cell)
        for other in others:
            if other is not None and str(other.type) == "TRELLIS_FF" and clock_of(other) != clock:
                return True
    return False


def near_crossing(flop):
    """A synchroniser stage, or the stage after one."""
    if crosses_clocks(flop):
        return True
    for port in ("DI", "M"):
        net = net_of(flop, port)
        driver = net.driver.cell if net is not None else None
        if driver is not None and str(driver.type) == "TRELLIS_FF" and crosses_clocks(driver):
            return True
    return False


def neighbour_sites(unit):
    """Sites of the unit's drivers and loads, over nets of at most FANOUT_LIMIT users."""
    members = {str(cell.name) for cell in unit}
    sites = set()
    for cell in unit:
        for port_name, port in cell.ports:
            net = port.net
            if net is None or str(net.name).startswith("$glbnet"):
                continue
            others = [net.driver.cell]
            count = 0
            for user in net.users:
                count += 1
                if count > FANOUT_LIMIT:
                    break
                others.append(user.cell)
            if count > FANOUT_LIMIT:
                continue
            for other in others:
                if other is None or str(other.name) in members or not other.bel:
                    continue
                loc = ctx.getBelLocation(other.bel)
                sites.add((loc.x, loc.y))
    return sites


def farthest(sites, site):
    return max((distance(site, other) for other in sites), default=0)


def unit_of(name):
    """Cells that move together: a LUT with the flip-flop its output feeds in its slice position,
    or a flip-flop alone; None for a cell that stays."""
    cell = ctx.cells[name]
    kind = str(cell.type)
    strength = int(cell.belStrength.value) if hasattr(cell.belStrength, "value") else int(cell.belStrength)
    match = SLICE_BEL.match(str(cell.bel))
    if strength >= FIXED or not match:
        return None
    x, y, slice_name, _, index = match.groups()
    if kind == "TRELLIS_COMB":
        if mode_of(cell) not in ("", "LOGIC"):
            return None
        partner = ctx.getBoundBelCell(f"X{x}/Y{y}/SLICE{slice_name}.FF{index}")
        if partner is not None:
            net = net_of(partner, "DI")
            if net is not None and net.driver.cell is not None and str(net.driver.cell.name) == name:
                partner_strength = partner.belStrength.value if hasattr(partner.belStrength, "value") else partner.belStrength
                if int(partner_strength) >= FIXED or near_crossing(partner):
                    return None
                return [cell, partner]
        return [cell]
    if kind == "TRELLIS_FF":
        net = net_of(cell, "DI")
        driver = net.driver.cell if net is not None else None
        if driver is not None and str(driver.type) == "TRELLIS_COMB" and driver.bel:
            driver_match = SLICE_BEL.match(str(driver.bel))
            if driver_match and driver_match.groups()[:3] == match.groups()[:3] and driver_match.group(5) == index:
                return None
        if near_crossing(cell):
            return None
        return [cell]
    return None


def critical_pairs():
    """Neighbours of every cell on a critical path: (previous, next) cell names, None at an end."""
    data = report.collect_arcs(ctx)
    cells = data["cells"]
    arrival, endpoints = report.arrivals(data)
    worst = {}
    for cell, port in set(endpoints):
        time_ns, launch, _, _, _ = arrival[(cell, port)]
        capture = report.clock_name(cells[cell][2])
        if launch == capture and capture != "none":
            worst.setdefault(capture, []).append((time_ns, cell, port))
    pairs = {}
    paths = 0
    for clock, ends in sorted(worst.items()):
        limit = CRITICAL_SHARE * max(end[0] for end in ends)
        chosen = [end for end in ends if end[0] >= limit]
        paths += len(chosen)
        print(f"repair: {clock}: worst estimate {max(end[0] for end in ends):.2f} ns, "
              f"{len(chosen)} endpoints from {limit:.2f} ns")
        for _, cell, port in chosen:
            chain = [cell]
            pin = (cell, port)
            while arrival[pin][2] is not None:
                pin = arrival[pin][2]
                if pin[0] != chain[-1]:
                    chain.append(pin[0])
            chain.reverse()
            # Cells placed together on a path form a run, whose links are the cells around it
            sites = [site_of(name) for name in chain]
            first = 0
            while first < len(chain):
                last = first
                while last + 1 < len(chain) and sites[first] is not None and sites[last + 1] is not None \
                        and distance(sites[first], sites[last + 1]) <= RUN_TILES:
                    last += 1
                previous = chain[first - 1] if first > 0 else None
                following = chain[last + 1] if last + 1 < len(chain) else None
                for name in chain[first:last + 1]:
                    pairs.setdefault(name, set()).add((previous, following))
                first = last + 1
    return pairs, paths


def path_cost(site, links):
    """Tiles the unit's critical paths run through site, and the least they could run."""
    through = 0
    least = 0
    for previous, following in links:
        ends = [end for end in (previous, following) if end is not None]
        through += sum(distance(site, end) for end in ends)
        if len(ends) == 2:
            least += distance(ends[0], ends[1])
    return through, least


def free_sites(unit, centre, radius):
    """Slice positions around centre that take every member of the unit, nearest first."""
    x0, y0 = centre
    flop_only = str(unit[0].type) == "TRELLIS_FF"
    for step in range(radius + 1):
        for dx in range(-step, step + 1):
            for dy in ((step - abs(dx), -(step - abs(dx))) if step != abs(dx) else (0,)):
                x, y = x0 + dx, y0 + dy
                for slice_name in "ABCD":
                    for index in "01":
                        if flop_only:
                            bels = [f"X{x}/Y{y}/SLICE{slice_name}.FF{index}"]
                        else:
                            bels = [f"X{x}/Y{y}/SLICE{slice_name}.K{index}"]
                            if len(unit) > 1:
                                bels.append(f"X{x}/Y{y}/SLICE{slice_name}.FF{index}")
                        yield (x, y), bels


def try_move(unit, bels):
    """Bind the unit on bels; keep the move only where every touched tile stays legal."""
    for bel in bels:
        try:
            if not ctx.checkBelAvail(bel):
                return False
        except Exception:
            return False
    old = [(cell, cell.bel) for cell in unit]
    for cell, bel in old:
        ctx.unbindBel(bel)
    for cell, bel in zip(unit, bels):
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
    if all(ctx.isBelLocationValid(bel, False) for bel in bels):
        return True
    for bel in bels:
        ctx.unbindBel(bel)
    for cell, bel in old:
        ctx.bindBel(bel, cell, STRENGTH_WEAK)
    return False


def repair():
    start = time.time()
    pairs, paths = critical_pairs()
    print(f"repair: {paths} critical paths through {len(pairs)} cells, {time.time() - start:.0f} s")
    moves = []
    # A unit moves once, so that two units cannot chase each other
    moved_units = set()
    for number in range(1, PASSES + 1):
        moved = 0
        candidates = []
        seen = set()
        for name, links in pairs.items():
            unit = unit_of(name)
            if unit is None or str(unit[0].name) in seen or str(unit[0].name) in moved_units:
                continue
            if len(links) > LINK_LIMIT:
                continue
            seen.add(str(unit[0].name))
            # The unit's links, its own members left out
            members = {str(cell.name) for cell in unit}
            sites = []
            for cell in unit:
                for previous, following in pairs.get(str(cell.name), ()):
                    ends = tuple(None if end is None or end in members else site_of(end)
                                 for end in (previous, following))
                    if ends != (None, None):
                        sites.append(ends)
            if not sites:
                continue
            here = site_of(str(unit[0].name))
            through, least = path_cost(here, sites)
            detour = through - least
            points = [end for link in sites for end in link if end is not None]
            centre = (round(statistics.median(x for x, _ in points)), round(statistics.median(y for _, y in points)))
            if watch and any(watch.search(str(cell.name)) for cell in unit):
                print(f"repair: watch pass {number}: {unit[0].name} ({len(unit)} cells) at {here}, "
                      f"{len(sites)} critical links, detour {detour} tiles, best point {centre}")
            if detour > DETOUR_TILES:
                candidates.append((detour, unit, sites, here, centre))
        candidates.sort(key=lambda item: -item[0])
        for detour, unit, sites, here, centre in candidates:
            before = path_cost(here, sites)[0]
            others = neighbour_sites(unit)
            reach = farthest(others, here) + REACH_TILES
            for site, bels in free_sites(unit, centre, SEARCH_TILES):
                after = path_cost(site, sites)[0]
                if after > before - GAIN_TILES or farthest(others, site) > reach:
                    continue
                if try_move(unit, bels):
                    moved += 1
                    moved_units.add(str(unit[0].name))
                    moves.append((before - after, str(unit[0].name), here, site, detour, len(unit)))
                    if watch and any(watch.search(str(cell.name)) for cell in unit):
                        print(f"repair: watch: {unit[0].name} moved to {site}")
                    break
        print(f"repair: pass {number}: {len(candidates)} detours, {moved} moved, {time.time() - start:.0f} s")
        if moved == 0:
            break
    return moves


if parts & REGION_PARTS:
    print(f"repair: floorplan parts {', '.join(sorted(parts & REGION_PARTS))} hold logic in regions, no cell moved")
else:
    moves = repair()
    moves.sort(key=lambda item: -item[0])
    print(f"repair: {len(moves)} units moved, {sum(item[5] for item in moves)} cells")
    for gain, name, here, site, detour, size in moves[:LISTED_MOVES]:
        print(f"repair:   {name} ({size} cells) {here} -> {site}, detour {detour} tiles, {gain} tiles saved")
