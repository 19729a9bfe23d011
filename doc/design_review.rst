Design review
=============

Two readings of the requirements and the architecture looked for cases that break the plan; nothing
was synthesised or simulated in them. Each finding below has a failing case worked through the plan,
a severity, the fix taken into the specification (or the reason for none) and the test or run that
covers it. Results
and the commit of each run are kept in ``docs/review-table.md``.

Severity: *high* breaks a stated requirement in normal operation, *medium* breaks it at a limit, a
mode change or an error, *low* costs margin or efficiency.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 18 multipliers need 18 new weights a cycle; 18-bit true-dual-port weight blocks feed only 6 to
       12, so a candidate takes 58 to 116 cycles instead of 32.
     - high
     - 36-bit PDPW16KD weight memories read on clk100, activation tables on their own ports
       (specification 4.7).
     - fitter and classifier unit benches with back-to-back candidates; EBR count from synthesis
   * - DR-2
     - a weight load spans about 15 candidates that mix old and new weights.
     - medium
     - two pages per table, load the idle page, switch at a named event slot (8.3).
     - top bench loading tables under saturated traffic (needs the register bus)
   * - DR-3
     - axial windows keep only a hit map, so no event time reaches the builder.
     - high
     - every window keeps a store of hit times; t0 from the fastest voted axial segment (4.2, 4.4).
     - builder unit bench with random t0; model test of t0
   * - DR-4
     - a stereo segment with 440 ns drift arrives after the build and is missed.
     - high
     - candidates addressed by event slot and built at ``e + 18``, after every segment of the event
       has arrived (4.5).
     - model test on noise-free tracks; builder bench
   * - DR-5
     - two tracks of one event found in different slots miss the multiplicity bit, and the decision
       moves with the finding slot.
     - high
     - decision addressed by event slot, multiplicity over ``[e - W_MULT, e]`` (4.9).
     - model test with two-track events at random drift times; pin bench latency check
   * - DR-6
     - a track on a quadrant boundary is found by both quadrants or by neither.
     - medium
     - global peak rule with guard columns; only the quadrant owning the maximum reports it; hold is
       exchanged across boundaries (4.3).
     - boundary sweep in quarter-column steps (model test and finder bench)
   * - DR-7
     - lane-0 payloads alternating 0x00000/0x20001 lock two bits off with parity and tag correct.
     - high
     - alignment only on the training sequence, checked on three words (1.3).
     - exhaustive uniqueness test; receiver bench at every bit offset
   * - DR-8
     - req = ack = 1, the slot clock is lost and the unit's reset clears ack; a read returns garbage
       or a write runs twice.
     - high
     - request id and status in the acknowledge, reset absorbs, four-phase reset handshake (6.4).
     - Rumur model ``formal/reg_bridge.m``; bridge bench cases of 8.4 (bridge not built)
   * - DR-9
     - a FIFO reset from one side lets the DAQ read half an event and misframe the next.
     - medium
     - reset order reader stop, writer reset, reader reset; partial events dropped (7.3).
     - readout bench (readout not built)
   * - DR-10
     - near a clk100 edge the phase synchroniser resolves randomly, so an exact-match check
       re-finds the phase mid-fit.
     - medium
     - accept the two legal outcomes, count others, find the phase only at start-up (6.3).
     - pin bench phase sweep with a randomly resolving synchroniser
   * - DR-11
     - receive needs about 4.4 slots and the fitter 14 to 17 cycles on top of its interval, more
       than planned.
     - high
     - cycle table of section 5 (receive 5, fit 12, total ``30 + D``, pad 2).
     - pin bench latency of every slot, after restarts at random phases
   * - DR-12
     - a hand-off net of about 12 ns takes some bits from the previous slot at some phases.
     - medium
     - hand-off registers placed side by side by the pre-place script; routed bound 8 ns.
     - worst clk125/clk100 path of every routed seed; pin bench with hand-off delay 0 and 8 ns
   * - DR-13
     - the oscillator on the bank-0 PLL pin would take the slot PLL's site.
     - low
     - oscillator on the upper-right PLL's bank-1 input (6.1).
     - pin table generated from the device database; placed image

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - CLKDIVF restarts in either of two phases, so after a clock recovery the output frame can move
       by 4 ns.
     - high
     - after each CLKDIVF release the clk125 phase is measured against a 25 MHz PLL output and the
       release repeated until it is the specified one (6.2).
     - pin bench with the CLKDIVF model starting in either phase, before and after clock loss
   * - R2-2
     - the stereo window ``[t0, t0 + max drift]`` drops a track's own stereo segment whenever it is
       faster than the fastest axial one (about half of all tracks).
     - high
     - window ``[t0 - 320 ns, t0 + 320 ns)`` with a signed drift time, stores kept long enough (4.5).
     - model test with a fast stereo hit; builder bench
   * - R2-3
     - after a clock loss of this board alone nothing asks the front ends or the timing lane for
       training, so recovery hangs or locks on data.
     - high
     - ``train_req`` and ``sync_req`` flags in the output link's training words; the timing source
       answers with training on all lanes, its own included, then one sync (1.3, 1.4, 7.2).
     - pin bench whose emulators train only on request
   * - R2-4
     - a 0.4 us gap in the slot clock is not declared lost, yet PLL_SLOT relocks slots late and
       latency becomes 42 slots.
     - high
     - any missing edge, PLL lock loss or timing-lane lock loss is latched and starts full recovery
       (7.1).
     - pin bench with a 0.4 us gap
   * - R2-5
     - a weight-page switch at a slot boundary mixes two networks within one candidate.
     - medium
     - page chosen by event slot at admission and carried with the candidate; writes to the old page
       only after its last candidate has left (8.3).
     - model test of the page bit; top bench page switch under load (needs the register bus)
   * - R2-6
     - a track gets a new event slot once its first hit leaves the hit map, so its repeat is
       accepted with wrong drift times.
     - high
     - per-cell hold until the cluster falls below threshold; t0 only from hits that voted (4.3,
       4.4).
     - model test with hits in slots 0, 5, 6, 7; finder bench

Protocol model findings
-----------------------

The register crossing was model-checked before its RTL was written. The four rules of
specification section 6.4 each come from a counterexample of the model, and each is a directed case
of the bridge test plan (8.4).
