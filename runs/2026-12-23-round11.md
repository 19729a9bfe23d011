# Closure round 11: the queue read of round 10

Round 11 placed both images of commit `c61d23c` (round 10's RTL with the request queue read
registered once more by its block RAM), four seeds each, strict, as `make -j2 pnr-ship
pnr-upgrade` on a clean clone into an empty build folder, beside pin-bench runs (load 10 to 14).
Place and route took 831 to 899 s per shipping seed and 1,053 to 1,234 s per upgrade seed. This is
the third round on the release 1.2 RTL, each fixing the causes that the reports of the round
before showed.

## Figures

MHz; hand-offs against the 8 ns bound; every clock's smallest hold margin is 0.735 ns and nextpnr
reported no hold violation.

| image, seed | clk125 | clk_sys | clk100 | clk125_r | clk_rx | hand-offs, ns | result |
|---|---|---|---|---|---|---|---|
| shipping 1 (committed) | 148.1 | 145.2 | 140.3 | 146.9 | 199.6 | 1.61 / 1.33 | every clock met |
| shipping 2 | 141.6 | 138.0 | 145.3 | 134.8 | 185.1 | 1.61 / 1.38 | every clock met |
| shipping 3 | 138.7 | 145.4 | 144.4 | 154.7 | 190.2 | 1.61 / 1.35 | every clock met |
| shipping 4 | 135.9 | 148.5 | 136.9 | 143.3 | 182.6 | 1.72 / 1.33 | every clock met |
| upgrade 1 (committed) | 134.5 | **118.9** | 120.5 | 139.0 | 151.5 | 1.63 / 1.39 | clk_sys misses |
| upgrade 2 | 134.3 | 143.4 | 118.7 | 136.3 | 176.1 | 1.74 / 1.41 | every clock met |
| upgrade 3 | 131.8 | 133.4 | 131.0 | 141.0 | 143.9 | 1.65 / 1.39 | every clock met |
| upgrade 4 | 141.8 | 126.2 | 144.8 | 130.9 | 176.1 | 1.72 / 1.34 | every clock met |

| image | round 9 | round 10 | round 11 |
|---|---|---|---|
| shipping, seeds meeting every clock | 4 of 4 | 4 of 4 | 4 of 4 |
| upgrade, seeds meeting every clock | 3, 4 | 4 | 2, 3, 4 |
| upgrade committed seed 1, clk_sys | 124.5 | 139.3 (clk125 119.7) | 118.9 |

The shipping image meets the closure bar in all three rounds. The upgrade image meets every clock
on three of four seeds but not on the committed seed, so the bar (the committed seed and one
other) is missed after three rounds. The queue read is off the list on every seed (6.73 ns at
most).

## Limiting paths of upgrade seed 1

```
8.41 ns  7 levels  routing 6.93 ns  event_builder.fifo.stage2_index_TRELLIS_FF_Q_4 -> event_builder.fifo.buffer.0.4$DPRAM_COMB3   (nextpnr)
8.88 ns  2 levels  48 % routing     control.network.core.engine.reply_memory.block -> control.network.core.transmit.dynamic_held_TRELLIS_FF_Q_24   (report.py)
```

The reply buffer's output register does not shorten its clock-to-out in nextpnr's model, so the
read still carries the block's delay and the route to the transmitter's byte selection. The event
FIFO's descriptor write into distributed RAM is spread across the die on this seed. A fabric
register by the reply block (one more byte of look-ahead in the transmitter) and a registered
descriptor write are the fixes named for the next round; neither was tried here.

Not checked in this round: `crossings-routed`, `io-skew` and `multiboot`, which a release run
makes. The picture is `runs/2026-12-23-round11-upgrade-seed1.png`.
