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
     - table bench; pin bench ``top_page_switch``: 1,020 fitter writes of weight set B in UDP
       bursts under saturated traffic, PAGE_SWITCH_SLOT at event slot 9624, every decision frame
       checked against the model with that switch
     - pass at unit level (12,230 checks); pin bench 20,014 passed, 0 failed (1,580 frames differ
       between the pages, so a switch that does not happen fails); the whole fitter page (2,592
       writes) in ``page_switch_whole`` of the full suite, 40,020 passed, 0 failed (release run of
       e332344). Threshold loads through APPLY_SLOT at the pins: ``top_thresholds`` and
       ``upgrade_thresholds`` 20,835 passed, 0 failed each (same run). The classifier's page is not
       loaded at the pins
     - df4e567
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
     - Rumur model ``formal/reg_bridge.m`` (``make model``); bridge bench ``make test-unit-bridge``
       (cases B-1 to B-4 and DR-8 of 8.4, each checked against a copy of the bridge without its
       rule); ``make test-unit-registers`` (domain resets in mid-traffic); pin bench
       ``top_eth_clock_stop`` (UDP requests before, during and after a slot-clock stop)
     - model: design holds, four unsafe variants fail; bench 22,828 passed, 0 failed; each of the
       four planted copies fails its case (4 passed, 0 failed); pin bench pass (its first run found
       a Z_CUT read sent just before the PLL reset performed after the outage, fixed in the
       control plane); registers 1,182 passed, 0 failed
       in both images
     - 5e11086
   * - DR-9
     - a FIFO reset from one side lets the DAQ read half an event and misframe the next.
     - medium
     - reset order reader stop, writer reset, reader reset, done inside the readout from one
       clk_sys level; whole stored events are still sent, partial ones dropped and counted, and
       event numbers go on (10.6).
     - event FIFO: readout bench with clk125 stopped for 3 us and with the reset forced at 10
       points of one event's copy (``make test-unit-readout``) and at every clk125 cycle of it
       (``make test-unit-readout-sweep``); the receive FIFO belongs to the Ethernet unit
     - event FIFO, unit level: pass, 20 loss runs 0 failed; sweep 422 runs, 0 failed. At the pins
       (``top_readout_loss``, ``top_reset_clk125``, ``top_reset_clk_rx``): every datagram equal to
       the model's event, numbers going on across the recovery with flag bits 0 and 2; the receive
       FIFO drops the frame cut by an RXC stop and counts it in RX_BAD_FCS; all pass
     - df4e567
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
     - pass: routed worst hand-off 2.53/1.37 ns (seed 1), 1.87/1.33 (seed 2), 1.73/1.35 (seed 3),
       1.90/1.33 (seed 4) against 8 ns; upgrade seeds 1-4 1.48-1.63/1.37; pin bench at 8 ns passes; sender, receiver and slot-toggle synchroniser fixed on
       adjacent sites by ``flow/floorplan.py`` (``runs/2026-12-21-round2.md``)
     - c7a4765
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
     - pass: page carried per candidate (unit benches); a table write to the page in use is answered
       2 (``make test-unit-registers``, 1,182 passed, 0 failed, and ``top_eth_basic`` at the pins)
     - 5e11086
   * - R2-6
     - a track gets a new event slot once its first hit leaves the hit map, so its repeat is
       accepted with wrong drift times.
     - high
     - per-cell hold until the cluster falls below threshold; t0 only from hits that voted (4.3,
       4.4).
     - model test with hits in slots 0, 5, 6, 7; finder bench
     - pass
     - d260244

Timing lane and dead-lane review
--------------------------------

This review worked cases through the timing lane's one-slot receive window (specification 3.2)
and the TRAIN time-out that marks dead lanes down (3.1, 7.2). The pin-bench runs are 300 slots
of ``tests/cases/top_nominal`` unless a row names another case, and the time-out cases run the
sequencer with one real link receiver in ``tb/unit/link/tb_train_timeout.sv``, both on the working
tree of 13a1cdc.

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
   * - T-1
     - timing words arrive 101 or 102 ns after the nominal edge, inside the 64 to 104 ns that 3.2
       derives from the cycle table; every frame carries its event slot one behind (``e mod 16`` 7
       where 8 is expected). The measured window is 61 to 100.5 ns, and the sweep stops at 95 ns.
     - medium
     - state the window as measured (from 61 ns up to, not including, 101 ns) instead of 64 to
       104 ns, and extend the ``timing_skew`` sweep to 100.5 and 101 ns, the latter a known miss.
     - pin bench ``+timing_skew_ps=`` 100500, 101000, 102000; 61000 and 100500 again with
       ``+clkdivf_phase=1`` and with ``+seed=7``
     - fixed in the specification (3.2 states the measured window) and the sweep (60.5 and 101 ns
       strict known misses, 100.5 ns a passing run). Review runs: 101 and 102 ns 302 passed, 300
       failed; 100.5 ns 602 passed, 0 failed; the four edge runs at the other CLKDIVF start phase
       and seed: 602 passed, 0 failed each
     - 01ba020
   * - T-2
     - T_TRAIN = 10,000 (80 us) with every lane live: a link scans its lanes in turn, up to about
       6,600 clk125 cycles each, so its last lane is still scanning at the time-out and is marked
       down. The board goes on to SYNC, the front ends stop training, the scan cannot finish on
       data words, and the board runs with a healthy lane's records empty. Nothing bounds T_TRAIN
       from below.
     - medium
     - the sequencer takes T_TRAIN values from 1 to 29,999 as 30,000 (240 us), half as much again
       as three lane scans (7.2).
     - ``make test-unit-train-timeout`` case "every lane live, T_TRAIN 10000"; pin bench built
       with ``-GT_TRAIN_CYCLES=12500`` on ``top_saturated``, ``+seed=3``, 300 slots
     - pass: run with LANE_DOWN 0 (before the fix 0x0000001); pin bench 602 passed, 0 failed
       (before 468 passed, 134 failed)
     - 249fe51
   * - T-3
     - the first lane of a link to align (lane 1, at 376.8 us) then sends zeros before the other
       two align. Its aligned flag stays set until ``train`` rises again, so the time-out marks
       nothing, the link never groups, and the board stays in TRAIN with LANE_DOWN 0 and no
       recovery.
     - medium
     - when the timing lane is aligned and a link has not grouped T_TRAIN after the marks, the
       sequencer starts one recovery as a rejoin does, and the next time-out marks the dead lane
       (7.2). A lane that aligns and fails in every attempt repeats the recovery.
     - ``make test-unit-train-timeout`` case "first aligned lane fails before the link groups"
     - pass: SYNC 144,646 clk_sys cycles after the lane failed, after one extra recovery, with
       LANE_DOWN 0x0000002, then run (before: still in TRAIN after 200,000 cycles); a lane that
       fails after its link grouped reaches run
     - 249fe51
   * - T-4
     - one bit error in the sync word: ``timing_rx`` drops it (parity), ``sync_load`` never rises,
       and the sequencer leaves SYNC only on a sync, a loss event, a rejoin or CONTROL bit 0. The
       timing source sends one sync per request (1.4), so the board waits in SYNC for ever.
     - medium
     - a SYNC time-out of 1 ms (125,000 clk_sys cycles) starts one recovery (7.2).
     - ``make test-ctrl`` case "sync lost" (time-out 2,000 cycles in the bench)
     - pass: SYNC left for HOLD after 2,001 cycles, then run; with the time-out removed the bench
       fails (still in SYNC after 20,000 cycles)
     - 249fe51
   * - T-5
     - check of the argument in 3.2 that no slot tag in the timing payload can number every
       arrival phase of a two-slot range
     - none
     - none needed, the argument holds. The timing lane is the board's only numbered input: the
       slot clock on the neighbouring pair carries no number, and the front ends number their
       slots from the same sync, so words arriving 40 ns later show the board exactly what it saw
       one edge earlier. A longer cable that carries both pairs delays the slot clock as well, so
       what moves the arrival is the skew between the pairs at the source.
     - reasoning; edge runs of T-1
     - holds: window exactly one slot (61 to 100.5 ns pass, 60.5 and 101 ns fail)
     - 13a1cdc

Review of the release 1.1 change
--------------------------------

One reading of the requirements, the architecture's section on the later change and the release
1.0 specification, hunting faults in ordinary operation, at limits and mode changes, and against
the budgets. Nothing was run in it. The schedule held when worked through: layer 1 in cycles
0..13, layer 2's bias in 17 and its activations in 18..31 (18..25 in the classifier), five cycles of
table latency, one candidate per 32 cycles, 12 fit slots and 40 slots pin to pin.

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
   * - DR-14
     - the planned 13th input, the number of stereo superlayers with a match, is fixed by the twelve
       inputs (a match gives an odd multiple of 16 in the wire position, no match 0), so retrained
       networks gain nothing; the latency section read the change as three inputs and one more fit
       slot, which 320 ns does not allow.
     - high
     - ``x[12] = 8m - 240`` with ``m`` the matching records among the 60 stereo lookups, and the
       reading of one more input with its bound ``N <= 13`` (specification 4.5, 5).
     - model test that ``x[12]`` is not a function of the twelve inputs; physics with the 13-input
       networks; builder bench at ``m = 0``, 60 and superlayers without a match
     - pass: ``test_dr14_occupancy_not_a_function_of_the_twelve_inputs`` (equal ``x[0..11]``,
       ``x[12]`` 8 apart; on ten test runs the superlayer count leaves ``x[12]`` spread); physics
       (a) 98.3 %, (b) 45.3 % (``make physics``, ``runs/physics/figures.md``); builder bench
       upgrade runs 0 failed, every ``m`` from 0 to 60 and all 16 superlayer subsets
     - 4963180, b5fedfe
   * - DR-15
     - a count registered after the last compare is final in phase 3 of ``e + 21``, after the input
       sender loads; a fit one cycle later pushes the results to ``e + 35``, the decision frame of
       ``e`` into the ring entry of ``e + 1`` and the copy schedule one slot early.
     - high
     - ``x[12]`` is used last in layer 1 and crosses in its own hand-off group one slot later, so no
       stage grows (4.6, 10.1).
     - upgrade pin bench: readout events equal to the model with the decision frame of each slot in
       its own ring entry, latency 40 slots in every run
     - pass: ``upgrade_low_threshold`` 6,621 passed, 0 failed, its 8 events byte for byte, bit 3 set
       in 4 of them; every upgrade run of ``make test-topbench`` and the full suite at exactly 40
       slots
     - 7dd4104
   * - DR-16
     - after a fallback to the golden image the DAQ loads a 13-input page; the shipping fitter takes
       the ``x[12]`` row as its bias and layer 2 one row off.
     - medium
     - VERSION carries the image and a layout number; the model's loader refuses a page of the other
       layout (8.1, 8.3).
     - loader test against both images' VERSION values
     - pass: ``test_loader_checks_version_before_any_write`` (0x81000001 accepted, 0x00000001
       refused before any write, and the reverse); the table bench's generator and
       ``upgrade_page_whole`` load through the loader
     - 4963180, 7dd4104
   * - DR-17
     - APPLY_SLOT naming a slot already reached lands at a slot that the register crossing makes
       uncertain by one, and the prescale restart moves against the condition slots for the rest of
       the run.
     - medium
     - the user guide requires a slot named ahead; the bench names slots ahead (8.1, board
       interface).
     - pin bench loading LOW_PRESCALE, Z_LOW and S_LOW under saturated traffic; threshold-boundary
       check moving each register one slot
     - pass: ``upgrade_low_threshold`` (loads at local slots 1639 and 3385 named ahead, counters 595
       and 185 read at both addresses); ``make test-threshold-boundaries`` 17 passed, 0 failed, and
       11 passed, 6 failed with wrong load slots
     - 7dd4104
   * - DR-18
     - the staged block is full; S_LOW was placed "in the upgrade image" against the upgrade-only
       scope; a store output register would change the shipping lookups; the band placement makes
       the shipping bitstream new; the input sender grows; a 32-bit saturating counter stops after
       172 s.
     - low
     - new addresses 0x0120..0x0128 staged with the others; upgrade-only registers; no store output
       register; both images closed again; the hand-off sites follow a rule; 32-bit counters that
       wrap, stated (4.9, 8.1).
     - register map and register bench; decision bench at wrap; four-seed closure of both images
     - pass for the registers and counters: ``make test-unit-registers`` 2,041 and 2,357 passed, 0
       failed (shipping answers the new addresses as no row); ``make test-unit-decision`` directed
       run 90,004 passed, 0 failed, with both counters wrapping from 2^32 - 2. Closure: round 6
       (shipping) and round 7 (upgrade) each meet every clock on the committed seed and two others
       (``runs/2026-12-23-round6.md``, ``runs/2026-12-23-round7.md``)
     - b5fedfe, 62f2d0e

Review of the release 1.2 plan
------------------------------

One reading of the requirements and the architecture's section on operation, working cases with
several clients, a slot-clock loss and a recovery through the released images and the plan. Four
serious faults and one minor were found. DR-19 and DR-22 are faults of the released images.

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
   * - DR-19
     - the DAQ at one UDP port takes the 20 kHz events; run control reads rates from another port
       once a second; every event then goes to whichever client was served last.
     - high
     - events go only to the writer of EVENT_DESTINATION, which is readable; EVENTS_NOWHERE counts
       them until then (8.1, 8.2).
     - request-path bench; pin bench ``top_dr19_two_clients`` and ``upgrade_dr19_two_clients``
     - pass: ``make test-unit-eth-request`` 3,370 passed, 0 failed; both pin-bench runs 20,023
       passed, 0 failed (every event at the DAQ client while the other polls the rate counters
       every 2,000 slots, EVENTS_NOWHERE read back before the write)
     - 2d711a9, ebc79af
   * - DR-20
     - three 120-entry reads back to back hold the receive FIFO while the first is served; a
       64-byte ARP request is dropped.
     - high
     - every frame is parsed as it arrives; well-formed requests go to a four-slot queue with its
       own loss counter QUEUE_FULL; UDP_BAD counts malformed requests only (8.2, 8.7).
     - pin bench ``top_dr20_arp_echo``, ``upgrade_dr20_arp_echo``, ``top_service_20k`` and
       ``top_service_120k``
     - pass: 20,022 passed, 0 failed in each image, the three reads answered in order (34.7, 59.6
       and 77.8 us), the ARP reply after 24.55 us (bound 25.1) and the echo reply after 24.53 us
       (bound 37.6) while events stream at 20 kHz; service-time runs 20,061 and 20,100 passed, 0
       failed, a 1-entry read within 1.44 to 7.19 us and a 120-entry read within 34.7 to 40.7 us
     - 2d711a9
   * - DR-21
     - a page is loaded with 255-word bursts back to back; one burst finds no room, the switch
       request is served, and the engines use a page with 255 stale words.
     - high
     - a sequence number per source: out of sequence is refused with status 3 and no bus access, a
       repeat of the newest is never executed again, seq 0 restarts; model-checked with Rumur
       before the RTL (8.2, 8.6).
     - ``make model`` (14 request variants); pin bench ``top_dr21_page_load``, ``top_dr21_sources``,
       ``top_dr21_counterexamples`` and their upgrade runs; request-path bench
     - pass: ``make model`` 21 passed, 0 failed in 139 s; page load 20,017 passed, 0 failed in each
       image (the switch refused, the lost burst sent again, the page equal to the model and
       switched at the named slot); sources 6,625 and counterexamples 4,035 passed, 0 failed. The
       model found two host rules, now in 8.2 (send nothing after seq 0 until it is answered,
       restart only when every request is answered)
     - 1a81c44, 2d711a9
   * - DR-22
     - a host polls SLOT_NOW and the slot clock stops; clk125 stops in the cycle that the unit
       resets are requested, so a read not yet seen by the port stays pending for the outage and
       every register waits behind it.
     - high
     - ECLKSYNCB and CLKDIVF keep running in HOLD until both register ports show their reset
       seen, with a 64-cycle time-out; the residual case of a PLL output that stops with its input
       is stated (7.2, interface guide).
     - control bench; planted faults 43, 44 and 48; pin bench ``top_dr22_clock_stop`` and
       ``upgrade_dr22_clock_stop`` (read 0 to 8 cycles before the loss), ``top_dr22_outage_short``
       and ``full_dr22_outage`` (STATUS and ARP every 10 us through 0.5 and 5 ms outages),
       ``full_dr22_pll_stop`` (residual case)
     - pass: ``make test-ctrl`` 400 passed, 0 failed; faults 43, 44 and 48 caught; 5,477 passed, 0
       failed in each image, every aimed read answered within 1.45 to 1.50 us and the STATUS read
       behind it within 1.77 us (offsets 0 to 8 cycles hit except 6); outage runs 1,207 passed
       (0.5 ms) and 3,007 passed (5 ms, bench of ``3b1afcf``), 0 failed, the 500 STATUS reads
       answered in 1.436 to 1.444 us and the 500 ARP requests in 1.453 to 1.460 us; residual
       case 1,823 passed, 0 failed, the pending access answered 9.35 us after it was sent for a
       6 us stop
     - ebc79af, 3b1afcf
   * - DR-23
     - a lane rejoin between two reads 100 s apart clears the counters and looks like a wrap;
       two entries of one request come from different mirror copies.
     - medium
     - the mirror takes no new copy while a request executes; COUNTER_CLEARS rides in the same copy,
       so a clear is told from a wrap (8.1, 8.5).
     - register bench; planted fault 45; pin bench ``top_dr23_rates`` and ``upgrade_dr23_rates``
     - pass: ``make test-unit-registers`` 2,671 and 3,020 passed, 0 failed; fault 45 caught; 10,814
       passed, 0 failed in each image (a forced recovery between two rate reads, the clear seen and
       the rates equal to the model's counts)
     - ebc79af
   * - minor
     - the service bound counted one event datagram ahead of a reply but not the ARP and echo
       replies that go first (an echo reply up to 1,538 bytes, 12.3 us).
     - low
     - the bound counts the frame on the wire, one ARP reply and one echo reply (8.7).
     - service-time runs
     - pass, as DR-20
     - 71df56a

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
     - Rumur variant ``absorb-unmarked``; bridge bench case ``b1_absorb_wrap`` (``make test-unit-bridge``)
     - counterexample; rule in specification 6.4; the case passes, and fails on the planted copy without the rule
     - 5e11086
   * - B-2
     - bare time-out answers absent for a performed write
     - Rumur variant ``naive-timeout``; bridge bench case ``b2_clock_stop``
     - counterexample; rule in 6.4; the case passes, and fails on the planted copy with a bare time-out
     - 5e11086
   * - B-3
     - stale in-reset flag
     - Rumur variant ``two-phase-reset``; bridge bench case ``b3_reset_pulses``
     - counterexample; four-phase handshake in 6.4; the case passes, and fails on the planted two-phase copy
     - 5e11086
   * - B-4
     - request reaches the unit after its reset ends
     - Rumur variant ``short-reset-path``; bridge bench case ``b4_release_edge``
     - counterexample; reset path longer than request path in 6.4; the case passes, and fails on the planted copy
     - 5e11086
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
     - pin bench ``timing_skew_0ps`` .. ``timing_skew_95000ps`` (5 ns steps)
     - open by design: a slot tag cannot widen the window, because a cable one slot longer shows the board the same words one edge later (3.2); window measured from 61 ns, runs under it are strict known misses
     - d260244
   * - B-14
     - one dead lane held the board in TRAIN for ever, and a dead lane 0 or 1 kept the later lanes of its link from being scanned
     - ``make test-unit-link`` down runs, ``make test-unit-lane-down``, pin bench ``lane_down_*``
     - fixed: round-robin scan, T_TRAIN time-out marks lanes down (LANE_DOWN), the link groups without them (3.1, 7.2)
     - 17aa128
   * - B-15
     - a link with a down lane loses the down lane's tag bit, and the front ends' counters jump at the sync
     - ``make test-unit-link`` down runs (counter restarted inside training)
     - fixed: the down lane's tag comes from the link's slot tag, and front ends train on for 16 slots after the sync (1.4, 3.1)
     - 17aa128
   * - B-16
     - the builder's nearest-match compare straight after the stereo store's read port (12.8 ns, 29 steps) and the slot-phase register driving the whole die held clk125 at 78-84 MHz
     - place and route of d260244, seeds 1, 3, 4; ``make ooc-find`` pair ``pair_window_builder``
     - fixed: read data and the port A write registered beside the receiver (4.2), every lookup id from a register, slot timing copied per area (4.1); the window with its builder reaches 167.7 MHz out of context; the device run of this round is not yet read
     - 2cc9ef5
   * - B-17
     - the forward of a same-cycle write, compared in series with the builder's match window, kept the window with its builder at 120 MHz out of context
     - ``make ooc-find`` pair ``pair_window_builder``; builder bench answers one lookup in eight through the write port
     - fixed: the read and the forwarded entry are both tested and the forward selects last; 167.7 MHz
     - 2cc9ef5
   * - B-18
     - nextpnr's static placer never ends "Strict legalising" when a floorplan region's tiles hold flip-flops of other clocks (a tile takes one clock, and the legaliser evicts one cell at a time with no attempt limit); seed 2 of d260244, the hand-off boxes and the upgrade stalled
     - ``runs/2026-12-21-stall-probe/probe.sh`` (4 passed, 0 failed); bisection runs in ``runs/2026-12-21-floorplan-stall.md``
     - avoided: the floorplan fixes sites (hand-offs, engine multipliers and block RAMs) and keeps block RAMs in a region, which never enter the legaliser's flip-flop search; both images of rounds 1 and 2 legalised on every seed (``doc/floorplan.md``)
     - 9599fc8
   * - B-19
     - each slot-timing area copy sat in the slot-timing unit and drove a whole window from wherever it was placed, and the timing receiver's slot word crossed the die into the copies in one cycle (9.5-11.9 ns)
     - place and route of 01ba020, seeds 1-4
     - fixed: 41 copies beside their units, fed through three registered stages with the phase preloaded, each equal to the master in every cycle (4.1; ``make test-unit-slot-timing``, pin-bench assertion; 45 since 45ce33f gave each axial hit map its own); clk125 84-102 -> 105-115 MHz in round 1
     - 23147df
   * - B-20
     - the register engine's 32-bit address decoded in 8-9 levels into every register of the register block (clk_sys 97-108 MHz)
     - place and route of 01ba020, seeds 1-4
     - fixed: five registered stages with a one-hot select and a grouped read multiplexer, state decodes of the sequencer one-hot, Ethernet byte positions decoded a cycle ahead; clk_sys 132-145 MHz on every shipping seed of round 2
     - b050bf8
   * - B-21
     - the every-lane-aligned AND reached its clk_sys synchroniser unregistered, so it could pulse when one link grouped as another dropped
     - crossing check on the CI netlist (``make check-crossings``)
     - fixed: registered in clk125 (6.3)
     - 23147df
   * - B-22
     - the clk125 control holds powered up released, with train_req, sync_req and armed set, and the clk100 phase-error flag had no power-up value, so the output lanes and led[3] showed X after configuration
     - four-state Icarus run of the RTL (``make fourstate``)
     - fixed: the synchroniser powers up as the sequencer's HOLD state drives it, and the flag powers up clear
     - 23147df
   * - B-23
     - with the routed data path and the database setup time, the RGMII receive delay of 52 taps left 0.015 ns of setup margin
     - I/O budget with ``flow/io_skew.py`` on the routed runs of 01ba020
     - fixed: 36 taps, the specification's rule with the routed figure; setup 0.415 ns, hold 0.523 ns (8.2)
     - b050bf8
   * - B-24
     - the page-switch pin-bench cases assumed 100 ns per table write; through the pipelined register block a write takes about 200 ns, so the load ended after the named slot and the switch came late
     - pin bench ``top_page_switch`` (388 failed checks)
     - fixed in the cases: the named slot leaves at least 270 ns per write
     - 040eb0e
   * - B-25
     - each window writes four store copies through one port, and the placer spreads the copies towards their quadrants; the write port's fan-out and the copies' unregistered read data limit clk125 at 113-122 MHz (shipping) and 94-103 MHz (upgrade)
     - place and route of c7a4765, seeds 1-4 of both images
     - fixed for the write port: each copy registers port A beside its block RAM, and the hit map has its own slot-timing copy; round 3 meets every clock on three of four seeds of each image. Open on the other two seeds: the copies' unregistered read data to the scheduler (9.54 ns shipping seed 4, 8.19 ns upgrade seed 3); a per-band store region or the output register with one more lookup cycle is not tried (``runs/2026-12-22-round3.md``). The store copies on fixed sites of their quadrant's band
       remove it: clk125 140.0-143.9 MHz on all four shipping seeds of round 6 and 134.3-144.8 on the
       upgrade seeds of round 7 (``runs/2026-12-23-round6.md``, ``runs/2026-12-23-round7.md``)
     - 45ce33f, 513fdc5
   * - B-26
     - the scheduler formed its constant late table in an ``always @*`` block whose only inputs are constants; Icarus never runs such a block, so the four-state run left the table at X while Verilator and synthesis saw the constants
     - Icarus warning of the four-state run (``make fourstate``)
     - fixed: the table is a set of continuous assignments per offset
     - 45ce33f
   * - B-27
     - three faults passed their unit benches: a column-1 hold flag taken from the left neighbour forced to 0 (``test-unit-finder``), a receiver's lane-down input tied to 0 and a lane's record mask dropped (``test-unit-link``), because the finder's hold is seen only when it unmasks a later peak and the training scan finds a down lane again
     - planted copies of the RTL
     - fixed in the benches: the finder bench checks every slot of the DR-6 sweep and of 8,000 boundary slots against its own reference of 4.3; the link bench checks that in run only the down lanes search; planted faults 21 and 22 caught
     - f501889
   * - B-28
     - the parser's test for the IP header words, a range compare on the frame position, was merged by synthesis into the carry chains of the buffer offsets, which the placer pulls towards the buffers' block RAMs; clk_sys missed at 111.0 MHz on upgrade seed 2 of round 7
     - place and route of ``62f2d0e``, upgrade seed 2
     - fixed: the test is a table lookup on six position bits, the same function (``make test-unit-eth`` 168 passed, 0 failed)
     - 768995b
   * - B-29
     - the pin-bench runs that meant to access a register in the first clk_sys cycle after a clk125 reset sent the request when the reset fell, and it reached the register bus about 243 cycles later
     - pin bench, measured while writing ``upgrade_first_access``
     - fixed for the new case: the sync is held back and the request aimed so that it reaches the bus in the first cycle, which the bench checks (``+first_access_cycles``); the aim depends on the request path's timing and is re-tuned when it changes. The release-1.0 reset runs keep their aim
     - 7dd4104
