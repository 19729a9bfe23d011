# Shipping image with stand-in units, seed 1

This run checked the clock plan, the pin plan and the flow end to end before the main path
was complete. The link receivers, timing receiver, segment windows, fitter engines and output
link were the real units. The Hough finders, schedulers, input builders, hand-offs and the
decision unit were the stand-ins of `flow/stubs/`, which only keep the ports connected, so the
resource and timing figures say nothing about those units.

Commands:

```
flow/synth.sh 0 build/flow/ship-stub
flow/pnr.sh build/flow/ship-stub/krump_top.json build/flow/ship-stub/s1 1 static explore none
python3 flow/report.py build/flow/ship-stub/s1
```

Synthesis took 3.5 minutes and place, route and pack 408 s with `--placer static`, no
floorplan. The bitstream packed.

| resource | used | device | customer estimate (shipping) |
|---|---|---|---|
| LUT4 | 20,208 | 83,640 | 49,000 |
| EBR | 64 | 208 | 110 |
| MULT18X18D | 70 | 156 | 72 |
| PLL | 3 | 4 | 3 |

| clock | achieved MHz | constraint MHz |
|---|---|---|
| clk125 | 129.3 | 125 |
| clk125_r | 146.9 | 125 |
| clk100 | 126.6 | 100 |
| clk_sys | 188.7 | 125 |

The worst routed hand-off paths were 2.07 ns (clk125 to clk100) and 1.39 ns (clk100 to
clk125), under the 8 ns bound. The worst clk100 path runs from a fitter multiplier output
back into a multiplier input of the same engine (7.9 ns).

The clock plan was accepted as built: PLL_SLOT on EHXPLL_UL from the slot clock pin, PLL_RIGHT
on EHXPLL_LR fed by the slot clock through a DCCA on global 4, PLL_LOCAL on EHXPLL_UR, eclk_l
promoted to ECLK1 of banks 6 and 7 and eclk_r to ECLK0 of banks 2 and 3 through the bridges.
The RGMII receive cells were removed by synthesis because nothing reads them yet; the IDDRX1F
wrapper now carries a keep attribute.

The placement picture (`2026-12-21-ship-stand-ins-seed1.png`, 4 pixels per tile) colours
fitters red, windows green, receivers brown, finders blue, hand-offs yellow, the decision and
output link magenta; grey rows are the multiplier and block RAM rows.

## Floorplan stall

The first run with `flow/floorplan.py` (same netlist, seed 1) stalled for more than 20 minutes
in the static placer's strict legalisation. Runs with one part of the floorplan each, on this
netlist and then on the full one, separated the cause:

| floorplan part | result |
|---|---|
| fitter bands and block RAM rows | placed and routed |
| hand-off boxes, 8 x 8 and then 10 x 7 tiles | stalled |
| clk100 slot phase unit, 3 x 3 tiles | stalled |
| only the 8 synchroniser and toggle flip-flops, 4 x 4 tiles | stalled |

Constraining the LUTs that feed the boxed flip-flops as well did not help. The hand-offs and
the synchroniser are therefore not boxed; their routed delays are read from every run
(`flow/report.py`), and `flow/pnr.sh` now ends a run after `PNR_TIME_LIMIT` (3 hours by
default) so that a stall cannot hang the flow.
