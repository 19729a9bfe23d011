# Closure trial: a registered port A beside each segment-store copy

This trial places commit `e441f1d` with one change, the first of the fixes that round 2 named
(`runs/2026-12-21-round2.md`, review row B-25): each of a window's four store copies registers
port A beside its block RAM, so the window's one schedule reaches the copies through a route with
no logic. The block RAM then takes every access one cycle after the schedule, so the lookup
visibility becomes "records `r < p`" (specification 4.2) and the model, its tests and every vector
set were regenerated with it. The receivers' forward path carries the write that the block RAM
takes in the request cycle, so no receiver changed. The scrubber loads its entry from a read data
register beside copy 0, two cycles later than before. Floorplan as in round 2 (default parts).

```
git clone /work/main /tmp/r3a && cd /tmp/r3a && git apply window.patch   # e441f1d + the change
make pnr-ship FLOW_SEEDS="1 2"          # flow/synth.sh 0, then flow/seeds.sh ... static strict 1 2
make pnr-upgrade FLOW_SEEDS="1 2"
```

The four runs shared the machine with a pin bench, a netlist model build and unit benches (load
9 to 15 on 15 cores) and took 1,733 to 2,123 s.

| image | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|
| shipping | 56,775 | 47,015 | 91 | 72 |
| upgrade | 61,114 | 51,639 | 111 | 108 (69 %) |

## Results

| image, seed | clk125 (125) | clk_sys (125) | clk100 (100) | clk125_r (125) | clk_rx (125) | hand-offs, ns (bound 8) | result |
|---|---|---|---|---|---|---|---|
| shipping 1 | 122.1 | 152.5 | 139.0 | 151.8 | 193.6 | 1.90 / 1.33 | clk125 misses |
| shipping 2 | 126.3 | 146.2 | 141.1 | 154.9 | 197.6 | 1.63 / 1.35 | every clock met |
| upgrade 1 | 131.9 | 139.5 | 140.7 | 154.2 | 198.4 | 1.55 / 1.36 | every clock met |
| upgrade 2 | 114.5 | 135.6 | 135.4 | 160.7 | 194.4 | 1.47 / 1.38 | clk125 misses |

The smallest same-clock hold margin at zero skew is 0.735 ns on every clock of every run; nextpnr
printed no hold violation.

| runs | clk125 shipping | clk125 upgrade |
|---|---|---|
| round 2, seeds 1 and 2 (`c7a4765`) | 121.6 / 114.1 | 93.8 / 94.4 |
| this trial, seeds 1 and 2 | 122.1 / 126.3 | 131.9 / 114.5 |

For the first time a run of each image meets every clock. These are two seeds of each image on a
tree that was not committed as such, so they do not meet the closure bar (the committed seed and
one other of four).

## Causes left

```
8.19 ns  4 levels  86 % routing  window[2].timing.clear -> window[2].axial.unit.next_scrub_write   (shipping 1)
8.07 ns  5 levels  84 % routing  engine[0].builder.superlayer[3].arrival.write_entry_id -> engine[0].builder.superlayer[3].best_position
7.72 ns  3 levels  88 % routing  window[2].timing.clear -> window[2].axial.unit.next_id
7.29 ns  1 level   91 % routing  window[2].timing.clear -> window[2].axial.unit.map.remaining
8.73 ns  2 levels  88 % routing  window[4].timing.clear -> window[4].axial.unit.scrub_cancel       (upgrade 2)
```

One slot-timing copy per axial window drives both the hit map (five registers per cell, up to 1,600
flip-flops) and the few registers of the store schedule, so it sits with the map and its clear
crosses to the scheduler side. The builder's forward test compares the write id with the entry id
in the cycle in which it selects the entry (5 levels). The next commit gives each axial window's
hit map its own slot-timing copy, tests the scrubber's phase-2 collision a cycle ahead from
registers, and compares the write id where the lookup return registers it, so that the builder and
the scheduler select the forwarded entry from one register.

Placement pictures: `runs/2026-12-22-window-trial-ship-seed2.png`,
`runs/2026-12-22-window-trial-upgrade-seed1.png`.
