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
from the flat netlists of commit `01ba020` that the last place-and-route round used
(`build/impl/final/synth` and `synth-upgrade`).

| unit | shipping LUT4 | EBR | MULT18X18D | upgrade LUT4 | EBR | MULT18X18D | customer estimate (LUT4, EBR, MULT) |
|---|---|---|---|---|---|---|---|
| link receivers (8) and timing receiver | 7,764 | 0 | 0 | 7,722 | 0 | 0 | 7,200, 0, 0 |
| segment windows (8) | 6,987 | 32 | 0 | 7,023 | 32 | 0 | 8,000, 16, 0 |
| Hough finders (4) | 16,659 | 0 | 0 | 16,659 | 0 | 0 | 13,200, 16, 0 |
| track schedulers and input builders (4) | 7,085 | 0 | 0 | 7,036 | 0 | 0 | 4,800, 16, 0 |
| fitter engines (4) | 7,293 | 32 | 72 | 7,283 | 32 | 72 | 8,800, 24, 72 |
| classifier engines (4) | | | | 4,177 | 20 | 36 | 6,400, 16, 36 |
| hand-offs | 4 | 0 | 0 | 4 | 0 | 0 | |
| decision and output link | 585 | 0 | 0 | 596 | 0 | 0 | 1,500, 2, 0 |
| readout ring and event builder | 2,218 | 23 | 0 | 2,248 | 23 | 0 | 2,500, 28, 0 |
| Ethernet, registers, clock monitor | 5,710 | 4 | 0 | 5,822 | 4 | 0 | 3,000, 8, 0 |
| other | 53 | 0 | 0 | 14 | 0 | 0 | |
| total | 54,358 | 91 | 72 | 58,584 | 111 | 108 | 49,000, 110, 72 and 55,400, 126, 108 |

The shipping image is 11 % above the customer's LUT estimate and the upgrade image 6 % above it.
Three units are well above their estimates. The Hough finders compute votes, peaks and the
selection for half of a quadrant's columns per clk125 cycle. This brought each from 6,860 to
about 4,165 LUT4, and the parallel hold update of all 352 cells is most of what is left. The
schedulers and builders carry the registered lookup path of the pipelined main path. The
Ethernet, register and clock-monitor group holds about 3,060 LUT4 of Ethernet and a register read
multiplexer of about 2,000 LUT4 over the mirrors and status registers. The block RAM count is below
the estimates: the fitters use 8 EBR each (five weight blocks and three activation tables), the
classifiers 5 each, the windows 4 each (one store copy per quadrant), the readout 23 (ring 15,
event FIFO 8) and the Ethernet receive path 4. The upgrade image uses 108 multipliers, 69 % of the
device.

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

No run meets every clock yet. On the shipping image with the floorplan, clk100 (128 to 137
MHz), clk125_r and clk_sys pass on all four seeds, and clk125 reaches 69 to 75 MHz of its
125 MHz. Its worst path runs from a Hough finder's selected column through the track
scheduler's lookup-id arithmetic into a segment window store address, or, on some seeds, from
a high-fanout slot-timing flip-flop. The routed hand-off paths between clk125 and clk100 stay
between 1.6 and 2.4 ns on every seed, under the 8 ns bound. The runs, their worst paths and
what changed between them are in `runs/`.
