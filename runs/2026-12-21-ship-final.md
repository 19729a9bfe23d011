# Shipping image, all units, seeds 1 to 4, floorplan

Third full place and route, after the finder presents its selection ahead and the scheduler's
lookup ids leave from registers (commit `d260244`). Readout and Ethernet are not built.

Commands:

```
flow/synth.sh 0 build/closure/top-synth      # 945 s, the tree of d260244 before its commit
cp build/closure/top-synth/krump_top.json build/flow/final/
flow/seeds.sh build/flow/final/krump_top.json build/flow/final shipping static explore 1 2 3 4
python3 flow/report.py build/flow/final/seed1 --image shipping
python3 flow/placement_png.py build/flow/final/seed1/routed.json runs/2026-12-21-ship-final-seed1.png
```

Place and route took 1,113 s (seed 1), 1,107 s (seed 3) and 1,310 s (seed 4) with four seeds and
the CI suite sharing the machine; each packed a bitstream with ecppack.

| resource | used | device | customer estimate (shipping) |
|---|---|---|---|
| LUT4 | 47,031 | 83,640 | 49,000 |
| FF | 34,202 | 83,640 | |
| EBR (DP16KD) | 64 | 208 | 110 |
| MULT18X18D | 72 | 156 | 72 |
| PLL | 3 | 4 | 3 |

| clock | constraint MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk125 | 125 | 78.4 | - | 80.8 | 84.1 |
| clk100 | 100 | 134.0 | - | 137.4 | 133.9 |
| clk125_r | 125 | 153.0 | - | 144.4 | 124.6 |
| clk_sys | 125 | 147.3 | - | 146.9 | 143.1 |
| clk125 to clk100 hand-off, ns (bound 8) | | 1.87 | - | 2.17 | 1.90 |
| clk100 to clk125 hand-off, ns (bound 8) | | 2.29 | - | 1.48 | 1.63 |

Seed 2 did not leave the static placer's strict legalisation ("Strict legalising 49296 cells")
within 55 minutes and was stopped, as one seed of the previous round did; the release run needs
this stall understood (it does not depend on the netlist alone: seeds 1, 3 and 4 of the same
netlist placed in 18 to 22 minutes).

clk125 rose from 69-75 MHz to 78-84 MHz: the finder-to-scheduler path is gone (store addresses
now come from flip-flops, and the eight multipliers of the lookup arithmetic went with it). The
worst clk125 paths are now:

- seed 1: 12.76 ns, 29 steps, 6.93 ns routing, `window[7].stereo.unit.copy[3].store.memory` to
  `engine[3].builder.superlayer[3].best_position`: the builder's nearest-match compare and select
  straight after the stereo store's read port;
- seed 3: 12.37 ns, 21 steps, 10.35 ns routing, `timing.phase` to
  `engine[2].builder.first_lookup[2].term_down`: one slot-phase register fanning out across the
  die;
- seed 4: 11.90 ns, 23 steps, the same builder path as seed 1; clk125_r also misses by 0.4 %
  (`control_to_clk125_r.stage[1]` to `receiver[4].unit.align.state`, 6.91 ns routing).

The next closure step is a register between the stereo store's read data and the builder's
compare (the builder then needs its output one phase later, or the forward hand-off sender one
phase later, which the hand-off margins of specification 6.3 allow), copies of the slot-phase
register per area as already done for clk100, and the window store copies placed beside their
engines.

The picture colours fitters red, windows green, receivers brown, finders blue, builders teal,
hand-offs yellow, the decision and output link magenta; grey rows are the multiplier and block
RAM rows.

Not checked: hold times across the crossings (nextpnr does not report them), and the upgrade
image with this netlist.
