# Closure round 6: round 4 block RAM placement, merged hand-off receivers fixed

Round 6 places the shipping image with the floorplan of commit `513fdc5`: the store copies on the
fixed sites of round 4 (run record "Closure round 4"), the Ethernet's block RAMs back in the shared
region after round 5 (run record "Closure round 5"), and the two hand-off receivers per quadrant
that synthesis merges into engine registers fixed beside their senders. Netlist and commands as
in round 4. The runs shared the machine with other jobs and took 849 to 921 s.

## Results

| seed | round 3 clk125 / clk_sys / clk100 / clk125_r / clk_rx | round 6 clk125 / clk_sys / clk100 / clk125_r / clk_rx | result (round 6) |
|---|---|---|---|
| 1 (committed) | 130.9 / 153.3 / 137.3 / 144.1 / 181.7 | 142.7 / 128.7 / 137.1 / 138.3 / 171.0 | every clock met |
| 2 | 130.7 / 142.7 / 139.6 / 150.6 / 179.1 | 141.4 / 122.0 / 143.0 / 140.9 / 171.9 | clk_sys misses |
| 3 | 132.5 / 143.5 / 141.4 / 147.7 / 182.7 | 143.9 / 137.6 / 144.5 / 145.4 / 178.3 | every clock met |
| 4 | 104.8 / 149.4 / 142.7 / 164.5 / 179.9 | 140.0 / 133.0 / 138.9 / 148.5 / 185.0 | every clock met |

All figures are MHz, against 125 MHz (clk100 100 MHz). `flow/seeds.sh` reports "3 of 4 seeds
pass, committed seed 1 pass", so the shipping image meets the closure bar again.

| seed | clk125 -> clk100, round 3 / 6 | clk100 -> clk125, round 3 / 6 | to_fit.held, to_fit.late_held, from_fit.held (round 6) |
|---|---|---|---|
| 1 | 1.84 / 1.64 | 1.57 / 1.34 | 1.59, 1.64, 1.34 |
| 2 | 1.63 / 1.73 | 1.33 / 1.37 | 1.42, 1.73, 1.37 |
| 3 | 1.73 / 1.63 | 1.39 / 1.43 | 1.52, 1.63, 1.44 |
| 4 | 1.64 / 1.64 | 1.33 / 1.36 | 1.52, 1.64, 1.36 |

Hand-off delays are in ns against the 8 ns bound. The smallest same-clock hold margin at zero
skew is 0.735 ns on clk125, clk100, clk125_r and clk_sys of every seed, and 0.736 to 0.817 ns on
clk_rx. nextpnr printed no hold violation. `flow/crossings.py --routed` passes every bounded
crossing on all four seeds (50 passed, 0 failed each).

clk125 is 140.0 to 143.9 MHz on every seed, 11 to 35 MHz above round 3. A store copy in row 22
reaches its scheduler or builder in 5.24 to 5.76 ns and one of the four copies in row 70 in 6.51
to 7.03 ns, and the worst clk125 path of each seed is 6.85 to 7.06 ns (a row 70 stereo copy on
seeds 2 to 4, a readout ring block RAM on seed 1).

nextpnr's clock summary of seed 1:

```
Info: Max frequency for clock                '$glbnet$clk125_r': 138.29 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk100': 137.06 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 170.97 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sys': 128.67 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk125': 142.71 MHz (PASS at 125.00 MHz)
```

## Cause left

clk_sys is now the weakest clock, 122.0 to 137.6 MHz against 142.7 to 153.3 in round 3, and it
misses on one seed in each of rounds 4 and 6. Both worst paths are routing between the clk_sys
logic under the top banks and block RAM logic lower on the die:

```
8.20 ns  5 levels  86 %  local_lock_sync.stage[1] (115, 2) -> event_builder.fifo.buffer (85, 29)                        (round 6, seed 2)
8.31 ns  5 levels  81 %  control.network.core.parser.position_low (94, 29) -> parser.at_checksum_word (88, 35)   (round 4, seed 3)
```

The first is the clk_sys reset, the synchronised lock of PLL_LOCAL, which one flip-flop next to
PLL_LOCAL in the top right corner drives to every clk_sys unit, here to the event FIFO's read
side. A registered copy of the reset beside the event FIFO would shorten it. That copy releases
the FIFO one clk_sys cycle later, which needs the pin benches to show that no shipping vector
moves, so it was not tried here. Fixing the Ethernet's block RAMs in row 22
removed the parser path but cost clk125 and clk125_r more (round 5).

## A third hand-off group

The hand-off rule was checked on a small design made for the purpose and not kept: four to_fit
units of `handoff_125_100` with a 10-bit group added (sender `occupancy_held_clk125`, receiver
`occupancy_clk100`, loaded at the phases of the late group) and four from_fit units, synthesised
with `synth_ecp5 -nowidelut` and placed and routed with this floorplan (static placer, seed 1).
Both sides of every to_fit unit took 148 flip-flops from row 30 to row 37, against 138 up to row
36 without the group. In quadrant 1 the new senders sit at (47, 36) and (45, 37), beside their
receivers at (50, 36) and (48, 37), and `flow/report.py` lists the group as
`to_fit.occupancy_held` at 1.36 ns. `flow/crossings.py --routed` bounds it within the row
handoff-forward once that row of the crossing list names the two new registers, and reports it
as an unlisted crossing otherwise. `flow/report.py --check` fails on a copy of that run whose
occupancy arcs were set to 8.9 ns (9.29 ns, FAIL, 14 passed, 1 failed).

## Multiboot

`make BUILD=build multiboot` on this build folder no longer routes anything. It accepts shipping
seed 1 (its summary ends "20 passed, 0 failed") and stops with "1 passed, 1 failed" because no
upgrade seed has been routed. Given a build folder whose shipping seed 1 is round 3's seed 4, it
stops too, and with seed 1 of both images of round 3 it writes the 16 MB flash image.

## Not run

The upgrade image was not placed. It carries release 1.1's changes on another branch and is
closed later with this floorplan. A dry run of the floorplan on the release-1.0 upgrade netlist
fixes the 20 classifier block RAMs in their share of row 22 and the 32 store copies as in the
shipping image (59 of 132 shared sites in use), so the two images keep their common sites.

Placement picture of seed 1: `runs/2026-12-23-round6-ship-seed1.png`.
