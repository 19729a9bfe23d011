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
recovery sequencer that retrains the links and returns to the same latency. Everything is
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
weight export check, pytest of the model, the threshold case's boundary check, the unit benches, the slot-timing copy bench, the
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

The last CI run is `HOME=$(mktemp -d) bash .ci/run` on a clean clone of commit `22239aa` on an
idle machine: 48 passed, 0 failed, 536 s wall time for the tests (8 min 56 s with the tool checks).

## Status

Nothing here has run on a board.

**Release 1.1 is commit `768995b`.** The release run is `make release TOPBENCH_JOBS=4` on a clean
clone of `768995b` into an empty build folder (75 min on 15 cores); it marks all 15 sign-off items
met. Its sign-off table and the figures of the release 1.1 column are in
`runs/2026-12-23-release.md`, which is also closure round 8. Release 1.1 changes the upgrade image
only: a 13th network input (stereo occupancy) in every fitter and classifier and a prescaled
low-threshold bit. The shipping image keeps its release-1.0 function; its bitstream is new because
of the store-copy floorplan and two timing fixes. The commits after `768995b` change documents and
run records only.

**Release 1.0 is commit `e332344`**, with its release run in `runs/2026-12-22-release2.md` and
closure round 3 in `runs/2026-12-22-round3.md`. Coverage, netlist, four-state and full-length runs
run only in the release target, not in CI.

| requirement | state (release 1.1) | release 1.0: figure and run (`e332344`) | release 1.1: figure and run (`768995b`) |
|---|---|---|---|
| one more stereo input (release 1.1, upgrade image) | met in simulation | | `x[12] = 8m - 240`, the matching records among the 60 stereo lookups, in its own hand-off group one slot after the other inputs; 13-input fitter and classifier with layer 2's bias in cycle 17, no stage grown; `test_dr14_occupancy_not_a_function_of_the_twelve_inputs` passes; builder bench at m = 0 and 60, every m and superlayer subset |
| prescaled low-threshold bit (release 1.1, upgrade image) | met in simulation | | F bit 3 with Z_LOW, S_LOW and LOW_PRESCALE staged through APPLY_SLOT, two 32-bit wrapping counters and their mirrors; decision bench every prescale rule, a clk125 reset mid-count and the wrap, 0 failed; `upgrade_low_threshold` and `upgrade_low_clock_stop` pass |
| shipping image keeps its release-1.0 function | met | | every shipping vector in `tests/cases` byte for byte as at release 1.0 (`make test-vectors`, `test-top-vectors`, `test-unit-tables` regenerate and compare); shipping builder, fitter, hand-off, decision and register file proven equal to release 1.0 by Yosys `equiv_induct` (run by hand on the working tree of the change, not in CI) |
| main path at full width: 8 link receivers, timing receiver, 8 windows, 4 finders, 4 schedulers, 4 builders, 4 fitters, decision, output link | built | every unit has a bit-exact unit bench against the model (`make test-unit-*`, about 5 million checks, 0 failed) | upgrade image: builder x[12], 13-input fitter and classifier; unit benches of both images 0 failed (`make test-unit-*` in the release run's CI, 48 of 48 targets) |
| RTL matches the model's decision bits in every slot | met in simulation in both images | release run: pin bench ci suite (`make test-topbench`) 45 passed, 0 failed, plus 15 timing-lane runs outside the window as strict known misses; `top_empty`, `top_nominal`, `top_saturated` 10,000 slots each, every frame equal to the model; each of the 45 slot-timing copies equal to the master in every cycle; full suite (`make topbench-full`, both images) 224 passed, 0 failed, including the DR-10 sweep at 0 and 8 ns hand-off delay, the upgrade runs, `dr11_restarts` and `page_switch_whole` | release run: ci suite 49 passed, 0 failed plus the 15 strict known misses; full suite 225 passed, 0 failed; every upgrade file regenerated with the 13-input networks and bit 3, every shipping file as at release 1.0 |
| fixed 1.6 us pin-to-pin latency, constant from empty to saturated occupancy | met in simulation | the first bit of every frame leaves 0 ps after the slot edge of `e + 40` in every pin-bench run (0 to 3 ps in `top_eth_ppm_apart`), including clock stops, a 0.4 us gap, both CLKDIVF phases, clk100 at nine phases with jitter, an 8 ns hand-off delay and dead lanes | every pin-bench run of both images at exactly 40 slots, `upgrade_low_clock_stop` back at 40 slots after the recovery |
| Ethernet: ARP, ping, register read, write and burst, bad frames dropped and counted | met in simulation | release run: `top_eth_basic` 4,018 passed, 0 failed (a bad FCS, RX_ER, a bad preamble byte, a runt, another MAC and malformed requests; every counter read back); `top_address_change` 4,013 passed, 0 failed (IP_ADDRESS and MAC address written: the write's reply and every later frame from the new address, frames to the old one counted in RX_OTHER); `make test-unit-eth` 168 passed, 0 failed; `top_eth_ppm_apart`, and the full suite's `ppm_plus`, `ppm_minus` and RGMII skew runs 1,018 passed, 0 failed each | unchanged, passes in the release run; the parser's checksum-word test is a table lookup (`make test-unit-eth` 168 passed, 0 failed) |
| registers reachable while the slot clock is lost; slot registers answer "clock absent" | met in simulation | release run: `top_eth_clock_stop` 6,418 passed, 0 failed; `make test-unit-bridge` 43,655 passed, 0 failed, with the four Rumur counterexamples and the DR-8 sweep as cases, each shown failing on a copy without its rule; `make test-unit-registers` 1,998 passed, 0 failed (shipping) and 2,231 (upgrade), with a table write at every cycle across the page-switch guard | `make test-unit-registers` 2,041 (shipping) and 2,357 (upgrade) passed, 0 failed; `upgrade_first_access` reads Z_LOW, S_LOW, LOW_PRESCALE and both counters in the first clk_sys cycle after the clk125 reset, 12,030 passed, 0 failed |
| weights loaded over the port, page switch at a named event slot under saturated traffic (DR-2) | met in simulation for both networks | release run: `top_page_switch` 20,013 passed, 0 failed (1,020 fitter writes); the fitter's whole page (2,592 writes in 14 bursts) in `page_switch_whole`, 40,020 passed, 0 failed; a write to the page in use is refused, and the guard after a page-switch answer holds to the cycle (`make test-unit-registers`) | `upgrade_page_switch` 14,014 passed, 0 failed; the upgrade's whole page, every fitter and classifier table in layout 1 (4,884 writes), in `upgrade_page_whole`, 64,032 passed, 0 failed; the loader reads VERSION and refuses the other image's layout |
| thresholds loaded through APPLY_SLOT at a named slot, drop counters read | met in simulation in both images | release run: `top_thresholds` and `upgrade_thresholds` 20,835 passed, 0 failed each: two loads of all five thresholds under saturated traffic, the second named twice, accepts at the load slots, every frame and event equal to the model, which takes each register at its unit's slot (specification 8.1); DROPS, DROPS_NO_T0, DROP_BUSY (cleared by its read) and DROP_LATE read back. `make test-threshold-boundaries` (CI) 11 passed, 0 failed: each register taken one slot early or late would change a frame or an event of the case | `upgrade_low_threshold` 6,621 passed, 0 failed: two loads of LOW_PRESCALE, Z_LOW and S_LOW named ahead, LOW_CONDITIONS 595 and LOW_BITS 185 at both addresses; `make test-threshold-boundaries` 17 passed, 0 failed, and 11 passed, 6 failed with wrong load slots |
| accepted slots to the DAQ, 20 kHz, byte for byte with the model | met in simulation | release run: `top_readout_20k` 20,015, `top_readout_burst` 20,027, `top_readout_loss` 12,032 passed, 0 failed; `readout_sustained` 20,051 passed, 0 failed (full suite); `make test-unit-readout` and `make test-unit-readout-sweep` pass | release run: 22 runs at 20 kHz, 1,048 accepts, 1,048 built, none dropped; bit 3 carried in the upgrade's events (`upgrade_low_threshold`) |
| reset of each domain alone in mid-traffic (DR-9) | met in simulation for clk125, clk_sys and clk_rx | `top_reset_clk125` 12,026, `top_reset_clk_sys` 12,023, `top_reset_clk_rx` 8,018 passed, 0 failed; clk125_r and clk100 are reset only with clk125 (specification 7.3) | unchanged, pass in the release run; the readout takes the clk_sys reset one cycle later from its own register |
| a dead lane does not hold the board; it rejoins | met in simulation | `lane_down_stuck_low_4`, `lane_down_random_14`, `lane_down_stuck_high_21` 4,003 passed, 0 failed each against the model with that lane removed; `lane_rejoin_0` 8,003 passed, 0 failed; `make test-unit-train-timeout` 10 passed, 0 failed | unchanged, pass in the release run |
| links on the left and right banks at 2.5 V, output on true-LVDS sites | met | `doc/pins.md`, `make check-constraints` 341 passed, 0 failed; CI packs both images with the LPF applied and checks the packed I/O cells (441 passed, 0 failed each) | `make check-constraints` 341 passed, 0 failed; both images packed, 441 passed, 0 failed each |
| each unit about a third faster than its clock, out of context | met for every unit and pair on seed 1 | release run, 167 MHz aim for clk125, clk125_r, clk_rx and clk_sys, 133 for clk100: finder 189.4 and 183.1 MHz, window 174.2 (SL6) and 192.6 (SL7), scheduler 202.9, window and builder pair 194.6, finder and scheduler pair 189.5, builder 195.1 and 183.2, decision 238.3 and 191.6 (upgrade), link receiver 177.0 and 190.3, right-side receiver 229.7 and 209.3 (clk125_r), readout 225.9 (clk125) and 197.6 (clk_sys), Ethernet 181.2 (clk_rx) and 187.1 (clk_sys), fitter 147.3 and classifier 158.0 (clk100) | release run: builder with x[12] 197.6 MHz, fitter with 13 inputs 148.8 and classifier 152.3 (clk100, aim 133), decision with bit 3 186.7, hand-off with the x[12] group 394.2 / 377.2, window and upgrade builder pair 182.5; the other units as at release 1.0 |
| drifting clocks | met in simulation | release run: `top_drift`: the slot clock drifts across +-100 ppm mid-traffic with the PHY clock and the oscillator drifting against it, 6,022 passed, 0 failed, first bit -8 to 8 ps from the slot edge of e + 40 (within the 100 ps tolerance); the PLL model follows its input with a 1 us time constant (specification 6.1) | unchanged, passes in the release run |
| PLL_RIGHT losing lock alone in mid-traffic | met in simulation | release run: `top_pll_right_loss` 12,027 passed, 0 failed, and `pll_right_loss_long` of the full suite 12,027 passed, 0 failed; recovery and latency back at 40 slots | unchanged, passes in the release run |
| every clock crossing listed, synchronised and bounded | met | release run: `make check-crossings` and `check-crossings-upgrade` 38 passed, 0 failed each on both CI netlists; `test-crossings-cases` 16 planted small designs; planted fault 20 (one synchroniser stage removed) caught; routed bounds (`make crossings-routed`) on all eight seeds, 112 of 112 crossing rows pass, smallest margin 1.94 ns (register-bridge request bus, bound from specification 6.3) | release run: 38 and 39 passed, 0 failed (row `handoff-occupancy` for the x[12] group); routed bounds 116 of 116 rows over eight seeds, smallest margin 1.94 ns; planted fault 28 (the row's clocks swapped) caught |
| timing budget of each external interface | written | `doc/io_budgets.md`, assumed figures marked; release run `make io-skew` on seed 1 of both images: 40 lanes read, output-link lane spread 0.006 ns at the pins (2.030 to 2.036 ns); RGMII receive delay 36 taps, setup margin 0.415 ns | release run `make io-skew` 92 passed, 0 failed |
| planted faults | 31 active rows caught, none missed | release run: `make test-faults` 17 passed, 0 failed and `make test-faults-pack` 3 passed, 0 failed; rows 19 (page-switch guard), 21 and 22 (finder column-1 hold) are caught since the register and finder benches were extended; rows 2 and 5 do not build and stay listed | release run: `make test-faults` 27 passed, 0 failed and `make test-faults-pack` 4 passed, 0 failed; rows 23 to 38 drawn over the lines of release 1.1 (prescale restart and counters, x[12] in builder, hand-off and fitter, the crossing row), 11 caught, 4 equivalent (reset values nothing reads), 1 does not build |
| full-length rates | met in simulation | release run `make topbench-release` 34 passed, 0 failed: 20 kHz Poisson over 22 runs of 60,000 slots, 1,048 accepts, 1,048 events of 816 bytes equal to the model, none dropped; drops begin between 140 and 160 kHz (19 of 341 at 160 kHz), where the Ethernet drain of one event per 176.4 slots (about 141.7 kHz) limits; at the shortest spacing (one slot) 25 of 1,000 accepts are built and 975 dropped and counted; every engine under saturated occupancy for 100,000 slots takes one candidate per 320 ns at most, 200,031 passed, 0 failed, with selections, admissions and drops per quadrant equal to the model's | release run 35 passed, 0 failed: readout as at release 1.0 (drops begin at 160 kHz, 19 of 341); engines for 100,000 saturated slots 200,031 passed, 0 failed in each image, the upgrade with 13 inputs at one candidate per 320 ns |
| release checks: line coverage, netlist smoke test, four-state run | met | release run: line coverage of `rtl/` 96.2 % (3,382 of 3,516 lines) by the pin bench (ci suite on the shipping build and the full suite's upgrade runs, `make coverage`; uncovered lines listed by file in the run record); netlist smoke test 603 passed, 0 failed on each image's flat netlist; four-state run (`make fourstate`) 19 passed, 0 failed | release run: line coverage 96.3 % (3,478 of 3,611), every line that release 1.1 added or changed reached; netlist smoke 603 passed, 0 failed on each image; four-state 19 passed, 0 failed |
| hand-off documents | written | `doc/pins.md`, `doc/clocks_resets.md`, `doc/floorplan.md`, `doc/interface.rst`, `doc/multiboot.md` | updated for release 1.1: `doc/specification.md`, `doc/interface.rst`, `doc/floorplan.md`, `doc/resources.md`, `doc/clocks_resets.md`, `doc/multiboot.md` |
| shipping image closes on the device | met | release run, strict runs of seeds 1 to 4: clk125 130.9 / 130.7 / 132.5 / 104.8 MHz of 125, clk_sys 153.3 / 142.7 / 143.5 / 149.4, clk100 137.3-142.7, clk125_r 144.1-164.5, clk_rx 179.1-182.7; seeds 1 (committed), 2 and 3 meet every clock, seed 4 misses clk125 on a store read path; hand-offs 1.33-1.84 ns against 8 ns; smallest hold margin 0.735 ns at zero skew on every clock (`runs/2026-12-22-round3.md`, picture `runs/2026-12-22-round3-ship-seed1.png`) | release run (round 8), seeds 1 to 4: clk125 143.7 / 146.7 / 138.4 / 149.5, clk_sys 151.6 / 148.7 / 158.5 / 152.6, clk100 138.0-147.1, clk125_r 141.1-143.7, clk_rx 158.6-188.6; all four seeds meet every clock; hand-offs 1.33-1.64 ns; hold 0.735 ns on every clock; store copies on fixed sites of their band (`runs/2026-12-23-release.md`) |
| upgrade image closes with the shipping floorplan at 69 % of the multipliers | met | release run, strict runs of seeds 1 to 4 with the shipping floorplan: clk125 132.8 / 137.2 / 122.2 / 131.6, clk_sys 143.0 / 138.9 / 137.5 / 143.8, clk100 126.6-141.6, clk125_r 150.1-166.8, clk_rx 186.0-197.6; seeds 1 (committed), 2 and 4 meet every clock, seed 3 misses clk125 on a store read path; hand-offs 1.37-2.17 ns; 108 MULT18X18D (69 %) (same record, picture `runs/2026-12-22-round3-upgrade-seed1.png`) | release run (round 8), seeds 1 to 4: clk125 140.7 / 120.6 / 142.4 / 129.1, clk_sys 147.6 / 145.9 / 148.3 / 132.3, clk100 108.0-143.8, clk125_r 129.5-155.7, clk_rx 178.7-197.2; seeds 1 (committed), 3 and 4 meet every clock, seed 2 misses clk125 on a stereo window split between block RAM rows 22 and 70; hand-offs 1.15-1.81 ns, the x[12] group 1.15-1.35; 108 MULT18X18D (69 %), the shipping floorplan file |
| both images in one multiboot flash | built from two closed images, never booted | release run `make multiboot` on seed 1 of both images, each meeting every clock: upgrade image (2,185,023 bytes) at 0, shipping image (2,138,663 bytes) at 4 MB and again at 8 MB, 16 MB flash (`doc/multiboot.md`) | release run `make multiboot` from seed 1 of both images, each meeting every clock, without routing any seed again: upgrade 2,185,023 bytes at 0, shipping 2,138,663 at 4 MB and 8 MB |
| resources | reported | release run, after packing: shipping 57,240 LUT4, 46,639 FF, 91 EBR, 72 MULT18X18D; upgrade 61,467, 51,263, 111, 108 (customer 49,000, 110, 72 and 55,400, 126, 108); per unit in `doc/resources.md` | release run: shipping 57,204 LUT4, 46,640 FF, 91 EBR, 72 MULT18X18D; upgrade 62,087, 51,751, 111, 108 (`doc/resources.md`) |
| physics: upgrade keeps at least 97 % of the vertex tracks shipping accepts | met | 98.3 % (release run `make physics`, `runs/physics/figures.md`, test seeds never used for training or cut tuning) | 98.3 % with the 13-input networks against the release-1.0 shipping image (release run `make physics`) |
| physics: upgrade rejects at least 40 % of the fakes shipping passes | met | 45.8 % (same run; 45.9 % before the lookup visibility changed) | 45.3 % (same run); S_CUT 89 |
| shipping figures | reported | vertex-track efficiency 42.3 %, z0 resolution 7.65 cm RMS, theta 19.17 deg RMS, fake pass 90.1 % (same run) | unchanged: the shipping networks are those of release 1.0 |
| design-review findings | see `doc/design_review.rst` | every DR and second-review case has its test; DR-2, DR-8 and DR-9 now also at the pins; the timing-lane and dead-lane review found T-1 to T-4, of which T-2 to T-4 are fixed and T-1 is a corrected window | DR-14 to DR-18 of the review of the change each have their test, all pass |
| CI within 20 minutes | met | `HOME=$(mktemp -d) bash .ci/run` on a clean clone of `e332344`, idle machine: 48 passed, 0 failed in 526 s of test wall time | release run's CI 48 of 48; `HOME=$(mktemp -d) bash .ci/run` on a clean clone of `22239aa`, idle machine: 48 passed, 0 failed in 536 s of test wall time |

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
| `formal/` | Rumur model of the register crossing |
| `flow/`, `runs/` | synthesis and place-and-route scripts; run records with report excerpts and placement pictures |

## Known issues

| issue | reason and best figure |
|---|---|
| one of the eight release-1.1 seeds misses clk125 | upgrade seed 2 reaches 120.6 MHz (the committed seed and two others of the upgrade image, and all four shipping seeds, meet every clock; `runs/2026-12-23-release.md`). Its path is a stereo window's scrub and write logic stretched between block RAM rows 22 and 70 (8.29 ns, 89 % routing), because the store copies fill row 22 quadrant by quadrant and window 7's copies of three quadrants land in row 70. Giving each window's copies one row would remove it; not tried. The release-1.0 misses (a far store copy's read into the scheduler) are gone since the copies sit in their quadrant's band |
| the architecture's LUT and flip-flop bands are not held | regions over flip-flops stall nextpnr's static legaliser on the complete tree (an ECP5 tile takes flip-flops of one clock only; `runs/2026-12-21-floorplan-stall.md`), so the floorplan fixes the sites that the architecture decides (engine multipliers and block RAMs in their bands and rows, hand-offs, slot_ref sampler) and keeps the classifiers' block RAM share free, and leaves LUTs and flip-flops to the placer (`doc/floorplan.md`) |
| the multiboot flash has not booted | no board exists here; the layout was read back from the packed image (`doc/multiboot.md`) |
| hold is checked only at zero clock skew | nextpnr-ecp5 0.11 reports a hold violation only when it finds one and models no clock skew; `flow/report.py` gives the smallest same-clock margin from the report's minimum net delays (0.735 ns on every clock of every release-1.1 run, 0.735 to 0.736 ns on clk_rx) |
| the timing lane has a one-slot receive window (61 to 100.5 ns after the slot edge in the pin bench) | no tag in the timing payload can widen it, because a timing lane one slot later shows the board the same words one edge later and the slot clock carries no number (specification 3.2, review case T-5); the timing source's output delay must put the arrival in the window. The sweep runs outside the window are strict known misses |
| some threshold and counter checks at the pins are weak | S_CUT taken a slot early or late changes only one upgrade frame of the threshold case; the late and no-t0 drop counters are 0 in the threshold case's traffic, so their reads check 0 only (`tb/top/README.md`) |
| 133 RTL lines are not reached by the pin bench | fault and saturation paths (recovery time-outs and retries, clk100 phase errors, a request meeting a unit reset in the register bridge, receive FIFO overflow, counters at saturation, the classifier's score clamps, a link with all lanes down) and constant functions evaluated at elaboration; none of them was added by release 1.1; counted by file in `runs/2026-12-23-release.md`, described in `runs/2026-12-22-release2.md`. Some are reached by unit benches, whose coverage is not measured |
| the upgrade fitter is not trained from scratch | trained from random weights, the 13-input fitter disagreed with the shipping fitter's z0 cut on 2.6 % of the shipped vertex candidates, so no S_CUT met the 98.5 % keep rule and bar (b) fell to 4.8 %; the committed upgrade fitter starts from the release-1.0 fitter with zero weights on x[12] (specification, section 9). The 13-input classifier alone rejects 50 % of the shipped fakes at that keep; the fitters' remaining 0.3 % disagreement costs most of that gain (45.3 % against 45.8 % at release 1.0) |
| the first-access aim of `upgrade_first_access` is tuned to the request path | the request reaches the register bus on a five-cycle grid, and the lead that lands it in the first clk_sys cycle after the clk125 reset was found for this RTL and seed; if the request path changes, the run fails and prints the cycle it reached. The release-1.0 reset runs send their request when the reset falls and reach the bus about 243 cycles later (review B-29) |
| four planted faults are equivalent | rows 26, 29, 30 and 34 change reset values that nothing reads (the x[12] hand-off registers, the prescale compare register and the shipping image's constant counter output); they stay listed with the status `equivalent`, and a row was drawn for each |
| the shipping vectors of mixed files keep release-1.0 content that no image uses now | `tests/cases/unit/network.hex` and `tests/cases/unit/tables/` still carry the 12-input classifier's scores and writes, kept byte for byte; the shipping runs check the fitter only |
| which CLKDIVF phase is selected rests on the EHXPLLL static-phase convention, unconfirmed here | under the other convention the output moves 4 ns early, the same after every recovery (specification 6.2) |
| 8 % of clean single tracks get a second selection | the hold spreads one cell per slot; the second is dropped as busy and counted (pytest strict xfail) |
| the event slot follows the fastest axial drift time | 8 of 120 two-track collisions miss the two-track bit at W_MULT 3 (pytest strict xfail) |
| shipping vertex-track efficiency 42 % at nominal occupancy | 64 % of the finder's selections are fakes and block the engines for 8 event slots; 94.6 % of the vertex tracks that reach an engine pass |
| units above the customer's estimates | Hough finders 17,209 LUT4 for four against 13,200, schedulers and builders 7,177 against 4,800, link receivers 8,583 against 7,200, Ethernet, registers and clock monitor 5,216 against 3,000 (shipping image of the release-1.1 run, `doc/resources.md`) |
| the register bridge case B-1 runs only with a unit clock near three times clk_sys | the bench has no model of synchroniser resolution time, which is what makes the race reachable at 125 MHz (specification 8.4) |
| a rejoin and a link that never groups each cost a full recovery | a down lane that shows training again, and a link still ungrouped T_TRAIN after the marks, start one recovery from HOLD (specification 7.2); a lane that aligns and fails in every attempt repeats it about every T_STABLE + 2 T_TRAIN |
| the Ethernet timing budget rests on assumed PHY and I/O figures | margins 0.10 ns on transmit and 0.415 / 0.523 ns (setup / hold) on receive, with the PHY figures and the clock insertion assumed (specification 8.2, `doc/io_budgets.md`); no data sheet was available here |
| register requests are slow while event datagrams stream, and a request that arrives while the engine is busy is dropped | a 12-entry read took about 25 us and a slot-clocked entry 100 to 450 slots while the event stream ran; a request sent 20 us after the previous one was counted as UDP_BAD instead of waiting (pin-bench development runs); a table write takes about 200 ns through the pipelined register block, so the whole fitter page takes about 11,000 slots to load in `page_switch_whole` |
| some faults are seen only at the top level or from one stimulus seed | a lane-down input tied to 0 at the receiver's instance in `krump_top` is invisible to the unit link benches and seen only by the pin bench's `lane_*` runs (not planted); the finder bench's boundary slots come from one fixed seed, and its floor of 20 column-1 and column-31 edge cases fails rather than passes if a model change lowers them; `tb/unit/README.md` gives the builder's inputs in phases 1..4 of e+21 where specification 4.5 says 2..4, not checked |
| some unit-bench checks are indirect | the fitter and classifier benches check DR-1 on the weight blocks' read addresses, not on each multiplier's operand register; the decision bench's wrap case writes the counters through their internal names; the register bench drives the low-threshold counters from stand-in values, so the path from the decision to the registers is checked only at the pins (`upgrade_low_threshold`) |
| the Ethernet PHY and several device figures are assumed | the DELAYF tap size, the PLL input jitter and the configuration clock are not taken from a data sheet (`doc/io_budgets.md`, `doc/multiboot.md`) |
