# Closure round 9: release 1.2 RTL on the window-row floorplan

Round 9 placed both images of the release 1.2 RTL (commit `8cf97a6`: request queue, source table,
rate counters, the wider status mirror, the HOLD order, and the right links' hold copied per
receiver) with the window-row floorplan (run record "Store copies by window"), four seeds each,
strict. It ran as `make -j2 pnr-ship pnr-upgrade` on a clean clone of `8cf97a6` into an empty build
folder, beside the pin-bench runs of other work (load 10 to 14 on 15 cores). Place and route took
1,048 to 1,086 s per shipping seed and 1,370 to 1,492 s per upgrade seed.

## Figures

MHz; hand-offs are the worst clk125 to clk100 and clk100 to clk125 paths against the 8 ns bound.

| image, seed | clk125 | clk_sys | clk100 | clk125_r | clk_rx | hand-offs, ns | smallest hold margin, ns | result |
|---|---|---|---|---|---|---|---|---|
| shipping 1 (committed) | 140.4 | 146.9 | 128.4 | 148.8 | 134.3 | 1.61 / 1.34 | 0.735 | every clock met |
| shipping 2 | 142.5 | 135.8 | 146.9 | 136.8 | 165.9 | 1.61 / 1.32 | 0.735 | every clock met |
| shipping 3 | 136.4 | 132.3 | 143.2 | 142.3 | 178.5 | 1.61 / 1.39 | 0.735 | every clock met |
| shipping 4 | 141.1 | 142.5 | 143.3 | 130.1 | 185.7 | 1.69 / 1.35 | 0.735 | every clock met |
| upgrade 1 (committed) | 129.4 | **124.5** | 140.7 | 141.2 | 166.9 | 1.75 / 1.36 | 0.735 | clk_sys misses |
| upgrade 2 | 137.3 | 136.9 | 119.7 | **122.1** | 164.6 | 1.73 / 1.40 | 0.735 | clk125_r misses |
| upgrade 3 | 133.1 | 132.5 | 139.9 | 132.1 | 182.9 | 1.80 / 1.36 | 0.735 | every clock met |
| upgrade 4 | 135.1 | 127.6 | 120.2 | 142.7 | 174.8 | 1.61 / 1.53 | 0.735 | every clock met |

The shipping image meets every clock on all four seeds. The upgrade image meets every clock on
seeds 3 and 4 but not on the committed seed, so round 9 does not meet the closure bar. The
window-row rule removed the window 7 path of release 1.1 (no window path is among the worst
clk125 paths of any seed), and no seed misses clk125.

## Causes

Upgrade seed 1 misses clk_sys on two paths of the new Ethernet logic:

```
8.03 ns  0 levels  routing 3.93 ns  control.network.core.engine.reply_memory.0.0 -> control.network.core.engine.reply_read_data_TRELLIS_FF_Q_5
7.58 ns 11 levels  79 % routing     control.network.core.parser.position_TRELLIS_FF_Q -> control.network.core.parser.queue_write_TRELLIS_FF_Q
```

The reply buffer was read without the block RAM's output register, so the block's own
clock-to-out left 3.7 ns for the route to the transmitter, and the placer put the block far from
it. The queue write flag compared the frame position against the slot limit through an 11-bit
subtraction.

Upgrade seed 2 misses clk125_r inside receiver 7's alignment logic (8.19 ns, 6 levels, 82 %
routing): the receiver is spread between its pins and the row-70 store copies of window 7. The
per-receiver hold copy of `8cf97a6` removed the 805-load hold net of the window-row trial, which
no longer appears.

## Fixes for the next round

Commit `a88772a` reads the reply buffer through `prim_dp16kd_wide` with its output register, at
the same two-cycle latency, and takes the queue write flag from a position window registered one
byte ahead. The Ethernet unit benches pass (209 and 3,370 checks, 0 failed) and the unit meets
167 MHz out of context (clk_sys 173.5, clk_rx 185.7 MHz). The receiver 7 spread on seed 2 has no
fix in this round.

Not checked in this round: `crossings-routed`, `io-skew` and `multiboot`, which the release run
makes. The picture is `runs/2026-12-23-round9-upgrade-seed1.png`.
