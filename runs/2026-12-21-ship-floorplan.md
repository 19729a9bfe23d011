# Shipping image with the floorplan, seeds 1 to 4, two rounds

Second full place and route, after two changes that the first one asked for: the clk100 slot
phase unit gives every quadrant engine its own phase register, and `flow/floorplan.py` keeps
the fitters in their bands (multiplier rows 34 and 58, weights in row 46) and the link
receivers in strips beside their pins. All units of the main path are real RTL; readout and
Ethernet are not built.

Commands:

```
flow/synth.sh 0 build/flow/ship-b
flow/seeds.sh build/flow/ship-b/krump_top.json build/flow/ship-b shipping static strict 1 2 3 4
```

Synthesis took 1,006 s: 47,081 LUT4, 64 EBR, 80 MULT18X18D, 3 PLLs. With four seeds and other
jobs sharing the machine (load 20 to 30 on 15 cores), a seed took 30 to 35 minutes.

| clock | first run, seed 1 | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk125 | 62.5 | 74.2 | 69.2 | 70.6 | not placed |
| clk100 | 85.3 | 104.2 | 95.1 | 109.8 | |
| clk125_r | 96.6 | 141.0 | 147.3 | 149.2 | |
| clk_sys | 131.1 | 148.2 | 142.8 | 136.2 | |
| clk125 to clk100 hand-off, ns | 1.66 | 1.63 | 2.17 | 2.11 | |
| clk100 to clk125 hand-off, ns | 1.37 | 1.77 | 2.06 | 1.43 | |

(Achieved MHz against 125, 100, 125 and 125 MHz constraints; hand-off bound 8 ns.)

The receiver strips closed clk125_r, and the per-engine phase registers brought clk100 to 104
and 110 MHz on two seeds. On seed 2 the worst clk100 path still started at
`phase100_unit.replica[3]` (10.5 ns, 8.5 ns of it routing), because the copies were not placed
near their fitters. The floorplan then put each copy in its fitter's band, and the same netlist
was run again on four seeds (`flow/seeds.sh build/flow/ship-b/krump_top.json build/flow/ship-c
shipping static strict 1 2 3 4`, about 60 minutes for the four side by side):

| clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| clk125 | 74.6 | 70.4 | 69.3 | 71.7 |
| clk100 | 128.4 | 136.9 | 136.8 | 133.9 |
| clk125_r | 144.4 | 155.7 | 138.5 | 144.1 |
| clk_sys | 135.0 | 154.3 | 137.2 | 143.9 |
| clk125 to clk100 hand-off, ns | 1.68 | 1.92 | 2.03 | 1.92 |
| clk100 to clk125 hand-off, ns | 1.65 | 1.68 | 2.41 | 1.65 |

clk100, clk125_r and clk_sys now pass on all four seeds. All four seeds placed this time,
seed 4 included.

clk125 fails on every seed. On five of the seven seeds the worst path is
`engine[q].finder.sel_col` into the track scheduler's lookup-id arithmetic (a MULT18X18D, a
carry chain and the modulo) and straight into the address of a segment window store (13.4 to
14.5 ns, about 9.6 ns of routing). The finder and scheduler have since gained a one-cycle-ahead
selection port for these lookups, connected in the top level but not yet placed and routed.
On the other two seeds the worst paths are high-fanout slot-timing flip-flops
(`timing.run` into a window store, 13.9 ns with 12.4 ns routing, and `decide.phase` into a
builder, 14.2 ns with 12.0 ns routing), which need per-area copies as clk100's phase got.

Seed 4 did not leave the static placer's strict legalisation within about 25 minutes and was
stopped. Every seed ran with the strict timing option, so no bitstream was written. Runs of the same
design with `explore` timing (fitter and block RAM floorplan only, seed 1, 1,211 s; heap placer,
seed 1) packed with ecppack (1.2 MB compressed bitstreams); `make pack-ship` itself was not run.

The picture of the second round's seed 1 (`2026-12-21-ship-floorplan-seed1.png`) shows the
fitters (red) in their four bands between the multiplier rows, the receivers (brown) in the
side strips and the Hough finders (blue) filling the rest of the die.

Not checked: hold times across the crossings, the upgrade image with this floorplan (see
`2026-12-21-upgrade.md`).
