# Upgrade image, seed 1

First place and route of the upgrade image (UPGRADE = 1, a classifier engine per quadrant).
The netlist predates the per-engine clk100 phase registers.

Commands:

```
make synth-upgrade
flow/seeds.sh build/flow/upgrade/krump_top.json build/flow/upgrade upgrade static explore 1 2
flow/pnr.sh build/flow/upgrade/krump_top.json build/flow/upgrade/seed1-nofloorplan 1 static explore none
```

Synthesis took 987 s: 51,149 LUT4, 84 EBR, 116 MULT18X18D (74 % of the device, against the
69 % of the requirements, because the input builders use 8 multipliers) and 3 PLLs.

With `flow/floorplan.py` (classifiers on multiplier row 10 and block RAM row 22 of their bands)
both seeds stayed in the first iteration of the static placer's annealing refinement for more
than 30 minutes and were stopped. Without a floorplan, seed 1 placed, routed and packed in
1,377 s:

| clock | achieved MHz | constraint MHz |
|---|---|---|
| clk125 | 73.3 | 125 |
| clk100 | 89.8 | 100 |
| clk125_r | 116.6 | 125 |
| clk_sys | 133.8 | 125 |

The hand-off paths were 1.93 ns (clk125 to clk100) and 2.11 ns (clk100 to clk125). The worst
paths are those of the shipping image: the finder to scheduler to window-store address path
in clk125 (13.7 ns), the single clk100 phase register to a fitter (11.1 ns, since replaced by
per-engine copies), and the right receivers' control synchroniser to their alignment logic in
clk125_r (8.6 ns).

Not checked: the floorplanned upgrade image (the stall above is open), seeds other than 1,
and the multiboot image with ecpmulti.
