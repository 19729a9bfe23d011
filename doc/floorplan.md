# Floorplan

Both images are placed with one floorplan, `flow/floorplan.py`, which nextpnr runs as a pre-place
script (`--pre-place`). It fixes the sites of the cells whose position the architecture decides and
leaves every other cell to the placer. The upgrade image uses the same file unchanged: the sites it
fixes for the classifiers are the sites the shipping image leaves free.

![Placement of the shipping image, closure round 8, seed 1](../runs/2026-12-23-round8-ship-seed1.png)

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
| segment store copies, 4 per window (copy q for quadrant q) | every copy of a window in the window's row (22 or 70, see "Store copies"), copy q in band q nearest the band centre | a copy's port B read data leaves the block RAM 4.26 ns after the clock without a register, and only the scheduler (axial) or builder (stereo) of its quadrant reads it |
| every other block RAM (readout ring and event FIFO, Ethernet) | a region of rows 70 and 82 | keeps the classifiers' share free in both images and the row 22 sites that the store copies leave empty |
| clk125 to clk100 hand-off senders and receivers of each engine, every group | adjacent columns at the band centre, from row 30 (to the engine) and row 63 (back), by the rule below | design review DR-12: each hand-off net stays well under its 8 ns bound on every seed |
| slot-toggle synchroniser and its source | tiles (62, 64) and (63, 64) | the clk100 slot phase is found from this toggle; a short fixed route keeps both synchroniser outcomes legal (DR-10) |
| slot_ref sampler of the CLKDIVF phase check | the flip-flop site nearest PLL_SLOT (tile 2, 4) | the route from PLL_SLOT's CLKOS2 output is then the same on every seed (0.357 ns on all eight seeds of the release 1.2.2 run); CLKOS2 is set 1.5 ns later to centre the samples, which leaves 1.157 ns of the sampling margin of specification 6.2 (I/O timing budgets) |

Fixed cells never enter nextpnr's legaliser. The script stops before placement when a group of
cells has fewer sites than cells, and `FLOORPLAN_DRY=1` runs it up to that point and prints its
plan.

## Store copies

Each segment window keeps four copies of its store, and copy q answers the lookups of quadrant q
only. Every copy of a window is placed in one block RAM row, the row that `STORE_ROW` in the
script gives the window, and copy q takes the free site of that row in band q nearest the band
centre. The window's write and scrub logic drives all four copies, so it is not pulled between
two rows.

Row 22 has 28 shared sites outside the classifiers' share, 7, 8, 7 and 6 in bands 0 to 3. A
window takes one site in every band, so row 22 holds at most six windows, and the other two go to
row 70. The four axial windows take row 22 because the schedulers sit higher on the die than the
builders, and stereo windows 1 and 3 take its last two places.

| row | windows | sites in bands 0 / 1 / 2 / 3 | left free |
|---|---|---|---|
| 22 | 0, 2, 4, 6, 1, 3 | 7 / 8 / 7 / 6 | 1 / 2 / 1 / 0, kept empty |
| 70 | 5, 7 | 13 / 14 / 13 / 12 | 11 / 12 / 11 / 10 |

The readout ring, event FIFO and Ethernet take 27 block RAMs in both images and are placed in
the region of rows 70 and 82, where the copies leave 96 of 104 sites. The four row 22 sites that
the copies leave stay out of that region. In the first trial of this rule they were in it, and the
placer put two of the Ethernet's four block RAMs there and two in row 70, and clk_sys missed on
upgrade seed 1 (run record "Store copies by window"). The upgrade's classifier block RAMs stay in
their own share of row 22, so the same table serves both images. The optional `ethernet` part
takes only the row 22 sites that the copies leave.

The script stops before placement when a row of a band has fewer free sites than the copies the
table gives it, or when a window's bound copies are not all in its row and in their bands. After
place and route, `python3 flow/floorplan.py --check <run>/routed.json` checks the placed copies
the same way, one line per window.

In closure round 6 a copy in row 22 reaches its reader in 5.24 to 5.76 ns and a copy in row 70
in 6.51 to 7.03 ns, clock-to-out included. Until release 1.1 the copies of each quadrant filled
row 22 first and took row 70 after, which split windows 5 and 7 between the rows. On upgrade seed
2 of the release-1.1 run, window 7's scrub logic then ran from the top of the die to row 68 and
back (8.29 ns, clk125 at 120.6 MHz). With one row per window, clk125 is 137.5 to 143.7 MHz on
upgrade seeds 1 to 4 and seed 2 meets it at 142.5 MHz, but that seed now misses clk125_r on the
link hold that one register sends to receivers 4 to 7 (run record "Store copies by window").

The copies were first kept to a region per band instead of fixed sites, and nextpnr's annealer
then looped after its first iteration on every seed (run record "Closure round 4"), so you should
give such groups sites rather than regions.

## Hand-off sites

Every hand-off unit (`engine[q].to_fit` and `engine[q].from_fit`) is placed by one rule, so a
group added to a unit needs no change to the script. The senders are the flip-flops whose
register is named `<group>held_clk<MHz>` (`held_clk125`, `late_held_clk125`, `held_clk100`). The
receivers are the other flip-flops of the unit and every flip-flop that a sender drives directly
in the other clock, which covers receivers that synthesis merges into engine registers (for
example `fit_valid_in` and `fit_page`). Senders fill the three columns left of the band centre
and receivers the three columns right of it, both from the same row and in name order, each
group in slices of its own. A receiver group therefore lies beside its sender group, and a new
group takes the tiles after the existing ones.

| unit | groups (shipping) | flip-flops per side | rows |
|---|---|---|---|
| to_fit | `held`, `late_held` | 99 | 30 to 35 |
| from_fit | `held` | 30 | 63 to 64 |

The x[12] hand-off of the upgrade (sender `occupancy_held_clk125[9:0]`, receiver
`occupancy_clk100[9:0]`, inside to_fit) falls under the rule and takes about two tiles more per
side. `flow/report.py` bounds every group by its sender's name, and the new group is listed as
`to_fit.occupancy_held`. The crossing list bounds it in a row of its own, `handoff-occupancy`. In
closure round 7 both sides of each upgrade to_fit unit took the tiles after the other groups, and
the group's routed delay was 1.34 to 1.43 ns (run record "Closure round 7").

## What is left to the placer

Every LUT and flip-flop outside the hand-off sites is placed by nextpnr's static placer. The
architecture's engine bands and receiver strips, drawn as regions over LUTs and flip-flops, stalled
the static legaliser on the complete tree. The cause is that an ECP5 logic tile takes flip-flops of
one clock only, and the legaliser neither clears a tile of foreign flip-flops nor gives up, so a
region that shares tiles with other clock domains can leave a constrained flip-flop with no legal
site (run record "Placer stall with the floorplan: cause and fix"). Fixed sites and the one region
over the shared block RAM rows, which hold no flip-flops, avoid that cause. Narrow regions over
block RAMs stall the annealer instead (see "Store copies").

The placer still puts the logic of each engine next to its fixed multipliers and block RAMs,
because those cells carry most of its nets. The receivers, windows and finders follow their I/O
pins and the slot-timing copies follow the units they serve. An axial window has two copies, one
for its store schedule and one for its hit map, so that the copy of the small schedule is not
pulled towards the wide map.

The regions of the earlier floorplan are still in the script and can be named for experiments with
`FLOORPLAN_PARTS` (`fit`, `classify`, `receivers`, `exclusive`), as can `ethernet`, which fixes the
Ethernet's four block RAMs on the row 22 sites nearest the RGMII pins, ahead of the store copies
(run record "Closure round 5"). The default is `handoff,blocks,ebr,stores`.

## How the classifiers fit

In the shipping image, multiplier row 10 and the first six block RAM sites of each band's engine
columns in row 22 stay empty. The upgrade image places its 36 classifier multipliers and 20
classifier block RAMs on exactly these sites, beside the fitter of the same quadrant, and every
shipping cell keeps its fixed site. The classifier reads the same built inputs as the fitter
through the same hand-off, so the upgrade's hand-off sites are those of the shipping image plus
the tiles that its x[12] group takes after them.

| image | MULT18X18D used / device | fixed block RAMs | pictures |
|---|---|---|---|
| shipping | 72 / 156 | 64 | `runs/2026-12-23-round8-ship-seed1.png` |
| upgrade | 108 / 156 (69 %) | 84 | `runs/2026-12-23-round8-upgrade-seed1.png` |

A dry run on the release-1.0 upgrade netlist fixes the 20 classifier block RAMs in their share and
the 32 store copies on the same sites as in the shipping image.

## Closure with this floorplan

Closure round 6 placed the shipping image with the default parts on seeds 1 to 4
(`flow/seeds.sh build/flow/ship/krump_top.json build/flow/ship shipping static strict 1 2 3 4` on
commit `513fdc5`, run record "Closure round 6"). Figures are MHz.

| seed | clk125 | clk_sys | clk100 | clk125_r | clk_rx | hand-offs, ns (bound 8) | result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 142.7 | 128.7 | 137.1 | 138.3 | 171.0 | 1.64 / 1.34 | every clock met |
| 2 | 141.4 | 122.0 | 143.0 | 140.9 | 171.9 | 1.73 / 1.37 | clk_sys misses |
| 3 | 143.9 | 137.6 | 144.5 | 145.4 | 178.3 | 1.63 / 1.43 | every clock met |
| 4 | 140.0 | 133.0 | 138.9 | 148.5 | 185.0 | 1.64 / 1.36 | every clock met |

The far store read that cost shipping seed 4 of round 3 its clk125 (104.8 MHz) is gone, and
clk125 gains 11 to 35 MHz on every seed. clk_sys is now the weakest clock. On seed 2 the clk_sys
reset, synchronised next to PLL_LOCAL in the top right corner, reaches the event FIFO in 8.20 ns.
Fixing the Ethernet's block RAMs in row 22 shortened the clk_sys paths but made clk125 and
clk125_r miss on every seed, so it stays optional.

The release-1.1 run placed both images with this floorplan unchanged (closure round 8, `768995b`,
run record "Release 1.1, run on 768995b"), after the readout took its own copy of the clk_sys reset
and the parser's compare became a table lookup (run record "Closure round 7").

| image | clk125, seeds 1 / 2 / 3 / 4 | clk_sys | seeds that meet every clock |
|---|---|---|---|
| shipping | 143.7 / 146.7 / 138.4 / 149.5 | 151.6 / 148.7 / 158.5 / 152.6 | 4 of 4 |
| upgrade | 140.7 / 120.6 / 142.4 / 129.1 | 147.6 / 145.9 / 148.3 / 132.3 | 1 (committed), 3 and 4 |

Upgrade seed 2 misses clk125 because window 7, whose copies come last in the store-copy order,
has three of its four copies in row 70 and one in row 22, and its write and scrub logic is
stretched between the rows (8.29 ns). The window-row rule of the store copies removes it (run
record "Store copies by window": upgrade seed 2 at clk125 142.5 MHz on the release 1.1 RTL).

The release 1.2 RTL was placed with the window-row rule in closure rounds 9 to 12 (run records
"Closure round 9" to "Closure round 12"). No window path is among the worst clk125 paths of any
seed.

| image | seeds that meet every clock, rounds 9 / 10 / 11 / 12 | round 12 clk125, seeds 1 / 2 / 3 / 4 | round 12 clk_sys |
|---|---|---|---|
| shipping | 4 / 4 / 4 / 3 of 4 | 137.6 / 135.8 / 145.9 / 144.8 | 143.9 / 146.9 / 144.0 / 158.5 |
| upgrade | 3 and 4 / 4 / 2, 3 and 4 / 2, 3 and 4 | 118.8 / 138.4 / 134.9 / 129.6 | 131.3 / 127.2 / 149.2 / 139.0 |

Rounds 9 to 12 moved the Ethernet and readout paths in clk_sys that the floorplan leaves to the
placer off the list (reply buffer read, queue write flag and read, event FIFO descriptor write).
In round 12 the upgrade image's committed seed misses clk125 (118.8 MHz) and shipping seed 3
misses clk_rx (113.5 MHz), each on one register that the strict legalisation placed far from the
rest of its unit: bit 16 of builder 1's window register 36 columns from its other 20 bits, and
bit 7 of the receive MAC's FIFO word across the die from the RGMII pins. Holding such registers
in their unit's band needs the LUT and flip-flop regions that stall the legaliser (see above).

A right receiver is placed in two parts: its gearboxes beside its clock crossing, 40 to 60 columns
from its pins, and its lane aligner beside the DELAYF controls at the pins. The aligner takes the
gearboxes' word flags through a register, so none of its paths crosses that gap (run record
"Detour repair trials"). With it, the release 1.2.2 run meets every clock on every shipping seed,
clk125_r at 146.2 to 153.3 MHz (run record "Release 1.2.2, run on d749d31"). Moving cells after
placement, by three rules tried on round 14's placements, lowered the clocks instead.
