# Closure round 4: each quadrant's store copies in its own band

Round 4 places the shipping image with the segment store copies of quadrant q kept in band q of
the shared block RAM rows, the fix that round 3 named for the two seeds that missed clk125
(run record "Closure round 3"). The shipping RTL is that of round 3, and synthesis gave a netlist
identical byte for byte to the release run's (57,240 LUT4, 46,639 FF, 91 EBR, 72 MULT18X18D).
The upgrade image was not placed.

```
make BUILD=build synth
flow/seeds.sh build/flow/ship/krump_top.json build/flow/ship shipping static strict 1 2 3 4
```

## First attempt: a region per band stalls the annealer

Commit `16a29f7` constrained each quadrant's eight copies to a region made of the shared sites in
its band. The dry run found 30 to 36 sites for the 8 copies of every band. All four seeds finished
the static placer within 4 minutes and then made no progress after the annealer's first
iteration (`at iteration #1: temp = 0.000000`, timing cost 1,789 to 3,490). After 2,380 s each
process was still spinning in one short loop (five gdb samples of every process), and the runs
were stopped. The shared region of round 3, which spans the whole die width, never did this, so
the narrow regions are the cause; where nextpnr loops was not found, because its binary has no
symbols.

## Second attempt: fixed sites

Commit `fed58e3` fixes the copies on sites instead, like the fitter's block RAMs. In each band
they take the row 22 sites outside the classifiers' share nearest the band centre, then row 70,
axial copies first, so that a copy that does not fit in row 22 is a stereo one. Row 22 has 28 such
sites for 32 copies, so bands 0 and 2 put one copy in row 70 and band 3 two. The four runs shared
the machine with other jobs (load 7 to 13 on 15 cores) and took 861 to 986 s.

| seed | round | clk125 | clk_sys | clk100 | clk125_r | clk_rx | result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 3 | 130.9 | 153.3 | 137.3 | 144.1 | 181.7 | every clock met |
| 1 (committed) | 4 | 138.6 | 135.9 | 142.2 | 142.8 | 195.0 | every clock met |
| 2 | 3 | 130.7 | 142.7 | 139.6 | 150.6 | 179.1 | every clock met |
| 2 | 4 | 141.8 | 140.5 | 139.9 | 146.9 | 178.1 | every clock met |
| 3 | 3 | 132.5 | 143.5 | 141.4 | 147.7 | 182.7 | every clock met |
| 3 | 4 | 142.0 | 120.3 | 142.1 | 140.2 | 189.9 | clk_sys misses |
| 4 | 3 | 104.8 | 149.4 | 142.7 | 164.5 | 179.9 | clk125 misses |
| 4 | 4 | 145.5 | 136.7 | 140.9 | 141.5 | 149.7 | every clock met |

All figures are MHz, every clock is constrained at 125 MHz except clk100 (100 MHz), and clk_rx is
`rgmii_rxc`. `flow/seeds.sh` reports "3 of 4 seeds pass, committed seed 1 pass".

| seed | clk125 -> clk100 (round 3 / 4) | clk100 -> clk125 (round 3 / 4) | groups to_fit.held, to_fit.late_held, from_fit.held (round 4) |
|---|---|---|---|
| 1 | 1.84 / 1.72 | 1.57 / 1.33 | 1.51, 1.72, 1.33 |
| 2 | 1.63 / 1.87 | 1.33 / 1.36 | 1.87, 1.63, 1.36 |
| 3 | 1.73 / 1.64 | 1.39 / 1.34 | 1.52, 1.64, 1.34 |
| 4 | 1.64 / 1.74 | 1.33 / 1.34 | 1.66, 1.74, 1.34 |

Hand-off delays are in ns against the 8 ns bound. The smallest same-clock hold margin at zero
skew is 0.735 ns on every clock of every seed in both rounds (0.735 to 0.738 on clk_rx), and
nextpnr printed no hold violation.

The store read paths are now short. From the routed arcs of seeds 1 and 3, a copy in row 22
reaches its scheduler or builder in 5.25 to 5.90 ns (clock-to-out 4.26 ns included), and a copy
in row 70 in 6.49 to 7.04 ns. The worst clk125 path of every seed is 6.87 to 7.21 ns, a finder
path on seeds 1, 2 and 4 and a row 70 stereo copy on seed 3.

nextpnr's clock summary of seed 3:

```
Info: Max frequency for clock                '$glbnet$clk125_r': 140.23 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk100': 142.09 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 189.90 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_sys': 120.34 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk125': 141.96 MHz (PASS at 125.00 MHz)
```

## Cause left

clk_sys lost 2 to 23 MHz on every seed against round 3. On seed 3 the worst path crosses from
the parser at (94, 29) to a carry chain at (77, 71) and back to (88, 35), 8.31 ns with 5 logic
levels and 81 % routing:

```
8.31 ns  5 levels  81 %  control.network.core.parser.position_low -> control.network.core.parser.at_checksum_word   (seed 3)
7.03 ns  5 levels  77 %  same path                                                                                (seed 1)
6.86 ns  5 levels  76 %  same path                                                                                (seed 4)
```

The copies now fill all 28 row 22 sites outside the classifiers' share, so the Ethernet's four
block RAMs (receive FIFO, request, reply and ICMP memories) went to row 70, while the rest of the
Ethernet sits under the top banks around columns 96 to 107 and rows 4 to 16. The parser's
request offset chain is drawn towards its block RAM at (64, 70). Round 5 keeps those four block
RAMs in row 22 next to the RGMII pins.

Placement picture of seed 1: `runs/2026-12-23-round4-ship-seed1.png`.
