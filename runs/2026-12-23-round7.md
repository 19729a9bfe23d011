# Closure round 7: the upgrade image of release 1.1 on the round 6 floorplan

Round 7 is the first place and route of the changed upgrade image: 13 network inputs in every
fitter and classifier, the x[12] hand-off group and the low-threshold bit (RTL of commit `62f2d0e`),
with the floorplan of closure round 6 (`513fdc5`, "Closure round 6" record). It ran in a worktree
of `62f2d0e` with that floorplan and `flow/report.py` checked out, as `make pnr-upgrade`
(`flow/synth.sh 0`, then `flow/seeds.sh ... upgrade static strict 1 2 3 4`), with the shipping
round 6 and pin-bench runs on the same machine (load 9 to 17 on 15 cores).

## Results

Yosys's statistics of the flat netlist: 49,200 LUT4, 6,016 CCU2C, 208 TRELLIS_DPR16X4,
51,750 TRELLIS_FF, 111 DP16KD, 108 MULT18X18D. nextpnr counts 62,480 LUT4 after packing (75 %),
against 61,467 for the release-1.0 upgrade image.

| seed | clk125 (125) | clk_sys (125) | clk100 (100) | clk125_r (125) | clk_rx (125) | hand-offs, ns (bound 8) | x[12] group, ns | result |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 144.8 | 134.4 | 139.3 | 161.2 | 183.6 | 1.74 / 1.38 | 1.37 | every clock met |
| 2 | 134.3 | **111.0** | 141.8 | 160.3 | 191.8 | 1.72 / 1.43 | 1.34 | clk_sys misses |
| 3 | 135.2 | 133.9 | 133.0 | 130.6 | 190.5 | 1.87 / 1.37 | 1.43 | every clock met |
| 4 | 138.1 | 137.1 | 132.7 | 141.5 | 179.2 | 1.84 / 1.36 | 1.36 | every clock met |

(hand-offs: clk125 -> clk100 worst group / clk100 -> clk125.) The smallest same-clock hold margin at
zero skew is 0.735 ns on every clock of every seed (0.735 to 0.794 ns on clk_rx), and nextpnr printed
no hold violation. `flow/seeds.sh` reports "3 of 4 seeds pass, committed seed 1 pass".

| runs | clk125 | clk_sys |
|---|---|---|
| release 1.0 upgrade, round 3 (`14b543e`) | 132.8 / 137.2 / 122.2 / 131.6 | 143.0 / 138.9 / 137.5 / 143.8 |
| release 1.1 upgrade, round 7 (`62f2d0e`) | 144.8 / 134.3 / 135.2 / 138.1 | 134.4 / 111.0 / 133.9 / 137.1 |

The store copies in their bands remove round 3's clk125 miss in the upgrade image too, and the 13th
input costs no clock: clk100 is 132.7 to 141.8 MHz against 126.6 to 141.6 in round 3.

## Causes found and fixes for the next round

```
8.21 ns  5 levels  82 % routing  control.network.core.parser.position_low (98, 23) -> parser.at_checksum_word (91, 37), through a carry chain at (67, 68)   (seed 2)
8.20 ns  5 levels  86 % routing  local_lock_sync.stage[1] (115, 2) -> event_builder.fifo.buffer (85, 29)                                                   (shipping round 6, seed 2)
```

| cause | fix (commit) |
|---|---|
| the parser's test for the IP header words (`field_position >= 14 && <= 32`, even) was merged by synthesis into the carry chains of the ICMP and request buffer offsets, which the placer pulls towards those buffers' block RAMs in row 70 | the test is a 64-entry table lookup on six position bits, the same function (`768995b`); `make test-unit-eth` 168 passed, 0 failed |
| the clk_sys reset runs from the synchroniser beside PLL_LOCAL to the event FIFO in one cycle | the readout takes it from a register of its own, one cycle later (`49c4d04`); CI on a clean clone of `49c4d04`, 48 passed, 0 failed |

Both fixes go into the place and route of the release-1.1 run, which is round 8 of both images.

Placement picture (seed 1): `runs/2026-12-23-round7-upgrade-seed1.png`.

## Not run

`make crossings-routed` and `make io-skew` were not run on these seeds; the release run runs both.
