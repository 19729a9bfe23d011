# Floorplan of krump_top

import json
import os
import re
import sys

BANDS = 4
FIRST_COLUMN = 2
LAST_COLUMN = 125
EBR_ROW_CLASSIFY = 22
CLASSIFIER_EBR_PER_BAND = 6
FIT_ROWS = (30, 62)
CLASSIFY_ROWS = (4, 28)
RECEIVER_STRIP = 12
FIT_COLUMNS = 24
CORE_COLUMNS = 24
LEFT_LINKS = 4
CHAIN_CELLS_PER_TILE = 8
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
STORE_COPY = re.compile(r"window\[(\d+)\]\.(?:axial|stereo)\.unit\.copy\[(\d+)\]\.store\.")

# Block RAM row of all four store copies of each window, axial windows first
STORE_ROW = {0: 22, 2: 22, 4: 22, 6: 22, 1: 22, 3: 22, 5: 70, 7: 70}

# Hand-off sites: sender and receiver columns side by side at the band centre
HANDOFF_COLUMNS = 3
TO_FIT_FIRST_ROW = 30
FROM_FIT_FIRST_ROW = 63
SYNC_TILE = (63, 64)
TOGGLE_TILE = (62, 64)


def band_columns(band):
    width = (LAST_COLUMN - FIRST_COLUMN + 1) // BANDS
    first = FIRST_COLUMN + band * width
    last = LAST_COLUMN if band == BANDS - 1 else first + width - 1
    return first, last


def band_of(column):
    for band in range(BANDS):
        first, last = band_columns(band)
        if first <= column <= last:
            return band
    return None


def store_copy_of(name):
    """Window and reading quadrant of a segment store copy, None for other cells."""
    match = STORE_COPY.match(name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def store_faults(sites):
    """Every window's copies in its table row, one copy per quadrant, each in its quadrant's band."""
    faults = {window: [] for window in STORE_ROW}
    found = {window: set() for window in STORE_ROW}
    for name, (x, y) in sorted(sites.items()):
        window, quadrant = store_copy_of(name)
        found.setdefault(window, set()).add(quadrant)
        if window not in STORE_ROW:
            faults.setdefault(window, []).append(f"{name} has no row in the table")
        elif y != STORE_ROW[window]:
            faults[window].append(f"{name} in row {y}, not {STORE_ROW[window]}")
        if band_of(x) != quadrant:
            faults[window].append(f"{name} in column {x}, outside band {quadrant}")
    for window, quadrants in found.items():
        missing = sorted(set(range(BANDS)) - quadrants)
        if missing:
            faults.setdefault(window, []).append(f"no copy on a site for quadrant {', '.join(map(str, missing))}")
    return faults


def check_routed(path):
    """Check the store copies of a placed netlist (nextpnr --write) against the table."""
    try:
        design = json.loads(open(path).read())
    except (OSError, ValueError) as error:
        print(f"floorplan: cannot read {path}: {error}")
        return 1
    top = next(iter(design["modules"].values()))
    sites = {}
    for name, cell in top["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if cell["type"] == "DP16KD" and store_copy_of(name) is not None and match:
            sites[name] = (int(match.group(1)), int(match.group(2)))
    print(f"floorplan: {len(sites)} store copies placed in {path}")
    failed = 0
    for window, faults in sorted(store_faults(sites).items()):
        rows = sorted({y for name, (_, y) in sites.items() if store_copy_of(name)[0] == window})
        print(f"floorplan: window {window}: rows {', '.join(map(str, rows)) or 'none'}, "
              + ("pass" if not faults else "FAIL"))
        for fault in faults:
            print(f"floorplan:   {fault}")
        failed += bool(faults)
    print(f"{len(STORE_ROW) - failed} passed, {failed} failed")
    return 1 if failed else 0


# Outside nextpnr: check the store copies of a placed netlist
if "ctx" not in globals():
    if len(sys.argv) != 3 or sys.argv[1] != "--check":
        print("usage: flow/floorplan.py --check ROUTED_JSON")
        sys.exit(2)
    sys.exit(check_routed(sys.argv[2]))

# Regions over flip-flops stall the static legaliser on the complete image, so by default only
# fixed sites (hand-offs, engine multipliers and block RAMs) and the block RAM region are used;
# FLOORPLAN_PARTS=fit,classify,receivers,exclusive brings the bands and strips back, and
# ethernet fixes the Ethernet's block RAMs in row 22
parts = os.environ.get("FLOORPLAN_PARTS", "handoff,blocks,ebr,stores").split(",")
print(f"floorplan: parts {', '.join(parts)}")


def engine_of(name):
    if not name.startswith("engine["):
        return None, None
    close = name.index("]")
    return int(name[len("engine["):close]), name[close + 2:].split(".")[0]


def register_of(name):
    """Register of a flip-flop cell, without its unit path and bit suffix."""
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name.split(".")[-1])


def net_of(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


def net_name(cell, port):
    net = net_of(cell, port)
    return None if net is None else str(net.name)


def mode_of(cell):
    return str(cell.params["MODE"]) if "MODE" in cell.params else ""


# Index the sites once
tile_bels = {}
ebr_bels = []
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in KINDS:
        continue
    loc = ctx.getBelLocation(bel)
    tile_bels.setdefault((loc.x, loc.y), []).append((kind, str(bel), bel))
    if kind == "DP16KD":
        ebr_bels.append((bel, loc))

# Regions
regions = {}


def rectangle(name, x0, y0, x1, y1):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    regions[name] = (x0, y0, x1, y1)


def fit_columns(band):
    first, last = band_columns(band)
    centre = (first + last) // 2
    return centre - FIT_COLUMNS // 2, centre + FIT_COLUMNS // 2 - 1


for band in range(BANDS):
    first, last = fit_columns(band)
    rectangle(f"fit{band}", first, FIT_ROWS[0], last, FIT_ROWS[1])
    rectangle(f"classify{band}", first, CLASSIFY_ROWS[0], last, CLASSIFY_ROWS[1])
rectangle("receivers_left", 1, 1, RECEIVER_STRIP, 94)
rectangle("receivers_right", LAST_COLUMN - RECEIVER_STRIP + 1, 1, LAST_COLUMN, 94)

# Block RAM rows: the classifiers' share of row 22, the rest of row 22 for fixed cells only, and
# rows 70 and 82 as the shared region. The row 22 sites that the store copies leave stay empty,
# because the placer split the Ethernet's block RAMs between them and row 70 when they were in the
# region (clk_sys 124.4 MHz on upgrade seed 1).
classifier_ebr = set()
for band in range(BANDS):
    first, last = fit_columns(band)
    row = sorted(loc.x for bel, loc in ebr_bels if loc.y == EBR_ROW_CLASSIFY and first <= loc.x <= last)
    classifier_ebr.update((x, EBR_ROW_CLASSIFY) for x in row[:CLASSIFIER_EBR_PER_BAND])
ctx.createRectangularRegion("shared_ebr", 0, 0, 0, 0)
shared_ebr = set()
store_ebr = set()
for bel, loc in ebr_bels:
    if loc.y in (70, 82):
        ctx.addBelToRegion("shared_ebr", bel)
        shared_ebr.add((loc.x, loc.y))
    if loc.y in (70, 82) or (loc.y == EBR_ROW_CLASSIFY and (loc.x, loc.y) not in classifier_ebr):
        store_ebr.add((loc.x, loc.y))
regions["shared_ebr"] = None
region_sites = {"shared_ebr": shared_ebr}

# Plan: cell name to region
plan = {}
for name, cell in ctx.cells:
    quadrant, unit = engine_of(name)
    if unit == "fitter" and "fit" in parts:
        plan[name] = f"fit{quadrant}"
    elif name.startswith("phase100_unit.replica[") and "fit" in parts:
        plan[name] = "fit" + name[len("phase100_unit.replica["):].split("]")[0]
    elif unit == "classify" and "classify" in parts:
        plan[name] = f"classify{quadrant}"
    elif name.startswith("receiver[") and "receivers" in parts:
        link = int(name[len("receiver["):].split("]")[0])
        plan[name] = "receivers_left" if link < LEFT_LINKS else "receivers_right"
    elif name.startswith("timing_receiver.") and "receivers" in parts:
        plan[name] = "receivers_left"
    elif cell.type == "DP16KD" and store_copy_of(name) is not None and "stores" in parts:
        continue
    elif cell.type == "DP16KD" and name.startswith("control.") and "ethernet" in parts:
        continue
    elif cell.type == "DP16KD" and unit not in ("fitter", "classify") and "ebr" in parts:
        plan[name] = "shared_ebr"

# Find placement groups: carry chains, LUTs with the flip-flops on their outputs, LUT RAMs
parent = {}


def find(name):
    while parent.setdefault(name, name) != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


def join(a, b):
    parent[find(a)] = find(b)


for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        # A flip-flop fed on DI sits in the slice of the LUT that feeds it
        net = net_of(cell, "DI")
        if net is not None and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_COMB":
            join(name, net.driver.cell.name)
    elif cell.type == "TRELLIS_COMB" and mode_of(cell) == "CCU2":
        carry = net_of(cell, "FCO")
        if carry is not None:
            for user in carry.users:
                join(name, user.cell.name)
    elif cell.type == "TRELLIS_RAMW":
        for port in ("WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3", "WCKO", "WREO"):
            net = net_of(cell, port)
            if net is not None:
                for user in net.users:
                    join(name, user.cell.name)
groups = {}
for name in list(parent):
    groups.setdefault(find(name), []).append(name)
groups = [members for members in groups.values() if len(members) > 1]

# Close the plan over groups so that no group straddles a region edge
split_free = []
split_regions = []
for members in groups:
    named = {plan.get(name) for name in members}
    if len(named - {None}) > 1:
        split_regions.append(members)
    elif len(named) > 1:
        split_free.append(members)
print(f"floorplan: {len(groups)} placement groups; by name alone {len(split_free)} lie partly in a region "
      f"and partly outside, {len(split_regions)} across two regions")
for members in (split_free + split_regions)[:5]:
    named = sorted({str(plan.get(name)) for name in members})
    print(f"floorplan:   split: {sorted(members)[0]} and {len(members) - 1} more, in {', '.join(named)}")
for members in split_free:
    region = ({plan.get(name) for name in members} - {None}).pop()
    for name in members:
        plan[name] = region
for members in split_regions:
    for name in members:
        plan.pop(name, None)
print(f"floorplan: groups pulled whole into their region {len(split_free)}, left free {len(split_regions)}")

# Keep every other flip-flop, and the LUTs grouped with it, out of the receiver strips and the
# central columns of the engine bands. A tile takes flip-flops of one clock only, and the static
# legaliser never clears a tile of foreign flip-flops, so a region shared with other clock domains
# can leave a constrained flip-flop no legal site.
used = {region for region in plan.values() if region not in region_sites}


def kept_clear(x, y):
    """Tile inside the part of a used region that other flip-flops may not enter."""
    for region in used:
        x0, y0, x1, y1 = regions[region]
        if region.startswith(("fit", "classify")):
            centre = (x0 + x1 + 1) // 2
            x0, x1 = centre - CORE_COLUMNS // 2, centre + CORE_COLUMNS // 2 - 1
        if x0 <= x <= x1 and y0 <= y <= y1:
            return True
    return False


if "exclusive" in parts and used:
    ctx.createRectangularRegion("rest", 0, 0, 0, 0)
    rest_tiles = 0
    for (x, y), bels in tile_bels.items():
        if kept_clear(x, y):
            continue
        rest_tiles += 1
        for kind, _, bel in bels:
            if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
                ctx.addBelToRegion("rest", bel)
    regions["rest"] = None
    grouped = set()
    for members in groups:
        grouped.update(members)
        if plan.get(members[0]) is None and any(ctx.cells[name].type == "TRELLIS_FF" for name in members):
            for name in members:
                plan[name] = "rest"
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF" and name not in grouped and name not in plan:
            plan[name] = "rest"
    print(f"floorplan: other flip-flops kept to {rest_tiles} tiles outside {len(used)} regions")

# Count sites and cells per region
sites = {region: dict.fromkeys(KINDS, 0) for region in regions}
for (x, y), bels in tile_bels.items():
    for region, box in regions.items():
        if region == "rest":
            inside = not kept_clear(x, y)
        elif box is None:
            inside = (x, y) in region_sites[region]
        else:
            inside = box[0] <= x <= box[2] and box[1] <= y <= box[3]
        if inside:
            for kind, _, _ in bels:
                if (region not in region_sites or kind == "DP16KD") and (region != "rest" or kind not in ("DP16KD", "MULT18X18D")):
                    sites[region][kind] += 1
cells = {region: dict.fromkeys(KINDS, 0) for region in regions}
for name, cell in ctx.cells:
    region = plan.get(name)
    if region is not None and str(cell.type) in KINDS:
        cells[region][str(cell.type)] += 1
widest = {}
for members in groups:
    region = plan.get(members[0])
    if region is not None:
        chain = sum(1 for name in members if ctx.cells[name].type == "TRELLIS_COMB")
        widest[region] = max(widest.get(region, 0), -(-chain // CHAIN_CELLS_PER_TILE))
print("floorplan: region | columns | LUT cells/sites | FF | RAMW | EBR | MULT | widest group, tiles")
impossible = 0
for region, box in regions.items():
    columns = box[2] - box[0] + 1 if box else 0
    counts = " | ".join(f"{cells[region][kind]}/{sites[region][kind]}" for kind in KINDS)
    print(f"floorplan: {region} | {columns or '-'} | {counts} | {widest.get(region, 0)}")
    for kind in KINDS:
        if cells[region][kind] > sites[region][kind]:
            impossible += 1
            print(f"floorplan:   {region} holds more {kind} cells than sites")
    if box and widest.get(region, 0) > columns:
        impossible += 1
        print(f"floorplan:   {region} is narrower than its widest carry chain")

# Hand-off flip-flops on fixed sites (DR-12): sender and receiver in adjacent tiles
fixed = {}


def tiles_from(columns, first_row, count):
    found = []
    row = first_row
    while len(found) < count:
        for x in columns:
            if any(kind == "TRELLIS_FF" for kind, _, _ in tile_bels.get((x, row), [])):
                found.append((x, row))
        row += 1
    return found[:count]


def pin_flops(names, columns, first_row):
    """Fix flip-flops on consecutive FF sites, a new slice for every new clock enable."""
    names = sorted(names)
    tiles = tiles_from(columns, first_row, -(-len(names) // 4) + 1)
    sites = [site for tile in tiles for kind, site, _ in sorted(tile_bels[tile], key=lambda item: item[1])
             if kind == "TRELLIS_FF"]
    index = 0
    last_enable = None
    for name in names:
        cell = ctx.cells[name]
        enable = (net_name(cell, "CE"), net_name(cell, "LSR"), net_name(cell, "CLK"))
        if index % 2 == 1 and enable != last_enable:
            index += 1
        cell.setAttr("BEL", sites[index])
        fixed[name] = sites[index]
        index += 1
        last_enable = enable
    return tiles[0], sites[index - 1]


# Every group of a hand-off unit takes the same rule: senders are the registers named
# <group>held_clk<MHz>, receivers are the other flip-flops of the unit and those the senders drive,
# and both sides are laid down in name order from the same row, each group in slices of its own.
# A receiver group then lies beside its sender group, and a group added to the unit takes tiles
# after the others.
SENDER = re.compile(r"(?:\w+_)?held_clk\d+")

if "handoff" in parts:
    flops = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF" or net_of(cell, "DI") is not None:
            continue
        quadrant, unit = engine_of(name)
        if unit in ("to_fit", "from_fit"):
            local = name[len(f"engine[{quadrant}].{unit}."):]
            side = "send" if SENDER.match(local) else "receive"
            flops.setdefault((quadrant, unit, side), []).append(name)
        elif name.startswith("phase100_unit.toggle_"):
            flops.setdefault((None, "sync", "receive"), []).append(name)

    # A receiver that synthesis merged with an engine register carries the engine's name, so
    # every flip-flop that a sender drives in another clock counts as a receiver too
    for (quadrant, unit, side), names in list(flops.items()):
        if side != "send":
            continue
        receivers = flops.setdefault((quadrant, unit, "receive"), [])
        for name in names:
            clock = net_name(ctx.cells[name], "CLK")
            for user in net_of(ctx.cells[name], "Q").users:
                other = user.cell
                if other.type == "TRELLIS_FF" and str(user.port) == "M" and net_name(other, "CLK") != clock \
                        and str(other.name) not in receivers:
                    receivers.append(str(other.name))
    for band in range(BANDS):
        first, last = band_columns(band)
        centre = (first + last) // 2
        send_columns = range(centre - HANDOFF_COLUMNS, centre)
        receive_columns = range(centre, centre + HANDOFF_COLUMNS)
        for unit, row in (("to_fit", TO_FIT_FIRST_ROW), ("from_fit", FROM_FIT_FIRST_ROW)):
            for side, columns in (("send", send_columns), ("receive", receive_columns)):
                names = flops.get((band, unit, side), [])
                if names:
                    start, end = pin_flops(names, columns, row)
                    groups_found = sorted({register_of(name) for name in names})
                    print(f"floorplan: engine[{band}].{unit} {side}: {len(names)} flip-flops fixed from {start} to {end}, "
                          f"groups {', '.join(groups_found)}")

    # Toggle source beside its synchroniser, the source with the LUT that feeds its DI
    names = flops.get((None, "sync", "receive"), [])
    start, end = pin_flops(names, [SYNC_TILE[0]], SYNC_TILE[1])
    print(f"floorplan: slot toggle synchroniser: {len(names)} flip-flops fixed from {start} to {end}")
    toggle = None
    for name, cell in ctx.cells:
        if name.startswith("timing.slot_toggle") and cell.type == "TRELLIS_FF":
            toggle = cell
    toggle_net = net_of(toggle, "DI") if toggle is not None else None
    if toggle_net is None or toggle_net.driver.cell is None:
        print("floorplan: slot toggle source not found, left to the placer")
    else:
        x, y = TOGGLE_TILE
        toggle_lut = toggle_net.driver.cell
        toggle.setAttr("BEL", f"X{x}/Y{y}/SLICEA.FF0")
        toggle_lut.setAttr("BEL", f"X{x}/Y{y}/SLICEA.K0")
        fixed[toggle.name] = f"X{x}/Y{y}/SLICEA.FF0"
        fixed[toggle_lut.name] = f"X{x}/Y{y}/SLICEA.K0"
        print(f"floorplan: slot toggle source {toggle.name} fixed at X{x}/Y{y}/SLICEA")
    for name in fixed:
        plan.pop(name, None)
    if len(set(fixed.values())) != len(fixed):
        impossible += 1
        print("floorplan:   two hand-off cells on one site")

# Engine multipliers and block RAMs on fixed sites in their band: fitter multipliers in rows 34
# and 58 with their weights in row 46 between them, classifier multipliers in row 10 with their
# weights in the classifiers' share of row 22. Fixed cells never enter the legaliser.
MULT_ROWS_FIT = (34, 58)
MULT_ROW_CLASSIFY = 10
EBR_ROW_FIT = 46

if "blocks" in parts:
    def sites_near(kind, row, band, taken, count):
        first, last = fit_columns(band)
        centre = (first + last) / 2
        found = sorted((abs(x - centre), x, name) for (x, y), bels in tile_bels.items() if y == row
                       for bel_kind, name, _ in bels if bel_kind == kind and name not in taken)
        return [name for _, _, name in found[:count]]

    def bind(names, sites, label):
        global impossible
        if len(sites) < len(names):
            impossible += 1
            print(f"floorplan:   {label}: {len(names)} cells, {len(sites)} sites")
            return
        for name, site in zip(sorted(names), sites):
            ctx.cells[name].setAttr("BEL", site)
            fixed[name] = site

    taken = set()
    for band in range(BANDS):
        cells_of = {}
        for name, cell in ctx.cells:
            quadrant, unit = engine_of(name)
            if quadrant == band and str(cell.type) in ("MULT18X18D", "DP16KD"):
                cells_of.setdefault((unit, str(cell.type)), []).append(name)
        fit_mults = sorted(cells_of.get(("fitter", "MULT18X18D"), []))
        half = (len(fit_mults) + 1) // 2
        plan_rows = [
            ("fitter multipliers, row 34", fit_mults[:half], "MULT18X18D", MULT_ROWS_FIT[0]),
            ("fitter multipliers, row 58", fit_mults[half:], "MULT18X18D", MULT_ROWS_FIT[1]),
            ("fitter block RAMs", cells_of.get(("fitter", "DP16KD"), []), "DP16KD", EBR_ROW_FIT),
            ("classifier multipliers", cells_of.get(("classify", "MULT18X18D"), []), "MULT18X18D",
             MULT_ROW_CLASSIFY),
        ]
        for label, names, kind, row in plan_rows:
            sites = sites_near(kind, row, band, taken, len(names))
            taken.update(sites)
            bind(names, sites, f"engine[{band}] {label}")
            if names:
                print(f"floorplan: engine[{band}] {label}: {len(names)} fixed")
        names = cells_of.get(("classify", "DP16KD"), [])
        sites = [name for (x, y), bels in sorted(tile_bels.items()) if (x, y) in classifier_ebr
                 and fit_columns(band)[0] <= x <= fit_columns(band)[1]
                 for kind, name, _ in bels if kind == "DP16KD"]
        bind(names, sites[:len(names)], f"engine[{band}] classifier block RAMs")
        if names:
            print(f"floorplan: engine[{band}] classifier block RAMs: {len(names)} fixed in row {EBR_ROW_CLASSIFY}")
    for name in fixed:
        plan.pop(name, None)

# Every copy of a window in the row that STORE_ROW gives the window, copy q in band q nearest the
# band centre. A copy's port B read data leaves the block RAM 4.26 ns after the clock with no
# register, and its only reader is that quadrant's scheduler (axial copy) or builder (stereo copy).
# A window whose copies were split between rows 22 and 70 had its write and scrub logic stretched
# between them (8.29 ns, release 1.1, upgrade seed 2). A region per band stalled nextpnr's
# annealer, so the sites are fixed like the fitter's.
ebr_site = {(loc.x, loc.y): str(bel) for bel, loc in ebr_bels}
ebr_taken = set()

# The Ethernet's block RAMs on the row 22 sites nearest the RGMII pins, ahead of the store copies
# and at most two from one band, on sites that the store copies leave free. It shortened the
# parser's paths but cost clk125 and clk125_r on every seed of closure round 5, so it is not a
# default part.
ETHERNET_PER_BAND = 2

if "ethernet" in parts:
    names = []
    columns = []
    for name, cell in ctx.cells:
        if cell.type == "DP16KD" and name.startswith("control."):
            names.append(name)
        match = re.match(r"X(\d+)/Y\d+/", str(cell.attrs["BEL"])) if "rgmii" in name and "BEL" in cell.attrs else None
        if match:
            columns.append(int(match.group(1)))
    names.sort()
    if not columns:
        impossible += 1
        print("floorplan:   no RGMII pin found for the Ethernet's block RAMs")
    else:
        pins = sum(columns) / len(columns)
        sites = []
        per_band = {}
        windows = sum(1 for row in STORE_ROW.values() if row == EBR_ROW_CLASSIFY)
        room = {band: sum(1 for x, y in store_ebr if y == EBR_ROW_CLASSIFY and band_of(x) == band) - windows
                for band in range(BANDS)}
        for distance, x, y in sorted((abs(x - pins), x, y) for x, y in store_ebr if y == EBR_ROW_CLASSIFY):
            if len(sites) < len(names) and per_band.get(band_of(x), 0) < min(ETHERNET_PER_BAND, room[band_of(x)]):
                sites.append((distance, x, y))
                per_band[band_of(x)] = per_band.get(band_of(x), 0) + 1
        for name, (_, x, y) in zip(names, sites):
            ctx.cells[name].setAttr("BEL", ebr_site[(x, y)])
            fixed[name] = ebr_site[(x, y)]
            ebr_taken.add((x, y))
        print(f"floorplan: Ethernet block RAMs: {len(names)} fixed in row {EBR_ROW_CLASSIFY} at columns "
              f"{', '.join(str(x) for _, x, _ in sites)}, RGMII pins at column {pins:.0f}")

if "stores" in parts:
    copies = {}
    for name, cell in ctx.cells:
        if cell.type == "DP16KD" and store_copy_of(name) is not None:
            window, quadrant = store_copy_of(name)
            copies.setdefault((quadrant, STORE_ROW.get(window)), []).append(name)
    store_sites = {}

    # Bind each band's copies row by row, the table's window order nearest the centre
    for (band, row), names in sorted(copies.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        first, last = band_columns(band)
        centre = (first + last) / 2
        names.sort(key=lambda name: list(STORE_ROW).index(store_copy_of(name)[0])
                   if store_copy_of(name)[0] in STORE_ROW else len(STORE_ROW))
        sites = sorted((abs(x - centre), x, y) for x, y in store_ebr - ebr_taken
                       if first <= x <= last and y == row)
        if len(sites) < len(names):
            impossible += 1
            print(f"floorplan:   engine[{band}] store copies in row {row}: {len(names)} cells, {len(sites)} sites")
        for name, (_, x, y) in zip(names, sites):
            ctx.cells[name].setAttr("BEL", ebr_site[(x, y)])
            fixed[name] = ebr_site[(x, y)]
            store_sites[name] = (x, y)
            ebr_taken.add((x, y))
        windows = ", ".join(str(store_copy_of(name)[0]) for name in names[:len(sites)])
        print(f"floorplan: engine[{band}] store copies: {min(len(names), len(sites))} fixed in row {row} "
              f"of {len(sites)} free sites, columns {first}-{last}, windows {windows}")

    # Check the bound sites against the table before placement
    for window, faults in sorted(store_faults(store_sites).items()):
        for fault in faults:
            impossible += 1
            print(f"floorplan:   window {window}: {fault}")
    if not any(store_faults(store_sites).values()):
        print(f"floorplan: store copies of {len(STORE_ROW)} windows each in one row and in their bands")

# Rows 70 and 82 hold the store copies fixed there and the shared region's cells
shared_cells = cells["shared_ebr"]["DP16KD"] + len(ebr_taken & shared_ebr)
empty = sorted(x for x, y in store_ebr - ebr_taken if y == EBR_ROW_CLASSIFY)
print(f"floorplan: block RAM rows 70 and 82 hold {shared_cells} of {len(shared_ebr)} sites, "
      f"row 22 keeps {len(empty)} shared sites empty (columns {', '.join(map(str, empty))})")
if shared_cells > len(shared_ebr):
    impossible += 1
    print("floorplan:   the shared block RAM rows hold more cells than sites")

PLL_SLOT_TILE = (1, 4)

# Sample slot_ref beside PLL_SLOT, so that its route is the same short one on every seed and the
# CLKDIVF phase check keeps the sampling margin of its specification
if "handoff" in parts:
    sampler = None
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        net = net_of(cell, "M") or net_of(cell, "DI")
        if net is not None and net.driver.cell is not None and net.driver.cell.type == "EHXPLLL" \
                and str(net.driver.port) == "CLKOS2":
            sampler = cell
    if sampler is None:
        impossible += 1
        print("floorplan:   slot_ref sampler not found")
    else:
        x0, y0 = PLL_SLOT_TILE
        free = sorted(((x - x0) ** 2 + (y - y0) ** 2, x, y, site) for (x, y), bels in tile_bels.items()
                      for kind, site, _ in bels if kind == "TRELLIS_FF" and site not in fixed.values())
        site = free[0][3]
        sampler.setAttr("BEL", site)
        fixed[sampler.name] = site
        plan.pop(sampler.name, None)
        print(f"floorplan: slot_ref sampler {sampler.name} fixed at {site}")

# Stop before placement on a dry run or an impossible plan
if os.environ.get("FLOORPLAN_DRY") == "1":
    raise SystemExit(f"floorplan: dry run, stopping before placement, {impossible} problems found")
if impossible:
    raise SystemExit(f"floorplan: {impossible} regions cannot hold their cells")

# Apply
for name, region in plan.items():
    ctx.constrainCellToRegion(name, region)
print(f"floorplan: {len(plan)} cells constrained to {len(regions)} regions, {len(fixed)} fixed")
