# Release 1.1, run on 768995b

The release run is `make release TOPBENCH_JOBS=4` on a clean clone of commit `768995b` into an
empty build folder, 01:16 to 02:31 UTC on 15 cores (4,524 s of wall time for the targets). Its place
and route is closure round 8 of both images: the floorplan of round 6 with the two fixes that round
7 found (the readout's own copy of the clk_sys reset, `49c4d04`, and the parser's table lookup,
`768995b`). The commits after `768995b` change only documents and run records.

## Sign-off table, as the run printed it

| sign-off item | result | targets and figures |
|---|---|---|
| CI checks (make test) | met | 48 of 48 targets pass |
| shipping image: every clock and hold met on the committed seed and one other, four seeds | met | pnr-ship pass (4 passed, 0 failed) |
| upgrade image: the same with the shipping floorplan | met | pnr-upgrade pass (3 passed, 1 failed) |
| both bitstreams pack into one multiboot flash | met | multiboot pass (3 passed, 0 failed) |
| every port has its pin and I/O standard | met | check-constraints pass (341 passed, 0 failed); pack-ship pass (441 passed, 0 failed); pack-upgrade pass (441 passed, 0 failed) |
| every clock crossing listed and synchronised (netlists of both images) | met | check-crossings pass (38 passed, 0 failed); check-crossings-upgrade pass (39 passed, 0 failed); test-crossings-cases pass (16 passed, 0 failed) |
| every crossing bounded in the routed delays of every seed | met | crossings-routed pass (52 passed, 0 failed) |
| output-link lane skew and I/O paths from the routed design | met | io-skew pass (92 passed, 0 failed) |
| pin bench covers at least 90 % of the RTL's lines | met | coverage pass (3 passed, 0 failed) |
| smoke test on the synthesised netlist of each image | met | netlist-smoke-ship pass (1 passed, 0 failed); netlist-smoke-upgrade pass (1 passed, 0 failed) |
| four-state run: no unknown control output after reset | met | fourstate pass (19 passed, 0 failed) |
| full-length runs show the stated rates | met | topbench-release pass (35 passed, 0 failed) |
| pin bench full suite, both images, bit-exact at 40 slots | met | topbench-full pass (225 passed, 0 failed) |
| each unit about a third faster than its clock, out of context | met | ooc-find pass (8 passed, 0 failed); ooc-engine pass; ooc-link pass; ooc-readout pass (2 passed, 0 failed); ooc-eth pass (2 passed, 0 failed) |
| physics bars from the model on the test seeds | met | physics pass |

The `pnr-upgrade` line prints "3 passed, 1 failed" because upgrade seed 2 misses clk125 (below);
the target passes when the committed seed and one other meet every clock.

## Closure round 8

| image, seed | clk125 (125) | clk_sys (125) | clk100 (100) | clk125_r (125) | clk_rx (125) | hand-offs, ns (bound 8) | x[12] group, ns | result |
|---|---|---|---|---|---|---|---|---|
| shipping 1 (committed) | 143.7 | 151.6 | 138.0 | 141.1 | 188.6 | 1.63 / 1.34 | | every clock met |
| shipping 2 | 146.7 | 148.7 | 144.0 | 142.8 | 164.6 | 1.64 / 1.33 | | every clock met |
| shipping 3 | 138.4 | 158.5 | 144.2 | 141.7 | 183.0 | 1.63 / 1.37 | | every clock met |
| shipping 4 | 149.5 | 152.6 | 147.1 | 143.7 | 158.6 | 1.64 / 1.55 | | every clock met |
| upgrade 1 (committed) | 140.7 | 147.6 | 143.5 | 140.2 | 178.7 | 1.72 / 1.39 | 1.35 | every clock met |
| upgrade 2 | **120.6** | 145.9 | 143.8 | 133.5 | 184.2 | 1.73 / 1.40 | 1.35 | clk125 misses |
| upgrade 3 | 142.4 | 148.3 | 124.6 | 129.5 | 197.2 | 1.81 / 1.36 | 1.20 | every clock met |
| upgrade 4 | 129.1 | 132.3 | 108.0 | 155.7 | 187.2 | 1.72 / 1.50 | 1.15 | every clock met |

(clk_rx is `rgmii_rxc`; hand-offs are the worst clk125 -> clk100 group / clk100 -> clk125.) The
smallest same-clock hold margin at zero skew is 0.735 ns on clk125, clk125_r, clk100 and clk_sys
of every seed and 0.735 to 0.736 ns on clk_rx; nextpnr printed no hold violation. Each run took
1,334 to 1,514 s (shipping) and 1,674 to 1,747 s (upgrade).

| runs | clk125 shipping | clk_sys shipping | clk125 upgrade | clk_sys upgrade |
|---|---|---|---|---|
| round 3, release 1.0 (`14b543e`) | 130.9 / 130.7 / 132.5 / 104.8 | 153.3 / 142.7 / 143.5 / 149.4 | 132.8 / 137.2 / 122.2 / 131.6 | 143.0 / 138.9 / 137.5 / 143.8 |
| round 6 shipping, round 7 upgrade (`513fdc5`, `62f2d0e`) | 142.7 / 141.4 / 143.9 / 140.0 | 128.7 / 122.0 / 137.6 / 133.0 | 144.8 / 134.3 / 135.2 / 138.1 | 134.4 / 111.0 / 133.9 / 137.1 |
| round 8, release 1.1 (`768995b`) | 143.7 / 146.7 / 138.4 / 149.5 | 151.6 / 148.7 / 158.5 / 152.6 | 140.7 / 120.6 / 142.4 / 129.1 | 147.6 / 145.9 / 148.3 / 132.3 |

Both fixes took effect: clk_sys is back above round 3 on every shipping seed and is 132.3 to
148.3 MHz in the upgrade image, and every shipping seed meets every clock. Upgrade seed 2 misses
clk125 on a new path, a stereo window's scrubber split between the top of the die and row 68:

```
8.29 ns  3 levels  89 % routing  window[7].stereo.unit.scrub_write_id (59, 12) -> write logic (61, 68) -> window[7].stereo.unit.scrub_cancel (51, 9)   (upgrade seed 2)
```

The store copies of each quadrant take row 22 first and row 70 when row 22 is full, and window 7
comes last, so its copies of quadrants 0, 2 and 3 sit in row 70 and that of quadrant 1 in row 22
(the floorplan's log). The window's write and scrub logic is then stretched between the rows. Giving each window's copies
one row, for example all four copies of window 7 in row 70, would remove it; it was not tried.

Placement pictures of round 8, seed 1: `runs/2026-12-23-round8-ship-seed1.png`,
`runs/2026-12-23-round8-upgrade-seed1.png`.

nextpnr's final timing summary of upgrade seed 1 (the placement estimates printed before it are
lower), and Yosys's statistics of the flat netlists:

```
Info: Max frequency for clock                '$glbnet$clk125_r': 140.15 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk100': 143.51 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 178.67 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sys': 147.60 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk125': 140.75 MHz (PASS at 125.00 MHz)

shipping: 46,146 LUT4, 4,905 CCU2C, 46,640 TRELLIS_FF, 91 DP16KD, 72 MULT18X18D
upgrade:  48,955 LUT4, 5,942 CCU2C, 51,751 TRELLIS_FF, 111 DP16KD, 108 MULT18X18D (69 %)
```

## Other figures of the run

| check | figure |
|---|---|
| pin bench, ci suite | 49 passed, 0 failed, and 15 timing-lane runs outside the window as strict known misses |
| pin bench, full suite | 225 passed, 0 failed in 1,268 s, `upgrade_page_whole` 64,032 passed, 0 failed (every fitter and classifier table, 4,884 writes) |
| new upgrade runs | `upgrade_low_threshold`, `upgrade_low_clock_stop`, `upgrade_first_access`, `upgrade_page_switch` pass in the ci suite |
| line coverage of `rtl/` (`make coverage`, ci suite on both builds and the full suite's upgrade runs) | 96.3 %, 3,478 of 3,611 lines; every line that release 1.1 added or changed is reached; decision, fitter, hand-off and parser 100 %, classifier 98.2 %, builder 76.4 % (its constant functions) |
| netlist smoke test | shipping 603 passed, 0 failed (1,514 s); upgrade 603 passed, 0 failed (1,596 s) |
| four-state run | 19 passed, 0 failed |
| 20 kHz Poisson readout | 22 runs of 60,000 slots, 1,048 accepts, 1,048 built, none dropped |
| rate sweep | 40 to 140 kHz none dropped; 160 kHz 19 of 341 dropped |
| shortest spacing (one slot) | 25 of 1,000 accepts built, 975 dropped and counted |
| engines, saturated occupancy | `release_engines_100k` 200,031 passed, 0 failed (shipping) and `release_engines_100k_upgrade` 200,031 passed, 0 failed (13 inputs), one candidate per 32 clk100 cycles at most |
| crossings in routed delays | 116 crossing rows over eight seeds, all pass, smallest margin 1.94 ns (register-bridge request bus); hand-offs 1.15 to 1.81 ns against 8 ns, the x[12] group 1.15 to 1.35 ns |
| I/O skew | 92 passed, 0 failed; 40 lanes read on seed 1 of each image |
| out of context (167 MHz aim, 133 for clk100) | builder upgrade 197.6, fitter with 13 inputs 148.8, classifier 152.3, decision upgrade 186.7, hand-off with the x[12] group 394.2 / 377.2, window and builder pair with the upgrade builder 182.5 MHz |
| multiboot | `flash.bin` 16,777,018 bytes from seed 1 of both images (upgrade 2,185,023 bytes, shipping 2,138,663) |
| physics | (a) 98.3 %, (b) 45.3 % (`runs/physics/figures.md`) |

## Uncovered lines by file

133 lines are not reached, against 134 at release 1.0; none of them was added or changed by release
1.1 (checked against `git diff ba799fa 768995b`). By file: track scheduler 47, input builder 33
(constant functions evaluated at elaboration), register bridge 20, recovery sequencer 11, clk100
slot phase 6, receive FIFO 5, classifier 3 (score clamps at 0 and 255), lane group 2, and one each
in the timing receiver, link receiver, lane aligner, transmit, receive MAC and clk125 register
file. What they are is listed in the release-1.0 record ("Release 1.0, run on e332344").
