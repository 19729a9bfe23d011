# Upgrade image at d260244, seed 1, and the multiboot flash image

The upgrade image (UPGRADE = 1: a classifier engine per quadrant) of commit `d260244`.

Commands:

```
make synth-upgrade                       # 51,223 LUT4, 84 EBR, 108 MULT18X18D (69 %), 3 PLL
flow/pnr.sh build/flow/upgrade/krump_top.json build/flow/upgrade-final/seed1 1 static explore
flow/pnr.sh build/flow/upgrade/krump_top.json build/flow/upgrade-final/seed1-nofloorplan 1 static explore none
python3 flow/report.py build/flow/upgrade-final/seed1-nofloorplan --image upgrade
flow/multiboot.sh build/flow/final/seed1/krump.config \
    build/flow/upgrade-final/seed1-nofloorplan/krump.config build/flow/multiboot-trial
```

With the shipping floorplan (`flow/floorplan.py`, classifiers on multiplier row 10 and EBR row 22)
the static placer again stayed in the first iteration of its annealing refinement for 30 minutes
and was stopped, as in the earlier upgrade run. Without the floorplan, seed 1 placed, routed and
packed in 1,719 s:

| clock | achieved MHz | constraint MHz |
|---|---|---|
| clk125 | 83.7 | 125 |
| clk100 | 92.4 | 100 |
| clk125_r | 105.1 | 125 |
| clk_sys | 145.6 | 125 |

Hand-offs: 1.91 ns (clk125 to clk100) and 2.31 ns (clk100 to clk125), under the 8 ns bound.
Worst paths: clk125 from `engine[0].scheduler.t0_relative` into the builder's first lookup id
(11.95 ns, 9.57 ns routing); clk100 from the fitter's layer-3 operand register into an output
multiplier of the same engine across the die (10.82 ns, 7.36 ns routing, no floorplan); clk125_r
from a right link's train synchroniser to another link's aligner (9.51 ns).

The multiplier count meets the requirements' 69 %: the eight multipliers of an earlier netlist
(the schedulers' lookup arithmetic) are gone.

`flow/multiboot.sh` assembled one 128 Mbit flash image (16,777,018 bytes) with the upgrade image as
primary at address 0 and the shipping image as golden at 4 MB. Neither image meets timing, and
booting from the image was not tried (there is no board).
