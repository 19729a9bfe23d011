Design review
=============

Two readings of the requirements and the architecture looked for cases that break the plan; nothing
was synthesised or simulated in them. Each finding below has a failing case worked through the plan,
a severity, the fix taken into the specification (or the reason for none) and the test or run that
covers it, with the result of that test and the commit at which it was run. "Open" means the test
does not exist yet or does not pass.

Severity: *high* breaks a stated requirement in normal operation, *medium* breaks it at a limit, a
mode change or an error, *low* costs margin or efficiency.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 22 5 20 18 24 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
     - commit
   * - DR-1
     - 18 multipliers need 18 new weights a cycle; 18-bit true-dual-port weight blocks feed only 6 to
       12, so a candidate takes 58 to 116 cycles instead of 32.
     - high
     - 36-bit PDPW16KD weight memories read on clk100, activation tables on their own ports
       (specification 4.7).
     - fitter and classifier unit benches with back-to-back candidates; EBR count from synthesis
     - pass (DR-1 address check; 0 failed)
     - d260244
   * - DR-2
     - a weight load spans about 15 candidates that mix old and new weights.
     - medium
     - two pages per table, load the idle page, switch at a named event slot (8.3).
     - top bench loading tables under saturated traffic (needs the register bus)
     - pass at unit level (12,230 checks); top-level load under saturated traffic open (no register
       bridge)
     - d260244
   * - DR-3
     - axial windows keep only a hit map, so no event time reaches the builder.
     - high
     - every window keeps a store of hit times; t0 from the fastest voted axial segment (4.2, 4.4).
     - builder unit bench with random t0; model test of t0
     - pass
     - d260244
   * - DR-4
     - a stereo segment with 440 ns drift arrives after the build and is missed.
     - high
     - candidates addressed by event slot and built at ``e + 18``, after every segment of the event
       has arrived (4.5).
     - model test on noise-free tracks; builder bench
     - pass
     - d260244
   * - DR-5
     - two tracks of one event found in different slots miss the multiplicity bit, and the decision
       moves with the finding slot.
     - high
     - decision addressed by event slot, multiplicity over ``[e - W_MULT, e]`` (4.9).
     - model test with two-track events at random drift times; pin bench latency check
     - pass; ``test_dr5_two_track_bit_against_truth`` is a strict xfail: 8 of 120 collisions miss
       bit 1 at W_MULT 3 because the event slot follows the fastest drift
     - d260244
   * - DR-6
     - a track on a quadrant boundary is found by both quadrants or by neither.
     - medium
     - global peak rule with guard columns; only the quadrant owning the maximum reports it; hold is
       exchanged across boundaries (4.3).
     - boundary sweep in quarter-column steps (model test and finder bench)
     - pass after the same-slot boundary rule (failed before it: one track on the column-96 edge
       reported twice)
     - d260244
   * - DR-7
     - lane-0 payloads alternating 0x00000/0x20001 lock two bits off with parity and tag correct.
     - high
     - alignment only on the training sequence, checked on three words (1.3).
     - exhaustive uniqueness test; receiver bench at every bit offset
     - pass
     - d260244
   * - DR-8
     - req = ack = 1, the slot clock is lost and the unit's reset clears ack; a read returns garbage
       or a write runs twice.
     - high
     - request id and status in the acknowledge, reset absorbs, four-phase reset handshake (6.4).
     - Rumur model ``formal/reg_bridge.m``; bridge bench cases of 8.4 (bridge not built)
     - design holds; four unsafe variants fail as expected; bridge RTL and its bench open
     - d260244
   * - DR-9
     - a FIFO reset from one side lets the DAQ read half an event and misframe the next.
     - medium
     - reset order reader stop, writer reset, reader reset; partial events dropped (7.3).
     - readout bench (readout not built)
     - open (readout not built)
     - open
   * - DR-10
     - near a clk100 edge the phase synchroniser resolves randomly, so an exact-match check
       re-finds the phase mid-fit.
     - medium
     - accept the two legal outcomes, count others, find the phase only at start-up (6.3).
     - pin bench phase sweep with a randomly resolving synchroniser
     - pass: 101 offsets x 2 delays, 0 failed; pin bench clk100 at 9 phases with edge jitter, every
       frame equal to the model, latency 0 ps off (``make test-topbench``); the full sweep (100
       phases x 10,000 slots x 2 delays, ``make topbench-full``) last ran before the final fixes,
       with only the then-known F differences
     - d260244
   * - DR-11
     - receive needs about 4.4 slots and the fitter 14 to 17 cycles on top of its interval, more
       than planned.
     - high
     - cycle table of section 5 (receive 5, fit 12, total ``30 + D``, pad 2).
     - pin bench latency of every slot, after restarts at random phases
     - pass: first bit of every frame 0 ps after the slot edge of e + 40 in all 19 pin-bench runs,
       incl. two clock stops at random restart phases
     - d260244
   * - DR-12
     - a hand-off net of about 12 ns takes some bits from the previous slot at some phases.
     - medium
     - hand-off registers placed side by side by the pre-place script; routed bound 8 ns.
     - worst clk125/clk100 path of every routed seed; pin bench with hand-off delay 0 and 8 ns
     - pass: routed worst hand-off 1.87/2.29 ns (seed 1), 2.17/1.48 (seed 3), 1.90/1.63 (seed 4)
       against 8 ns; pin bench at 8 ns passes; placement boxes not built (legaliser stalls)
     - d260244
   * - DR-13
     - the oscillator on the bank-0 PLL pin would take the slot PLL's site.
     - low
     - oscillator on the upper-right PLL's bank-1 input (6.1).
     - pin table generated from the device database; placed image
     - pass: PLL_SLOT on EHXPLL_UL, PLL_LOCAL on EHXPLL_UR, PLL_RIGHT on EHXPLL_LR
     - d260244

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 22 5 20 18 24 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
     - commit
   * - R2-1
     - CLKDIVF restarts in either of two phases, so after a clock recovery the output frame can move
       by 4 ns.
     - high
     - after each CLKDIVF release the clk125 phase is measured against a 25 MHz PLL output and the
       release repeated until it is the specified one (6.2).
     - pin bench with the CLKDIVF model starting in either phase, before and after clock loss
     - pass: ``top_clkdivf_first_phase0/1``, 4,002 passed, 0 failed each, latency identical
     - d260244
   * - R2-2
     - the stereo window ``[t0, t0 + max drift]`` drops a track's own stereo segment whenever it is
       faster than the fastest axial one (about half of all tracks).
     - high
     - window ``[t0 - 320 ns, t0 + 320 ns)`` with a signed drift time, stores kept long enough (4.5).
     - model test with a fast stereo hit; builder bench
     - pass
     - d260244
   * - R2-3
     - after a clock loss of this board alone nothing asks the front ends or the timing lane for
       training, so recovery hangs or locks on data.
     - high
     - ``train_req`` and ``sync_req`` flags in the output link's training words; the timing source
       answers with training on all lanes, its own included, then one sync (1.3, 1.4, 7.2).
     - pin bench whose emulators train only on request
     - pass: ``top_clock_loss`` (two stops, random restart phases), 8,806 passed, 0 failed; retrains
       without intervention
     - d260244
   * - R2-4
     - a 0.4 us gap in the slot clock is not declared lost, yet PLL_SLOT relocks slots late and
       latency becomes 42 slots.
     - high
     - any missing edge, PLL lock loss or timing-lane lock loss is latched and starts full recovery
       (7.1).
     - pin bench with a 0.4 us gap
     - pass: ``top_gap_0u4``, 6,004 passed, 0 failed; full recovery, latency unchanged
     - d260244
   * - R2-5
     - a weight-page switch at a slot boundary mixes two networks within one candidate.
     - medium
     - page chosen by event slot at admission and carried with the candidate; writes to the old page
       only after its last candidate has left (8.3).
     - model test of the page bit; top bench page switch under load (needs the register bus)
     - pass at unit level; write refusal for the old page open (no register bridge)
     - d260244
   * - R2-6
     - a track gets a new event slot once its first hit leaves the hit map, so its repeat is
       accepted with wrong drift times.
     - high
     - per-cell hold until the cluster falls below threshold; t0 only from hits that voted (4.3,
       4.4).
     - model test with hits in slots 0, 5, 6, 7; finder bench
     - pass
     - d260244

Protocol model findings
-----------------------

The register crossing was model-checked before its RTL was written. The four rules of
specification section 6.4 each come from a counterexample of the model, and each is a directed case
of the bridge test plan (8.4).

Findings while building
-----------------------

Cases found while the design was built, with the test or run that shows each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 29 6

   * - id
     - failing case
     - test or run
     - result
     - commit
   * - B-1
     - absorbed register request answered ok after ids wrap
     - Rumur variant ``absorb-unmarked``
     - counterexample; rule in specification 6.4
     - d260244
   * - B-2
     - bare time-out answers absent for a performed write
     - Rumur variant ``naive-timeout``
     - counterexample; rule in 6.4
     - d260244
   * - B-3
     - stale in-reset flag
     - Rumur variant ``two-phase-reset``
     - counterexample; four-phase handshake in 6.4
     - d260244
   * - B-4
     - request reaches the unit after its reset ends
     - Rumur variant ``short-reset-path``
     - counterexample; reset path longer than request path in 6.4
     - d260244
   * - B-5
     - two local maxima astride a quadrant boundary in one find slot
     - model boundary sweep
     - fixed by the same-slot boundary rule (4.3)
     - d260244
   * - B-6
     - builder window of +-5 ids misses SL7 hits at z near 100 cm
     - pytest ``test_builder_centre_within_window_of_stereo_hits``
     - fixed: +-7 ids
     - d260244
   * - B-7
     - timing-lane slot labelling depends on the counter parity before the first sync
     - ``make test-unit-timing-rx`` (both parities)
     - fixed: sync_load from the arrival slot (3.2)
     - d260244
   * - B-8
     - a cluster growing by two rows in one slot gets a second selection
     - pytest ``test_single_clean_tracks_one_candidate``
     - open: strict xfail, 23 of 300 clean tracks; the second is dropped as busy and counted
     - d260244
   * - B-9
     - register defaults in the RTL drifted from the model (W_MULT 2, S_CUT 128)
     - pin bench: two-track bit wrong in 242 nominal frames
     - fixed: ``rtl/gen/reg_defaults.vh`` generated from the model
     - d260244
   * - B-10
     - the model matched store entries about 1,024 slots old through 10-bit tag aliasing; the RTL's scrubber had emptied them
     - pin bench: summaries wrong in about 1% of frames
     - fixed in the model (entries 64 or more slots old read as empty); pin bench now equal in every frame
     - d260244
   * - B-11
     - the first frame of the run (local slot 1024) went out as a training word
     - pin bench
     - fixed: the output link gets the run state of the next slot
     - d260244
   * - B-12
     - finder selection into the scheduler's lookup arithmetic (with 8 multipliers) into the store address limited clk125 to 69-75 MHz
     - place and route, seeds 1-4
     - fixed: selection presented ahead, ids registered; 78-84 MHz, 72 multipliers; clk125 still open
     - d260244
   * - B-13
     - the timing lane numbers the slots one or two ahead when its words arrive under about 61 ns late
     - pin bench ``timing_skew_0/20/40ps``
     - open: strict known misses; receive window of 62-78 ns specified (3.2)
     - d260244
