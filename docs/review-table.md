# Review table

One row per design-review finding and per finding made while building. The failing case is the one
of `doc/design_review.rst`; the test or run is the one that shows the fix, with its result and the
commit at which it was run. "Open" means the test does not exist yet or does not pass.

## Design review

| id | failing case | test or run | result | commit |
|---|---|---|---|---|
| DR-1 | weight ports feed 6 to 12 of 18 multipliers | `make test-unit-fitter`, `test-unit-classifier`: every weight block reads a new word every working cycle, 531 of 984 candidates back to back | pass (DR-1 address check; 0 failed) | d260244 |
| DR-2 | weight load mixes old and new weights | `make test-unit-tables`: page 1 then page 0 loaded through the write ports under traffic, candidates on both pages | pass at unit level (12,230 checks); top-level load under saturated traffic open (no register bridge) | d260244 |
| DR-3 | no event time reaches the builder | `make test-unit-builder` with 1,200 random-t0 candidates; pytest `test_dr3_t0_is_fastest_voted_axial_hit` | pass | d260244 |
| DR-4 | stereo hit arrives after the build | pytest `test_dr4_stereo_segments_present_at_build` (150 noise-free tracks, every stereo segment present) | pass | d260244 |
| DR-5 | multiplicity by finding slot | pytest `test_dr5_two_track_multiplicity_event_addressed` | pass; `test_dr5_two_track_bit_against_truth` is a strict xfail: 8 of 120 collisions miss bit 1 at W_MULT 3 because the event slot follows the fastest drift | d260244 |
| DR-6 | boundary track found twice or not at all | pytest `test_dr6_boundary_sweep*`, `make test-unit-finder` DR-6 sweep (204 tracks) | pass after the same-slot boundary rule (failed before it: one track on the column-96 edge reported twice) | d260244 |
| DR-7 | data payload locks two bits off | pytest `test_training_alignment_unique` (exhaustive); `make test-unit-link`, `test-unit-timing-rx` crafted and random payloads at every offset | pass | d260244 |
| DR-8 | one-sided reset of the register handshake | `make model` (Rumur, `formal/reg_bridge.m`) | design holds; four unsafe variants fail as expected; bridge RTL and its bench open | d260244 |
| DR-9 | FIFO reset from one side | readout bench | open (readout not built) | |
| DR-10 | phase check misfires near a clk100 edge | `make test-unit-handoff` (offset 0..10 ns in 0.1 ns steps, random synchroniser outcome); pin-bench DR-10 sweep | pass: 101 offsets x 2 delays, 0 failed; pin bench clk100 at 9 phases with edge jitter, every frame equal to the model, latency 0 ps off (`make test-topbench`); the full sweep (100 phases x 10,000 slots x 2 delays, `make topbench-full`) last ran before the final fixes, with only the then-known F differences | d260244 |
| DR-11 | latency split too short | pin bench: first bit of every frame at its slot edge + 1.6 us, empty/nominal/saturated, after clock loss | pass: first bit of every frame 0 ps after the slot edge of e + 40 in all 19 pin-bench runs, incl. two clock stops at random restart phases | d260244 |
| DR-12 | hand-off nets unbounded | routed worst clk125/clk100 path of every seed; `test-unit-handoff` and pin bench at 0 and 8 ns | pass: routed worst hand-off 1.87/2.29 ns (seed 1), 2.17/1.48 (seed 3), 1.90/1.63 (seed 4) against 8 ns; pin bench at 8 ns passes; placement boxes not built (legaliser stalls) | d260244 |
| DR-13 | oscillator takes the slot PLL's site | `scripts/pins.py` from the device database; `make check-constraints`; placed image | pass: PLL_SLOT on EHXPLL_UL, PLL_LOCAL on EHXPLL_UR, PLL_RIGHT on EHXPLL_LR | d260244 |

## Second review

| id | failing case | test or run | result | commit |
|---|---|---|---|---|
| R2-1 | CLKDIVF restarts in the other phase | pin bench with the CLKDIVF model forced to each phase, and after clock loss | pass: `top_clkdivf_first_phase0/1`, 4,002 passed, 0 failed each, latency identical | d260244 |
| R2-2 | stereo window drops a faster stereo hit | pytest `test_case2_stereo_hit_before_t0`; builder bench | pass | d260244 |
| R2-3 | nothing requests retraining after a local clock loss | pin bench clock-loss run, emulators train only on request | pass: `top_clock_loss` (two stops, random restart phases), 8,806 passed, 0 failed; retrains without intervention | d260244 |
| R2-4 | a 0.4 us gap shifts latency without recovery | pin bench 0.4 us gap | pass: `top_gap_0u4`, 6,004 passed, 0 failed; full recovery, latency unchanged | d260244 |
| R2-5 | page switch mixes two networks | `make test-unit-scheduler` (page by event slot at admission), `test-unit-tables` (page changes between two candidates in flight) | pass at unit level; write refusal for the old page open (no register bridge) | d260244 |
| R2-6 | repeat gets a new event slot | pytest `test_case6_found_once_and_t0_from_voters`; finder bench | pass | d260244 |

## Findings while building

| id | failing case | test or run | result | commit |
|---|---|---|---|---|
| B-1 | absorbed register request answered ok after ids wrap | Rumur variant `absorb-unmarked` | counterexample; rule in specification 6.4 | d260244 |
| B-2 | bare time-out answers absent for a performed write | Rumur variant `naive-timeout` | counterexample; rule in 6.4 | d260244 |
| B-3 | stale in-reset flag | Rumur variant `two-phase-reset` | counterexample; four-phase handshake in 6.4 | d260244 |
| B-4 | request reaches the unit after its reset ends | Rumur variant `short-reset-path` | counterexample; reset path longer than request path in 6.4 | d260244 |
| B-5 | two local maxima astride a quadrant boundary in one find slot | model boundary sweep | fixed by the same-slot boundary rule (4.3) | d260244 |
| B-6 | builder window of +-5 ids misses SL7 hits at z near 100 cm | pytest `test_builder_centre_within_window_of_stereo_hits` | fixed: +-7 ids | d260244 |
| B-7 | timing-lane slot labelling depends on the counter parity before the first sync | `make test-unit-timing-rx` (both parities) | fixed: sync_load from the arrival slot (3.2) | d260244 |
| B-8 | a cluster growing by two rows in one slot gets a second selection | pytest `test_single_clean_tracks_one_candidate` | open: strict xfail, 23 of 300 clean tracks; the second is dropped as busy and counted | d260244 |
| B-9 | register defaults in the RTL drifted from the model (W_MULT 2, S_CUT 128) | pin bench: two-track bit wrong in 242 nominal frames | fixed: `rtl/gen/reg_defaults.vh` generated from the model | d260244 |
| B-10 | the model matched store entries about 1,024 slots old through 10-bit tag aliasing; the RTL's scrubber had emptied them | pin bench: summaries wrong in about 1% of frames | fixed in the model (entries 64 or more slots old read as empty); pin bench now equal in every frame | d260244 |
| B-11 | the first frame of the run (local slot 1024) went out as a training word | pin bench | fixed: the output link gets the run state of the next slot | d260244 |
| B-12 | finder selection into the scheduler's lookup arithmetic (with 8 multipliers) into the store address limited clk125 to 69-75 MHz | place and route, seeds 1-4 | fixed: selection presented ahead, ids registered; 78-84 MHz, 72 multipliers; clk125 still open | d260244 |
| B-13 | the timing lane numbers the slots one or two ahead when its words arrive under about 61 ns late | pin bench `timing_skew_0/20/40ps` | open: strict known misses; receive window of 62-78 ns specified (3.2) | d260244 |
