# Closure round 5: Ethernet block RAMs in row 22 (worse, reverted)

Round 5 tries the fix that round 4 named for clk_sys on seed 3 (run record "Closure round 4").
The floorplan of commit `611c8cd` fixes the Ethernet's four block RAMs (receive FIFO, request,
reply and ICMP memories) on the row 22 sites nearest the RGMII pins, at most two from one band,
before the store copies take their sites. The RGMII pins lie around column 78, so the Ethernet
took columns 62, 82, 84 and 96 of row 22 and four more stereo copies moved to row 70 (one copy in
bands 0 and 1, three in bands 2 and 3). The same commit also fixes the two hand-off receivers per
quadrant that synthesis had merged into engine registers (`fit_valid_in`, `fit_page`), which the
name rule of round 4 left to the placer. Netlist and commands as in round 4.

## Results

The runs took 837 to 901 s.

| seed | round | clk125 | clk_sys | clk100 | clk125_r | clk_rx | result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 4 | 138.6 | 135.9 | 142.2 | 142.8 | 195.0 | every clock met |
| 1 (committed) | 5 | 117.6 | 152.8 | 138.0 | 118.4 | 204.3 | clk125, clk125_r miss |
| 2 | 4 | 141.8 | 140.5 | 139.9 | 146.9 | 178.1 | every clock met |
| 2 | 5 | 121.8 | 151.1 | 142.4 | 129.0 | 191.7 | clk125 misses |
| 3 | 4 | 142.0 | 120.3 | 142.1 | 140.2 | 189.9 | clk_sys misses |
| 3 | 5 | 126.1 | 129.5 | 142.5 | 124.7 | 202.6 | clk125_r misses |
| 4 | 4 | 145.5 | 136.7 | 140.9 | 141.5 | 149.7 | every clock met |
| 4 | 5 | 125.5 | 144.6 | 135.6 | 115.3 | 201.0 | clk125_r misses |

`flow/seeds.sh` reports "0 of 4 seeds pass". The hand-off groups stay at 1.33 to 1.64 ns
(clk125 -> clk100 1.63 to 1.64 ns, clk100 -> clk125 1.33 to 1.55 ns), the smallest hold margin
is 0.735 ns on every clock and nextpnr printed no hold violation.

## Cause

clk_sys gained on every seed, and the parser path of round 4 is gone from the worst list. clk125
and clk125_r lost 15 to 26 MHz, and the same two paths top them on every seed:

```
8.56 ns  8 levels  80 %  event_builder.waiting -> event_builder.waiting                              (seed 1, clk125)
8.67 ns  6 levels  83 %  receiver[4].unit.align.lane -> receiver[4].unit.align.search_coarse     (seed 4, clk125_r)
```

On seeds 1 and 4 both carry one LUT 30 to 60 columns away from the cells on either side. On
seed 1 the align logic of receiver 4 sits at (108, 5) by its right-side pins, with a LUT of the
path at (49, 5), and the event builder's LUT at (65, 53) sits between registers at (95, 29). The
likely cause is that the Ethernet, drawn to its block RAMs in row 22, crowds the top of the die
where right link 4 and the readout control also sit, so the placer spreads their paths. Tile
use was not measured. The change is kept only as the optional floorplan part `ethernet`, and
round 6 goes back to the block RAM placement of round 4 with the merged receivers still fixed.

Placement picture of seed 1: `runs/2026-12-23-round5-ship-seed1.png`.
