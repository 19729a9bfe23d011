# nextpnr pre-place script: floorplan of krump_top
#
# Run by nextpnr-ecp5 --pre-place; ctx is nextpnr's context. Implements the floorplan of
# the krump-l1t architecture ("Floorplan"):
#   - four column bands, one per quadrant engine;
#   - fitter q on the multiplier rows 34 and 58 of band q, its weights in EBR row 46;
#   - classifier q on multiplier row 10 of band q, its weights in row 22 (upgrade image);
#     the shipping image keeps row 10 and the classifiers' share of row 22 free;
#   - every other block RAM on rows 70 and 82 and the rest of row 22;
#   - link receivers 0-3 and the timing receiver in a strip beside the left pins, receivers
#     4-7 beside the right pins, so the edge-clocked lane logic stays near its I/O cells.
# Cell names are hierarchical instance paths of krump_top (engine[q].fitter..., for example).
#
# The hand-offs and the clk100 slot phase synchroniser are not boxed (design review DR-12):
# with nextpnr 0.11 the static placer's strict legaliser never finishes once a small region
# holds a few flip-flops whose packing partners lie outside it, even for the eight
# synchroniser cells alone. Their routed delays are read from every run instead.

BANDS = 4
FIRST_COLUMN = 2
LAST_COLUMN = 125
MULT_ROWS_FIT = (34, 58)
MULT_ROW_CLASSIFY = 10
EBR_ROW_FIT = 46
EBR_ROW_CLASSIFY = 22
CLASSIFIER_EBR_PER_BAND = 6
FIT_ROWS = (30, 62)
CLASSIFY_ROWS = (4, 28)
RECEIVER_STRIP = 24       # columns of the receiver strips at each side
LEFT_LINKS = 4


def band_columns(band):
    """First and last column of a quadrant band."""
    width = (LAST_COLUMN - FIRST_COLUMN + 1) // BANDS
    first = FIRST_COLUMN + band * width
    last = LAST_COLUMN if band == BANDS - 1 else first + width - 1
    return first, last


def bels_of_type(kind):
    """(bel, location) of every bel of one type."""
    found = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == kind:
            found.append((bel, ctx.getBelLocation(bel)))
    return found


def engine_of(name):
    """Quadrant and unit of a cell inside engine[q], or (None, None)."""
    if not name.startswith("engine["):
        return None, None
    close = name.index("]")
    quadrant = int(name[len("engine["):close])
    unit = name[close + 2:].split(".")[0]
    return quadrant, unit


def port_net(cell, port):
    """Net on a cell port, or None."""
    try:
        return cell.ports[port].net
    except KeyError:
        return None


def constrain(prefix_test, region):
    """Constrain every cell whose name passes prefix_test to region, with its LUT partners.

    nextpnr packs a LUT that feeds a flip-flop's DI into one cluster with it; a cluster with
    one member inside a region and one outside stalls the strict legaliser, so the partner
    is constrained too."""
    chosen = {}
    for name, cell in ctx.cells:
        if prefix_test(name, cell):
            chosen[name] = cell
    partners = {}
    for name, cell in chosen.items():
        if cell.type == "TRELLIS_FF":
            net = port_net(cell, "DI")
            if net is not None and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_COMB":
                partners[net.driver.cell.name] = net.driver.cell
        elif cell.type == "TRELLIS_COMB":
            net = port_net(cell, "F")
            if net is not None:
                for user in net.users:
                    if user.cell.type == "TRELLIS_FF" and user.port == "DI":
                        partners[user.cell.name] = user.cell
    chosen.update(partners)
    for name in chosen:
        ctx.constrainCellToRegion(name, region)
    return len(chosen)


# Reserved classifier share of row 22: the first EBR columns of each band
ebr = bels_of_type("DP16KD")
classifier_ebr = set()
for band in range(BANDS):
    first, last = band_columns(band)
    row = sorted(loc.x for bel, loc in ebr if loc.y == EBR_ROW_CLASSIFY and first <= loc.x <= last)
    classifier_ebr.update((x, EBR_ROW_CLASSIFY) for x in row[:CLASSIFIER_EBR_PER_BAND])

# Fitter and classifier bands
for band in range(BANDS):
    first, last = band_columns(band)
    fit_region = f"fit{band}"
    ctx.createRectangularRegion(fit_region, first, FIT_ROWS[0], last, FIT_ROWS[1])
    placed = constrain(lambda name, cell, band=band: engine_of(name) == (band, "fitter"), fit_region)
    print(f"floorplan: fitter {band} -> columns {first}..{last}, rows {FIT_ROWS}: {placed} cells")

    # The engine's copy of the clk100 slot phase drives most of the fitter
    placed = constrain(lambda name, cell, band=band: name.startswith(f"phase100_unit.replica[{band}]."),
                       fit_region)
    print(f"floorplan: clk100 slot phase copy {band} -> fitter band {band}: {placed} cells")

    classify_region = f"classify{band}"
    ctx.createRectangularRegion(classify_region, first, CLASSIFY_ROWS[0], last, CLASSIFY_ROWS[1])
    placed = constrain(lambda name, cell, band=band: engine_of(name)[0] == band
                       and engine_of(name)[1] == "classify", classify_region)
    print(f"floorplan: classifier {band} -> rows {CLASSIFY_ROWS}: {placed} cells")

# Receivers beside their pins
ctx.createRectangularRegion("receivers_left", 1, 1, RECEIVER_STRIP, 94)
ctx.createRectangularRegion("receivers_right", LAST_COLUMN - RECEIVER_STRIP + 1, 1, LAST_COLUMN, 94)
for link in range(8):
    region = "receivers_left" if link < LEFT_LINKS else "receivers_right"
    placed = constrain(lambda name, cell, link=link: name.startswith(f"receiver[{link}]."), region)
    print(f"floorplan: link receiver {link} -> {region}: {placed} cells")
placed = constrain(lambda name, cell: name.startswith("timing_receiver."), "receivers_left")
print(f"floorplan: timing receiver -> receivers_left: {placed} cells")

# Every other block RAM: rows 70 and 82 and the unreserved part of row 22
ctx.createRectangularRegion("shared_ebr", 0, 0, 0, 0)
for bel, loc in ebr:
    shared_row = loc.y in (70, 82) or (loc.y == EBR_ROW_CLASSIFY
                                       and (loc.x, loc.y) not in classifier_ebr)
    if shared_row:
        ctx.addBelToRegion("shared_ebr", bel)
placed = constrain(lambda name, cell: cell.type == "DP16KD"
                   and engine_of(name)[1] not in ("fitter", "classify"), "shared_ebr")
print(f"floorplan: {placed} other block RAMs -> rows 70, 82 and the free part of row 22")
