# Release 1.2, run on 312a8c6

The release run is `make release TOPBENCH_JOBS=4` on a clean clone of commit `312a8c6` into an
empty build folder, 15:52 to 17:18 UTC on 15 cores (10 of 15 items met as printed). Its place and route is closure round 13 of
both images. The RTL of `312a8c6` is that of closure round 12 (`c98878d`), so nextpnr placed the
same netlists with the same seeds and gave the same figures, seed for seed. Commit `8f9ea4a` after
the run moves one declaration of the event FIFO above its first use (below), and the other
commits after `312a8c6` change only documents and run records.

## Sign-off table

| sign-off item | result | targets and figures |
|---|---|---|
| CI checks (make test) | met | 49 of 49 targets pass, the pin bench's ci suite 69 passed, 0 failed plus 15 known misses (the timing-lane runs outside the window) in 1,279 s under the release's load |
| shipping image: every clock and hold met on the committed seed and one other, four seeds | met | pnr-ship pass (3 passed, 1 failed: seed 3 misses clk_rx) |
| upgrade image: the same with the shipping floorplan | not met | pnr-upgrade FAIL (3 passed, 1 failed: the committed seed 1 misses clk125 at 118.8 MHz) |
| both bitstreams pack into one multiboot flash | not met | multiboot not run, because pnr-upgrade failed |
| every port has its pin and I/O standard | met | check-constraints 341 passed, 0 failed; pack-ship and pack-upgrade pass |
| every clock crossing listed and synchronised (netlists of both images) | met | check-crossings 38 passed, check-crossings-upgrade 39 passed, test-crossings-cases pass, 0 failed |
| every crossing bounded in the routed delays of every seed | met, run by hand | the release skipped crossings-routed because pnr-upgrade failed; `make crossings-routed` in the release's clone and build folder afterwards: 52 passed, 0 failed over the eight seeds, 116 rows, smallest margin 1.64 ns, the wider mirror's rows included |
| output-link lane skew and I/O paths from the routed design | met, run by hand | skipped by the release for the same reason; `make io-skew` afterwards on seed 1 of both images: 92 passed, 0 failed |
| pin bench covers at least 90 % of the RTL's lines | met | coverage pass: 96.5 %, 3,653 of 3,786 lines; `scripts/coverage_changed.py --since 768995b`: none of the 838 lines added or changed since release 1.1 is among the 133 unreached lines |
| smoke test on the synthesised netlist of each image | met | netlist-smoke-ship 603 passed, 0 failed (1,705 s); netlist-smoke-upgrade 603 passed, 0 failed (1,742 s) |
| four-state run: no unknown control output after reset | not met in the run, met on `8f9ea4a` | fourstate FAIL: Icarus refused `rtl/readout/event_fifo.v`, whose `stage2_number` was used at line 268 before its declaration at line 332 (Verilator and Yosys took it). `8f9ea4a` moves the declaration; `make fourstate` on it: 19 passed, 0 failed |
| full-length runs show the stated rates | met | topbench-release 35 passed, 0 failed: 22 readout runs at 20 kHz, Poisson runs 40 to 160 kHz, engines 200,031 passed, 0 failed in each image |
| pin bench full suite, both images, bit-exact at 40 slots | met | topbench-full 236 passed, 0 failed (1,755 s): `full_dr22_outage` (5 ms) 3,007 passed, `full_dr22_clock_stop_sweep` 10,349 passed, `upgrade_page_whole` 64,032 passed, 0 failed each |
| each unit about a third faster than its clock, out of context | met | ooc-find 8 passed, ooc-engine pass, ooc-link pass (clk125 229.7, clk125_r 209.3 MHz), ooc-readout clk125 223.4, clk_sys 206.2 MHz, ooc-eth clk_rx 215.1, clk_sys 167.9 MHz (aim 167) |
| physics bars from the model on the test seeds | met | physics 4 passed, 0 failed: (a) 98.3 % and (b) 45.3 % at reset values, every figure of `runs/physics/figures.md` as before |

`make model` ran outside the release on `c98878d` (its `formal/` is that of `312a8c6`): 21 passed,
0 failed in 150 s (14 request variants and 7 register-crossing variants, each as expected).

The planted faults passed (`test-faults` 37 passed, 0 failed with the one listed known miss,
`test-faults-pack` 4 passed, 0 failed).

## Closure round 13

| image, seed | clk125 | clk_sys | clk100 | clk125_r | clk_rx | hand-offs, ns | result |
|---|---|---|---|---|---|---|---|
| shipping 1 (committed) | 137.6 | 143.9 | 143.0 | 140.0 | 180.7 | 1.61 / 1.42 | every clock met |
| shipping 2 | 135.8 | 146.9 | 144.2 | 152.3 | 160.5 | 1.61 / 1.35 | every clock met |
| shipping 3 | 145.9 | 144.0 | 136.0 | 147.9 | **113.5** | 1.74 / 1.39 | clk_rx misses |
| shipping 4 | 144.8 | 158.5 | 146.2 | 137.5 | 185.8 | 1.73 / 1.35 | every clock met |
| upgrade 1 (committed) | **118.8** | 131.3 | 120.1 | 139.8 | 152.3 | 2.10 / 1.37 | clk125 misses |
| upgrade 2 | 138.4 | 127.2 | 121.2 | 144.9 | 197.0 | 1.78 / 1.38 | every clock met |
| upgrade 3 | 134.9 | 149.2 | 124.0 | 143.3 | 187.0 | 1.73 / 1.36 | every clock met |
| upgrade 4 | 129.6 | 139.0 | 140.6 | 131.6 | 175.2 | 1.73 / 1.43 | every clock met |

MHz against 125 (clk100 against 100); hand-offs are the worst clk125 -> clk100 and clk100 ->
clk125 groups against 8 ns. The smallest same-clock hold margin at zero skew is 0.735 ns on every
clock of every seed (0.735 to 0.736 ns on clk_rx), and nextpnr printed no hold violation. Place and
route took 1,409 to 1,562 s per shipping seed and 2,184 to 2,553 s per upgrade seed under the
release's load. The figures equal those of round 12 (run record "Closure round 12"), where the
limiting paths are described: on upgrade seed 1 one bit of builder 1's window register placed 36
columns from its other 20 bits (8.42 ns, 7.30 ns of route), and on shipping seed 3 the receive
FIFO's write word taken to the block RAM in row 70 across the die from the RGMII pins (8.81 ns).

```
upgrade 1, clk125    8.42 ns  4 levels  routing 7.30 ns  engine[1].builder.superlayer[2].arrival.reference_TRELLIS_FF_Q_16 -> engine[1].builder.superlayer[2].best_drift_TRELLIS_FF_Q_8
shipping 3, clk_rx   8.81 ns  2 levels  routing 8.06 ns  control.network.core.receive_mac.error_seen_TRELLIS_FF_Q -> control.network.core.receive_mac.fifo_write_data_TRELLIS_FF_Q_7
```

The shipping image meets the closure bar. The upgrade image misses it on the committed seed after
rounds 9 to 13, each of rounds 9 to 12 fixing the causes that the round before showed; the one fix
of the builder path that was tried after round 12 made clk125 worse and was withdrawn. No release
1.2 flash was built, because `make multiboot` takes only committed seeds that meet every clock.

## Not checked

- The place and route was not rerun on `8f9ea4a`. Its change is a declaration's position, which
  gives the same netlist.
- CI does not elaborate the RTL with Icarus, which is why the declaration order was found only
  by the release's four-state run.
- The physics report that the run wrote into its clone names the commit with a stray "the" and
  still calls its first column release 1.1; its figures equal the committed `runs/physics/figures.md`,
  which was not replaced.
- The CI run alone on `312a8c6` was not timed; the figure in the README is that of `312ecae`.
The placement pictures are `runs/2026-12-23-release12-ship-seed1.png` and `runs/2026-12-23-release12-upgrade-seed1.png`.

## Report excerpts

Utilisation of upgrade seed 1 (`flow/report.py`), and the synthesis check of both flat netlists:

```
| LUT4 | 63660 | 83640 | 76 | 55400 |
| FF | 53302 | 83640 | 64 |  |
| EBR | 112 | 208 | 54 | 126 |
| MULT18X18D | 108 | 156 | 69 | 108 |
python3 flow/utilisation.py build/flow/ship/stat.txt --image shipping
utilisation.py: shipping image after synthesis
Max frequency for clock                  '$glbnet$clk125': 118.82 MHz (FAIL at 125.00 MHz)
```
