# Resources

This page gives the device resources of the shipping image as synthesised and placed, next to
the customer's estimates, and the clock and site plan that the flow builds. You can redo every
figure with the commands given; the runs behind them are recorded in `runs/`.

## Device and estimates

The LFE5U-85F-8BG554 has 83,640 LUT4s, 208 block RAMs (EBR, 18 kbit), 156 MULT18X18D and four
PLLs. The customer's estimates are 49,000 LUT4s, 110 EBR and 72 multipliers for the shipping
image and 55,400, 126 and 108 for the upgrade image.

## Resources per unit after synthesis

You redo these figures with `flow/synth.sh 0 <dir>` (shipping) or `flow/synth.sh 1 <dir>`
(upgrade), then `python3 flow/unit_usage.py <dir>/krump_top.json`. LUT4 counts include two per
CCU2C carry cell and six per distributed RAM cell, as nextpnr counts them. The figures below come
from the flat netlists of the release 1.2.2 run (`make release` on a clean clone of `d749d31`).
Closure round 14 (release 1.2.1) gave 58,753 and 63,602 LUT4, closure round 12 58,698 and 63,660,
release 1.1 57,204 and 62,087, and release 1.0 57,240 and 61,467. The flip-flops are 48,317 and
53,393, 75 more than in round 14: the lane aligners' registers of the word flags.

| unit | shipping LUT4 | EBR | MULT18X18D | upgrade LUT4 | EBR | MULT18X18D | customer estimate (LUT4, EBR, MULT) |
|---|---|---|---|---|---|---|---|
| link receivers (8) and timing receiver | 8,603 | 0 | 0 | 8,579 | 0 | 0 | 7,200, 0, 0 |
| segment windows (8) | 7,945 | 32 | 0 | 7,945 | 32 | 0 | 8,000, 16, 0 |
| Hough finders (4) | 17,218 | 0 | 0 | 17,196 | 0 | 0 | 13,200, 16, 0 |
| track schedulers and input builders (4) | 7,368 | 0 | 0 | 7,435 | 0 | 0 | 4,800, 16, 0 |
| fitter engines (4) | 7,477 | 32 | 72 | 7,527 | 32 | 72 | 8,800, 24, 72 |
| classifier engines (4) | | | | 4,243 | 20 | 36 | 6,400, 16, 36 |
| decision and output link | 719 | 0 | 0 | 1,065 | 0 | 0 | 1,500, 2, 0 |
| readout ring and event builder | 2,327 | 23 | 0 | 2,307 | 23 | 0 | 2,500, 28, 0 |
| Ethernet, registers, clock monitor | 6,439 | 5 | 0 | 6,536 | 5 | 0 | 3,000, 8, 0 |
| other (slot-timing copies, hand-offs) | 696 | 0 | 0 | 720 | 0 | 0 | |
| total | 58,792 | 92 | 72 | 63,553 | 112 | 108 | 49,000, 110, 72 and 55,400, 126, 108 |

Release 1.2 adds about 1,450 LUT4 to the shipping image and 1,600 to the upgrade image: the request
queue, the source table and the short replies of the Ethernet unit (about 650, and one more block
RAM for the queue's second half), the event destination and the wider register map (about 500),
the rate counters in the decision and the schedulers (about 300, and about 1,000 flip-flops with
the wider mirror). Against the release-1.0 upgrade image, release 1.1 added about 620 LUT4: the occupancy count of the
builders (about 90), the 13-input schedules of the fitters and classifiers (about 110), the
low-threshold bit with its prescale count and two 32-bit counters (about 300) and the new
registers and mirrors (about 140). The shipping image's function is that of release 1.0; its
netlist differs by the readout's copy of the clk_sys reset and the parser's table lookup.

The shipping image is 20 % above the customer's LUT estimate and the upgrade image 15 % above it (release 1.2.2 run).
The pipelining of the closure rounds added about 2,800 LUT4 and 4,700 flip-flops to the shipping
image (54,358 LUT4 and 40,551 flip-flops at `01ba020`; 45,287 flip-flops at `c7a4765`). Three
units are well above their estimates. The Hough finders compute votes, peaks and the selection
for half of a quadrant's columns per clk125 cycle, and the parallel hold update of all 352 cells is most of
what is left. The schedulers and builders carry the registered lookup path of the pipelined main
path. The Ethernet, register and clock-monitor group holds the Ethernet core and a register read
multiplexer gathered in registered groups over the mirrors and status registers. The block RAM
count is below the estimates: the fitters use 8 EBR each (five weight blocks and three activation
tables), the classifiers 5 each, the windows 4 each (one store copy per quadrant), the readout 23
(ring 15, event FIFO 8) and the Ethernet unit 5 (receive FIFO, echo buffer, two for the request queue
and the reply buffer). The upgrade image uses 108 multipliers,
69 % of the device.

## Clocks and sites

nextpnr-ecp5 0.11 places the clock primitives as follows. The sites were found with small
test designs (`build/flow/sites/`) and confirmed in the full image.

| clock | primitive chain | site |
|---|---|---|
| slot_clk | pin C2 (ULC_GPLL0T_IN) to PLL_SLOT CLKI over dedicated routing | |
| eclk_l | PLL_SLOT CLKOP, ECLKBRIDGECS, bridge ECLKSYNCB, ECLK1 of banks 6 and 7 | EHXPLL_UL (X1/Y4), ECLKBRIDGECS1 and BRGECLKSYNC1 (X0/Y46) |
| clk125 | CLKDIVF of eclk_l, then a global | CLKDIV1 (X0/Y46) |
| clk100, slot_ref | PLL_SLOT CLKOS, CLKOS2 | EHXPLL_UL |
| eclk_r | slot clock through a DCCA on the primary network, PLL_RIGHT CLKOP, ECLKBRIDGECS, bridge ECLKSYNCB, ECLK0 of banks 2 and 3 | EHXPLL_LR (X124/Y94), ECLKBRIDGECS0 and BRGECLKSYNC0 (X126/Y46) |
| clk125_r | CLKDIVF of eclk_r | CLKDIV0 (X126/Y46) |
| clk_sys | pin A24 (URC_GPLL1T_IN) to PLL_LOCAL | EHXPLL_UR (X125/Y4) |
| clk_rx | pin D13 (PCLKT1_0) | |

The bridge must come before the ECLKSYNCB: with the ECLKSYNCB first, nextpnr cannot route the
bridge output to both banks of the side. Both bridge inputs carry the PLL output, because a
constant on CLK1 cannot be routed. PLL_RIGHT needs its BEL attribute, because nextpnr
otherwise takes the free lower-left PLL and then places the right bridge on the left.

nextpnr does not check that an LVDS output sits on an A/B pair of a left or right bank (it
accepted one on a C pin and one in top bank 1), so `scripts/pins.py` enforces that rule.

## Multiplier and block RAM rows

Multipliers sit in rows 10, 34 and 58 and block RAMs in rows 22, 46, 70 and 82, 52 of each per
row, 13 per row in each of the four quadrant bands of `flow/floorplan.py`. A fitter needs 18
multipliers (rows 34 and 58 of its band give 26) and 8 block RAMs (row 46 of its band gives 13).
A classifier needs 9 multipliers on row 10 and its weights on row 22, of which the first six
block RAMs of each band are kept free in the shipping image.

## Running the flow

Every stage runs from the repository root and writes under `build/flow/`. A stage is redone
only when the content of its inputs changed (`scripts/stamp.sh`).

| target | what it does | time on this machine |
|---|---|---|
| `make synth` | shipping image through Yosys, then the utilisation check | about 26 min |
| `make synth-upgrade` | the same with UPGRADE = 1 | about 26 min |
| `make pack-ship` | synth, then place, route and pack the committed seed; timing is printed, not judged | synth plus about 22 min |
| `make pnr-ship` | synth, then seeds 1 to 4 side by side; passes when seed 1 and one other seed meet every clock and the hand-off bound | synth plus about 25 min |
| `make pnr-upgrade` | the same for the upgrade image | |
| `make ooc UNIT=<module> FREQ=<MHz>` | one module out of context, its Fmax and LUT count | |
| `make lint-top` | Verilator `-Wall` on rtl/top and rtl/ctrl in both images | seconds |
| `make test-pins` | regenerates the LPF and pin table and compares them with the committed files | seconds |
| `make test-ctrl` | the control unit bench | seconds |

Set `FLOW_SEEDS` to change the seeds (the first one is the committed seed), `FLOW_PLACER` to
try the heap placer, and `PNR_EXTRA` to pass further nextpnr options. Each run directory holds
`report.json`, `nextpnr.log`, `summary.md` (from `flow/report.py`), `placement.png` and
`krump.bit`.

## Timing status

The release 1.2.2 run (run record "Release 1.2.2, run on d749d31") meets every clock, the
hand-off bound and hold on all four seeds of both images.

| image | clk125 (125) | clk_sys (125) | clk100 (100) | clk125_r (125) | clk_rx (125) | hand-offs, ns (bound 8) |
|---|---|---|---|---|---|---|
| shipping, seeds 1-4 | 128.9 / 136.1 / 130.2 / 134.5 | 138.2 / 151.3 / 147.9 / 147.6 | 139.2-144.1 | 153.3 / 146.2 / 147.3 / 153.0 | 190.7-203.7 | 1.32-1.72 |
| upgrade, seeds 1-4 | 135.1 / 130.1 / 134.4 / 139.0 | 140.4 / 139.0 / 136.4 / 142.0 | 115.4-143.4 | 155.4 / 159.4 / 147.4 / 151.9 | 163.8-189.0 | 1.36-1.88 |
