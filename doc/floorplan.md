# Floorplan

Both images are placed with one floorplan, `flow/floorplan.py`, which nextpnr runs as a pre-place
script (`--pre-place`). It fixes the sites of the cells whose position the architecture decides and
leaves every other cell to the placer. The upgrade image uses the same file unchanged: the sites it
fixes for the classifiers are the sites the shipping image leaves free.

![Placement of the shipping image, closure round 3, seed 1](../runs/2026-12-22-round3-ship-seed1.png)

## What is fixed

The die is split into four column bands, one per quadrant engine. Band q covers columns
2 + 31q to 32 + 31q (the last band ends at column 125), and its engine sites lie within 12 columns
of the band centre (columns 17, 48, 79 and 110).

| cells | sites | reason |
|---|---|---|
| fitter multipliers, 18 per engine | 9 in multiplier row 34 and 9 in row 58, nearest the band centre | weights are read from block RAM row 46 between the two rows, so every weight crosses at most 12 rows and its halfway register sits between them |
| fitter block RAMs (weights and activation tables), 8 per engine | block RAM row 46, nearest the band centre | as above |
| classifier multipliers, 9 per engine (upgrade) | multiplier row 10, nearest the band centre | the shipping image uses no multiplier in row 10, so the classifiers never displace a shipping cell |
| classifier block RAMs, 5 per engine (upgrade) | the classifiers' share of block RAM row 22: the first 6 sites of the engine columns | kept free in the shipping image by the block RAM region below |
| every other block RAM (windows, readout ring and event FIFO, Ethernet) | a region of rows 70 and 82 and the part of row 22 outside the classifiers' share | keeps the classifiers' share free in both images |
| clk125 to clk100 hand-off senders and receivers of each engine | adjacent columns at the band centre, from row 30 (to the engine) and row 63 (back) | design review DR-12: each hand-off net stays well under its 8 ns bound on every seed |
| slot-toggle synchroniser and its source | tiles (62, 64) and (63, 64) | the clk100 slot phase is found from this toggle; a short fixed route keeps both synchroniser outcomes legal (DR-10) |
| slot_ref sampler of the CLKDIVF phase check | the flip-flop site nearest PLL_SLOT (tile 2, 4) | the route from PLL_SLOT's CLKOS2 output is then the same on every seed and keeps the sampling margin of specification 6.2 |

Fixed cells never enter nextpnr's legaliser. The script stops before placement when a group of
cells has fewer sites than cells, and `FLOORPLAN_DRY=1` runs it up to that point and prints its
plan.

## What is left to the placer

Every LUT and flip-flop outside the hand-off sites is placed by nextpnr's static placer. The
architecture's engine bands and receiver strips, drawn as regions over LUTs and flip-flops, stalled
the static legaliser on the complete tree. The cause is that an ECP5 logic tile takes flip-flops of
one clock only, and the legaliser neither clears a tile of foreign flip-flops nor gives up, so a
region that shares tiles with other clock domains can leave a constrained flip-flop with no legal
site (run record "Placer stall with the floorplan: cause and fix"). Fixed sites and regions over
block RAMs, which hold no flip-flops, avoid that cause.

The placer still puts the logic of each engine next to its fixed multipliers and block RAMs,
because those cells carry most of its nets. The receivers, windows and finders follow their I/O
pins and the slot-timing copies follow the units they serve. An axial window has two copies, one
for its store schedule and one for its hit map, so that the copy of the small schedule is not
pulled towards the wide map.

The regions of the earlier floorplan are still in the script and can be named for experiments with
`FLOORPLAN_PARTS` (`fit`, `classify`, `receivers`, `exclusive`), as can `ethernet`, which keeps the
Ethernet's block RAMs in row 22 (run record "Ethernet block RAMs in row 22, one seed per image").
The default is `handoff,blocks,ebr`.

## How the classifiers fit

In the shipping image, multiplier row 10 and the first six block RAM sites of each band's engine
columns in row 22 stay empty. The upgrade image places its 36 classifier multipliers and 20
classifier block RAMs on exactly these sites, beside the fitter of the same quadrant, and every
shipping cell keeps its fixed site. The classifier reads the same built inputs as the fitter
through the same hand-off, so no hand-off site changes between the images.

| image | MULT18X18D used / device | fixed block RAMs | pictures |
|---|---|---|---|
| shipping | 72 / 156 | 32 | `runs/2026-12-22-round3-ship-seed1.png` |
| upgrade | 108 / 156 (69 %) | 52 | `runs/2026-12-22-round3-upgrade-seed1.png` |

## What the floorplan does not yet hold

The segment windows' four store copies are left to the placer inside the block RAM region, which
spreads them towards the quadrants that read them. Each copy registers its port A beside its block
RAM (run record "Closure trial: a registered port A beside each segment-store copy"). With that
change and the hit map's own slot-timing copy, closure round 3 meets every clock on seeds 1, 2 and
3 of the shipping image and seeds 1, 2 and 4 of the upgrade image (run record "Closure round 3").
On the other two seeds a copy's read data, which leaves the block RAM without its output register,
crosses to its quadrant's scheduler in 9.54 ns (shipping seed 4) and 8.19 ns (upgrade seed 3),
because the region lets a quadrant's copies land in any column of rows 22, 70 and 82. A part that
keeps each quadrant's copies in its own band's columns would remove that path; it is not written.

The Ethernet block RAMs are not kept near the top banks by default. On one upgrade seed of an
earlier tree the receive FIFO landed in row 82 and clk_rx missed; in round 3 clk_rx reaches 179 to
198 MHz on all eight seeds, so the optional part `ethernet` stays off.
