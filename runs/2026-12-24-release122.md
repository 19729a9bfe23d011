# Release 1.2.2, run on d749d31

The release run is `make release TOPBENCH_JOBS=4` on a clean clone of commit `d749d31` into an
empty build folder, started at 18:17 UTC on 15 cores. It ended at 21:59 UTC (222 min), exit status 0, marking all 15 sign-off items met. The RTL differs from release
1.2.1 (`bd99dfa`) by the lane aligner's register of the gearboxes' word flags (`ccb454e`); the
floorplan and the flow are unchanged, and `d749d31` adds trial tools that the flow does not call
(run record "Detour repair trials"). This run is also the closure round of that netlist.

## Sign-off table

| sign-off item | result | targets and figures |
|---|---|---|
| CI checks (make test) | met | 49 of 49 CI targets pass; the pin bench's ci suite 71 passed, 0 failed plus the 15 known misses of the timing lane (2,944 s under the release's load), the self suite 27 passed, 0 failed, the link bench 0 failed |
| shipping image: every clock and hold met on the committed seed and one other, four seeds | met | pnr-ship pass, 4 passed, 0 failed: seeds 1 to 4 meet every clock, the hand-off bound and hold |
| upgrade image: the same with the shipping floorplan | met | pnr-upgrade pass, 4 passed, 0 failed |
| both bitstreams pack into one multiboot flash | met | multiboot pass (3 passed, 0 failed: both committed seeds accepted, the image written): 16,777,018 bytes from seed 1 of both images, routing no seed again |
| every port has its pin and I/O standard | met | check-constraints 341 passed, 0 failed; pack-ship and pack-upgrade pass |
| every clock crossing listed and synchronised (netlists of both images) | met | check-crossings 39 passed, check-crossings-upgrade 40 passed, 0 failed |
| every crossing bounded in the routed delays of every seed | met | crossings-routed 53 passed, 0 failed over the eight seeds, smallest margin 2.0 ns (row `bridge-request-bus`, upgrade seed 3) |
| output-link lane skew, I/O paths and the CLKDIVF margin from the routed design | met | io-skew 368 passed, 0 failed; slot_ref route 0.357 ns and CLKDIVF margin 1.157 ns on all eight seeds; output link 2.030 to 2.036 ns |
| pin bench covers at least 90 % of the RTL's lines | met | coverage pass: 96.4 %, 137 lines not reached; `scripts/coverage_changed.py --since bd99dfa`: 16 lines changed in 1 file, 0 not reached |
| smoke test on the synthesised netlist of each image | met | netlist-smoke-ship 603 passed, 0 failed; netlist-smoke-upgrade 603 passed, 0 failed |
| four-state run: no unknown control output after reset | met | fourstate 19 passed, 0 failed |
| full-length runs show the stated rates | met | topbench-release pass (4,284 s) |
| pin bench full suite, both images, bit-exact at 40 slots | met | topbench-full 236 passed, 0 failed (4,171 s), `full_dr22_clock_stop_sweep` 10,373 passed, 0 failed |
| each unit about a third faster than its clock, out of context | met | ooc-find 8 passed, ooc-engine pass; ooc-link clk125 231.4 (right) and 204.1 (left), clk125_r 221.9 MHz; ooc-readout clk125 218.6, clk_sys 209.4 MHz; ooc-eth clk_rx 215.1, clk_sys 167.9 MHz (aim 167) |
| physics bars from the model on the test seeds | met | physics 4 passed, 0 failed |

The planted faults passed: `test-faults` 37 passed, 0 failed with the one listed known miss, and
`test-faults-pack` 4 passed, 0 failed.

## Closure

| image, seed | clk125 | clk_sys | clk100 | clk125_r | clk_rx | hand-offs, ns | place and route, s |
|---|---|---|---|---|---|---|---|
| shipping 1 (committed) | 128.9 | 138.2 | 144.1 | 153.3 | 203.7 | 1.61 / 1.53 | 3,177 |
| shipping 2 | 136.1 | 151.3 | 143.3 | 146.2 | 190.7 | 1.72 / 1.32 | 3,378 |
| shipping 3 | 130.2 | 147.9 | 142.6 | 147.3 | 191.1 | 1.62 / 1.37 | 3,390 |
| shipping 4 | 134.5 | 147.6 | 139.2 | 153.0 | 193.6 | 1.61 / 1.56 | 3,329 |
| upgrade 1 (committed) | 135.1 | 140.4 | 143.4 | 155.4 | 189.0 | 1.80 / 1.38 | 4,590 |
| upgrade 2 | 130.1 | 139.0 | 115.4 | 159.4 | 163.8 | 1.75 / 1.36 | 5,959 |
| upgrade 3 | 134.4 | 136.4 | 128.7 | 147.4 | 165.7 | 1.74 / 1.39 | 5,105 |
| upgrade 4 | 139.0 | 142.0 | 124.0 | 151.9 | 169.5 | 1.88 / 1.60 | 5,540 |

MHz against 125 (clk100 against 100), from `flow/report.py --check` on each seed folder (20 passed,
0 failed on every seed); hand-offs are the worst clk125 -> clk100 and clk100 -> clk125 groups
against 8 ns. The smallest same-clock hold margin at zero skew is 0.735 ns on every clock of every
seed (0.735 to 0.738 ns on clk_rx), and nextpnr printed no hold violation. Every seed of both images
meets every clock.

clk125_r, which missed on shipping seed 1 at 123.9 MHz in release 1.2.1, is now 146.2 to 159.4 MHz
on all eight seeds, and no lane-select path is among the limiting paths. The limiting paths of the
committed seeds:

```
shipping 1, clk125  7.76 ns  routing 6.46 ns  receiver[7].unit.check_word -> receiver[7].unit.monitors[2].monitor.bad_count (CE)
shipping 1, clk_sys 7.24 ns  routing 5.80 ns  control.network.core.parser.position_low -> control.network.core.parser.icmp_write
upgrade 1, clk125   7.40 ns  routing 5.93 ns  receiver[7].unit.check_word -> receiver[7].unit.monitors[2].monitor.bad_count (CE)
upgrade 1, clk_sys  7.12 ns  routing 5.65 ns  event_builder.fifo.state -> event_builder.fifo.buffer (distributed RAM write data)
```

On both committed seeds clk125 is limited by right receiver 7's lane monitor, whose check word and
error counters lie in the two parts of the split receiver; shipping seed 1 meets it by 0.24 ns.

Resources (nextpnr, seed 1): shipping 58,792 LUT4, 48,317 FF, 92 EBR, 72 MULT18X18D; upgrade
63,553 LUT4, 53,393 FF, 112 EBR, 108 MULT18X18D (`doc/resources.md`).

![Placement of the shipping image, release 1.2.2 run, seed 1](2026-12-24-release122-ship-seed1.png)
![Placement of the upgrade image, release 1.2.2 run, seed 1](2026-12-24-release122-upgrade-seed1.png)

## Not checked

- The CI run alone on `d749d31` was not timed; the README's figure is that of `312ecae`.
- `make model` was not run on `d749d31`; neither Rumur model covers the lane aligner.
- The flash was not read back in this run (jump command, BOOTADDR chain); `make multiboot` checks the two
  seeds and writes the image, and the layout in `doc/multiboot.md` was read from an earlier flash. No
  board exists.
