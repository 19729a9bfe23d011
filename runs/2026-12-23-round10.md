# Closure round 10: Ethernet read fixes of round 9

Round 10 placed both images of commit `a88772a` (round 9's RTL with the reply buffer read through
the block RAM's output register and the queue write flag from a registered position window),
four seeds each, strict, as `make -j2 pnr-ship pnr-upgrade` on a clean clone into an empty build
folder, beside pin-bench runs (load 10 to 14). Place and route took 886 to 998 s per shipping
seed and 1,198 to 1,640 s per upgrade seed.

## Figures

MHz; hand-offs against the 8 ns bound; every clock's smallest hold margin is 0.735 ns.

| image, seed | clk125 | clk_sys | clk100 | clk125_r | clk_rx | hand-offs, ns | result |
|---|---|---|---|---|---|---|---|
| shipping 1 (committed) | 129.2 | 135.9 | 143.2 | 140.9 | 191.9 | 1.61 / 1.33 | every clock met |
| shipping 2 | 127.5 | 148.8 | 145.8 | 144.8 | 182.0 | 1.61 / 1.33 | every clock met |
| shipping 3 | 132.8 | 153.2 | 149.2 | 152.2 | 185.8 | 1.62 / 1.32 | every clock met |
| shipping 4 | 130.8 | 131.0 | 143.9 | 144.2 | 171.2 | 1.61 / 1.33 | every clock met |
| upgrade 1 (committed) | **119.7** | 139.3 | 128.4 | 153.1 | 166.1 | 1.83 / 1.37 | clk125 misses |
| upgrade 2 | 136.5 | **111.4** | 142.4 | **124.8** | 160.1 | 1.73 / 1.40 | clk_sys and clk125_r miss |
| upgrade 3 | 134.2 | **116.2** | 130.1 | 154.1 | 161.4 | 1.75 / 1.35 | clk_sys misses |
| upgrade 4 | 144.4 | 133.5 | 137.7 | 134.0 | 167.1 | 1.72 / 1.38 | every clock met |

| image | round 9: seeds meeting every clock | round 10 |
|---|---|---|
| shipping | 4 of 4 | 4 of 4 |
| upgrade | 3 and 4 | 4 |

The fixes removed both round-9 paths of upgrade seed 1 (the reply buffer is now read at 7.73 to
7.86 ns from the block's output register, and the queue write flag is off the list), but upgrade
seed 1 now misses clk125 and seeds 2 and 3 miss clk_sys elsewhere. The upgrade image uses 76 % of
the LUTs, and each seed fails on a different long route.

## Causes

```
8.98 ns  0 levels  53 % routing  control.network.core.queue.memory.0.1 -> control.network.core.queue.read_data_TRELLIS_FF_Q_29          (upgrade seed 2)
8.11 ns  0 levels  47 % routing  control.network.core.queue.memory.0.0 -> control.network.core.queue.read_data_TRELLIS_FF_Q_3           (upgrade seed 3)
8.35 ns  5 levels  84 % routing  engine[0].builder.superlayer[2].arrival.reference_TRELLIS_FF_Q_14 -> engine[0].builder.superlayer[2].best_drift_TRELLIS_FF_Q_3   (upgrade seed 1)
8.01 ns  6 levels  82 % routing  receiver[7].unit.align.lane_TRELLIS_FF_Q -> receiver[7].unit.align.aligned_padded_TRELLIS_FF_Q_2   (upgrade seed 2, clk125_r)
8.61 ns  (nextpnr)               event_builder.fifo.stage2_index_TRELLIS_FF_Q_2 -> event_builder.fifo.buffer.0.4$DPRAM_COMB3            (upgrade seed 3)
```

The request queue's read register sits by the engine, so the block RAM's clock-to-out and a
cross-die route meet in one cycle on two seeds. Receiver 7's alignment logic is spread again on
seed 2, as in round 9, and builder 0's stereo arrival compare is spread on seed 1.

## Fix for the next round

Commit `8f1da3b` registers the queue read once more, so that a register can sit by the block RAM,
and the engine takes the words a cycle later (unit benches pass, out of context clk_sys 175.6
MHz). The builder and receiver spreads and the event FIFO path have no fix in this round. The
picture is `runs/2026-12-23-round10-upgrade-seed2.png`.
