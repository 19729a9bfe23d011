# Store copies by window: one block RAM row per window

This trial places every store copy of a segment window in one block RAM row and reruns the seeds
that the release-1.1 run left open. It ran on a worktree of `af70a97`, whose RTL is that of
`768995b`, with a fresh synthesis of both images. Yosys's statistics match the release run
(shipping 46,146 LUT4 and 91 DP16KD, upgrade 48,955 LUT4 and 111 DP16KD). Both versions of the
change below ran as `make pnr-upgrade FLOW_SEEDS="2 1"` and `make pnr-ship FLOW_SEEDS=1`, and the
final one also as
`flow/seeds.sh build/flow/upgrade/krump_top.json build/flow/upgrade upgrade static strict 3 4`.
At most three nextpnr processes ran at a time, with a load of 6 to 14 on 15 cores from other work.

As a control, upgrade seed 2 was placed again with the release floorplan
(`git show af70a97:flow/floorplan.py`, `flow/pnr.sh ... 2 static strict`). It gave the figures of
closure round 8 to the last digit (clk125 120.64, clk_sys 145.88, clk100 143.84, clk125_r 133.53,
clk_rx 184.23 MHz) and the same 8.29 ns path, so the round 8 figures serve as the figures before
the change.

## Cause

The release floorplan gave each quadrant's store copies the free sites of its band in row 22
first and row 70 after, axial copies first. Row 22 has 7, 8, 7 and 6 shared sites in bands 0 to 3,
so window 5 lost its band 3 copy to row 70 and window 7 kept only its band 1 copy in row 22. The
window's write and scrub logic, which drives all four copies, was then pulled between the rows:

```
8.29 ns  3 levels  89 % routing  window[7].stereo.unit.scrub_write_id (59, 12) -> write logic (61, 68) -> window[7].stereo.unit.scrub_cancel   (control, upgrade seed 2)
```

`python3 flow/floorplan.py --check` on the control's routed netlist fails windows 5 and 7
("6 passed, 2 failed").

## Fix

`flow/floorplan.py` now takes the row of every window from a table, `STORE_ROW`. Row 22 holds at
most six windows because band 3 has six sites, so the four axial windows and stereo windows 1 and
3 take row 22 and stereo windows 5 and 7 take row 70 (derivation in the floorplan guide, "Store
copies"). Copy q stays in band q, nearest the band centre. Before placement the script checks that
every window's four copies are in its row and in their bands and stops otherwise. With window 7
moved to row 22 in a copy of the script, the upgrade image stopped before placement with
`engine[3] store copies in row 22: 7 cells, 6 sites`, `window 7: no copy on a site for quadrant 3`
and `2 regions cannot hold their cells`. A dry run (`FLOORPLAN_DRY=1`) of that copy reports 2
problems, and of the committed table 0 on both images.

Run outside nextpnr as `flow/floorplan.py --check ROUTED_JSON`, the script checks a placed netlist.
It passes every routed run of this trial (8 passed, 0 failed) and fails the control and a copy of
a routed netlist with two copies moved.

In the first version of the table (trial 1), the four row 22 sites that the copies leave (columns
31, 33, 62 and 64) were still in the shared block RAM region. The placer put two of the Ethernet's
four block RAMs there and the other two, the receive FIFO among them, in row 70, and upgrade seed 1
missed clk_sys:

```
8.04 ns  0 levels  routing 3.77 ns  control.network.core.receive_fifo.memory.0.0 (44, 70) -> receive_fifo.byte_data (79, 27)   (trial 1, upgrade seed 1)
```

The shared region is now rows 70 and 82 only, as the release run had it in effect (row 22 was
full), and those four sites stay empty. The figures below marked "window rows" are of this final
version. The committed script differs from the copy that these runs used only in comments, the
wording of one message and the problem count of the dry run.

## Results

Figures are MHz. Hand-offs are the worst clk125 -> clk100 and clk100 -> clk125 paths, bound 8 ns.
Round 8 gives no wall time per seed (1,334 to 1,514 s shipping, 1,674 to 1,747 s upgrade).

| image, seed | floorplan | clk125 | clk_sys | clk100 | clk125_r | clk_rx | hand-offs, ns | x[12] group, ns | result | wall time, s |
|---|---|---|---|---|---|---|---|---|---|---|
| shipping 1 | round 8 | 143.7 | 151.6 | 138.0 | 141.1 | 188.6 | 1.63 / 1.34 | | every clock met | |
| shipping 1 | trial 1 | 139.6 | 136.6 | 137.2 | **122.7** | 176.1 | 1.64 / 1.35 | | clk125_r misses | 984 |
| shipping 1 | window rows | 145.8 | 163.1 | 134.2 | 135.4 | 165.3 | 1.64 / 1.69 | | every clock met | 1,088 |
| upgrade 1 | round 8 | 140.7 | 147.6 | 143.5 | 140.2 | 178.7 | 1.72 / 1.39 | 1.35 | every clock met | |
| upgrade 1 | trial 1 | 146.0 | **124.4** | 143.6 | 127.3 | 152.9 | 1.63 / 1.37 | 1.37 | clk_sys misses | 1,186 |
| upgrade 1 | window rows | 140.3 | 141.5 | 147.8 | 140.3 | 178.8 | 1.61 / 1.57 | 1.20 | every clock met | 1,295 |
| upgrade 2 | round 8 (control) | **120.6** | 145.9 | 143.8 | 133.5 | 184.2 | 1.73 / 1.40 | 1.35 | clk125 misses | 1,297 |
| upgrade 2 | trial 1 | 141.3 | 133.6 | 142.7 | 130.4 | 176.7 | 1.61 / 1.60 | 1.36 | every clock met | 1,277 |
| upgrade 2 | window rows | 142.5 | 134.4 | 144.2 | **117.2** | 159.7 | 1.63 / 1.37 | 1.20 | clk125_r misses | 1,428 |
| upgrade 3 | round 8 | 142.4 | 148.3 | 124.6 | 129.5 | 197.2 | 1.81 / 1.36 | 1.20 | every clock met | |
| upgrade 3 | window rows | 137.5 | 141.1 | 142.8 | 136.0 | 149.0 | 1.67 / 1.39 | 1.38 | every clock met | 1,395 |
| upgrade 4 | round 8 | 129.1 | 132.3 | 108.0 | 155.7 | 187.2 | 1.72 / 1.50 | 1.15 | every clock met | |
| upgrade 4 | window rows | 143.7 | 126.5 | 138.4 | 129.1 | 173.0 | 1.76 / 1.48 | 1.34 | every clock met | 1,500 |

The smallest same-clock hold margin at zero skew is 0.735 ns on every clock of every run (0.738 ns
on clk_rx of upgrade seed 3), and nextpnr printed no hold violation. With the final version, clk125
is 137.5 to 143.7 MHz on all four upgrade seeds and upgrade seeds 1, 3 and 4 meet every clock, as
does shipping seed 1. `flow/seeds.sh` counts the upgrade seeds as "1 of 2 seeds pass" (seeds 2 and
1) and "2 of 2 seeds pass" (seeds 3 and 4). The shipping target exits non-zero with a single seed,
because the strict flow asks for two passing seeds.

The worst clk125 path by nextpnr is a window path on upgrade seed 4 only, inside window 7
(`window[7].timing.clear` to the write data register of copy 2, 6.96 ns). Where a row 70 copy is
among the ten worst clk125 registers, it reaches its builder in 6.61 to 6.88 ns, clock-to-out
included, as in closure round 6:

```
7.02 ns  6 levels  79 % routing  control.registers.slot_registers.low_prescale -> decide.low_threshold.bit_total   (upgrade seed 2, worst clk125)
6.88 ns  0 levels  38 % routing  window[7].stereo.unit.copy[2].store.memory.0.0 -> engine[2].builder.superlayer[3].arrival.memory_entry   (upgrade seed 2)
7.13 ns  6 levels  79 % routing  engine[0].builder.superlayer[3].arrival.memory_entry -> best_position   (upgrade seed 1, worst clk125)
```

Upgrade seed 2 now misses clk125_r on the synchronised link hold. One register,
`control_to_clk125_r.stage[1]`, drives it to receivers 4 to 7 and their 12 input cells (805 loads):

```
8.53 ns  4 levels  routing 7.42 ns  control_to_clk125_r.stage[1] (64, 25) -> net hold_links_clk125_r 5.50 ns -> receiver[6].unit.align.state (123, 90)   (upgrade seed 2)
```

Against the control, the mean sites of receivers 6 and 7, which feed windows 5 and 7, moved from
(95, 54) and (83, 62) to (104, 62) and (91, 69), towards the row 70 copies. The same net took
3.98 ns to (119, 64) on upgrade seed 1 of trial 1. A copy of the register per receiver would
shorten it, which is an RTL change and was not tried.

![Placement of the upgrade image, window rows, seed 2](2026-12-23-window-rows-upgrade-seed2.png)

## Not run

Shipping seeds 2 to 4 were not placed with the new table. `make crossings-routed`, `make io-skew`
and `make multiboot` were not run on these seeds, and the optional `ethernet` part was not run with
the table.
