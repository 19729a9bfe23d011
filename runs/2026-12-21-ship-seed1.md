# Shipping image, all units, seed 1, no floorplan

First place and route with every unit of the main path written (the track scheduler was still
a stand-in in this netlist; readout and Ethernet are not built). The run shows that the image
fits and packs and where timing closure has to start.

Commands:

```
flow/synth.sh 0 build/flow/ship-real
flow/pnr.sh build/flow/ship-real/krump_top.json build/flow/ship-real/seed1-static 1 static explore none
python3 flow/report.py build/flow/ship-real/seed1-static
```

Synthesis took about 26 minutes, 9 of them in Yosys `hierarchy` elaborating the units with
`read_verilog -defer`. Place and route took about 22 minutes with `--placer static`. (Later
syntheses of the same design took 15 to 17 minutes on a less loaded machine.)

| resource | used | device | customer estimate (shipping) |
|---|---|---|---|
| LUT4 | 49,047 | 83,640 | 49,000 |
| EBR | 64 | 208 | 110 |
| MULT18X18D | 84 | 156 | 72 |
| PLL | 3 | 4 | 3 |

| clock | achieved MHz | constraint MHz | result |
|---|---|---|---|
| clk125 | 62.5 | 125 | fail |
| clk100 | 85.3 | 100 | fail |
| clk125_r | 96.6 | 125 | fail |
| clk_sys | 131.1 | 125 | pass |

Worst paths:

- clk125, 16.0 ns, 23 steps, 10.9 ns of it routing: `engine[1].scheduler.cand_row` to
  `engine[1].builder.superlayer[1].alpha`, the builder's crossing-angle table looked up from
  the candidate's row in the cycle it arrives.
- clk100, 11.7 ns, 9.8 ns routing: `phase100_unit.phase100` to `engine[1].fitter.op_work`. One
  phase register drove all four fitters across the die. The clk100 slot phase unit now has one
  phase register per engine (`phase100_copy`).
- clk125_r, 10.4 ns, 8.7 ns routing: `receiver[7].unit.right.sync.train_clk125_r` to the
  DELAYF load of lane 23 at the right pins.

The routed hand-off paths were 1.66 ns (clk125 to clk100) and 1.37 ns (clk100 to clk125), under
the 8 ns bound, without any placement constraint.

The default placer (`--placer heap`) stopped with "Unable to find legal placement for cell
engine[0].finder.column_row..." after 10,001 attempts. With
`PNR_EXTRA="--placer-heap-cell-placement-timeout 0"` it placed and routed in 2,770 s, against
about 1,300 s for the static placer, and came out slower everywhere:

| clock | static placer MHz | heap placer MHz |
|---|---|---|
| clk125 | 62.5 | 66.6 |
| clk100 | 85.3 | 78.8 |
| clk125_r | 96.6 | 105.9 |
| clk_sys | 131.1 | 60.3 |

The flow therefore keeps `--placer static`.

The picture (`2026-12-21-ship-seed1-static.png`) shows the four Hough finders (blue) spread
over most of the die, the fitters (red) mostly on the right and the builders (teal) in
between. Closure needs the finders' vote arrays pipelined or kept in their bands first.

Not checked in this run: hold times of the crossings (nextpnr does not report them), the
upgrade image, and seeds other than 1.
