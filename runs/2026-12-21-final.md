# Shipping image with every unit, commit 01ba020

The last round of the day places the complete tree of commit `01ba020` (Ethernet, register bridge
and control plane, readout, pipelined main path, time-shared finders, area registers) with strict
timing, no `--timing-allow-fail`.

Commands (from the repository root):

```
git archive 01ba020 rtl flow constraints | tar -x -C build/impl/final
(cd build/impl/final && SYNTH_JOBS=4 flow/synth.sh 0 synth)          # 691 s
FLOORPLAN_PARTS=handoff flow/pnr.sh build/impl/final/synth/krump_top.json build/impl/final/ship/seed1 1 static strict
FLOORPLAN_PARTS=handoff flow/pnr.sh build/impl/final/synth/krump_top.json build/impl/final/ship/seed2 2 static strict
FLOORPLAN_PARTS=handoff,fit flow/pnr.sh build/impl/final/synth/krump_top.json build/impl/final/ship/seed3 3 static strict
FLOORPLAN_PARTS=handoff flow/pnr.sh build/impl/final/synth/krump_top.json build/impl/final/ship/seed4-handoff 4 static strict
python3 flow/report.py build/impl/final/ship/seed1 --check
python3 flow/placement_png.py build/impl/final/ship/seed1/routed.json runs/2026-12-21-final-ship-seed1.png
```

Each seed took 1,396 to 1,562 s with four runs sharing the machine and ended with nextpnr's timing
error, as strict runs that miss must.

| resource | used | device | customer estimate (shipping) |
|---|---|---|---|
| LUT4 | 54,358 | 83,640 | 49,000 |
| FF | 40,551 | 83,640 | |
| EBR (DP16KD) | 91 | 208 | 110 |
| MULT18X18D | 72 | 156 | 72 |
| PLL | 3 | 4 | 3 |

| clock | constraint MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk125 | 125 | 84.3 | 89.4 | 93.5 | 101.6 |
| clk100 | 100 | 124.9 | 114.4 | 129.9 | 130.0 |
| clk125_r | 125 | 132.7 | 127.6 | 127.9 | 123.3 |
| clk_sys | 125 | 97.2 | 106.8 | 108.2 | 104.7 |
| clk125 to clk100 hand-off, ns (bound 8) | | 1.64 | 1.63 | 1.66 | 1.63 |
| clk100 to clk125 hand-off, ns (bound 8) | | 1.34 | 1.36 | 1.36 | 1.34 |
| smallest same-clock hold margin, ns (zero skew) | | 0.735 | 0.735 | 0.735 | 0.735 |

The bar is not met: clk125 and clk_sys fail on every seed, and clk125_r misses by 1.4 % on seed 4
(`receiver[7].unit.group.lane_delay` into the crossing FIFO's LUT RAM, 8.11 ns). The hand-off bound and the hold margin
hold on every seed.

## Floorplan of this round

The committed floorplan (engine bands and receiver strips kept clear of other flip-flops) did not
legalise on this netlist: seeds 1, 2 and 3 and the upgrade sat 7 to 10 minutes in "Strict
legalising 58701 cells..." (normally 1.5 minutes) and were stopped (`build/impl/final/stalled/`).
The complete tree has 8 % more LUTs and 10 % more flip-flops than the snapshot on which that
floorplan legalised, and with the bands closed to them the other flip-flops fill 59 % of the sites
left to them (85 % in the upgrade). The round was therefore run with the DR-12 hand-off sites fixed
and no regions on seeds 1 and 2, and with the fitter bands added on seed 3. The fixed sites never
enter the legaliser, so they cannot stall it; they put each sender and receiver in adjacent tiles
at the centre of its engine band (picture, yellow).

## Worst paths

nextpnr's worst clk125 path of seed 3 is the timing receiver's slot word into the area copies of
slot timing:

```
Info:   clk-to-q  0.40  0.40 Source timing_receiver.read_entry_TRELLIS_FF_Q.Q
Info:    routing  3.46  3.86 Net slot[0] (25,21) -> (70,45)
Info:      logic  0.18  4.04 Source timing.sync_seen_LUT4_C.F
Info:    routing  0.85  4.88 Net timing.sync_seen_LUT4_C_Z[3] (70,45) -> (70,54)
Info:      logic  0.18  5.06 Source timing.sync_seen_LUT4_C_Z_LUT4_D.F
Info:    routing  1.70  6.76 Net armed_clk125_LUT4_D_Z[3] (70,54) -> (90,45)
```

On seeds 1 and 2 the worst paths run from the area copies (`timing.copy[k].reset_register.q`,
`flush.clear_register.q`, `phase_copy`) into the window they serve (`window[k].axial.unit.map.id_high`,
the store's read address), 9.5 to 11.9 ns with 85 to 90 % routing: each copy still drives a whole
window, and the placer puts it away from it. On clk_sys the register engine's
`control.network.core.engine.bus_address` decodes in 8 levels into every register of
`control.registers.block` (9.2 to 10.3 ns). The ten worst registers per failing clock and seed are in
`build/impl/final/ship/seed*/summary.md` and in the implementation notes of the round.

## Before and after

| run | commit | floorplan | clk125 | clk100 | clk125_r | clk_sys | hand-offs, ns |
|---|---|---|---|---|---|---|---|
| `2026-12-21-ship-final.md`, seeds 1, 3, 4 | d260244 | old bands and strips | 78.4-84.1 | 133.9-137.4 | 124.6-153.0 | 143.1-147.3 | 1.48-2.29 |
| same, seed 2 | d260244 | old | stalled | | | | |
| `build/impl/r3`, seeds 1, 2 | e6eaf69 | bands kept clear, hand-offs fixed | 59.2-68.7 | 137.2-148.1 | 158.6-162.2 | 153.2-154.6 | 1.36-1.96 |
| `build/impl/s1r/seed2` | pipeline snapshot 2 | the same | 78.9 | 143.3 | 159.8 | 161.6 | 1.37-2.12 |
| this round, seeds 1-4 | 01ba020 | hand-offs fixed (seed 3 with fitter bands) | 84.3-101.6 | 114.4-130.0 | 123.3-132.7 | 97.2-108.2 | 1.34-1.66 |

(MHz against 125, 100, 125 and 125 MHz. The earlier clk_sys figures had no Ethernet or register
bridge in the image.)

## Not checked or open

- Seed 4 is `build/impl/final/ship/seed4-handoff`. A second seed-4 run in `build/impl/final/ship/seed4`
  with the committed floorplan was started outside this flow and had not finished when this record
  was written.
- No seed meets clk125 or clk_sys; the best figures are 101.6 MHz (seed 4) and 108.2 MHz (seed 3).
- Hold is checked only at zero clock skew: nextpnr models no skew on the global networks and
  printed no hold message.
- The committed floorplan's regions stall the legaliser on the complete tree; the round ran without
  them. Strict runs write no bitstream, so none of these seeds was packed.
