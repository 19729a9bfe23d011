# Closure round 3: store port A per copy, hit-map timing copies, arrival compare, clk_sys paths

Round 3 is the place and route of the release runs: `make release TOPBENCH_JOBS=4` on a clean clone
of commit `14b543e` into an empty build folder (`pnr-ship`, `pnr-upgrade`: flow/synth.sh 0, then
flow/seeds.sh ... static strict 1 2 3 4; shipping floorplan, default parts), repeated with equal
figures on every seed by the release run of `a833e6e`, whose RTL is the same. That release run and
its sign-off table are in `runs/2026-12-22-release.md`.

## Causes found and fixes

| cause (report of) | fix (commit) |
|---|---|
| every worst clk125 path of round 2 ended in a segment window: one port A fanned out to four store copies spread across the die (7.8-8.8 ns, 2 levels, 90 % routing) (`runs/2026-12-21-round2.md`) | each store copy registers port A beside its block RAM, which takes every access a cycle after the schedule; lookup visibility becomes records r < p (specification 4.2, model and vectors follow) (`45ce33f`; alone in `runs/2026-12-22-window-trial.md`) |
| an axial window's one slot-timing copy drove both its hit map (up to 1,600 flip-flops) and the store schedule, so its clear crossed to the scrubber (8.19 and 8.73 ns in the trial) | the hit map has its own slot-timing copy; the scrubber tests its phase-2 collision a cycle ahead from registers (`45ce33f`) |
| the builder compared the forwarded write's id with the entry id in the cycle in which it selects the entry (5 levels, 8.07 ns in the trial) | the lookup return register compares the id where it arrives; builders and schedulers select from one register (`45ce33f`) |
| upgrade clk_sys: `force_recovery` into the sequencer's lane-down registers, the event FIFO's fetch into its block RAM, the receive FIFO's byte into the parser (4 levels, 8.07-8.66 ns) | registered abort request, fetch decided a cycle ahead, parser byte registered (`09797e0`) |

## Results

The eight runs shared the machine with the rest of the release run (pin-bench suites, coverage,
netlist model builds; load 18 to 45 on 15 cores) and took 2,136 to 2,962 s each.

| image | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|
| shipping | 57,240 | 46,639 | 91 | 72 |
| upgrade | 61,467 | 51,263 | 111 | 108 (69 %) |

| image, seed | clk125 (125) | clk_sys (125) | clk100 (100) | clk125_r (125) | clk_rx (125) | hand-offs, ns (bound 8) | result |
|---|---|---|---|---|---|---|---|
| shipping 1 (committed) | 130.9 | 153.3 | 137.3 | 144.1 | 181.7 | 1.84 / 1.57 | every clock met |
| shipping 2 | 130.7 | 142.7 | 139.6 | 150.6 | 179.1 | 1.63 / 1.33 | every clock met |
| shipping 3 | 132.5 | 143.5 | 141.4 | 147.7 | 182.7 | 1.73 / 1.39 | every clock met |
| shipping 4 | 104.8 | 149.4 | 142.7 | 164.5 | 179.9 | 1.64 / 1.33 | clk125 misses |
| upgrade 1 (committed) | 132.8 | 143.0 | 126.6 | 150.1 | 197.4 | 2.17 / 1.37 | every clock met |
| upgrade 2 | 137.2 | 138.9 | 137.8 | 151.1 | 186.0 | 1.61 / 1.38 | every clock met |
| upgrade 3 | 122.2 | 137.5 | 141.6 | 166.8 | 188.9 | 1.59 / 1.43 | clk125 misses |
| upgrade 4 | 131.6 | 143.8 | 139.8 | 157.0 | 197.6 | 1.52 / 1.40 | every clock met |

(clk_rx is `rgmii_rxc`; the hand-offs are clk125 -> clk100 / clk100 -> clk125.) The smallest
same-clock hold margin at zero skew is 0.735 ns on every clock of every run (0.735 to 0.738 on
clk_rx); nextpnr printed no hold violation. `flow/seeds.sh` reports "3 of 4 seeds pass, committed
seed 1 pass" for each image, so both images meet the closure bar: the committed seed and at least
one other meet every clock, the hand-off bound and hold.

| runs | clk125 shipping | clk_sys shipping | clk125 upgrade | clk_sys upgrade |
|---|---|---|---|---|
| round 2, seeds 1-4 (`c7a4765`) | 121.6 / 114.1 / 116.6 / 113.0 | 144.1 / 145.2 / 132.0 / 143.2 | 93.8 / 94.4 / 98.4 / 103.2 | 123.9 / 115.5 / 121.2 / 137.2 |
| round 3, seeds 1-4 (`14b543e`) | 130.9 / 130.7 / 132.5 / 104.8 | 153.3 / 142.7 / 143.5 / 149.4 | 132.8 / 137.2 / 122.2 / 131.6 | 143.0 / 138.9 / 137.5 / 143.8 |

nextpnr's summary of shipping seed 1:

```
Info: 	              DP16KD:      91/    208    43%
Info: 	          MULT18X18D:      72/    156    46%
Info: Max frequency for clock                '$glbnet$clk125_r': 144.09 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk100': 137.31 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 181.72 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sys': 153.28 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk125': 130.91 MHz (PASS at 125.00 MHz)
```

Yosys's statistics of the flat shipping netlist: 46,166 LUT4, 4,913 CCU2C, 208 TRELLIS_DPR16X4,
46,639 TRELLIS_FF, 91 DP16KD, 72 MULT18X18D, 3 EHXPLLL (nextpnr counts 57,240 LUT4 after packing
the carry chains and LUT RAMs).

## Causes left

Both missing seeds end in the read path that round 2 named as the second half of B-25: a store
copy's read data leaves the block RAM 4.26 ns after the clock without its output register and
crosses to the scheduler of its quadrant.

```
9.54 ns  0 levels  55 % routing  window[4].axial.unit.copy[0].store.memory (69,70) -> engine[0].scheduler.arrival[2].stage.memory_entry (10,11)   (shipping 4)
8.19 ns  0 levels  48 % routing  window[6].axial.unit.copy[0].store.memory -> engine[0].scheduler.arrival[3].stage.memory_entry                 (upgrade 3)
7.74 ns  0 levels  45 % routing  event_builder.record_ring[6].ram.block -> event_builder.record_ring[6].read_held                             (upgrade 3)
```

The shared block RAM region lets a quadrant's store copy land in any column of rows 22, 70 and
82; on these two seeds copy 0 sat in the far half of the die. Keeping each quadrant's copies in the
shared rows of its own band, or the block RAM output register with one more lookup cycle, would
remove it. Neither was tried.

Placement pictures (seed 1 of each image): `runs/2026-12-22-round3-ship-seed1.png`,
`runs/2026-12-22-round3-upgrade-seed1.png`.
