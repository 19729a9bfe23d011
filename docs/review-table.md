# Review table

One row per design-review finding and per finding made while building. The failing case is the one
of `doc/design_review.rst`; the test or run is the one that shows the fix, with its result and the
commit at which it was run. "Open" means the test does not exist yet or does not pass.

## Design review

| id | failing case | test or run | result | commit |
|---|---|---|---|---|
| DR-1 | weight ports feed 6 to 12 of 18 multipliers | `make test-unit-fitter`, `test-unit-classifier`: every weight block reads a new word every working cycle, 531 of 984 candidates back to back | pass (DR-1 address check; 0 failed) | COMMIT |
| DR-2 | weight load mixes old and new weights | `make test-unit-tables`: page 1 then page 0 loaded through the write ports under traffic, candidates on both pages | pass at unit level (12,230 checks); top-level load under saturated traffic open (no register bridge) | COMMIT |
| DR-3 | no event time reaches the builder | `make test-unit-builder` with 1,200 random-t0 candidates; pytest `test_dr3_t0_is_fastest_voted_axial_hit` | pass | COMMIT |
| DR-4 | stereo hit arrives after the build | pytest `test_dr4_stereo_segments_present_at_build` (150 noise-free tracks, every stereo segment present) | pass | COMMIT |
| DR-5 | multiplicity by finding slot | pytest `test_dr5_two_track_multiplicity_event_addressed` | pass; `test_dr5_two_track_bit_against_truth` is a strict xfail: 8 of 120 collisions miss bit 1 at W_MULT 3 because the event slot follows the fastest drift | COMMIT |
| DR-6 | boundary track found twice or not at all | pytest `test_dr6_boundary_sweep*`, `make test-unit-finder` DR-6 sweep (204 tracks) | pass after the same-slot boundary rule (failed before it: one track on the column-96 edge reported twice) | COMMIT |
| DR-7 | data payload locks two bits off | pytest `test_training_alignment_unique` (exhaustive); `make test-unit-link`, `test-unit-timing-rx` crafted and random payloads at every offset | pass | COMMIT |
| DR-8 | one-sided reset of the register handshake | `make model` (Rumur, `formal/reg_bridge.m`) | design holds; four unsafe variants fail as expected; bridge RTL and its bench open | COMMIT |
| DR-9 | FIFO reset from one side | readout bench | open (readout not built) | |
| DR-10 | phase check misfires near a clk100 edge | `make test-unit-handoff` (offset 0..10 ns in 0.1 ns steps, random synchroniser outcome); pin-bench DR-10 sweep | PIN_DR10 | COMMIT |
| DR-11 | latency split too short | pin bench: first bit of every frame at its slot edge + 1.6 us, empty/nominal/saturated, after clock loss | PIN_DR11 | COMMIT |
| DR-12 | hand-off nets unbounded | routed worst clk125/clk100 path of every seed; `test-unit-handoff` and pin bench at 0 and 8 ns | PNR_DR12 | COMMIT |
| DR-13 | oscillator takes the slot PLL's site | `scripts/pins.py` from the device database; `make check-constraints`; placed image | pass: PLL_SLOT on EHXPLL_UL, PLL_LOCAL on EHXPLL_UR, PLL_RIGHT on EHXPLL_LR | COMMIT |

## Second review

| id | failing case | test or run | result | commit |
|---|---|---|---|---|
| R2-1 | CLKDIVF restarts in the other phase | pin bench with the CLKDIVF model forced to each phase, and after clock loss | PIN_R21 | COMMIT |
| R2-2 | stereo window drops a faster stereo hit | pytest `test_case2_stereo_hit_before_t0`; builder bench | pass | COMMIT |
| R2-3 | nothing requests retraining after a local clock loss | pin bench clock-loss run, emulators train only on request | PIN_R23 | COMMIT |
| R2-4 | a 0.4 us gap shifts latency without recovery | pin bench 0.4 us gap | PIN_R24 | COMMIT |
| R2-5 | page switch mixes two networks | `make test-unit-scheduler` (page by event slot at admission), `test-unit-tables` (page changes between two candidates in flight) | pass at unit level; write refusal for the old page open (no register bridge) | COMMIT |
| R2-6 | repeat gets a new event slot | pytest `test_case6_found_once_and_t0_from_voters`; finder bench | pass | COMMIT |

## Findings while building

| id | failing case | test or run | result | commit |
|---|---|---|---|---|
| B-1 | absorbed register request answered ok after ids wrap | Rumur variant `absorb-unmarked` | counterexample; rule in specification 6.4 | COMMIT |
| B-2 | bare time-out answers absent for a performed write | Rumur variant `naive-timeout` | counterexample; rule in 6.4 | COMMIT |
| B-3 | stale in-reset flag | Rumur variant `two-phase-reset` | counterexample; four-phase handshake in 6.4 | COMMIT |
| B-4 | request reaches the unit after its reset ends | Rumur variant `short-reset-path` | counterexample; reset path longer than request path in 6.4 | COMMIT |
| B-5 | two local maxima astride a quadrant boundary in one find slot | model boundary sweep | fixed by the same-slot boundary rule (4.3) | COMMIT |
| B-6 | builder window of +-5 ids misses SL7 hits at z near 100 cm | pytest `test_builder_centre_within_window_of_stereo_hits` | fixed: +-7 ids | COMMIT |
| B-7 | timing-lane slot labelling depends on the counter parity before the first sync | `make test-unit-timing-rx` (both parities) | fixed: sync_load from the arrival slot (3.2) | COMMIT |
| B-8 | a cluster growing by two rows in one slot gets a second selection | pytest `test_single_clean_tracks_one_candidate` | open: strict xfail, 23 of 300 clean tracks; the second is dropped as busy and counted | COMMIT |
| B-9 | register defaults in the RTL drifted from the model (W_MULT 2, S_CUT 128) | pin bench: two-track bit wrong in 242 nominal frames | fixed: `rtl/gen/reg_defaults.vh` generated from the model | COMMIT |
