# Release 1.2.1, run on bd99dfa

The release run is `make release TOPBENCH_JOBS=4` on a clean clone of commit `bd99dfa` into an
empty build folder, started at 08:32 UTC on 15 cores. It ended at 11:23 UTC (171 min under the load of the helpers' runs), marking 11 of 15 items met as printed Its place and route repeats closure
round 14 (`e1b623c`, run record "Closure round 14"): the RTL is the same, and every seed gave the
same figures. The commits after `bd99dfa` change only documents and run records.

## Sign-off table

| sign-off item | result | targets and figures |
|---|---|---|
| CI checks (make test) | met | every CI target passes; the pin bench's ci suite 71 passed, 0 failed plus the 15 known misses of the timing lane (2,696 s under the release's load), the self suite 27 passed, 0 failed, the control bench 1,510 passed, 0 failed |
| shipping image: every clock and hold met on the committed seed and one other, four seeds | not met | pnr-ship FAIL (3 passed, 1 failed): the committed seed 1 misses clk125_r at 123.9 MHz; seeds 2, 3 and 4 meet every clock |
| upgrade image: the same with the shipping floorplan | met | pnr-upgrade pass (3 passed, 1 failed): seeds 1, 2 and 4 meet every clock, seed 3 misses clk_sys at 121.2 MHz |
| both bitstreams pack into one multiboot flash | not met | multiboot not run, because pnr-ship failed |
| every port has its pin and I/O standard | met | check-constraints 341 passed, 0 failed; pack-ship and pack-upgrade pass |
| every clock crossing listed and synchronised (netlists of both images) | met | check-crossings 39 passed, check-crossings-upgrade 40 passed (the new row `clkdiv-verdict` in both), test-crossings-cases pass, 0 failed |
| every crossing bounded in the routed delays of every seed | met, run by hand | the release skipped crossings-routed because pnr-ship failed; `make crossings-routed` in the release's clone and build folder afterwards: 53 passed, 0 failed over the eight seeds, 116 rows, smallest margin 2.46 ns |
| output-link lane skew, I/O paths and the CLKDIVF margin from the routed design | met, run by hand | skipped by the release for the same reason; `make io-skew` afterwards on every seed of both images: 368 passed, 0 failed, slot_ref route 0.357 ns and margin 1.157 ns on all eight |
| pin bench covers at least 90 % of the RTL's lines | met | coverage pass: 96.4 %, 137 lines not reached; `scripts/coverage_changed.py --since 312a8c6`: 140 lines changed in 8 files, 7 not reached, all in the sequencer's CLKDIVF no-verdict and PHASE time-out paths, which the control bench runs |
| smoke test on the synthesised netlist of each image | met | netlist-smoke-ship 603 passed, 0 failed; netlist-smoke-upgrade 603 passed, 0 failed |
| four-state run: no unknown control output after reset | met | fourstate 19 passed, 0 failed |
| full-length runs show the stated rates | met | topbench-release pass (3,341 s) |
| pin bench full suite, both images, bit-exact at 40 slots | met | topbench-full 236 passed, 0 failed (3,494 s), `full_dr22_clock_stop_sweep` 10,373 passed, 0 failed |
| each unit about a third faster than its clock, out of context | met | ooc-find, ooc-engine pass; ooc-link clk125 229.7, clk125_r 209.3 MHz; ooc-readout clk125 218.6, clk_sys 209.4 MHz; ooc-eth clk_rx 215.1, clk_sys 167.9 MHz (aim 167) |
| physics bars from the model on the test seeds | met | physics 4 passed, 0 failed |

The planted faults passed: `test-faults` 37 passed, 0 failed with the one listed known miss, and
`test-faults-pack` passed. `make model` ran in the release's clone after the run: 21 passed,
0 failed in 213 s. Its register-crossing model lets the sequencer reset the PLLs at any time after
the in-reset flag is seen, so the later reset that now also waits for the output link is one of
the orders it covers.

## Closure

The figures of every seed equal those of round 14, where the table and the limiting paths are
given. The upgrade image meets the bar for the first time since release 1.1. The shipping image
misses it on its committed seed by 0.07 ns on clk125_r, where strict legalisation put two LUTs of
right receiver 5's alignment logic 40 columns from the rest. Place and route took 2,861 to 3,131 s
per shipping seed and 4,499 to 5,331 s per upgrade seed under the release's load.

## Not checked

- The CI run alone on `bd99dfa` was not timed; the README's figure is that of `312ecae`.
- No multiboot flash was built, because the shipping committed seed misses.

The placement pictures are those of round 14, `runs/2026-12-24-round14-ship-seed1.png` and
`runs/2026-12-24-round14-upgrade-seed1.png`.
