# Closure round 14

Closure round 14 places and routes both images of commit `e1b623c` with `make -j2 pnr-ship
pnr-upgrade` in a worktree of that commit and an empty build folder, 06:40 to 08:17 UTC on 15
cores shared with unit and pin-bench runs. The RTL changes since round 13 (`312a8c6`) are the output
link's stop before every edge-clock stop, the sequencer's wait for it, the CLKDIVF verdict read a
cycle after done, the DROP_BUSY clear that keeps a drop, and CLKOS2 set 1.5 ns later. The floorplan
is unchanged. Every later commit up to `bd99dfa` changes only benches, test cases and documents, so
the release run on `bd99dfa` places the same netlists.

## Results

| image, seed | clk125 | clk_sys | clk100 | clk125_r | clk_rx | hand-offs, ns | place and route, s | result |
|---|---|---|---|---|---|---|---|---|
| shipping 1 (committed) | 138.2 | 143.5 | 143.4 | **123.9** | 189.6 | 1.61 / 1.58 | 2,335 | clk125_r misses |
| shipping 2 | 134.8 | 145.1 | 136.6 | 128.8 | 187.7 | 1.63 / 1.33 | 2,629 | every clock met |
| shipping 3 | 139.5 | 139.0 | 137.8 | 140.9 | 165.0 | 1.61 / 1.35 | 2,360 | every clock met |
| shipping 4 | 140.9 | 139.6 | 145.1 | 151.1 | 181.6 | 1.61 / 1.34 | 2,526 | every clock met |
| upgrade 1 (committed) | 132.2 | 135.6 | 128.4 | 139.7 | 180.6 | 2.00 / 1.53 | 4,545 | every clock met |
| upgrade 2 | 135.2 | 156.6 | 133.0 | 133.2 | 171.0 | 1.88 / 1.37 | 3,255 | every clock met |
| upgrade 3 | 125.8 | **121.2** | 126.1 | 158.1 | 174.2 | 1.74 / 1.38 | 3,737 | clk_sys misses |
| upgrade 4 | 140.3 | 129.8 | 117.9 | 140.9 | 158.3 | 1.83 / 1.40 | 3,410 | every clock met |

MHz against 125 (clk100 against 100), from `flow/report.py --check` on each seed folder; hand-offs
are the worst clk125 -> clk100 and clk100 -> clk125 groups against 8 ns. The smallest same-clock
hold margin at zero skew is 0.735 ns on every clock of every seed (0.735 to 0.738 ns on clk_rx), and
nextpnr printed no hold violation.

The upgrade image meets the closure bar (the committed seed and two others). Its committed seed,
which missed clk125 at 118.8 MHz in rounds 9 to 13, now reaches 132.2 MHz. The shipping image misses
the bar on its committed seed by 0.07 ns, while seeds 2, 3 and 4 meet every clock.

## Limiting paths

Shipping seed 1 misses clk125_r in the alignment logic of right receiver 5. Strict legalisation put
two LUTs of the word-count compare at tile (66, 11), 40 columns from the rest of the receiver at
(105, 7), and the path crosses that distance twice (2.13 and 2.28 ns). The receiver's RTL did not
change, and out of context it reaches 209.3 MHz on clk125_r (release 1.2 run). It is the same kind of
outlier as the builder register bit of upgrade seed 1 in rounds 9 to 13. Upgrade seed 3 misses
clk_sys on the receive FIFO's block RAM, which the placer put in row 70, 66 rows from the FIFO's
output register (3.99 ns of route after the 4.26 ns block RAM output).

```
shipping 1, clk125_r  8.07 ns  6 levels  routing 6.59 ns  receiver[5].unit.align.lane_TRELLIS_FF_Q -> receiver[5].unit.align.tap_good_TRELLIS_FF_Q (CE)
upgrade 3, clk_sys    8.25 ns  0 levels  routing 3.99 ns  control.network.core.receive_fifo.memory.0.0.DOB2 -> control.network.core.receive_fifo.byte_data_TRELLIS_FF_Q
```

A scan of shipping seed 1's routed netlist finds 640 LUTs and flip-flops whose nearest connected cell
is more than 12 tiles away. Almost all sit on paths with slack, so a repair of outliers after
placement would have to pick the critical ones; none was tried in this round.

## Slot_ref sampler and I/O

`flow/io_skew.py` on all eight seeds: 368 passed, 0 failed. The held slot_ref sampler
(`phase_check.sample_meta`, X2/Y4) has a routed delay of 0.357 ns on every seed, the same as a probe
of PLL_SLOT and the held flip-flop alone (seeds 1 to 3). With CLKOS2 1.5 ns later the CLKDIVF margin
of the I/O budget is 1.157 ns on every seed. A copy of shipping seed 2's routed netlist with
`CLKOS2_FPHASE` set back to 0 fails the check with -0.343 ns. Every lane, pad route and output-link
skew is as in the I/O timing budgets (output link 2.030 to 2.036 ns, spread 0.006 ns).

## Utilisation

| image | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|
| shipping (seed 1) | 58,753 | 48,242 | 92 | 72 |
| upgrade (seed 1) | 63,602 | 53,318 | 112 | 108 |

```
shipping seed 1   Info:     Total LUT4s:     58753/83640    70%
                  Info:      Total DFFs:     48242/83640    57%
                  Info:               DP16KD:      92/    208    44%
                  Info:           MULT18X18D:      72/    156    46%
synthesis         synth.sh: wrote build/flow/ship/krump_top.json in 785 s
                  synth.sh: the main run took all 12 quadrant units from the stubs
                  synth.sh: wrote build/flow/upgrade/krump_top.json in 914 s
```

The placement pictures are `runs/2026-12-24-round14-ship-seed1.png` and
`runs/2026-12-24-round14-upgrade-seed1.png`.

## Not checked

- The place and route ran on a loaded machine, so its run times are not those of an idle one.
- No change was tried against the shipping seed-1 outlier; the next attempt would have to hold the
  right receivers' logic near their banks, which the legaliser stall of LUT and flip-flop regions
  prevents today (floorplan guide).
