# Upgrade image with every unit, commit 01ba020, and the multiboot flash image

The upgrade image (a classifier engine per quadrant) of commit `01ba020`, placed once with the
shipping floorplan of the final round: the DR-12 hand-off sites fixed, no regions.

Commands (from the repository root):

```
(cd build/impl/final && SYNTH_JOBS=2 flow/synth.sh 1 synth-upgrade)     # 782 s
FLOORPLAN_PARTS=handoff flow/pnr.sh build/impl/final/synth-upgrade/krump_top.json build/impl/final/upgrade/seed1 1 static explore
python3 flow/report.py build/impl/final/upgrade/seed1 --image upgrade
python3 flow/placement_png.py build/impl/final/upgrade/seed1/routed.json runs/2026-12-21-final-upgrade-seed1.png
flow/multiboot.sh build/impl/final/ship/seed1/krump.config build/impl/final/upgrade/seed1/krump.config build/impl/final/multiboot
```

Place, route and pack took 1,958 s with four runs sharing the machine.

| resource | used | device | customer estimate (upgrade) |
|---|---|---|---|
| LUT4 | 58,584 | 83,640 | 55,400 |
| FF | 44,755 | 83,640 | |
| EBR (DP16KD) | 111 | 208 | 126 |
| MULT18X18D | 108 (69 %) | 156 | 108 |
| PLL | 3 | 4 | 3 |

| clock | constraint MHz | achieved MHz |
|---|---|---|
| clk125 | 125 | 104.3 |
| clk100 | 100 | 104.4 |
| clk125_r | 125 | 127.6 |
| clk_sys | 125 | 106.5 |
| clk125 to clk100 hand-off, ns (bound 8) | | 1.88 |
| clk100 to clk125 hand-off, ns (bound 8) | | 1.33 |
| smallest same-clock hold margin, ns (zero skew) | | 0.735 |

The worst clk125 path is again an area copy of slot timing into the window it serves
(`timing.copy[4].phase_copy` to `window[4].axial.unit.copy[1].store.memory`, 9.59 ns, 8.27 ns of it
routing), and the worst clk_sys path the register engine's address decode
(`control.network.core.engine.bus_address` to `control.registers.block.bus_read_data`, 9.39 ns,
9 logic steps). clk100 passes with 0.4 MHz to spare.

With the committed floorplan (engine and classifier bands kept clear of other flip-flops) the run sat
10 minutes in "Strict legalising 63416 cells..." and was stopped (`build/impl/final/stalled/`): the
other flip-flops would have filled 85 % of the sites left to them. The earlier refinement stall of
the upgrade did not occur without regions.

`flow/multiboot.sh` packed the shipping image of seed 1 (timing failed, strict) as golden and this
image as primary into one 16,777,018-byte flash image. Neither image meets timing, and no boot was
tried (there is no board).

Not checked: other seeds of the upgrade; the requirement that the upgrade close with the shipping
floorplan held is open, because neither image closes and the region part of the floorplan is not
used.
