# Detour repair trials

These trials route the placements of closure round 14 (`e1b623c`) again, unchanged or after a
pre-route script has moved cells, to find whether a repair after placement mends the shipping
image's committed-seed miss. Each run is `flow/reroute.sh` (or its nextpnr command with the same
options) on the seed's `routed.json`, 16:50 to 18:20 UTC, one core each on 15 cores. The clock
constraints of `krump.lpf` name nets that packing renamed, so these runs report against nextpnr's
default target; the table gives achieved MHz only.

## Results

| placement | script | units moved | clk125 | clk_sys | clk100 | clk125_r | clk_rx |
|---|---|---|---|---|---|---|---|
| shipping seed 1 | none | 0 | 131.4 | 147.5 | 139.2 | 123.9 | 184.5 |
| shipping seed 1 | median rule | 1,381 | 135.3 | 139.7 | 142.3 | 117.1 | 185.4 |
| shipping seed 1 | isolation rule | 163 | 138.4 | 144.4 | 142.3 | 123.2 | 184.1 |
| shipping seed 1 | path detours (`flow/repair.py`, `d749d31`) | 129 | 137.3 | 116.3 | 120.5 | 94.4 | 116.0 |
| upgrade seed 1 | path detours | 105 | 90.5 | 115.2 | 128.4 | 98.9 | 120.0 |
| upgrade seed 3 | path detours | 88 | 90.9 | 121.3 | 136.3 | 87.2 | 158.4 |

Round 14 routed the same placements with the constraints at shipping seed 1 clk125_r 123.9 MHz,
upgrade seed 1 clk125 132.2 MHz and upgrade seed 3 clk_sys 121.2 MHz (`runs/2026-12-24-round14.md`).
The rerouted shipping seed 1 misses on the same path as the round (8.07 ns from
`receiver[5].unit.align.lane`), so the reroute repeats the round's limiting path.

## The three scripts

The median rule moved every LUT or flip-flop more than 8 tiles from the median of the cells it
shares a net of at most 24 users with, to the nearest legal free site near that median. The
isolation rule moved such a cell only when fewer than a third of its neighbours lie near it and two
thirds lie near the median. Neither moved the two LUTs of the limiting path: they sit with two of
their four or five neighbours, because the receiver itself is split.

The path-detour rule (`flow/repair.py`) takes, per clock, the endpoints within 80 % of the worst
path by nextpnr's pre-route estimate, traces their paths with the run summary's path engine, and
moves each movable cell (or a run of cells placed together) whose paths run more than 12 tiles
further through it than past it, to the nearest legal site by the median of its path neighbours.
It moved the two LUTs next to the aligner, and the limiting path grew: the next LUTs of the same
lane select, which the moves left 40 columns away, now lie on it (10.60 ns). Other moves lengthened
paths that were not in the critical set (clk_sys 8.60 ns, clk100 8.30 ns, clk125 on the upgrade).

## What the placements show

On seven of the eight seeds of round 14, the worst clk125_r path runs through a receiver's lane
select of the gearboxes' word flags: from the aligner's lane register on six seeds, from a
gearbox's word flag on shipping seed 4. On upgrade seed 4 a right-hold copy leads. A right receiver's
gearboxes sit beside its clock crossing, 40 to 60 columns from its pins, and its aligner sits beside
the DELAYF pins: on shipping seed 1, receiver 5's gearboxes have their median at columns 61 to 66,
its aligner at column 107, and its pins at column 126. The aligner's lane select of the gearboxes'
word flags lies between the two, so the placer puts some of its LUTs on either side, and a path
from the aligner's state through the select back to its state crosses the gap twice.

The lane aligner now takes the word flags through a register (`ccb454e`), so the select meets only
the aligner's own registers; the place and route of that netlist is in the release run record.
