# krump-l1t

Gateware of a level-1 drift-chamber track trigger on one LFE5U-85F-8BG554 (ECP5-85, speed grade
8, CABGA554). Eight 3-pair LVDS links bring segment records from the front ends; 2D Hough finders
in four phi quadrants find axial tracks; input builders take the stereo segments of each
candidate; fixed-point networks estimate z0 and theta; the |z0| decision leaves on a 4-pair LVDS
output link exactly 1.6 us (40 slots) after the input frame of its event slot. The upgrade image
adds a track-quality classifier per quadrant on the same pins and clocks.

Everything is specified in [doc/specification.md](doc/specification.md) and modelled bit for
bit by the Python package in `model/krump`; the RTL is judged against the model.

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
weight export check, pytest of the model, the unit benches, the table-load bench, the
pin-constraint check, the planted faults, the control-unit bench, the pin bench, and the
synthesis and packing of the shipping and upgrade images.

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
the table and must still be missed, so that the table is updated when a check improves.

Both synthesis modes elaborate the twelve quadrant units (Hough finder, scheduler and input
builder of each quadrant) in parallel Yosys processes, and the main run takes them by their
derived names, so the elaboration is the one a single run makes.

CI times were measured on this machine while other runs shared it (load 14 to 53 on 15 cores),
so they are pessimistic. The run after this change is `HOME=$(mktemp -d) bash .ci/run` in a copy
of the working tree on commit `13a1cdc` with a plain `build/` folder. `build/ci/times.txt` of
that run gives the target times below. It ended with 39 passed, 3 failed: the pin bench (runs
`lane_rejoin_0`, `top_reset_clk_sys` and `top_page_switch`), `test-vectors` and
`test-unit-tables` failed on work then in progress in that copy.

| run | wall time | longest targets |
|---|---|---|
| before: `.ci/run` at `e6eaf69`, one target at a time | 83 min | packing 29 min (place, route, ecppack), synthesis 22, pin bench 12 |
| after: `.ci/run`, 8 targets at a time | 48 min 20 s | pin bench 48 min (37 of them building its two models), `synth-ci` and `synth-upgrade-ci` 31 each, finder bench 25, window bench 24, `lint-top` 23, planted faults 20, `pack-ship` and `pack-upgrade` 39 s each |

On a machine that runs only CI, the synthesis path is about 10 minutes of processor time: the
longest elaboration 75 s, the main Yosys run 466 s of user time (its log, same run) and the pack
25 s. The pin bench then needs its two Verilator builds (139 s of Verilator time each, plus the
C++ compile) and its 53 runs, which took 692 s on 8 cores after the builds.

Synthesis of the shipping image, run by hand with `flow/synth.sh 0 OUT [hierarchy]` on one copy
of the tree per pair, both runs of a pair side by side:

| flow | wall time | LUT4 | TRELLIS_FF |
|---|---|---|---|
| one Yosys process (before) | 1204 s | 39,947 | 35,865 |
| quadrant units elaborated in parallel, flat | 927 s | 39,955 | 35,865 |
| quadrant units elaborated in parallel, flat (a later tree) | 1330 s | 52,928 | 40,734 |
| same, unit boundaries kept (CI) | 841 s | 55,643 | 43,191 |

The parallel elaboration gives the same cells except 8 LUT4 in 40,000, because abc9 sees other
cell names. A profiled single run on an earlier tree (`yosys -t -d`, 1108 s) put 375 s in
elaboration, of which the four Hough finders took 80 s each, 195 s in opt_expr, 181 s in
memory_libmap (about 2 s per memory of the flat design) and 180 s in opt_clean.

Runs outside CI:

| command | what it does |
|---|---|
| `make full` | place and route of the shipping and upgrade images on four seeds, out-of-context timing of every unit, physics figures, long pin-bench runs |
| `make model` | the Rumur protocol models (`formal/`) |
| `make weights` | retrains the networks (about 6 minutes) and rewrites `rtl/gen/*.mem` |
| `make physics` | physics figures on the test seeds (`runs/physics/`) |
| `make vectors` | rewrites `tests/cases` from the model |

`build/` may be a link to a folder under `/var/cache`; a clean checkout creates it as a folder.
Stages are redone when their inputs' content changes (`scripts/stamp.sh`).

## Status

Figures below come from commit `d260244` (the RTL, benches and vectors are unchanged since) and the
runs named with them. Nothing here has run on a board.

| requirement | state | figure and run |
|---|---|---|
| main path at full width: 8 link receivers, timing receiver, 8 windows, 4 finders, 4 schedulers, 4 builders, 4 fitters, decision, output link | built | `rtl/`; every unit has a bit-exact unit bench against the model (`make test-unit-*`, about 5 million checks, 0 failed) |
| RTL matches the model's decision bits in every slot | met in simulation | pin bench (`make test-topbench`): empty, nominal and saturated occupancy, 10,000 slots each, every output frame equal to the model's (20,002 checks per run, 0 failed) |
| fixed 1.6 us pin-to-pin latency, constant from empty to saturated occupancy | met in simulation | the first bit of every frame leaves 0 ps after the slot edge of `e + 40` in every pin-bench run, including two clock stops, a 0.4 us gap, both CLKDIVF phases, clk100 at nine phases with jitter and 8 ns hand-off delay |
| links retrain and latency returns after clock loss, registers reachable | retrain and latency met in simulation; registers reachable in the unit benches | pin-bench clock-loss and gap runs; `make test-unit-registers` reads the clk_sys registers with the slot clocks stopped and the slot registers through clk125/clk100 resets (1,182 checks, 0 failed, both images); no pin-bench run reads registers over RGMII yet |
| links on the left and right banks at 2.5 V, output on true-LVDS sites | met | `doc/pins.md`, `make check-constraints` (341 checks) |
| each unit about a third faster than its clock, out of context | met for every unit and pair on some seed | every port registered, seed 1: window 177-191 MHz, finder 179, scheduler 181, builder 173-176, decision 192-199, window with builder 168 (167 MHz aim); fitter 150, classifier 153 (133 aim); finder with scheduler 159, 164 and 167 on seeds 1, 2, 3, on the finder's own hold path (`make ooc-find ooc-engine`); link_rx 201-215 (`make ooc-link`, earlier run) |
| shipping image closes on the device | **not met** | 47,031 LUT4, 64 EBR, 72 MULT18X18D, 3 PLL; clk125 78.4 / 80.8 / 84.1 MHz of 125 on seeds 1, 3, 4 (seed 2 stalled in the placer's legalisation); clk100 134-137, clk_sys 143-147, clk125_r 144-153 (124.6 on seed 4); hand-offs 1.5-2.3 ns against 8 ns (`runs/2026-12-21-ship-final.md`, picture `runs/2026-12-21-ship-final-seed1.png`); bitstreams pack with timing allowed to fail |
| upgrade image closes with the shipping floorplan at 69% of the multipliers | **not met** | 51,223 LUT4, 84 EBR, 108 MULT18X18D (69%), 3 PLL; with the shipping floorplan the placer stalls; without it seed 1 routes at clk125 83.7, clk100 92.4, clk125_r 105.1, clk_sys 145.6 MHz (`runs/2026-12-21-upgrade-final.md`) |
| both images in one multiboot flash | packed, not closed | `flow/multiboot.sh` (`make multiboot`) assembled a 128 Mbit image, upgrade primary and shipping golden, from the runs above; neither image meets timing and no boot was tried |
| physics: upgrade keeps at least 97% of the vertex tracks shipping accepts | met | 98.3% (`runs/physics/figures.md`, test seeds never used for training or cut tuning) |
| physics: upgrade rejects at least 40% of the fakes shipping passes | met | 45.9% (same run) |
| shipping figures | reported | vertex-track efficiency 42.2%, z0 resolution 7.6 cm RMS, theta 19.2 deg RMS, fake pass 90.0% (same run) |
| design-review findings DR-1 to DR-13 and the second review | see `doc/design_review.rst` | 18 of 19 shown closed by a test (DR-8 by `make test-unit-bridge`); DR-9 (readout) open |
| readout ring, event builder and event FIFO | built; unit bench against the model, not yet at the pins | `rtl/readout`; `make test-unit-readout` 24 runs and `make test-unit-readout-sweep` 422 clock-loss runs, 0 failed; 23 EBR and 2,264 LUT4 against 28 and 2,500; out of context clk125 208 and clk_sys 188 MHz against 167 (`make ooc-readout`, seed 1; seeds 2 and 3 pass too); specification section 10 |
| UDP register and event protocols | specified, not built | `doc/specification.md` section 8.2 |

## Layout

| path | contents |
|---|---|
| `doc/specification.md` | formats, algorithms, cycle table, clocks, registers |
| `doc/pins.md`, `constraints/krump.lpf` | pin plan, generated by `scripts/pins.py` from the device database |
| `doc/design_review.rst` | design-review findings, their tests and results |
| `doc/interface.rst` | what is seen at the pins and registers |
| `doc/resources.md` | resources per unit against the customer's estimates |
| `model/krump` | generator, frames, bit-exact model, networks, training, export, physics |
| `model/tests` | pytest of the model |
| `rtl/` | link, find, build, fit, cdc, decide, ctrl, top, prims (thin primitive wrappers), gen (generated tables and memory images) |
| `sim/prims` | behavioural models of the ECP5 primitives for the benches |
| `tb/unit`, `tb/top` | unit benches and the top-level pin bench |
| `tests/cases` | vectors written by the model; `tests/mutations.tsv` the planted faults |
| `formal/` | Rumur model of the register crossing |
| `flow/`, `runs/` | synthesis and place-and-route scripts; run records with report excerpts and placement pictures |

## Known issues

| issue | reason and best figure |
|---|---|
| clk125 does not close on the full device | best 84.1 MHz of 125 (seed 4, d260244). Worst paths there: the builder's nearest-match compare straight after the stereo store's read port, and the slot-phase register's fan-out across the die. The working tree registers every signal between units at both ends, copies the slot timing per area and registers the weights halfway to the multipliers (specification 4.1, 4.2, 4.6, 4.7, 5); it has not been placed and routed on the device yet |
| Hough finders use 6,850 LUT4 each against the 3,300 estimate | the per-cell vote, level, peak and hold logic is built in parallel for 352 cells. In the routed seed 1 of d260244 the four finders hold 58% of the LUT4 and 37% of the routing pips (306,793 of 829,336) and each spreads over 1,100 to 1,700 tiles across the full die height, but no worst path of any seed lies in a finder. Closure therefore does not need the time-shared post-vote stages (about 3,000 LUT4 per finder, not built) as long as every path between units starts and ends in a register, which this round makes so; the finder's own hold path sets the finder-with-scheduler pair at 159 MHz out of context, which is 6.3 ns against the 8 ns of clk125 |
| the timing lane has a one-slot receive window (from 61 ns after the slot edge in the pin bench) | slots are numbered by the arrival of the sync word; arrivals 0 to 60 ns late number the slots one or two ahead (pin-bench sweep `timing_skew_*`, 0 to 60 ns strict known misses, 65 to 95 ns pass). No tag in the timing payload can fix it, because a cable one slot longer shows the board the same words one edge later (specification 3.2); the timing source's output delay must put the arrival in the window |
| a dead timing lane holds the board in TRAIN | the slot numbering comes from the timing lane (specification 7.2), and LANE_DOWN bit 24 shows it. Dead front-end lanes are run around and rejoin (pin-bench runs `lane_down_*`, `lane_rejoin_0`), and a lane that aligns and then fails before its link groups is marked after one extra recovery (`make test-unit-train-timeout`) |
| which CLKDIVF phase is selected rests on the EHXPLLL static-phase convention, unconfirmed here | under the other convention the output moves 4 ns early, the same after every recovery (specification 6.2) |
| 8% of clean single tracks get a second selection | the hold spreads one cell per slot; the second is dropped as busy and counted (pytest strict xfail) |
| the event slot follows the fastest axial drift time | 8 of 120 two-track collisions miss the two-track bit at W_MULT 3 (pytest strict xfail) |
| shipping vertex-track efficiency 42% at nominal occupancy | 64% of the finder's selections are fakes and block the engines for 8 event slots; 94.6% of the vertex tracks that reach an engine pass |
| the upgrade image with the shipping floorplan stalls in nextpnr's static placer (refinement iteration 1 for 30 minutes, twice); a shipping seed stalled in strict legalisation | the cause is not found; the upgrade figures are from a run without the floorplan, so the requirement that the upgrade close with the shipping floorplan held is open |
| DR-12 hand-off placement boxes not built | nextpnr's static legaliser never finished with them; the routed hand-off delays are read from every run instead (under 2.5 ns against 8 ns) |
| the register bridge case B-1 runs only with a unit clock near three times clk_sys | the bench has no model of synchroniser resolution time, which is what makes the race reachable at 125 MHz (specification 8.4) |
| CI takes longer than the 20-minute aim | a run of `.ci/run` on a clean clone took 83 minutes on this machine while other runs shared it: synthesis 22, packing 29, pin bench 12 minutes |
