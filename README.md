# krump-l1t

Gateware of a level-1 drift-chamber track trigger on one LFE5U-85F-8BG554 (ECP5-85, speed grade
8, CABGA554). Eight 3-pair LVDS links bring segment records from the front ends; 2D Hough finders
in four phi quadrants find axial tracks; input builders take the stereo segments of each
candidate; fixed-point networks estimate z0 and theta; the |z0| decision leaves on a 4-pair LVDS
output link exactly 1.6 us (40 slots) after the input frame of its event slot. The upgrade image
adds a track-quality classifier per quadrant on the same pins and clocks, and from release 1.1 a
13th network input (the stereo occupancy along the track) and a prescaled low-threshold bit in the
output frame. Both images pack into one multiboot flash, the shipping image as the golden fallback.

The board also carries a gigabit RGMII port with ARP, ICMP echo, a UDP register protocol (with
burst writes for the weight tables) and a UDP event stream fed by a 512-slot readout ring, a
register bridge into the slot clocks that stays answerable while the slot clock is lost, and a
recovery sequencer that retrains the links and returns to the same latency. The release 1.2 work
adds a request queue with a sequence rule per client, an event destination register, rate
counters and the operating-point figures of the physics report. Everything is
specified in [doc/specification.md](doc/specification.md) and modelled bit for bit by the Python
package in `model/krump`; the RTL is judged against the model.

## Test command

```
bash .ci/run        # installs what is missing, then runs: make test
make test           # every CI check, eight at a time, a line per check and 'N passed, N failed'
make test CI_JOBS=4 # fewer checks at a time, on a shared machine
```

`make test` runs every target that an area adds to `TEST_TARGETS` in its `mk/*.mk` file,
`CI_JOBS` (default 8) at a time, and starts the long ones first: the CI syntheses of both images,
the pin bench, the planted faults and the benches that took longest on a clean clone. Each target
writes `build/ci/<target>.log`. When a target ends, the last three lines of its log and a line
`pass <target> (N s)` or `FAIL <target> (N s)` are printed, and every five minutes the targets
still running are named. `build/ci/times.txt` lists the time of every target, longest first. A
target that cannot run, for example because a tool, a file or the make rule is missing, fails.
Targets that share build products are ordered by `TEST_AFTER` entries `target:prerequisite` in
the mk files: the target waits until its prerequisite passes and fails without running when the
prerequisite fails.

The checks are the lint of every RTL area, the model's table and vector regeneration checks, the
weight export check, pytest of the model, the threshold case's boundary check, the unit benches (the request-path bench among them), the slot-timing copy bench, the
table-load bench, the pin-constraint check, the planted faults, the control-unit bench, the pin
bench (with drifting clocks and PLL_RIGHT losing lock), the crossing check of both CI netlists
against `doc/crossings.tsv`, and the synthesis and packing of the shipping and upgrade images.

CI synthesises each image with `flow/synth.sh ... hierarchy` (`make synth-ci`,
`make synth-upgrade-ci`). The unit boundaries are kept, so every distinct module is synthesised
once, and the netlist is flattened after mapping. This takes about 40% less time than the flat
synthesis, but the netlist has about 5% more LUT4 and flip-flops because nothing is optimised
across a boundary. `make pack-ship` and `make pack-upgrade` then pack the whole image with
`nextpnr-ecp5 --pack-only` and the pins and I/O types of `constraints/krump.lpf`, and
`scripts/check_constraints.py --packed` checks the I/O cells that nextpnr packed. A port without
a pin stops nextpnr, and a wrong I/O type fails the check (planted faults 7 to 9). Place, route
and ecppack do not run in CI. They run on the flat netlist of `make synth` and
`make synth-upgrade` in `make full` (`pnr-ship`, `pnr-upgrade`) and in a release run.

The planted faults of `tests/mutations.tsv` run in `make test-faults`, and the rows checked by
the pack run in `make test-faults-pack` after the CI synthesis, whose stamped netlist their copies
reuse. `scripts/mutate.py draw` appends rows drawn with a fixed seed from a fixed operator list,
and `scripts/mutate.py run` plants each row in a copy of the tree and expects its check to fail.
Rows with the status `known-miss` are faults that their check does not catch yet. They stay in
the table and must still be missed, so that the table is updated when a check improves. Rows with
the status `equivalent` change nothing that any output shows, and rows with `does-not-build` stop
the build; neither runs, and another row was drawn for each. `draw --changed-since COMMIT` draws
only over the lines added since that commit.

Both synthesis modes elaborate the twelve quadrant units (Hough finder, scheduler and input
builder of each quadrant) in parallel Yosys processes, and the main run takes them by their
derived names, so the elaboration is the one a single run makes.

The last CI run is `HOME=$(mktemp -d) bash .ci/run` on a clean clone of commit `312ecae` on an
idle machine: 49 passed, 0 failed, 807 s wall time for the tests (13 min 29 s with the tool checks).

## Status

Nothing here has run on a board.

**Release 1.2.2 is commit `d749d31`.** It changes one unit in both images and adds no feature;
every output frame of the vectors is as at release 1.1.

| change | figure and run |
|---|---|
| the lane aligner takes the gearboxes' word flags through a register, so its lane select meets only its own registers wherever the placer puts the gearboxes | release 1.2.2 run: clk125_r 146.2 to 153.3 MHz on the four shipping seeds (release 1.2.1: 123.9 to 151.1) and 147.4 to 159.4 on the four upgrade seeds (146.2 to 159.4 on all eight); `make test-unit-link` (left, and right at three clk125_r phases, 40 runs each): 0 failed, every run aligned after as many cycles as before; in the left side's down runs a dead lane is found again 719 to 724 cycles sooner in eight runs and one cycle later in one, the right side's unchanged |

The release run is `make release TOPBENCH_JOBS=4` on a clean clone of `d749d31` into an empty
build folder (15 cores); its sign-off table, the closure table of all eight seeds and the limiting
paths are in `runs/2026-12-24-release122.md`. Every seed of both images meets every clock, the
hand-off bound and hold (shipping clk125 128.9 to 136.1 MHz, clk125_r 146.2 to 153.3; upgrade
clk125 130.1 to 139.0, clk125_r 147.4 to 159.4), so the run built the multiboot flash from seed 1
of both images (16,777,018 bytes). CI passes in it with the pin bench's ci suite at 71 passed,
0 failed plus the 15 known misses of the timing lane; the routed crossing bounds 53 passed, 0 failed
(smallest margin 2.0 ns), the I/O check 368 passed, 0 failed (CLKDIVF margin 1.157 ns on every
seed), coverage 96.4 % with every changed line reached, the planted faults 37 passed, 0 failed,
the physics bars and every unit out of context. The netlist smoke tests (603 passed, 0 failed each),
the four-state run (19 passed, 0 failed) and the full pin-bench suite (236 passed, 0 failed) pass;
the run marks all 15 sign-off items met.

Before this change, moving cells after placement was tried on release 1.2.1's placements and made
the clocks worse; `flow/repair.py` and `flow/reroute.sh` at `d749d31` repeat those trials
(`runs/2026-12-24-detour-repair.md`), and the flow does not call them.

**Release 1.2.1 is commit `bd99dfa`.** It mends five faults of release 1.2 in both images and adds
no feature; every output frame of the vectors is as at release 1.1.

| change | figure and run |
|---|---|
| the output link ends its word and holds its lanes low before every edge-clock stop (HOLD from a running board, a CLKDIVF retry, a PHASE time-out); before, HOLD cut the word at whatever bit was leaving, and at zero occupancy the cut word read as F = 0x81FF with right tags | pin bench stop window on every run: `top_link_stop_empty` and `upgrade_link_stop_empty` 1,608 passed, 0 failed (1,607 passed, 4 failed on `025b91a`); `lane_rejoin_0`, `top_pll_right_loss`, `top_reset_clk125` and `top_dr22_clock_stop` fail on `025b91a` and pass; control bench 1,510 passed, 0 failed, out_link bench 25,102 passed, 0 failed (`tb/top/README.md`, `tb/unit/README.md`) |
| the sequencer reads the CLKDIVF verdict a cycle after it first sees done, so a good bit that resolves a cycle late is not taken for the wrong phase; done and good cross in their own synchroniser (row `clkdiv-verdict`) | control bench case with good a cycle after done: before, 218 retries and PHASE never entered; after, no retry |
| a busy drop in the clk125 cycle of a DROP_BUSY read is counted after the clear | scheduler bench, reads in, before and after the drop cycle: 0 failed in all six runs (989 and 6,161 failed on `025b91a`) |
| CLKOS2 1.5 ns later, because the held slot_ref sampler's route is 0.357 ns; `make io-skew` bounds the CLKDIVF margin on every seed | margin 1.157 ns on all eight seeds of round 14 (before: -0.343 ns); the check fails on a copy with the old phase (`doc/io_budgets.md`) |
| synthesis stubs pass each quadrant unit's parameters, and the guard matches every derived name | the main run takes all 12 units from the stubs; the old builder stub fails the guard |

The release run is `make release TOPBENCH_JOBS=4` on a clean clone of `bd99dfa` into an empty
build folder (15 cores); its sign-off table is in `runs/2026-12-24-release121.md`, and its place and
route repeats closure round 14 (`runs/2026-12-24-round14.md`) seed for seed. CI passes in it with
the pin bench's ci suite at 71 passed, 0 failed plus the 15 known misses of the timing lane, the
planted faults at 37 passed, 0 failed, coverage at 96.4 %, the physics bars and every unit out of
context. The routed crossing bounds (53 passed, 0 failed) and the I/O check (368 passed, 0 failed),
which the run skips when an image misses, pass when run by hand in its build folder, and
`make model` passes there too (21 passed, 0 failed). The netlist smoke tests (603 passed, 0 failed each), the four-state run (19 passed, 0 failed) and the full pin-bench suite (236 passed, 0 failed) pass. The upgrade image meets the closure
bar (seeds 1, 2 and 4). The shipping image misses it on its committed seed, at clk125_r 123.9 MHz,
while seeds 2, 3 and 4 meet every clock, so no release 1.2.1 flash was built.

**Release 1.2 is commit `312a8c6`**, with one declaration of the event FIFO moved in `8f9ea4a`
(no logic change). It adds the event destination register (DR-19), the request queue (DR-20), the
sequence rule per source, model-checked with Rumur (DR-21), the HOLD order that keeps clk125 until
both register ports are held (DR-22) and the rate counters read from one mirror copy (DR-23), in
both images, with every output frame as at release 1.1, and the physics report's collision
efficiency, background rate and operating point. The release run is `make release
TOPBENCH_JOBS=4` on a clean clone of `312a8c6` into an empty build folder (15 cores); its sign-off
table and the figures of the release 1.2 column are in `runs/2026-12-23-release12.md`, which is
also closure round 13. It marks 10 of 15 sign-off items met. The routed crossing bounds and the
I/O skew, which the run skips when an image misses, pass when run by hand in its build folder, and
the four-state run, which Icarus refused on a flag used before its declaration, passes on
`8f9ea4a`. Two items are not met: the upgrade image's committed seed misses clk125 (118.8 MHz)
after rounds 9 to 13 while seeds 2, 3 and 4 meet every clock, so no release 1.2 flash was built.
The shipping image meets the closure bar.

**Release 1.1 is commit `768995b`.** The release run is `make release TOPBENCH_JOBS=4` on a clean
clone of `768995b` into an empty build folder (75 min on 15 cores); it marks all 15 sign-off items
met. Its sign-off table and the figures of the release 1.1 column are in
`runs/2026-12-23-release.md`, which is also closure round 8. Release 1.1 changes the upgrade image
only: a 13th network input (stereo occupancy) in every fitter and classifier and a prescaled
low-threshold bit. The shipping image keeps its release-1.0 function; its bitstream is new because
of the store-copy floorplan and two timing fixes.

**Release 1.0 is commit `e332344`**, with its release run in `runs/2026-12-22-release2.md` and
closure round 3 in `runs/2026-12-22-round3.md`; its figures are in those records. Coverage,
netlist, four-state and full-length runs run only in the release target, not in CI. `make release`
installs what its checks use first (`scripts/install_tools.sh`, shared with `.ci/run`), so it runs
on a machine without pytest.

| requirement | state (release 1.2.2) | release 1.1: figure and run (`768995b`) | release 1.2: figure and run (`312a8c6`, release run `runs/2026-12-23-release12.md` unless named) |
|---|---|---|---|
| one more stereo input (release 1.1, upgrade image) | met in simulation | `x[12] = 8m - 240`, the matching records among the 60 stereo lookups, in its own hand-off group one slot after the other inputs; 13-input fitter and classifier with layer 2's bias in cycle 17, no stage grown; `test_dr14_occupancy_not_a_function_of_the_twelve_inputs` passes; builder bench at m = 0 and 60, every m and superlayer subset | unchanged; every upgrade frame vector as at release 1.1 |
| prescaled low-threshold bit (release 1.1, upgrade image) | met in simulation | F bit 3 with Z_LOW, S_LOW and LOW_PRESCALE staged through APPLY_SLOT, two 32-bit wrapping counters and their mirrors; decision bench every prescale rule, a clk125 reset mid-count and the wrap, 0 failed; `upgrade_low_threshold` and `upgrade_low_clock_stop` pass | unchanged; `upgrade_low_threshold` and `upgrade_low_clock_stop` pass with the new request rules |
| shipping image keeps its release-1.0 function | met | every shipping vector in `tests/cases` byte for byte as at release 1.0 (`make test-vectors`, `test-top-vectors`, `test-unit-tables` regenerate and compare); shipping builder, fitter, hand-off, decision and register file proven equal to release 1.0 by Yosys `equiv_induct` (run by hand on the working tree of the change, not in CI) | every output-frame vector of both images byte for byte as at release 1.1: only the Ethernet request and expect lists of `tests/cases/top_pins` changed (`make test-vectors`, `test-top-vectors`) |
| main path at full width: 8 link receivers, timing receiver, 8 windows, 4 finders, 4 schedulers, 4 builders, 4 fitters, decision, output link | built | upgrade image: builder x[12], 13-input fitter and classifier; unit benches of both images 0 failed (`make test-unit-*` in the release run's CI, 48 of 48 targets) | unchanged apart from the rate counters of the decision and schedulers; unit benches 0 failed |
| RTL matches the model's decision bits in every slot | met in simulation in both images | release run: ci suite 49 passed, 0 failed plus the 15 strict known misses; full suite 225 passed, 0 failed; every upgrade file regenerated with the 13-input networks and bit 3, every shipping file as at release 1.0 | release run: ci suite 69 passed, 0 failed plus the 15 strict known misses of the timing lane; full suite 236 passed, 0 failed; every output-frame vector of both images as at release 1.1 |
| fixed 1.6 us pin-to-pin latency, constant from empty to saturated occupancy | met in simulation | every pin-bench run of both images at exactly 40 slots, `upgrade_low_clock_stop` back at 40 slots after the recovery | every pin-bench run of both images at exactly 40 slots, the new request, clock-stop and reset runs included |
| Ethernet: ARP, ping, register read, write and burst, bad frames dropped and counted | met in simulation | unchanged, passes in the release run; the parser's checksum-word test is a table lookup (`make test-unit-eth` 168 passed, 0 failed) | `top_eth_basic` 4,020 passed, 0 failed with the sequence rule (a request sent while another is served is now queued and answered); `make test-unit-eth` 209 passed, 0 failed; both pass in the release run |
| registers reachable while the slot clock is lost; slot registers answer "clock absent" | met in simulation, except a PLL output that stops with its input | `make test-unit-registers` 2,041 (shipping) and 2,357 (upgrade) passed, 0 failed; `upgrade_first_access` reads Z_LOW, S_LOW, LOW_PRESCALE and both counters in the first clk_sys cycle after the clk125 reset, 12,030 passed, 0 failed | HOLD keeps ECLKSYNCB and CLKDIVF until both register ports are held (DR-22): `top_dr22_clock_stop` and `upgrade_dr22_clock_stop` 5,477 passed, 0 failed (a slot-clocked read 0 to 8 cycles before the loss); `full_dr22_outage`, a STATUS read and an ARP request every 10 us through a 5 ms outage, 3,007 passed, 0 failed, answered in 1,436 to 1,460 ns (bench of `3b1afcf`, and in the release run's full suite); `make test-ctrl` 400 passed, 0 failed |
| weights loaded over the port, page switch at a named event slot under saturated traffic (DR-2) | met in simulation for both networks | `upgrade_page_switch` 14,014 passed, 0 failed; the upgrade's whole page, every fitter and classifier table in layout 1 (4,884 writes), in `upgrade_page_whole`, 64,032 passed, 0 failed; the loader reads VERSION and refuses the other image's layout | a lost burst stops the load (DR-21): `top_dr21_page_load` and `upgrade_dr21_page_load` 20,017 passed, 0 failed (a burst dropped as QUEUE_FULL, the switch refused with status 3, the burst sent again, the page equal to the model and switched at the named slot); `full_dr21_page_whole` 40,024 passed, 0 failed |
| thresholds loaded through APPLY_SLOT at a named slot, drop counters read | met in simulation in both images | `upgrade_low_threshold` 6,621 passed, 0 failed: two loads of LOW_PRESCALE, Z_LOW and S_LOW named ahead, LOW_CONDITIONS 595 and LOW_BITS 185 at both addresses; `make test-threshold-boundaries` 17 passed, 0 failed, and 11 passed, 6 failed with wrong load slots | unchanged; `top_thresholds` passes with the new request rules |
| accepted slots to the DAQ, 20 kHz, byte for byte with the model | met in simulation | release run: 22 runs at 20 kHz, 1,048 accepts, 1,048 built, none dropped; bit 3 carried in the upgrade's events (`upgrade_low_threshold`) | events go only to the writer of EVENT_DESTINATION (DR-19): `top_dr19_two_clients` and `upgrade_dr19_two_clients` 20,023 passed, 0 failed, every event at the DAQ client while a second client polls the rate counters every 2,000 slots; `top_readout_20k` passes |
| reset of each domain alone in mid-traffic (DR-9) | met in simulation | unchanged, pass in the release run; the readout takes the clk_sys reset one cycle later from its own register | `top_reset_queue_clk_sys` 14,172, `top_reset_queue_clk_rx` 8,022 and `top_reset_queue_clk125` 12,031 passed, 0 failed with requests queued in mid-traffic, and the same in the upgrade image; the clk125 case's aimed read reaches the register bus in the first clk_sys cycle after the reset (`+first_access_cycles=1`), and the first frame after each receive reset reaches the receive MAC within 3 clk_rx cycles and is stored (`+first_frame_cycles=3`); each check seen failing one step off (`tb/top/README.md`). The clk_rx miss of the earlier work was the bench's: its last request arrived before the counter read was served and was counted in RX_GOOD |
| a dead lane does not hold the board; it rejoins | met in simulation | unchanged, pass in the release run | unchanged |
| links on the left and right banks at 2.5 V, output on true-LVDS sites | met | `make check-constraints` 341 passed, 0 failed; both images packed, 441 passed, 0 failed each | unchanged; both images packed in CI |
| each unit about a third faster than its clock, out of context | met for every changed unit on seed 1 (release 1.2.2 run: link clk125 204.1 left and 231.4 right, clk125_r 221.9 MHz, aim 167) | release run: builder with x[12] 197.6 MHz, fitter with 13 inputs 148.8 and classifier 152.3 (clk100, aim 133), decision with bit 3 186.7, hand-off with the x[12] group 394.2 / 377.2, window and upgrade builder pair 182.5; the other units as at release 1.0 | 167 MHz aim, release run: Ethernet clk_sys 167.9, clk_rx 215.1 MHz; readout clk_sys 206.2, clk125 223.4; link clk125 229.7, clk125_r 209.3; decision 201.7 and 202.6 (upgrade, `make ooc` on the release 1.2 RTL before the run); every other unit as at release 1.1 (ooc-find 8 passed, ooc-engine pass) |
| drifting clocks | met in simulation | unchanged, passes in the release run | unchanged, `top_drift` passes |
| PLL_RIGHT losing lock alone in mid-traffic | met in simulation | unchanged, passes in the release run | unchanged, `top_pll_right_loss` passes |
| every clock crossing listed, synchronised and bounded | met (release 1.2.2 run: 39 and 40 passed, routed bounds 53 passed over eight seeds, smallest margin 2.0 ns) | release run: 38 and 39 passed, 0 failed (row `handoff-occupancy` for the x[12] group); routed bounds 116 of 116 rows over eight seeds, smallest margin 1.94 ns; planted fault 28 (the row's clocks swapped) caught | `check-crossings` 38 and `check-crossings-upgrade` 39 passed, 0 failed (the wider mirror's 800 and 864 receiving bits in row `mirror-words`); routed bounds `make crossings-routed` on the release run's eight seeds, run in its build folder after the run because the release skips it when pnr-upgrade fails: 52 passed, 0 failed, 116 rows, smallest margin 1.64 ns |
| timing budget of each external interface | written; the CLKDIVF margin 1.157 ns is checked on every seed (release 1.2.2 run, `make io-skew` 368 passed, 0 failed) | release run `make io-skew` 92 passed, 0 failed | `make io-skew` on seed 1 of both images of the release run, run after it as above: 92 passed, 0 failed |
| planted faults | met | release run: `make test-faults` 27 passed, 0 failed and `make test-faults-pack` 4 passed, 0 failed; rows 23 to 38 drawn over the lines of release 1.1 (prescale restart and counters, x[12] in builder, hand-off and fitter, the crossing row), 11 caught, 4 equivalent (reset values nothing reads), 1 does not build | release run: `make test-faults` 37 passed, 0 failed (row 11 a listed known miss) and `make test-faults-pack` 4 passed, 0 failed; rows 39 to 51 drawn over the lines of release 1.2: sequence rule (40, 49), queue-full count (41, 42), HOLD order (43, 44, 48), mirror clears (45), rate counters (51), request engine (47), each caught; rows 39, 46 and 50 equivalent |
| full-length rates | met in simulation | release run 35 passed, 0 failed: readout as at release 1.0 (drops begin at 160 kHz, 19 of 341); engines for 100,000 saturated slots 200,031 passed, 0 failed in each image, the upgrade with 13 inputs at one candidate per 320 ns | release run 35 passed, 0 failed: 22 readout runs at 20 kHz, none dropped; Poisson runs from 40 to 160 kHz; engines for 100,000 saturated slots 200,031 passed, 0 failed in each image |
| release checks: line coverage, netlist smoke test, four-state run | met; the four-state run after one declaration was moved | release run: line coverage 96.3 % (3,478 of 3,611), every line that release 1.1 added or changed reached; netlist smoke 603 passed, 0 failed on each image; four-state 19 passed, 0 failed | line coverage 96.5 % (3,653 of 3,786), and none of the 838 lines added or changed since release 1.1 among the 133 unreached (`scripts/coverage_changed.py --since 768995b`); netlist smoke 603 passed, 0 failed on each image; four-state failed in the run, because Icarus refused a flag of the event FIFO used before its declaration, and passes on `8f9ea4a`, which moves the declaration (19 passed, 0 failed) |
| hand-off documents | updated | updated for release 1.1: `doc/specification.md`, `doc/interface.rst`, `doc/floorplan.md`, `doc/resources.md`, `doc/clocks_resets.md`, `doc/multiboot.md` | specification 7.2, 8.1, 8.2, 8.5 to 8.7 and 9, the interface guide (sequence numbers, event destination, rates, operating point), `doc/clocks_resets.md`, `doc/resources.md` and `doc/floorplan.md` with the release 1.2 figures, `doc/multiboot.md` (no release 1.2 flash) |
| shipping image closes on the device | met at release 1.2.2: all four seeds meet every clock, committed seed 1 at clk125 128.9, clk125_r 153.3 MHz (`runs/2026-12-24-release122.md`); missed at release 1.2.1 (committed seed clk125_r 123.9 MHz) | release run (round 8), seeds 1 to 4: clk125 143.7 / 146.7 / 138.4 / 149.5, clk_sys 151.6 / 148.7 / 158.5 / 152.6, clk100 138.0-147.1, clk125_r 141.1-143.7, clk_rx 158.6-188.6; all four seeds meet every clock; hand-offs 1.33-1.64 ns; hold 0.735 ns on every clock; store copies on fixed sites of their band (`runs/2026-12-23-release.md`) | release run (round 13, the figures of round 12 on the same RTL), seeds 1 to 4: clk125 137.6 / 135.8 / 145.9 / 144.8, clk_sys 143.9 / 146.9 / 144.0 / 158.5, clk100 136.0-146.2, clk125_r 137.5-152.3, clk_rx 180.7 / 160.5 / **113.5** / 185.8; seeds 1 (committed), 2 and 4 meet every clock, seed 3 misses clk_rx on the receive FIFO's write word taken to its block RAM in row 70; hand-offs 1.35-1.74 ns; hold 0.735 ns |
| upgrade image closes with the shipping floorplan at 69 % of the multipliers | met at release 1.2.2: all four seeds meet every clock, committed seed 1 at clk125 135.1 MHz (`runs/2026-12-24-release122.md`) | release run (round 8), seeds 1 to 4: clk125 140.7 / 120.6 / 142.4 / 129.1, clk_sys 147.6 / 145.9 / 148.3 / 132.3, clk100 108.0-143.8, clk125_r 129.5-155.7, clk_rx 178.7-197.2; seeds 1 (committed), 3 and 4 meet every clock, seed 2 misses clk125 on a stereo window split between block RAM rows 22 and 70; hand-offs 1.15-1.81 ns, the x[12] group 1.15-1.35; 108 MULT18X18D (69 %), the shipping floorplan file | release run (round 13, as round 12), seeds 1 to 4: clk125 **118.8** / 138.4 / 134.9 / 129.6, clk_sys 131.3 / 127.2 / 149.2 / 139.0, clk100 120.1-140.6, clk125_r 131.6-144.9, clk_rx 152.3-197.0; seeds 2, 3 and 4 meet every clock, the committed seed 1 misses clk125 on one register of builder 1 placed 36 columns from its unit (8.42 ns); 108 MULT18X18D, the shipping floorplan file with the window-row rule (`runs/2026-12-23-round9.md` to `round12.md`) |
| both images in one multiboot flash | built at releases 1.1 and 1.2.2 (release 1.2.2 run, 16,777,018 bytes from seed 1 of both images) | release run `make multiboot` from seed 1 of both images, each meeting every clock, without routing any seed again: upgrade 2,185,023 bytes at 0, shipping 2,138,663 at 4 MB and 8 MB | not built: the release run's `make multiboot` did not run, because the upgrade image's committed seed misses clk125 |
| resources | reported | release run: shipping 57,204 LUT4, 46,640 FF, 91 EBR, 72 MULT18X18D; upgrade 62,087, 51,751, 111, 108 (`doc/resources.md`) | release run netlists (as round 12): shipping 58,698 LUT4, 48,226 FF, 92 EBR, 72 MULT18X18D; upgrade 63,660, 53,302, 112, 108 (`doc/resources.md`); the Ethernet unit takes one more block RAM for the request queue |
| physics: upgrade keeps at least 97 % of the vertex tracks shipping accepts | met | 98.3 % with the 13-input networks against the release-1.0 shipping image (release run `make physics`) | 98.3 % at reset values, unchanged (release run `make physics`); at FIND_THRESHOLD 4 with S_CUT 97, chosen on the tuning seeds, 98.6 % against the shipping image at threshold 4 (`runs/physics/figures.md`) |
| physics: upgrade rejects at least 40 % of the fakes shipping passes | met | 45.3 % (same run); S_CUT 89 | 45.3 % at reset values, unchanged (same run); at FIND_THRESHOLD 4 with S_CUT 97, 50.4 % (41.0 % with the reset S_CUT 89) |
| shipping figures | reported | unchanged: the shipping networks are those of release 1.0 | collision efficiency 65.8 % (75.1 % for isolated collisions), F bit 0 on background alone 3,720 kHz (14.9 % of slots) at nominal occupancy and reset values; the upgrade image 65.0 % and 1,668 kHz; both images at five occupancies and FIND_THRESHOLD 3 and 4 in `runs/physics/figures.md` and the interface guide's operating point (same run) |
| design-review findings | see `doc/design_review.rst` | DR-14 to DR-18 of the review of the change each have their test, all pass | DR-19 to DR-23 and the minor finding of the release 1.2 review each have their test, all pass; the Rumur model of the request protocol, `make model` 21 passed, 0 failed in 150 s (on `c98878d`, outside the release run) |
| CI within 20 minutes | met | release run's CI 48 of 48; `HOME=$(mktemp -d) bash .ci/run` on a clean clone of `22239aa`, idle machine: 48 passed, 0 failed in 536 s of test wall time | `HOME=$(mktemp -d) bash .ci/run` on a clean clone of `312ecae`, idle machine: 49 passed, 0 failed in 807 s of test wall time (13 min 29 s with the tool checks); in the release run the ci suite of the pin bench, the long pole, took 1,279 s under the release's load; not timed alone on `312a8c6` |
| events to a destination that only EVENT_DESTINATION sets (release 1.2, DR-19) | met in simulation | | the request-path bench (`make test-unit-eth-request`, 3,370 passed, 0 failed, 18 planted reference faults caught) and `top_dr19_two_clients` in both images; EVENT_DESTINATION and its three address words read back |
| request queue, ARP and echo answered within their bounds while requests wait (release 1.2, DR-20) | met in simulation | | four slots of 256 words, QUEUE_FULL and a UDP_BAD for malformed requests only; `top_dr20_arp_echo` and `upgrade_dr20_arp_echo` 20,022 passed, 0 failed (three 120-entry reads, a 1,472-byte ping and an ARP request at 20 kHz of events, answered in order and within the bounds of specification 8.7) |
| sequence rule per source, model-checked before the RTL (release 1.2, DR-21) | met in simulation | | `make model` (outside CI): 14 request variants and the 7 register-crossing variants as expected, 21 passed, 0 failed in 139 s; every counterexample a pin-bench case (`top_dr21_counterexamples`, 4,035 passed, 0 failed); `top_dr21_sources` 6,625 passed, 0 failed (a repeated DROP_BUSY read loses no count, an older repeat refused, seq 0 restarts, a fifth source evicts the one executed longest ago) |
| service time bounded per access kind (release 1.2) | met in simulation | | bounds in specification 8.7; `top_service_20k` 20,061 and `top_service_120k` 20,100 passed, 0 failed, every access kind within its bound at 20 kHz and 120 kHz of accepts; the earlier slow case came from a 100 kHz development case with a ping, not from a slow access |
| rate counters, read from one mirror copy, a clear told from a wrap (release 1.2, DR-23) | met in simulation | | RUN_SLOTS, BITS_0..2, ADMITTED_0..3 and COUNTER_CLEARS in a 25-word (27) mirror frozen during a request; `top_dr23_rates` and `upgrade_dr23_rates` 10,814 passed, 0 failed (a forced recovery between two reads, the clear seen, the rates equal to the model's counts) |
| collision efficiency and background rate at five occupancies, operating point (release 1.2) | reported | | `make physics` (3 min 22 s on 6 processes, test seeds; choices on the tuning seeds): the table in `runs/physics/figures.md` and the interface guide's operating point |
| release 1.2 run | made |  | `make release TOPBENCH_JOBS=4` on a clean clone of `312a8c6`: 10 of 15 sign-off items met in the run, two more (routed crossings, I/O skew) met when run by hand in its build folder, the four-state run met on `8f9ea4a`; the upgrade closure and the multiboot flash are not met (`runs/2026-12-23-release12.md`) |
| release 1.2.1 run | made |  | `make release TOPBENCH_JOBS=4` on a clean clone of `bd99dfa`: the sign-off table of `runs/2026-12-24-release121.md`; not met are the shipping closure and, because of it, the multiboot flash |
| release 1.2.2 run | made |  | `make release TOPBENCH_JOBS=4` on a clean clone of `d749d31`: the sign-off table of `runs/2026-12-24-release122.md`, all 15 items met, the multiboot flash built |

## Layout

| path | contents |
|---|---|
| `doc/specification.md` | formats, algorithms, cycle table, clocks, crossings, registers, protocols, readout |
| `doc/interface.rst` | what is seen at the pins and registers |
| `doc/design_review.rst` | design-review findings, their tests and results |
| `doc/pins.md`, `constraints/krump.lpf` | pin plan, generated by `scripts/pins.py` from the device database |
| `doc/resources.md` | resources per unit against the customer's estimates, clocks and sites |
| `doc/floorplan.md` | what the floorplan fixes, what it leaves to the placer and how the classifiers fit |
| `doc/clocks_resets.md` | clock networks and sites, phase relations, every reset with its synchroniser and release order |
| `doc/io_budgets.md` | timing budget of each external interface, assumed figures marked; routed I/O delays (`make io-skew`) |
| `doc/multiboot.md` | flash layout and the golden fallback |
| `doc/crossings.tsv` | the crossing list that `flow/crossings.py` checks the netlists against |
| `model/krump` | generator, frames, bit-exact model, networks, training, export, physics, readout events |
| `model/tests` | pytest of the model |
| `rtl/` | link, find, build, fit, cdc, decide, ctrl (sequencer, register bridge, control plane), eth, readout, top, prims (thin primitive wrappers), gen (generated tables and memory images) |
| `sim/prims` | behavioural models of the ECP5 primitives for the benches |
| `tb/unit`, `tb/top` | unit benches and the top-level pin bench with its RGMII PHY model |
| `tests/cases` | vectors written by the model and by `tb/top/top_vectors.py`; `tests/mutations.tsv` the planted faults |
| `formal/` | Rumur models of the register crossing and of the request protocol (`make model`, outside CI) |
| `flow/`, `runs/` | synthesis and place-and-route scripts; run records with report excerpts and placement pictures |

## Known issues

| issue | reason and best figure |
|---|---|
| the shipping F bit 0 fires on background alone | at nominal occupancy and FIND_THRESHOLD 3 it is set in 14.9 % of the slots of background alone (3.72 MHz, model, test seeds), and the upgrade with S_CUT 89 in 6.7 % (1.67 MHz). FIND_THRESHOLD 4 brings the shipping rate to 303 kHz and raises the collision efficiency from 65.8 % to 75.7 % (`runs/physics/figures.md`, the interface guide's operating point) |
| a slot-clocked access stays pending while a PLL output that stops with its input is stopped | the HOLD time-out of 64 cycles lets the recovery go on, and the access is answered when the clock returns; the requests queued behind it wait, ARP and echo are still answered; in `full_dr22_pll_stop` the pending access is answered 9.35 us after it was sent, for a 6 us stop (interface guide) |
| the protocol's guarantees rest on the host rules | a host that sends more after seq 0 before it is answered, or restarts with seq 0 while its old requests can still be queued, can have a request executed twice or take another request's reply (Rumur variants `host-pipelines-seq0` and `host-restarts-undrained`, specification 8.2 and 8.6); the board cannot tell a copy of an old request from a new one |
| the request-protocol model is small | two sources, a queue of one or two, a table of one or two, three seqs per host and one restart; three sources only with a queue of one; no reordering, no seq wrap and no `reset_sys` (specification 8.6) |
| planted fault 11 is a known miss | its line, the queue write flag, was rewritten; the fault now writes into a held queue slot only while the queue is full, which its check, the Ethernet unit bench, never reaches (the request-path bench fills the queue, but the row's check is fixed) |
| the release 1.2 run found a declaration after its use | Icarus refused the four-state build of `312a8c6`, because the event FIFO used `stage2_number` before declaring it (Verilator and Yosys took it); `8f9ea4a` moves the declaration and `make fourstate` passes (19 passed, 0 failed). CI does not elaborate the RTL with Icarus, so only the release's four-state run sees such an error. Place and route was not rerun on `8f9ea4a`, whose netlist the change does not alter |
| a unit's logic can still be placed in two distant parts | a right receiver is placed with its gearboxes beside its clock crossing and its aligner beside its pins, 40 to 60 columns apart. The aligner's register of the word flags removed its paths across the gap, but the lane monitor's check word and error counters still lie on both sides and limit clk125 on both committed seeds (shipping seed 1 7.76 ns, 0.24 ns of margin; release 1.2.2 run). The Ethernet's block RAMs are left to the shared rows 70 and 82, far from the receive FIFO's output register (upgrade seed 3 missed clk_sys at 121.2 MHz in release 1.2.1; every seed meets it in release 1.2.2). Moving cells after placement, tried by three rules on release 1.2.1's placements, lowered the clocks (`runs/2026-12-24-detour-repair.md`); `flow/repair.py` and `flow/reroute.sh` at `d749d31` repeat those trials and the flow does not call them |
| the architecture's LUT and flip-flop bands are not held | regions over flip-flops stall nextpnr's static legaliser on the complete tree (an ECP5 tile takes flip-flops of one clock only; `runs/2026-12-21-floorplan-stall.md`), so the floorplan fixes the sites that the architecture decides (engine multipliers and block RAMs in their bands and rows, hand-offs, slot_ref sampler) and keeps the classifiers' block RAM share free, and leaves LUTs and flip-flops to the placer (`doc/floorplan.md`) |
| the multiboot flash has not booted | no board exists here; the layout was read back from the packed image (`doc/multiboot.md`) |
| the output link's quiet flag is raised two clk125 cycles before its last bit has left the ODDRX2F cells | the sequencer stops the clocks at least five clk_sys cycles after the flag is set, which covers a clk125 down to about half its rate; in control-bench variants 62.5 and 83 MHz cut no word and 41.7 MHz cut 8 (`tb/unit/README.md`). A clk125 that stops with the slot clock before the word ends still leaves a cut word, which the pin bench's stop window exempts only in `full_dr22_pll_stop` |
| the pin bench's stop window cannot see every cut | a cut in the trailing zeros of a word is the whole word at the pins; netlist and stand-in builds open the window only at clock stops and listed recoveries, because they show no sequencer state; the retry count of the CLKDIVF check is not compared with the phases the bench's model drew, so the verdict read a cycle after done is checked in the control bench only (`tb/top/README.md`) |
| an unaligned address outside 0x0000..0x00FF is taken as its aligned word | only the clk_sys registers refuse an address whose bits 1..0 are not 0; the slot-clocked range and the table windows ignore bits 1..0 (0x0102 reads FIND_THRESHOLD), as specification 8.1 states |
| one loop variable drives registers in several always blocks of the source table | `eth_source_table` shares `integer i` between its clocked blocks, so the flat Yosys run warns of conflicting drivers on the registers it infers for `i`; nothing reads them and they are removed, and the netlist smoke tests pass; not changed |
| hold is checked only at zero clock skew | nextpnr-ecp5 0.11 reports a hold violation only when it finds one and models no clock skew; `flow/report.py` gives the smallest same-clock margin from the report's minimum net delays (0.735 ns on every clock of every seed of the release 1.2.2 run, 0.735 to 0.738 ns on clk_rx) |
| the timing lane has a one-slot receive window (61 to 100.5 ns after the slot edge in the pin bench) | no tag in the timing payload can widen it, because a timing lane one slot later shows the board the same words one edge later and the slot clock carries no number (specification 3.2, review case T-5); the timing source's output delay must put the arrival in the window. The sweep runs outside the window are strict known misses |
| some threshold and counter checks at the pins are weak | S_CUT taken a slot early or late changes only one upgrade frame of the threshold case; the late and no-t0 drop counters are 0 in the threshold case's traffic, so their reads check 0 only (`tb/top/README.md`) |
| 133 RTL lines are not reached by the pin bench | fault and saturation paths (recovery time-outs and retries, clk100 phase errors, a request meeting a unit reset in the register bridge, receive FIFO overflow, counters at saturation, the classifier's score clamps, a link with all lanes down) and constant functions evaluated at elaboration; none of them was added by release 1.1; counted by file in `runs/2026-12-23-release.md`, described in `runs/2026-12-22-release2.md`. Some are reached by unit benches, whose coverage is not measured |
| the upgrade fitter is not trained from scratch | trained from random weights, the 13-input fitter disagreed with the shipping fitter's z0 cut on 2.6 % of the shipped vertex candidates, so no S_CUT met the 98.5 % keep rule and bar (b) fell to 4.8 %; the committed upgrade fitter starts from the release-1.0 fitter with zero weights on x[12] (specification, section 9). The 13-input classifier alone rejects 50 % of the shipped fakes at that keep; the fitters' remaining 0.3 % disagreement costs most of that gain (45.3 % against 45.8 % at release 1.0) |
| the first-access aims are tuned to the request path | the request reaches the register bus on a grid of a few cycles, and the lead that lands it in the first clk_sys cycle after the clk125 reset moves with every change of the request path: `upgrade_first_access` uses 1,776 ns and `reset_queue_clk125` 1,384 ns (its four-entry read is 24 bytes shorter), both tuned to their stimulus seeds and checked with `+first_access_cycles=1`. The DR-22 clock-stop runs land their read 0 to 8 cycles before HOLD except 6 cycles, because the access moves by 1 or 2 cycles per 8 ns step (`tb/top/README.md`) |
| four planted faults are equivalent | rows 26, 29, 30 and 34 change reset values that nothing reads (the x[12] hand-off registers, the prescale compare register and the shipping image's constant counter output); they stay listed with the status `equivalent`, and a row was drawn for each |
| the shipping vectors of mixed files keep release-1.0 content that no image uses now | `tests/cases/unit/network.hex` and `tests/cases/unit/tables/` still carry the 12-input classifier's scores and writes, kept byte for byte; the shipping runs check the fitter only |
| which CLKDIVF phase is selected, and the direction of CLKOS2's 1.5 ns fine phase, rest on the EHXPLLL phase convention, unconfirmed here | under the other static-phase convention the output moves 4 ns early, the same after every recovery (specification 6.2); the fine phase is taken to delay slot_ref, as the coarse phase does. The CLKDIVF margin of 1.157 ns rests on the assumed clk125 insertion of 2.0 +- 0.5 ns (`doc/io_budgets.md`) |
| 8 % of clean single tracks get a second selection | the hold spreads one cell per slot; the second is dropped as busy and counted (pytest strict xfail) |
| the event slot follows the fastest axial drift time | 8 of 120 two-track collisions miss the two-track bit at W_MULT 3 (pytest strict xfail) |
| shipping vertex-track efficiency 42 % at nominal occupancy | 64 % of the finder's selections are fakes and block the engines for 8 event slots; 94.6 % of the vertex tracks that reach an engine pass |
| units above the customer's estimates | Hough finders 17,190 LUT4 for four against 13,200, schedulers and builders 7,252 against 4,800, link receivers 8,610 against 7,200, Ethernet, registers and clock monitor 6,449 against 3,000 (shipping image of closure round 11, `doc/resources.md`); release 1.2 adds about 650 LUT4 to the Ethernet unit for the queue and the source table |
| the register bridge case B-1 runs only with a unit clock near three times clk_sys | the bench has no model of synchroniser resolution time, which is what makes the race reachable at 125 MHz (specification 8.4) |
| a rejoin and a link that never groups each cost a full recovery | a down lane that shows training again, and a link still ungrouped T_TRAIN after the marks, start one recovery from HOLD (specification 7.2); a lane that aligns and fails in every attempt repeats it about every T_STABLE + 2 T_TRAIN |
| the Ethernet timing budget rests on assumed PHY and I/O figures | margins 0.10 ns on transmit and 0.415 / 0.523 ns (setup / hold) on receive, with the PHY figures and the clock insertion assumed (specification 8.2, `doc/io_budgets.md`); no data sheet was available here |
| the service-time bound assumes at most one ARP and one echo request while a reply waits | ARP and echo replies go first and are never interrupted, so a host that floods ARP requests can hold a register reply longer than specification 8.7 states (read from the RTL, not run); the earlier slow case (100 to 450 slots per slot-clocked entry) came from a 100 kHz development case with a ping and is explained there |
| some faults are seen only at the top level or from one stimulus seed | a lane-down input tied to 0 at the receiver's instance in `krump_top` is invisible to the unit link benches and seen only by the pin bench's `lane_*` runs (not planted); the finder bench's boundary slots come from one fixed seed, and its floor of 20 column-1 and column-31 edge cases fails rather than passes if a model change lowers them; `tb/unit/README.md` gives the builder's inputs in phases 1..4 of e+21 where specification 4.5 says 2..4, not checked |
| some unit-bench checks are indirect | the fitter and classifier benches check DR-1 on the weight blocks' read addresses, not on each multiplier's operand register; the decision bench's wrap case writes the counters through their internal names; the register bench drives the low-threshold counters from stand-in values, so the path from the decision to the registers is checked only at the pins (`upgrade_low_threshold`) |
| the Ethernet PHY and several device figures are assumed | the DELAYF tap size, the PLL input jitter and the configuration clock are not taken from a data sheet (`doc/io_budgets.md`, `doc/multiboot.md`) |
