# krump-l1t

Gateware of a level-1 drift-chamber track trigger on one LFE5U-85F-8BG554 (ECP5-85, speed grade
8, CABGA554). Eight 3-pair LVDS links bring segment records from the front ends; 2D Hough finders
in four phi quadrants find axial tracks; input builders take the stereo segments of each
candidate; fixed-point networks estimate z0 and theta; the |z0| decision leaves on a 4-pair LVDS
output link exactly 1.6 us (40 slots) after the input frame of its event slot. The upgrade image
adds a track-quality classifier per quadrant on the same pins and clocks.

Everything is specified in [docs/specification.md](docs/specification.md) and modelled bit for
bit by the Python package in `model/krump`; the RTL is judged against the model.

## Test command

```
bash .ci/run        # installs what is missing, then runs: make test
make test           # every CI check, one line each, and a summary 'N passed, N failed'
```

`make test` runs, in order, the lint of every RTL area, the model's table and vector regeneration
checks, the weight export check, pytest of the model, the unit benches, the table-load bench, the
pin-constraint check, the planted-fault check, the control-unit bench, the top-level pin bench and
the synthesis of the shipping image. Logs go to `build/ci/`.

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
| links retrain and latency returns after clock loss, registers reachable | retrain and latency met in simulation; register access not built | pin-bench clock-loss and gap runs; the register bus has no Ethernet protocol yet |
| links on the left and right banks at 2.5 V, output on true-LVDS sites | met | `docs/pins.md`, `make check-constraints` (341 checks) |
| each unit about a third faster than its clock, out of context | met for most units | link_rx 201-215 MHz, window 206-208, finder 183-186, scheduler 184, builder 177, decision 192-204 (167 MHz aim); fitter 144, classifier 166 (133 aim); finder, scheduler and windows together 159-165 (`make ooc-*`) |
| shipping image closes on the device | **not met** | 47,031 LUT4, 64 EBR, 72 MULT18X18D, 3 PLL; clk125 78.4 / 80.8 / 84.1 MHz of 125 on seeds 1, 3, 4 (seed 2 stalled in the placer's legalisation); clk100 134-137, clk_sys 143-147, clk125_r 144-153 (124.6 on seed 4); hand-offs 1.5-2.3 ns against 8 ns (`runs/2026-12-21-ship-final.md`, picture `runs/2026-12-21-ship-final-seed1.png`); bitstreams pack with timing allowed to fail |
| upgrade image closes with the shipping floorplan at 69% of the multipliers | **not met** | 51,223 LUT4, 84 EBR, 108 MULT18X18D (69%), 3 PLL; with the shipping floorplan the placer stalls; without it seed 1 routes at clk125 83.7, clk100 92.4, clk125_r 105.1, clk_sys 145.6 MHz (`runs/2026-12-21-upgrade-final.md`) |
| both images in one multiboot flash | packed, not closed | `flow/multiboot.sh` (`make multiboot`) assembled a 128 Mbit image, upgrade primary and shipping golden, from the runs above; neither image meets timing and no boot was tried |
| physics: upgrade keeps at least 97% of the vertex tracks shipping accepts | met | 98.3% (`runs/physics/figures.md`, test seeds never used for training or cut tuning) |
| physics: upgrade rejects at least 40% of the fakes shipping passes | met | 45.9% (same run) |
| shipping figures | reported | vertex-track efficiency 42.2%, z0 resolution 7.6 cm RMS, theta 19.2 deg RMS, fake pass 90.0% (same run) |
| design-review findings DR-1 to DR-13 and the second review | see `doc/design_review.rst` | 17 of 19 shown closed by a test; DR-9 (readout) and the register-bridge tests of DR-8 open |
| readout ring, event builder, UDP register and event protocols | specified, not built | `docs/specification.md` sections 8.2, 10 |

## Layout

| path | contents |
|---|---|
| `docs/specification.md` | formats, algorithms, cycle table, clocks, registers |
| `docs/pins.md`, `constraints/krump.lpf` | pin plan, generated by `scripts/pins.py` from the device database |
| `doc/design_review.rst` | design-review findings, their tests and results |
| `doc/interface.rst` | what is seen at the pins and registers |
| `docs/resources.md` | resources per unit against the customer's estimates |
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
| clk125 does not close on the full device | best 84.1 MHz of 125 (seed 4). Worst paths: the builder's nearest-match compare straight after the stereo store's read port, and the slot-phase register's fan-out across the die. Three rounds of place and route so far (69-75, then 78-84 MHz); the next round adds a register after the store read, per-area phase copies and store copies placed beside their engines |
| Hough finders use 6,850 LUT4 each against the 3,300 estimate | the per-cell vote, level, peak and hold logic is built in parallel for 352 cells; time-sharing the post-vote stages over the five cycles of a slot would save about 3,000 per finder (not built) |
| the timing lane has a one-slot receive window (62 to 78 ns after the slot edge run) | slots are numbered by the arrival of the sync word; arrivals 0 to 60 ns late number the slots ahead (pin-bench runs `timing_skew_*`, strict known misses); a three-bit tag in the timing payload would fix it |
| which CLKDIVF phase is selected rests on the EHXPLLL static-phase convention, unconfirmed here | under the other convention the output moves 4 ns early, the same after every recovery (specification 6.2) |
| 8% of clean single tracks get a second selection | the hold spreads one cell per slot; the second is dropped as busy and counted (pytest strict xfail) |
| the event slot follows the fastest axial drift time | 8 of 120 two-track collisions miss the two-track bit at W_MULT 3 (pytest strict xfail) |
| shipping vertex-track efficiency 42% at nominal occupancy | 64% of the finder's selections are fakes and block the engines for 8 event slots; 94.6% of the vertex tracks that reach an engine pass |
| TRAIN has no time-out | one dead lane holds the board in training |
| the upgrade image with the shipping floorplan stalls in nextpnr's static placer (refinement iteration 1 for 30 minutes, twice); a shipping seed stalled in strict legalisation | the cause is not found; the upgrade figures are from a run without the floorplan, so the requirement that the upgrade close with the shipping floorplan held is open |
| DR-12 hand-off placement boxes not built | nextpnr's static legaliser never finished with them; the routed hand-off delays are read from every run instead (under 2.5 ns against 8 ns) |
| register bridge, Ethernet, readout not built | out of this image's scope; the register crossing protocol is model-checked (`make model`) and its test plan is in the specification (8.4) |
| CI takes longer than the 20-minute aim | a run of `.ci/run` on a clean clone took 83 minutes on this machine while other runs shared it: synthesis 22, packing 29, pin bench 12 minutes |
