# Closure round 12: the reply read and the descriptor write of round 11

Round 12 placed both images of commit `c98878d`, four seeds each, strict, as `make -j2 pnr-ship
pnr-upgrade` on a clean clone into an empty build folder, beside a pin-bench run and a helper's
bench runs (load 8 to 14). Place and route took 903 to 996 s per shipping seed and 1,306 to
1,545 s per upgrade seed.

Commit `c98878d` carries the two fixes that round 11 named for the upgrade image's committed seed:

- The transmitter takes the reply buffer's word into a fabric register before its byte selection,
  and addresses the buffer one byte further ahead, so the block RAM's clock-to-out no longer runs
  into the selection in the same cycle.
- The event FIFO decodes its word-index flags (number and flags words) a stage before the
  descriptor write into distributed RAM, so the write no longer carries the index compare.

Before the round, the Ethernet and readout unit benches passed (`test-unit-eth` 209, 
`test-unit-eth-request` 3,370, `test-unit-readout` 24, `test-unit-readout-sweep` 422, 0 failed),
the pin bench's ci suite passed on the same tree (68 passed, 0 failed, plus the 16 known misses,
937 s), and out of context the Ethernet unit reached clk_sys 167.9 MHz and clk_rx 215.1 MHz and
the readout clk_sys 206.2 MHz and clk125 223.4 MHz against the 167 MHz aim.

## Figures

MHz; hand-offs against the 8 ns bound; every clock's smallest hold margin is 0.735 ns (clk_rx
0.735 to 0.736 ns) and nextpnr reported no hold violation.

| image, seed | clk125 | clk_sys | clk100 | clk125_r | clk_rx | hand-offs, ns | result |
|---|---|---|---|---|---|---|---|
| shipping 1 (committed) | 137.6 | 143.9 | 143.0 | 140.0 | 180.7 | 1.61 / 1.42 | every clock met |
| shipping 2 | 135.8 | 146.9 | 144.2 | 152.3 | 160.5 | 1.61 / 1.35 | every clock met |
| shipping 3 | 145.9 | 144.0 | 136.0 | 147.9 | **113.5** | 1.74 / 1.39 | clk_rx misses |
| shipping 4 | 144.8 | 158.5 | 146.2 | 137.5 | 185.8 | 1.73 / 1.35 | every clock met |
| upgrade 1 (committed) | **118.8** | 131.3 | 120.1 | 139.8 | 152.3 | 2.10 / 1.37 | clk125 misses |
| upgrade 2 | 138.4 | 127.2 | 121.2 | 144.9 | 197.0 | 1.78 / 1.38 | every clock met |
| upgrade 3 | 134.9 | 149.2 | 124.0 | 143.3 | 187.0 | 1.73 / 1.36 | every clock met |
| upgrade 4 | 129.6 | 139.0 | 140.6 | 131.6 | 175.2 | 1.73 / 1.43 | every clock met |

| image | round 9 | round 10 | round 11 | round 12 |
|---|---|---|---|---|
| shipping, seeds meeting every clock | 4 of 4 | 4 of 4 | 4 of 4 | 1, 2, 4 |
| upgrade, seeds meeting every clock | 3, 4 | 4 | 2, 3, 4 | 2, 3, 4 |
| upgrade committed seed 1, clk_sys | 124.5 | 139.3 | 118.9 | 131.3 |
| upgrade committed seed 1, clk125 | 129.4 | 119.7 | 134.5 | 118.8 |

The two fixes work: on upgrade seed 1 clk_sys rises from 118.9 to 131.3 MHz, and neither the
reply read nor the descriptor write is among the worst clk_sys paths of any seed. The worst
clk_sys path of upgrade seed 1 is now the request queue's block RAM read (7.62 ns, the block's
4.26 ns clock-to-out and 3.35 ns of route from row 70 to row 30), which meets the clock. The
shipping image meets the bar (committed seed and two others). The upgrade image does not, because
its committed seed misses clk125.

## Limiting paths

```
upgrade 1, clk125    8.42 ns  4 levels  7.30 ns routing  engine[1].builder.superlayer[2].arrival.reference_TRELLIS_FF_Q_16 (77,25) -> ... best_drift_TRELLIS_FF_Q_8 (50,62)
shipping 3, clk_rx   8.81 ns  2 levels  8.06 ns routing  control.network.core.receive_mac.error_seen_TRELLIS_FF_Q (113,4) -> ... fifo_write_data_TRELLIS_FF_Q_7 (38,84)
```

Both misses are single registers that the placer's strict legalisation put far from every other
cell of their unit. The window register bit 16 of engine 1's builder sits alone in a carry tile
of the sequencer at (77,25), 36 columns from the other 20 bits of the same register (all within
(28..44, 45..56)); without it, the next clk125 path of upgrade seed 1 is 7.67 ns (a stereo
window's scrub). On shipping seed 3, bit 7 of the receive MAC's FIFO write word is at (38,84),
while the other 139 cells of the receive MAC sit at x 110 to 114 by the RGMII pins; the next clk_rx
path is 6.99 ns. The legalisation step moved 73,567 cells of the upgrade image (wire length from
433,000 to 664,665) and the refinement that follows only swaps cells into compatible free sites,
so it keeps such an outlier. No RTL change in this round is connected to either path.

## Fix tried after the round, and withdrawn

The clk125 path of upgrade seed 1 is the one that round 10 showed on builder 0 (8.35 ns, 5
levels): the window register through the 6-bit compares of the high bits, the match select and
the enable. Commit `f17fa4e` compared the high bits a cycle ahead, from the block RAM read and the
window write, against the window that the next cycle sees (`window_next` in the cycle of start),
so that the enables started from registers. The builder bench passed (13 runs, 0 failed) and
failed in all 13 runs with the start bypass planted out, and out of context the builders reached
207.6, 200.6 (quadrant 3) and 211.3 MHz against 197.6 MHz before.

On the whole device it made clk125 worse. Shipping seed 1 of `dd45025` (place and route alone,
760 s) reached clk125 115.8 MHz, because the compare now follows the store copy's read across the
die, and synthesis chained it through the start bypass:

```
8.64 ns  4 levels  3.65 ns routing  window[7].stereo.unit.copy[3].store.memory.0.0 (111,70) -> engine[3].builder.superlayer[3].memory_near_borrow_TRELLIS_FF_Q (104,44)
8.61 ns  4 levels                   window[5].stereo.unit.copy[3].store.memory.0.0 -> engine[3].builder.superlayer[2].memory_near_TRELLIS_FF_Q
```

The block RAM's 4.26 ns clock-to-out leaves no room for the compare in the read cycle, so the
change was withdrawn (the builder is again as at `c98878d`) and the upgrade seed of that run was
stopped. Without the outlier register, round 12's path is 5.2 ns, so the compare after the
register is not itself too slow.

A register held near its unit would need the LUT and flip-flop regions that stall nextpnr's static
legaliser (known issue, `doc/floorplan.md`), so the outlier on shipping seed 3 has no fix.

Not checked in this round: `crossings-routed`, `io-skew` and `multiboot`, which a release run
makes. The picture is `runs/2026-12-23-round12-upgrade-seed1.png`.
