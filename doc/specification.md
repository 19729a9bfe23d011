# krump-l1t specification

This document fixes every format, algorithm, cycle count and interface of the level-1
drift-chamber track trigger on the LFE5U-85F-8BG554. The Python model (`model/krump`) implements
it bit for bit and the RTL is judged against the model. Where this document and the model
disagree, the model is wrong until this document is changed. It refines the architecture
("krump-l1t architecture") and answers the customer's "Requirements"; the design-review findings
DR-1 to DR-13 and the second-review cases are tracked in the table of the
project's "Design review".

Symbols used below: a slot is 40 ns, `D = 8` is the maximum drift depth in slots, `s` is a local
slot number, `e` an event slot, `f` a find slot, `q` a quadrant (0..3), `SL` a superlayer (0..7).

## 1 Frames

### 1.1 Lane word

Every serial lane (front-end links, timing link, output link) carries one 20-bit word per slot at
500 Mb/s, most significant bit first.

| bits | field |
|---|---|
| 19 | slot-tag bit |
| 18 | parity: the 20 bits together have even parity |
| 17..0 | payload |

A word whose payload bit 17 is 1 is a data word. A word whose payload bits 17..16 are `01` is a
training word (section 1.3). Payload `00` in bits 17..16 is an idle word (no segment).

### 1.2 Segment record (front-end link payload)

Each of the three lanes of a front-end link carries one segment record per slot.

| bits | field | meaning |
|---|---|---|
| 17 | valid | 1 = segment present |
| 16..8 | id | segment id within the superlayer, 0..N_SL-1 (table 2.1) |
| 7..3 | fine | hit time within the slot, 1.25 ns units, 0..31 |
| 2..1 | lr | left/right: `01` left, `10` right, `11` undecided; `00` never sent with valid |
| 0 | prio | priority-position flag (carried, not used by the main path) |

Lane `k` (0..2) of a link carries tag bit `k` of the 3-bit slot tag, which is the front end's slot
counter modulo 8. A link's records of one slot are in lane order 0, 1, 2; the front end fills
lanes in that order, so record 2 is valid only if records 0 and 1 are. The hit time of a record in
1.25 ns units is `t = 32*slot + fine`.

### 1.3 Training word

During training (after a front-end reset, and for as long as the timing link commands training)
every lane sends training words:

| bits | field |
|---|---|
| 19 | tag = bit `k` of the training counter `n` (lane `k`; timing lane bit 0; output lane `k` bit `k`) |
| 18 | even parity |
| 17..16 | `01` |
| 15..8 | `n[7:0]`, the sender's slot counter modulo 256 |
| 7..4 | flags (front ends and timing source send 0; the output link sends `{0, 0, sync_req, train_req}`) |
| 3..0 | `~n[3:0]` |

**Acquisition.** A receiver lane is aligned at bit offset `o` when three consecutive words taken at
`o` are training words with correct parity, with bits 3..0 equal to the complement of bits 11..8,
with counters `n, n+1, n+2` (mod 256) and with tag bits equal to bit `k` of each counter. The three
lanes of a link are then grouped into one link word per slot by equal counter values (section 3.1).

**Uniqueness.** For every wrong offset `o' != o` (1..19 bits away), every counter start `n` and
every flag value, at least one of the three consecutive words fails the check. The proof is
exhaustive: `model/tests/test_frames.py::test_training_alignment_unique` checks all 19 wrong
offsets x 256 counter starts x 16 flag values x 16 flag values of the following word, and the
receiver bench repeats it on the RTL (DR-7).

**Data-only re-lock.** The receivers never re-acquire alignment on data words. In run mode the
alignment is held and only monitored (parity and tag errors counted). For reference, a re-lock on
uniformly random data that checked parity and the 3-bit tag sequence over `K` slots would accept a
given wrong offset with probability at most `2^-3K * 8^-(K-1)` per link, and a crafted payload
(lane 0 alternating `0x00000`, `0x20001`) locks two bits off with certainty, which is why alignment
is acquired only on the training sequence.

### 1.4 Timing link payload

One lane, frame as in 1.1. Tag bit = bit 0 of the timing source's slot counter.

| bits | field |
|---|---|
| 17 | 1 (data word) |
| 16 | accept |
| 15 | sync: the slot this word belongs to is slot 0 of the experiment's slot counter |
| 14..12 | command: 0 none, 1 link training (front ends send training), 2..7 reserved |
| 11..0 | reserved, 0 |

The timing source serves the board's requests (section 7.2), and treats an output link that
carries no valid words (its lanes low at a clock stop, 7.2) as requesting training: while the output link shows
`train_req`, it commands link training on every front end and sends training words on the timing
lane itself; when `train_req` clears and `sync_req` is set, it sends data words, and one sync.
It also commands link training on the front ends for 16 slots from the sync slot on.
The sync restarts every front end's slot counter, and these training words show the restarted
counter to the receivers, which number the slots of a link with a down lane from it (3.1 step 3).
The timing payload carries no slot tag beyond bit 19, because a tag cannot widen the timing lane's
receive window (3.2).

### 1.5 Output link payload

Four lanes. Tag bit of lane `k` = bit `k` of the local slot counter of the slot in which the word
is sent. The word sent in the first slot after the sync load carries the count before the load
plus one. In the run state every slot carries a data frame. From a clock stop to the phase check
of the ECLK step the lanes are low (7.2), and otherwise every lane sends training words (1.3) with
the flags `{0, 0, sync_req, train_req}`. A data frame is sent in every slot of the
run state, from local slot 1024 on; the request flags of a training word sent in slot `s` are those
of slot `s - 1`, taken in phase 2.

A data frame carries a 68-bit field vector `F`; lane `k` payload = `{1'b1, F[17k+16 : 17k]}`.

| F bits | field |
|---|---|
| 0 | vertex track: at least one candidate of event slot `e` passes (4.9) |
| 1 | two or more tracks |
| 2 | vertex track without the score gate (equals bit 0 in the shipping image) |
| 3 | prescaled low-threshold bit (4.9), upgrade image; 0 in the shipping image |
| 7..4 | reserved, 0 |
| 8 | run (always 1 in a data frame) |
| 9 | image: 0 shipping, 1 upgrade |
| 11..10 | reserved, 0 |
| 15..12 | `e mod 16` |
| 16+13q .. 28+13q | summary of quadrant `q` |

Quadrant summary (13 bits, LSB first): bit 0 valid (a candidate of event slot `e`), bit 1 pass,
bits 7..2 `z0 >>> 3` saturated to signed 6 bits (2 cm LSB), bits 10..8 `theta >>> 7` saturated to
signed 3 bits, bits 12..11 `score >> 6` (0 in the shipping image). `model/krump/frames.py` is the
reference packing.

## 2 The toy chamber

### 2.1 Geometry

| SL | kind | link | radius (cm) | cells N_SL | stereo tan(alpha) |
|---|---|---|---|---|---|
| 0 | axial | 0 | 20 | 128 | 0 |
| 1 | stereo | 4 | 30 | 160 | +0.05 |
| 2 | axial | 1 | 40 | 192 | 0 |
| 3 | stereo | 5 | 50 | 224 | -0.05 |
| 4 | axial | 2 | 60 | 256 | 0 |
| 5 | stereo | 6 | 70 | 288 | +0.05 |
| 6 | axial | 3 | 80 | 320 | 0 |
| 7 | stereo | 7 | 90 | 352 | -0.05 |

Cell `k` of superlayer `s` has its wire at `phi = 2*pi*(k + 0.5)/N_s` at `z = 0`; a stereo wire is
at `phi + z*tan(alpha)/r` at height `z`. The chamber spans `|z| <= 100 cm` at every radius. Magnetic
field 1.5 T: a track of transverse momentum `pt` (GeV) has radius `R = pt/(0.3*1.5) m` and
curvature `omega = q/R` (cm^-1).

### 2.2 Segment finding and drift time

A track crosses superlayer `s` at radius `r`, azimuth `phi_t(r)` and height `z(r)`. The segment is
made by the nearest wire `k = floor(phi_w*N_s/(2*pi))` where `phi_w = phi_t - z*tan(alpha)/r` (the
wire coordinate). The signed distance is `d = r*(phi_w - 2*pi*(k+0.5)/N_s)`, `lr = 10` (right) for
`d >= 0` else `01`. The drift time is `T_MAX * |d| / (w/2)` with `w = 2*pi*r/N_s` and
`T_MAX = 300 ns`, so every drift time is below `D*40 ns = 320 ns`. The hit time is the collision
time plus the drift time, rounded down to 1.25 ns. A superlayer records a track's segment with
probability 0.95; the priority flag of a track segment is 1 with probability 0.9.

### 2.3 Tracks and background (generator)

Collisions happen at the start of a slot. Per event slot the generator draws tracks:

| kind | z0 | d0 | pt (GeV) | theta |
|---|---|---|---|---|
| vertex | normal, sigma 1 cm | 0 | 0.5..5, 1/pt uniform | 35..145 deg, cos uniform |
| displaced | uniform in 15..60 cm, either sign | uniform -2..2 cm | same | same |

A helix from `(d0, phi0, omega, z0, cot theta)`: `phi_t(r) = phi0 - asin(r*omega/2 + d0/r)` (first
order in d0), `z(r) = z0 + cot(theta) * (2/omega) * asin(r*omega/2)`. Segments are made only where
`|z(r)| <= 100 cm` and `r*|omega|/2 < 1`.

Background segments: every link slot carries `Binomial(3, occ)` further valid records with a
uniform id, uniform fine time, random lr (`01`/`10`) and random prio. Occupancy names used by the
benches: empty `occ = 0` (tracks only), nominal `occ = 0.25`, saturated: every link carries three
valid records in every slot (background fills the lanes that tracks leave free). When a link has
more than three records for one slot, the generator keeps the three earliest hit times (truth
records which were kept).

### 2.4 Truth

For every track: event slot of the collision, kind, z0, d0, theta, phi0, omega, quadrant of its
Hough maximum, and the list of its recorded segments. The generator is deterministic in its seed.

## 3 Receive

### 3.1 Link receiver (clk125 or clk125_r)

Per lane an IDDRX2F delivers 4 bits per clk125 cycle, bit 0 of the group being the earliest. A
DELAYF in front of it has 128 taps. Start-up and recovery (section 7) run, per lane:

1. **Eye scan.** For each tap `t = 0, 8, ..., 120` the DELAYF is loaded with `t`, 16 cycles pass,
   and the bit-alignment search of step 2 runs. The tap is good when the search finds an offset and
   the next 8 words at that offset pass the training check. The chosen tap is the centre of the
   longest run of consecutive good taps that found the same offset (the lower centre for an even
   count; on equal runs the first). The lane fails when no tap is good. One alignment unit per
   link serves its three lanes in turn: after each scan it takes the next lane, counting up
   modulo 3, that is not aligned, so a dead lane cannot keep the other two from aligning. While
   `train` is low it scans only the lanes marked down (7.2), which is how a returning front end
   is found in the run state.
2. **Bit alignment.** Offsets 0..19 are tried in order, three words each; the first that passes the
   acquisition check of 1.3 is taken.
3. **Lane grouping.** The three lanes of a link are grouped by training counter value: each lane
   word enters a 2-word delay line, and the link word of one slot (60 bits) is formed in the cycle
   in which the last of the three lanes delivers its word with that counter. The delays found are
   frozen for the run state; lane-to-lane skew up to one slot is absorbed (counters compared
   modulo 4). Lanes marked down (`lane_down`, 7.2) are left out of the grouping and a link whose
   three lanes are down counts as grouped. A down lane's word in the link word is replaced by an
   idle word (payload 0, even parity) whose tag is bit `k` of the link's slot tag. That tag is the
   counter bits 2..0 of the emitting lane's word when that word has even parity, type `01` and
   bits 3..0 equal to the complement of bits 11..8, and otherwise the previous link word's tag
   plus 1. Because the front ends train on through the sync (1.4),
   the slot tag follows the restarted counter, and every record of the live lanes is written at
   the index of its data slot.
4. **Run.** The link word's 3-bit tag is `{lane2.tag, lane1.tag, lane0.tag}`. The link word is
   written into an 8-entry alignment buffer at index tag; entry `(s - L_RX) mod 8` is read at phase
   0 of local slot `s`, where `L_RX = 5`. Tag mismatch, parity error or a word that is neither data
   nor idle is counted; 16 consecutive bad slots clear the lane's lock flag.

Right links (4-7) cross from clk125_r to clk125 through an 8-deep gray-pointer FIFO per link after
step 3; its variable depth is absorbed by the alignment buffer.

The receive window: a frame for slot `s` whose first bit reaches the pins between 0 and 2 slots
after the nominal arrival (the local slot `s` edge) is delivered in local slot `s + 5`.

**Output per link:** in every local slot `s`, at phase 0, the three 18-bit records of data slot
`s - 5` and a valid flag, held for the slot. `rec_valid` requires the run state and the link
aligned for 15 slots (which also covers stale FIFO entries after a one-side reset); otherwise the
records read as zero. The records of a lane marked down always read as zero. Errors are counted
only in run: tag (the expected 3-bit tag free-runs in run), parity and word type. Every bad lane
word adds one to its link's count, a saturating 16-bit count cleared by reset (LINK_ERR_l), and a
down lane's replacement word is never an error.
`lock` is the AND of the three lanes' lock. `lane_aligned[2:0]` gives each lane's alignment in
clk125 (through two flip-flops on a right link) for the sequencer.

### 3.2 Timing receiver (clk125)

The same lane receiver on the timing pair; 2-entry alignment buffer indexed by the single tag bit,
read with `L_RX = 5`. Output per local slot: accept, sync and command of timing slot `s - 5`.

A sync word written into the buffer in local slot `u` raises `sync_load` through slot `u + 2`,
whatever the slot counter shows, and the slot-timing unit loads the counter so that the next slot
is `L_RX + 1` (the sync word's own slot becomes slot 0). The load is not taken from the
tag-indexed read: before the first sync the counter's parity is arbitrary, and the indexed read
would present the sync one slot early or late depending on it, moving the slot labelling, and the
latency, by one slot from one recovery to the next. After the load the indexed read presents every
word in slot `u + 2` too, so both agree in run.

**Receive window.** The word written in local slot `u` belongs to the timing source's slot
`u - 3`, so the timing source must deliver the first bit of the word of its slot `m` at the
board's pins so that the word is written in local slot `m + 3`. With the cycle table of
`link_rx` (rows 1 to 5) that is an arrival of about 64 to 104 ns after the nominal edge of slot
`m`, but the eye-scan tap and the deserialiser's bit grid move both edges, so the window is the
measured one: the pin bench, with the tap it chooses and 100 ps of jitter, numbers every slot
right from 61 ns up to 100.5 ns, every slot one ahead at 60.5 ns and earlier, and every slot one
behind at 101 ns and later (runs `timing_skew_*` in the table below, and the edge runs of review
case T-1 at both CLKDIVF start phases). Set the timing source so that its words arrive near the
middle of that window, about 80 ns after the nominal edge.
An arrival one slot earlier than the window numbers the board's slots one ahead of the timing
source, two slots earlier two ahead.

The timing lane cannot have the two-slot window of the front-end links, and no slot tag in its
payload would give it one. The board's slot counter is unrelated to the timing source's until the
first sync, and the slot clock carries no slot number, so everything the board knows about a
slot's number arrives on the timing lane. Compare a timing lane whose words arrive `a` ns after
their nominal edge with one whose cable is one slot longer (`a + 40` ns). At every slot-clock
edge the second shows the board exactly the word, tag, sync and command included, that the first
showed one edge earlier. The two cases differ only in the board's own counter value at the
sync, which is arbitrary, so no receiver can number both correctly. At most one slot of arrival
phases can therefore be numbered right, and the window above is one slot. The front-end links
have two slots because their numbering comes from the board's counter, which the timing lane has
already set. An installation whose timing cable moves the arrival out of the window needs its
timing source's output delay set so that it falls inside again. A cable that carries both the
slot clock and the timing pair delays both alike, so what moves the arrival is the skew between
the two pairs at the source and in the cable.

| run (`python3 tb/top/run_topbench.py ci --only timing_skew`) | timing-lane arrival | result |
|---|---|---|
| `timing_skew_0ps` .. `timing_skew_60000ps` | 0 to 60 ns | slots numbered one or two ahead (known misses) |
| `timing_skew_65000ps` .. `timing_skew_95000ps` | 65 to 95 ns | every frame right, latency 40 slots |

## 4 Main path

### 4.1 Slot timing (clk125)

`phase` counts 0..4 in clk125, 0 being the first clk125 cycle of a local slot; `slot` is a 16-bit
local slot counter incremented at phase 0. Phase 0 is aligned to the slot-clock edge by the
CLKDIVF phase check (section 6.2), which counts its own phase from the rise that gives the align.

**Distribution.** No counter value is sent across the die. The master registers its raw inputs
once into a 5-bit timing bus, `{reset, align, sync_pending, armed, hold_main}`, where reset is
`hold_control` and `sync_pending` is the sync flag sampled at phase 0. Every clk125 unit has its
own `slot_timing_copy`, placed with the unit, which takes the bus through two more registers and
runs the whole state machine from the third. An axial window has a second copy for its hit map,
so that the wide map and the small store schedule each have a copy nearby. The only nets that
cross the die are therefore the bus, one register to one register, and every output of a copy is
a flip-flop that drives its own unit alone. The stage registers are `area_register` instances,
which keep their hierarchy through synthesis, so that the copies are not merged. The master's own
outputs come from one more copy inside it, so every copy equals the master in every cycle.

| stage | register | where |
|---|---|---|
| 0 | `sync_pending`, set by `sync_load` at phase 0 and cleared at phase 4 | master |
| 1 | timing bus | master |
| 2, 3 | `area_register`, 5 bits (3 in a copy without a counter) | copy |
| state | the outputs below | copy |

Reset and align reach the state machine three cycles (`STAGES`) late, so a copy loads its phase
with `STAGES mod 5` = 3 on the delayed reset and with `(ALIGN_PHASE + 1 + STAGES) mod 5` = 2 on the
delayed align. From three cycles after a reset or align on, the phase is that of an undelayed
counter, and every cycle table of this specification holds as written. The sync flag is high in
phases 1 to 4 and reaches the third stage in phase 4, where the slot counter reads it. A fourth
stage would miss it, and a copy with `STAGES` outside 1..3 does not elaborate.

| output | copies | meaning |
|---|---|---|
| `phase`, `slot_start` | all | `slot_start` is a register loaded from the next phase |
| `slot` | with counter | loaded with `L_RX + 1` at the end of the slot in which the sync flag is seen |
| `unit_reset` | all | `hold_main` four cycles late (three stages and one register) |
| `sync_seen`, `run` | with counter | run from phase 0 of slot 1024 after the sync, while armed |
| `run_soon` | with counter | run, or `sync_seen` in slot 1023, so the run state of the next slot |
| `clear` | with counter | armed and not run, registered, so it falls exactly when run rises |

| unit | copy in `krump_top` | outputs used |
|---|---|---|
| segment window 0..7 | `window[k].timing` | phase, slot_start, slot, unit_reset, clear |
| hit map of axial window 0, 2, 4, 6 | `window[k].axial.map_timing` | phase, unit_reset, clear |
| Hough finder 0..3 | `engine[q].finder_timing` | phase, slot_start, slot, unit_reset, clear |
| scheduler 0..3 | `engine[q].scheduler_timing` | phase, slot_start, slot, unit_reset, clear |
| input builder 0..3 | `engine[q].builder_timing`, no counter | phase, unit_reset |
| hand-offs of quadrant 0..3 | `engine[q].to_fit_timing`, `engine[q].from_fit_timing`, no counter | phase, unit_reset |
| link receiver 0..7 | `receiver[l].timing` | phase, slot_start, slot, run |
| timing receiver | `timing_receiver_timing` | phase, slot_start, slot, run |
| decision | `decide_timing` | phase, slot_start, slot, unit_reset |
| output link | `sender_timing` | phase, slot_start, slot, run_soon |
| readout | `event_builder_timing` | slot_start, slot |
| control plane, clk125 registers | `control_timing` | slot_start, slot |

The output link forms the word of slot `s` in slot `s - 1`, so it takes `run_soon` and sends a data
frame in slot 1024. The master serves the sequencer (`sync_seen` and `run`, through clk_sys) and
the clk100 slot phase (the slot toggle, which flips at phase 4). The output link and the readout
keep their own resets, `hold_control` and `hold_main`.

**Against an undelayed counter.** The unit bench (`make test-unit-slot-timing`) checks these rules
in every cycle, at `STAGES` 1, 2 and 3:

- every output of every copy equals the master;
- the master equals the single-counter slot timing fed with reset, align, armed and hold_main
  `STAGES` cycles late, with its phase loads moved on by `STAGES` and its sync flag read `STAGES`
  cycles after it is set;
- phase and `slot_start` equal the undelayed counter's in every cycle without a reset or align in
  the `STAGES` cycles before, and `unit_reset` equals the undelayed one `STAGES` cycles later;
- slot, `sync_seen`, run, `run_soon` and clear equal the undelayed counter's from a sync that both
  take in the same cycle, after ten cycles without a reset, an align or a change of armed, until
  the next of these.

An align that moves the phase can leave the slot counter one slot apart from an undelayed one
until the next sync loads it, and a change of armed reaches run and clear `STAGES` cycles late.
The sequencer aligns only before it arms and syncs, so neither shows in run.

The pin bench compares every copy inside `krump_top` with the master in every clk125 cycle from
the first control reset on and fails a run on any difference. There are 45 copies: the 33 with a
slot counter are compared in every output, and the 12 without one (builders and hand-offs) in
phase, `slot_start` and `unit_reset`.

| check | run | result |
|---|---|---|
| copies, both references, `STAGES` 1 to 3, 220,550 cycles each | `make test-unit-slot-timing` | 31 passed, 0 failed |
| the same bench on seven planted faults (a copy with a wrong align load, loads not moved on by the stages, run one slot early, `run_soon` without slot 1023, unit reset one cycle late, sync sampled at phase 1) | same | 7 passed, 0 failed, each fault caught |
| pin bench CI suite on commit ef5b3e3 with the distributed slot timing (41 copies, before the hit maps had their own) | `python3 tb/top/run_topbench.py ci --jobs 3` | 41 passed, 0 failed, 15 known misses; copies equal to the master in 2,332,534 clk125 cycles of 56 runs; every frame 40 slots after its event slot |
| one run of `top_nominal` (300 frames) with `control_timing` loading the wrong phase on align | build of the same tree with that copy changed | 602 passed, 1 failed: F and latency pass, 24,700 of 24,732 cycles differ from the master |
| out of context at 167 MHz, static placer | `make ooc UNIT=slot_timing FREQ=167`, `make ooc UNIT=slot_timing_copy FREQ=167` | 334 MHz (35 LUT4, 8 CCU2C, 40 FF) and 298 MHz (38 LUT4, 8 CCU2C, 36 FF) |

### 4.2 Segment window (one per superlayer, clk125)

Input: the three records of data slot `n` in local slot `n + 5` (phase 0).

**Store.** A segment store per quadrant (four identical copies, EBR, 1024 x 18) indexed by id.
Entry: `{slot[9:0], fine[4:0], lr[1:0], prio}`; `lr = 00` means empty. Port A writes record `r` of
data slot `n` at cycle `r` of local slot `n + 5` (only valid records); at cycle 3 of local slot `L` a scrubber
reads one id and at cycle 4 of slot `L + 1` writes it as 0 (empty) if it is 64 or more slots older
than data slot `L - 4` (10-bit slot arithmetic) and no record was written to it in between. A
lookup therefore reads every entry 64 or more slots old as empty or as a record outside every match
window; the model reads it as empty. The scrubber
walks all ids, one per slot, so no entry can alias; it never changes a lookup result. Port B serves
the lookups of one quadrant, one id per cycle. The cycles above are the window's port A schedule;
each store copy registers port A beside its block RAM, which takes every access one cycle later,
and registers its port A read data once more, so the scrubber loads the entry read in cycle 3 at
the end of cycle 1 of the next slot. **Lookup visibility:** a lookup read in cycle `p` of local slot
`L` returns the latest record for that id among data slots up to `L - 6` and the records `r < p` of
data slot `L - 5` (the access of cycle `p - 1` reaches the block RAM with the read and is
forwarded).

**Lookup return.** The block RAM read data leaves the window with no logic after it, together
with the port A write that the block RAM takes in the request cycle, registered (`lk_write`,
`lk_write_id`, `lk_write_data`, one set per window, two cycles after the schedule). The receiver
registers both where they arrive, in cycle `j + 1` for a request in cycle `j`, comparing
`lk_write_id` with the id it requested as it registers them, and in cycle `j + 2` takes the write
data when `lk_write` was set and the ids matched, else the read data. This is the forwarding of the
visibility rule above, so the result is the same as a forwarded read in cycle `j + 1`.

Outputs of the window, the finder and the scheduler are held for all five phases of their slot.

**Hit map (axial superlayers only).** Per id, bit `m(id)` for find slot `f` is 1 when the id has a
valid record in some data slot in `[f - D + 1, f]`. The map for find slot `f` is presented to the
finders at phase 0 of local slot `f + 6`. The map takes its phase, reset and clear from its own
slot-timing copy (`map_phase`, `map_reset`, `map_clear`), which equals the window's copy in every
cycle (4.1).

### 4.3 Hough finder (one per quadrant, clk125)

**Grid.** 128 global columns in `phi_ref`, the track's azimuth at `R_REF = 50 cm`, column `c`
covering `[c, c+1) * 2*pi/128`; 11 rows in curvature, row `w` covering
`[-OMEGA_MAX + w*dw, -OMEGA_MAX + (w+1)*dw)` with `OMEGA_MAX = 0.009 cm^-1`, `dw = 2*OMEGA_MAX/11`.
Quadrant `q` owns columns `32q .. 32q+31`.

**Patterns.** For cell `(c, w)` and axial superlayer `s` the pattern is the id range `[lo, hi]`
(modulo N_s) of every cell `k = floor(phi*N_s/(2*pi))` reached by
`phi = phi_ref + asin(R_REF*omega/2) - asin(r_s*omega/2)` for `phi_ref` and `omega` in the cell,
sampled on a 21 x 21 grid including the edges. The width `hi - lo + 1` is at most 5 (asserted by
the generator). The table is generated by `model/krump/geometry.py` and written to
`rtl/gen/hough_patterns.vh`.

**Votes.** `votes(c,w)` = number of axial superlayers with at least one map bit set in the cell's
pattern, 0..4. `over = votes >= THR` with `THR` = register `FIND_THRESHOLD` (default 3) as it stands at phase 0
of local slot `f + 6`.
`level = max(votes - 2, 0)` (0..2).

**Peaks.** Cells are ordered by global column then row; columns wrap modulo 128, and column `c - 1`
(mod 128) comes before column `c` on every boundary, so column 127 comes before column 0 as a
neighbour. A cell is a peak when it is over threshold and its level is greater than the level of
each of its up to eight neighbours (rows do not wrap) that come before it in the order, and greater
or equal to each neighbour that comes after it.

**Hold.** Each cell has a hold bit. For find slot `f`:
`hold_in(c,w) = over(c,w) and (hold(c',w') of find slot f-1 for some (c',w') within one column and
one row of (c,w))`. A peak with `hold_in` set is masked. The selected cell `sel` is the first
unmasked peak of the quadrant in the order above (its owned columns only). Then
`hold(c,w) = hold_in(c,w) or (over(c,w) and |c - c_sel| <= 2 and |w - w_sel| <= 2)`, columns
modulo 128, where `sel` ranges over the selected cells of all four quadrants in this find slot.
Hold is one global 128 x 11 array; each quadrant keeps its owned columns, and neighbouring
quadrants exchange their edge column of hold (of find slot `f - 1`) and, for their `sel` of find
slot `f`, whether it lies in one of the two columns next to the boundary, with its row. A cluster therefore yields one candidate when it first reaches
threshold, and none again while its votes stay at or above threshold, whatever hits leave the map
(second-review case 6).

**Same-slot boundary rule.** A cluster astride a quadrant boundary can have a local maximum on each
side in the same find slot (for example a straight track at column 96 peaks at (95, 5) and (96, 3)).
When the selections of quadrant `q - 1` (modulo 4) and quadrant `q` in one find slot lie within the
hold box of each other (`|c - c'| <= 2` modulo 128 and `|w - w'| <= 2`), quadrant `q` drops its
selection. Hold is still set around both.

**Ownership (DR-6).** Votes and levels are computed for owned columns plus one guard column on
each side (from the same hit maps), so each peak is defined by the global rule and reported only by
the quadrant that owns its column.

**Output:** at phase 0 of local slot `f + 9`: `sel` valid, global column, row, and `f`, after
the same-slot boundary rule.

### 4.4 Scheduler (one per quadrant, clk125)

**Event time.** In local slot `f + 9`, for each axial superlayer `s` the pattern ids of `sel`
(from `lo` upward, up to 5) are looked up in that superlayer's store copy of the quadrant, id `j`
in cycle `j`. A record counts when its slot is in `[f - D + 1, f]` (it voted). `t0` = the smallest
`32*slot + fine` of all counted records, ties irrelevant; the event slot is `e = t0 >> 5`. The
counted records are exactly the hits that voted (second-review case 6), except that a record
overwritten by a newer hit on the same id is lost (lookup visibility, 4.2).

**Admission.** In local slot `f + 10` the candidate is dropped as **busy** when an admitted
candidate of the same quadrant has an event slot `e'` with `|e - e'| < 8`, and otherwise admitted.
A drop counter per cause and quadrant: `busy`, `late` (admitted candidates whose build slot
`e + B` is already past; zero by construction since `f <= e + D - 1`), `no_t0` (no counted
record: rare, when newer hits on the same ids have overwritten every voted record). The admitted candidate carries `(c, w, t0, e, page)` where `page`
is the weight page of event slot `e` (section 8.3).

**Release.** The candidate is released to the input builder at phase 0 of local slot `e + B` with
`B = 18`. At most two admitted candidates wait at a time. The column and row of the next release
are presented ahead, in phases 3 and 4 of local slot `e + 17`: the waiting candidate of event
slot `e`, or else the selection being decided in that slot. The ahead port can therefore be
valid for a selection that the admission then drops.

### 4.5 Input builder (one per quadrant, clk125)

Build slots `e + 18 .. e + 20`. For each stereo superlayer `s'` (1, 3, 5, 7; input index
`i = (s'-1)/2`):

* Expected id `k_c = floor(phi*N_s'/(2*pi))` with
  `phi = phi_ref,c + asin(R_REF*omega_w/2) - asin(r_s'*omega_w/2)`, `phi_ref,c` and `omega_w` the
  centre of the cell. Table `rtl/gen/builder_tables.vh` (per owned column, row, superlayer).
* Ids `k_c - 7 .. k_c + 7` (modulo N_s') are looked up in the quadrant's store copy, id `j` (0..14,
  from `k_c - 7`) in cycle `j mod 5` of local slot `e + 18 + j div 5`.
* A record is a match when `-256 <= t - t0 < 256` (units of 1.25 ns, slot difference taken modulo
  1024 and sign-extended). The chosen record is the match with the smallest `|k - k_c|`, ties to
  the smaller `k - k_c`.
* Inputs (signed 10-bit each, saturated to -512..511):
  `x[3i] = 2*(t - t0)` (drift time), `x[3i+1] = 64*(k - k_c) + 16*lrs` with `lrs` = +1 right,
  -1 left, 0 undecided (wire position), `x[3i+2] = ALPHA[w][i]` (crossing angle table:
  `round(256*asin(r_s'*omega_w/2))`). Without a match `x[3i] = x[3i+1] = 0`.
* Upgrade image only, stereo occupancy: `x[12] = 8*m - 240`, where `m` (0..60) is the number of
  the 60 looked-up records (15 ids in each of the four stereo superlayers) that are a match under
  the rule above, the chosen one or not. `x[12]` ranges over -240..240. The shipping image has
  no `x[12]`.

The twelve inputs carry only the chosen match of each superlayer, so the count of every match
along the road is information that they do not hold (design review DR-14). The builder keeps it
as a running count over the compare cycles. It uses the match flags that the compares already
form, with no lookup, store port or slot of its own. The flags of compare cycle `j + 2` are
registered at its end and added to the count in the next cycle. The count register holds `m - 30`,
and `x[12]` is that value shifted left by three. It is loaded with -30 at the end of phase 1 of
`e + 18`, the cycle in which the candidate starts, takes the flags of the last compare (phase 1 of
`e + 21`) at the end of phase 2 and is final from phase 3 of `e + 21`. It is held until the next
candidate starts. Lookups 0 and 1 made for a selection that is then not released (below) are not
counted and leave the count of the previous candidate as it is.

The builder registers the candidate where it arrives. The first lookup id is formed from the
column and row presented ahead and registered in phase 4 of `e + 17`, so every lookup id leaves
the builder from a register. Lookups 0 and 1 are made before the candidate is known, and the
sequence stops after lookup 1 when no candidate is released at phase 0 of `e + 18`. The data of
lookup `j` is compared in cycle `j + 2` (lookup return, 4.2).

| output | cycles of local slot `e + 21` |
|---|---|
| `valid`, `e`, `page` | phases 0..4 |
| the 12 inputs `x` | phases 2..4, held until the next candidate |
| `x[12]` (upgrade) | phases 3..4, held until the next candidate starts (phase 1 of its `e + 18`) |

The stereo window opens one maximum drift before `t0` (second-review case 2): a stereo hit can be
faster than the fastest axial hit, so the drift time is signed. Because every segment of a
collision at slot `c <= e` arrives by data slot `c + D - 1 <= e + 7`, and those are visible to the
lookups from local slot `e + 13`, every stereo segment of the event is in the store at build time
(DR-4).

### 4.6 Hand-off clk125 to clk100

The hand-off carries two groups in the shipping image and three in the upgrade image. The senders
load in every slot at a fixed clk125 phase and hold the value for a slot, and the receivers capture
it in every slot at a fixed clk100 phase near the middle of that hold.

| group | sender loads (clk125) | receiver loads (clk100) | taken by the engines |
|---|---|---|---|
| control: valid, `e`, page | end of phase 0 of `e + 21` | end of phase 1 of `e + 21` | clk100 phase 2 of `e + 21`, cycle -2 |
| inputs `x[0..11]` (120 bits) | end of phase 2 of `e + 21` | end of phase 3 of `e + 21` | cycle 0, clk100 phase 0 of `e + 22` |
| occupancy `x[12]` (10 bits, upgrade) | end of phase 2 of `e + 22` | end of phase 3 of `e + 22` | cycle 12, clk100 phase 0 of `e + 25` |

The control word is taken in schedule cycle -2, in which the engine issues its first weight read.
`x[12]` is final only in phase 3 of `e + 21`, after the inputs' sender has loaded, so it crosses
in a group of its own one slot after the other inputs, with the same phases and therefore the same
setup and hold (6.3). Its receiver holds the count of the candidate from the end of clk100 phase 3
of `e + 22` until the end of clk100 phase 3 of the slot in which the next candidate starts
(`e' + 18` with `e' >= e + 8`), so the value taken in cycle 12 (in `e + 25`) is the candidate's
own. No stage grows, and the
hand-off still takes one slot.

### 4.7 Fitter engine (one per quadrant, clk100)

Network `N -> 14 -> 14 -> 2` on 18 MULT18X18D, with `N = 12` inputs in the shipping image and
`N = 13` in the upgrade image (`x[12]`, 4.5). Fixed-point:

| quantity | format |
|---|---|
| input `x` | signed 10-bit integer |
| weight `W` | signed 9-bit integer |
| bias | a weight applied to the constant input 256 |
| accumulator | exact signed sum (24 bits suffice) |
| activation address | `sat10(acc >>> 8)`, signed 10-bit |
| activation output `h` | signed 9-bit from a 1024-entry table per layer |
| outputs | `z0 = sat10(acc >>> 8)` (LSB 0.25 cm), `theta = sat10(acc >>> 8)` (LSB 0.25 deg, theta - 90 deg) |

`>>>` is an arithmetic shift (floor); `sat10` saturates to -512..511.

Layer 1: `a1[m] = sum_{i<N} W1[m][i]*x[i] + W1[m][N]*256` for `m = 0..13`, `h1[m] = ACT1[sat10(a1[m]>>>8)]`.
Layer 2: `a2[m] = sum_i W2[m][i]*h1[i] + W2[m][14]*256`, `h2[m] = ACT2[...]`.
Layer 3: `a3[o] = sum_i W3[o][i]*h2[i] + W3[o][14]*256`, `o = 0` z0, `o = 1` theta.

**Schedule** (cycle `c` counted from the clk100 cycle in which the candidate's inputs are first
used). Multipliers 0..13 compute layers 1 and 2 and multipliers 14..17 compute layer 3 for
`c = 36..43` (`mult 14 + 2o + half`, input `i = (c - 36) + 8*half`, `i = 14` the bias, `i = 15`
weight 0). The first h1 value is ready for cycle 17 in the shipping image and cycle 18 in the
upgrade image, five cycles after the last layer-1 product, so the upgrade issues layer 2's bias,
which needs no h1, in cycle 17.

| cycles | shipping image (`N = 12`) | upgrade image (`N = 13`) |
|---|---|---|
| 0..11 | layer 1, input `x[c]` | layer 1, input `x[c]` |
| 12 | layer 1, bias | layer 1, input `x[12]` |
| 13 | idle | layer 1, bias |
| 14..16 | idle | idle |
| 17 | layer 2, input `h1[0]` | layer 2, bias |
| 18..30 | layer 2, input `h1[c - 17]` | layer 2, input `h1[c - 18]` |
| 31 | layer 2, bias | layer 2, input `h1[13]` |
| 36..43 | layer 3 | layer 3 |

A new candidate can start every 32 cycles (one per 8 slots), so two are in flight; every
multiplier takes a new weight in every cycle in which it works (DR-1). In the upgrade image 29 of
every 32 cycles of multipliers 0..13 are used. The engine takes `x[0..11]` from the inputs
receiver in cycle 0 and `x[12]` from the occupancy receiver in cycle 12 (4.6). The weight word of cycle `c` is read in cycle
`c - 2` and passes a register placed halfway between the block RAM row and the multiplier row in
cycle `c - 1`; every multiplier has its own operand register beside it. Outputs are registered by
cycle 47. Cycle
`c = 0` is clk100 slot phase 0 of local slot `e + 22`, so the fit takes 12 slots and its results
are loaded into the return hand-off register at clk100 slot phase 0 of local slot `e + 34`.

**Weight memories.** PDPW16KD, 36-bit read port on clk100, 36-bit write port on clk_sys. Block `b`
(0..3) holds multipliers `4b .. 4b+3` (bits `9j+8 .. 9j` for multiplier `4b+j`), word address
`256*page + c` with `c` the cycle of the schedule table, so row `c` holds the weight of the input
that the table gives for cycle `c` (8.3 lists the rows of each layout), except that multipliers 14 and 15 live only in block 4 (block 3 lanes 2 and 3 are
zero); block 4 holds multipliers 14..17 at address `256*page + (c - 36)`. Activation
tables ACT1, ACT2: 2048 x 9 (address `1024*page + addr + 512`), own read ports; ACT2 is duplicated
because layer 3 reads two values per cycle.

### 4.8 Classifier engine (upgrade image, one per quadrant, clk100)

Network 13 -> 8 -> 8 -> 1 on 9 MULT18X18D, same formats and shifts as the fitter. The classifier
exists only in the upgrade image, so it always has the 13 inputs. Layer 1 on multipliers 0..7
(`c = 0..11` inputs `x[c]`, `c = 12` input `x[12]`, `c = 13` the bias), layer 2 on 0..7 (`c = 17`
the bias, `c = 18..25` inputs `h1[c - 18]`), layer 3 on multiplier 8 (`c = 30..37` inputs `h2[c - 30]`, `c = 38` the bias). `score = clamp((a3 >>> 8) + 128, 0, 255)`, unsigned 8-bit. Weight
blocks: 0 (mult 0..3), 1 (4..7), 2 (mult 8 in bits 8..0 at address `256*page + (c - 30)`, other
lanes zero). Tables CACT1, CACT2.

**Default tables.** Activation entries are `clamp(round(256*tanh(addr/s)), -256, 255)` with `s = 64`
for the fitter and `s = 32` for the classifier; one image serves both ACT2 copies.

### 4.9 Hand-off back and decision (clk125)

Results (`z0`, `theta`, `score`, `e`, valid) are held for the whole local slot `e + 34` in clk100
and captured in clk125 at phase 2 of that slot (6.3). The decision then works per event slot:

* `pass_q(e)` = candidate of quadrant `q` with event slot `e` and `|z0| <= Z_CUT` (register,
  LSB 0.25 cm, default 60 = 15 cm), and in the upgrade image `score >= S_CUT` (register, default
  from cut tuning, section 9). Both are taken at phase 0 of local slot `e + 35`.
* `ungated_q(e)` = same without the score term.
* bit 0 = any `pass_q(e)`; bit 2 = any `ungated_q(e)`.
* bit 1 = bit 0 and the number of passing candidates (all quadrants) with event slot in
  `[e - W_MULT, e]` is 2 or more (`W_MULT` register, taken at phase 2 of `e + 36`, default 3, because the event slots of two tracks of one collision differ by up to 3 slots in most events). Multiplicity is over event slots,
  so two tracks of one collision found in different slots still count together (DR-5).

**Low-threshold bit (upgrade image).** Bit 3 flags one in every LOW_PRESCALE event slots whose low
condition holds, so that you can record a prescaled sample under looser cuts.

* `low(e)` holds when some candidate of event slot `e` has `|z0| <= Z_LOW` (register, LSB 0.25 cm,
  default 120 = 30 cm) and `score >= S_LOW` (register, 0..256, default 32). Z_LOW and S_LOW are
  taken at phase 0 of local slot `e + 35`, like Z_CUT.
* The prescale count `n` (16 bits) is updated at the end of phase 1 of local slot `e + 35`, with
  LOW_PRESCALE (register `P`, 16 bits, default 8) taken in that phase. When `low(e)` holds and
  `P != 0`, bit 3 of `e` is set if `n + 1 = P` and `n` becomes 0, and otherwise `n` becomes
  `n + 1`. When `low(e)` does not hold, `n` is unchanged and bit 3 is 0. So exactly one in every
  `P` condition slots is flagged, and `P = 1` flags each of them.
* `P = 0` turns the bit off and holds `n` at 0.
* `n` is held at 0 until the first slot of the run state (local slot 1024 after the sync), so it
  starts again after every recovery, and a clk125 reset clears it. Outside the run state bit 3 is
  0 and the counters below do not count.
* When the value of `P` taken for event slot `e` differs from the one taken for `e - 1`, the
  count starts again: `n` is taken as 0 for the update of `e`. A load through APPLY_SLOT that
  changes LOW_PRESCALE in slot `S` therefore restarts the count with event slot `S - 35`.
* Two counters, LOW_CONDITIONS (event slots with `low(e)` in the run state, whatever `P` is) and
  LOW_BITS (bit 3 set), are updated at the same edge. They are 32 bits wide and wrap modulo 2^32,
  because a condition can hold in every slot: at 25 MHz a counter wraps after 171.8 s, and a
  saturating counter would stop for good after that time. You read them at least once every
  171 s and take differences modulo 2^32. A clk125 reset clears them.

Bit 3 is 0 in the shipping image, which has none of these registers.

The decision takes local slots `e + 35` and `e + 36`; the frame for event slot `e` is complete at
phase 0 of local slot `e + 37`, serialised during `e + 37`, and held in a slot-addressed pad of 2
slots so that it is sent in local slot `e + 40`.

### 4.10 Output link (clk125)

The frame of 1.5 is serialised MSB first per lane through ODDRX2F on eclk_l/clk125 (4 bits per
clk125 cycle, bit 0 of the group sent first). The first bit (tag) of the word for event slot `e`
leaves the ODDRX2F at the first bit time of local slot `e + 40`, so the pin-to-pin latency is
200 clk125 cycles. In a slot whose event slot had no candidate the frame is sent with zero trigger
bits and zero summaries (run bit, image and `e mod 16` still set).

## 5 Latency

Pin to pin is 40 slots = 200 clk125 cycles = 1.6 us, from the start of the input frame of slot `e`
at its nominal arrival (the local slot `e` edge) to the first bit of the output frame that carries
the decision for event slot `e`.

| stage | slots | from | to |
|---|---|---|---|
| receive (deserialiser, alignment, crossing FIFO, alignment buffer) | 5 | input frame of slot n | local slot n+5 |
| window (store write, hit map) | 1 | n+5 | n+6 |
| find (votes, peaks, hold, select) | 3 | f+6 | f+9 |
| schedule (t0 lookup, admission) | 2 | f+9 | f+11 |
| last axial hit after the event slot | D-1 = 7 | f <= e+7 | f+11 <= e+18 |
| build | 3 | e+18 | e+21 |
| hand-off to clk100 | 1 | e+21 | e+22 |
| fit | 12 | e+22 | e+34 |
| hand-off to clk125 | 1 | e+34 | e+35 |
| decide | 2 | e+35 | e+37 |
| serialise | 1 | e+37 | e+38 |
| slot-addressed pad | 2 | e+38 | e+40 |
| total | 40 | | |

The paths between units below leave from a register and arrive in one, so each is a route with
no logic on it. The stages sit inside the slots of the table and move no result between slots.
The records from the link receivers into the window's write port, the window's write id into the
compare of each lookup return register, and the hold edge and the high-edge selection that each
finder takes from its left neighbour, still pass logic before their first register.

| path | leaves from | arrives in | cycle |
|---|---|---|---|
| lookup id, builder or scheduler to window | the receiver's id register | the block RAM address register | request cycle `j` |
| lookup data, window to builder or scheduler | the block RAM read port, no logic after it | the lookup return register beside the receiver (4.2) | `j + 1`, used in `j + 2` |
| next candidate, scheduler to builder | scheduler register loaded at the end of phase 2 of `e + 17` | builder register loaded at the end of phase 3; first id at the end of phase 4 | |
| candidate, scheduler to builder | scheduler register loaded at the end of phase 4 of `e + 17` | builder register loaded at the end of phase 0 of `e + 18`, taken in phase 1 | |
| hit maps, window to finder | window register loaded at the end of phase 4 of `f + 5`, held to phase 4 of `f + 6` | finder register loaded at the end of phase 0 of `f + 6` with the ids of the first 16 owned columns and at the end of phase 1 with those of the second 16 | |
| builder to clk100 | builder registers, final in phase 0 (control) and 2 (inputs) of `e + 21` | hand-off sender at the end of that phase (4.6) | |
| results, clk125 hand-off receiver to decision | receiver register loaded at the end of phase 2 of `e + 34` | decision register loaded in every cycle, cut at phase 0 of `e + 35` | |
| weights, block RAM row to multipliers (clk100) | block RAM read port, cycle `c - 2` | halfway register in `c - 1`, operand register beside the multiplier in `c` (4.7) | |
| low-edge selection, finder to its left neighbour | finder register loaded at the end of phase 1 of `f + 7` | neighbour register loaded at the end of phase 2 | |
| hold edge, finder to its left neighbour | finder register loaded at the end of phase 3 of `f + 7` | neighbour register loaded at the end of phase 4, used in phase 0 of `f + 8` | |
| selection ahead, finder to scheduler | finder register loaded at the end of phase 1 of `f + 8` | scheduler register loaded at the end of phase 2 | |
| slot timing to every unit | the unit's copy (4.1) | | |

The sum without the pad is `30 + D` slots. The largest drift depth that 1.6 us supports is
`D = 10`, in both images. The upgrade image's one more stereo input is one more network input
(`x[12]`, 4.5), not a third segment triplet. It adds one layer-1 cycle, and layer 2 issues its bias
in cycle 17, which the shipping schedule leaves idle, so layer 2 still ends in cycle 31 and the fit
still takes 12 slots. The interval bounds the inputs. Layer 1 with `N` inputs and a bias takes
cycles 0..`N`, the first h1 value can be used five cycles after the last of them, and the 14
activations then take cycles `N + 5 .. N + 18`. With layer 2's bias issued in an idle cycle before
them, `N + 18 <= 31` gives `N <= 13`; with the bias last, as in the shipping image, `N <= 12`.
Three more inputs (`N = 15`) would need 34 cycles, over the 32 cycles of one candidate per 320 ns
on 14 multipliers. Every stage
has a fixed count independent of occupancy, and the unit benches assert it.

## 6 Clocks

### 6.1 Clocks and PLLs

| clock | freq | source | site |
|---|---|---|---|
| slot_clk | 25 MHz | LVDS pair on ULC_GPLL0T_IN (bank 7) | PLL_SLOT input |
| eclk_l | 250 MHz | PLL_SLOT CLKOP via ECLKSYNCB, ECLKBRIDGECS over banks 6 and 7 | left IDDRX2F, ODDRX2F |
| clk125 | 125 MHz | CLKDIVF /2 of eclk_l | left receivers, main path, output link |
| clk100 | 100 MHz | PLL_SLOT CLKOS | fitter, classifier |
| slot_ref | 25 MHz | PLL_SLOT CLKOS2, 90 deg | CLKDIVF phase check only |
| eclk_r / clk125_r | 250 / 125 MHz | PLL_RIGHT (lower-right PLL), ECLKSYNCB, CLKDIVF | right receivers up to their FIFO |
| clk_sys | 125 MHz | PLL_LOCAL (upper-right PLL), 25 MHz oscillator on URC_GPLL1T_IN (bank 1) | registers, Ethernet transmit, clock monitor |
| clk_rx | 125 MHz | PHY RXC | RGMII receive |

PLL_SLOT: VCO 500 MHz, CLKOP /2, CLKOS /5, CLKOS2 /20 phase 90 degrees, feedback CLKOP.

The slot clock, the local oscillator and the PHY's RXC must each stay within 100 ppm of their
nominal frequency, and each may drift anywhere in that range while the board runs. The
requirements give no figure, so 100 ppm is taken. The three clocks are independent of each other,
so clk_sys and clk_rx can be 200 ppm apart from the slot clock and from each other. PLL_SLOT and
PLL_RIGHT follow the slot clock, and nothing else on the board depends on its frequency within
this range. The pin bench's PLL model follows its input with a time constant of 1 us, and a drift
that stays inside that tracking leaves the latency at 40 slots.

Sites, as placed by nextpnr-ecp5: PLL_SLOT X1/Y4/EHXPLL_UL, PLL_RIGHT X124/Y94/EHXPLL_LR (a BEL
attribute keeps it off the lower-left PLL), PLL_LOCAL X125/Y4/EHXPLL_UR. Left side: ECLKBRIDGECS1,
BRGECLKSYNC1 and CLKDIV1 at X0/Y46 drive ECLK1 of banks 6 and 7; right side: ECLKBRIDGECS0,
BRGECLKSYNC0 and CLKDIV0 at X126/Y46 drive ECLK0 of banks 2 and 3. The slot clock reaches PLL_RIGHT
through a DCCA on global 4. The order is PLL, bridge, ECLKSYNCB (the other order does not route),
and both bridge inputs carry the clock.

### 6.2 CLKDIVF phase (second-review case 1)

A slot is 10 eclk_l cycles and clk125 divides eclk_l by two, so after a CLKDIVF release clk125
rises either at 0, 8, 16, 24, 32 ns or at 4, 12, 20, 28, 36 ns after the slot edge. slot_ref is high
from 10 to 30 ns of the slot. clk125 samples slot_ref through two flip-flops; over five
consecutive cycles the first phase sees two highs and the second three, each sample at least 2 ns
from a slot_ref edge. The sequencer releases CLKDIVF, counts highs over 32 slots and, if any slot
showed three, resets CLKDIVF and tries again. The check's `done` and `good` reach clk_sys through
separate synchroniser bits, so the sequencer takes the verdict in the cycle after it first sees
`done`, when `good` has arrived. The specified phase is the first one (clk125 rises at
the slot edge), and phase 0 of the slot counter is the clk125 cycle that starts at the slot edge:
through the two-flop sampler the rise of slot_ref is seen in phase 3. Which CLKDIVF phase this
selects rests on the EHXPLLL static-phase convention (CPHASE = DIV - 1 taken as zero phase, as the
tools generate it); it could not be confirmed here. Under the other convention seen in public
designs slot_ref sits 4 ns earlier, and the check picks the other phase every time: latency stays
the same across recoveries but the output moves 4 ns (two bits) early.

### 6.3 Crossings

| # | from | to | mechanism | bound | rows of the list |
|---|---|---|---|---|---|
| 1 | clk125_r | clk125 | 8-deep Gray-pointer FIFO per right link, entries in LUT RAM read behind the write pointer, read pointer back, two flip-flops each way | absorbed by the alignment buffer; pointer skew (routed bounds) | `right-write-pointer`, `right-read-pointer`, `right-entries` |
| 1 | clk125 | clk125_r | `train` level and the link's LANE_DOWN bits, two flip-flops per bit per right link | level, held for slots | `right-train`, `right-down` |
| 1 | clk125_r | clk125 | lanes-grouped flag and lane-aligned levels, two flip-flops per bit per right link | level, held for slots | `right-grouped` |
| 2 | clk125 | clk100 | hand-off registers held a whole slot; control captured at clk100 slot phase 1, inputs at phase 3 (4.6) | routed delay < 8 ns | `handoff-forward` |
| 2 | clk125 | clk100 | occupancy group `x[12]` of the upgrade image, loaded at clk125 phase 2 and captured at clk100 phase 3 of the slot after the inputs (4.6) | routed delay < 8 ns | `handoff-occupancy` |
| 2 | clk100 | clk125 | same, capture at clk125 phase 2 | routed delay < 8 ns | `handoff-return` |
| 2 | clk125 | clk100 | slot toggle, 2-flop synchroniser, two legal outcomes | | `slot-toggle` |
| 2 | slot_ref | clk125 | PLL_SLOT CLKOS2 sampled by two flip-flops for the CLKDIVF phase check (6.2) | every sample at least 2 ns from an edge | `clkdiv-phase` |
| 3 | clk_sys | clk125, clk100 | register bridge (`reg_bridge`, one per domain): request toggle, 2-bit id, write flag, word address and data held from the toggle to the acknowledge, two flip-flops into the unit; acknowledge toggle, id, status and read data held until the next acknowledge, two flip-flops into clk_sys (6.4) | data settled before its toggle is seen (routed bounds) | `bridge-request`, `bridge-request-bus`, `bridge-acknowledge`, `bridge-answer-bus` |
| 3 | clk_sys | clk125, clk100 | unit reset request of the bridge, three flip-flops; in-reset flag back, two flip-flops (6.4) | four-phase handshake | `bridge-reset`, `bridge-in-reset` |
| 3 | clk125 | clk_sys | weight pages in use, 2 bits that change one at a time, two flip-flops per bit (8.3) | level | `pages-in-use` |
| 3 | clk125 | clk_sys | status mirror (`status_mirror`): request toggle into clk125, acknowledge toggle back with a copy of all 25 counter words (LINK_STATUS, DROPS, DROPS_NO_T0 with COUNTER_CLEARS, RUN_SLOTS, BITS_0..2, ADMITTED_0..3; 27 with LOW_CONDITIONS and LOW_BITS in the upgrade image) taken in one clk125 cycle, two flip-flops each way; no new copy is taken while a register request executes (8.1) | copy settled before its toggle is seen (routed bounds) | `mirror-request`, `mirror-acknowledge`, `mirror-words` |
| 3 | clk125, clk100, PLL locks | clk_sys | progress levels (PLL locks, clk100 phase found, every lane aligned, sync seen, run, timing lock, phase error seen, output link quiet, the aligned flag of every lane), two flip-flops per bit; the PLL_LOCAL lock, two flip-flops, is the clk_sys reset | levels held for slots | `progress`, `local-lock` |
| 3 | clk125 | clk_sys | CLKDIVF check verdict (done and good, set at one clk125 edge), two flip-flops per bit; the sequencer reads good a cycle after it first sees done (6.2) | each bit within a cycle of the other | `clkdiv-verdict` |
| 3 | clk_sys | clk125, clk125_r, clk100 | sequencer levels (holds, train, train_req, sync_req, armed, output link stop, clk100 phase find, LANE_DOWN), two flip-flops per bit | levels held for slots | `sequencer-levels` |
| 3 | clk_sys | clk100 | weight and activation tables, written on clk_sys into the idle page of their block RAMs and read on clk100 (8.3) | page switched at a named slot | `weight-tables` |
| 3 | clk_sys | PLL, ECLKSYNCB, CLKDIVF | PLL reset, ECLK stop and CLKDIVF reset of the sequencer, each driven by a clk_sys flip-flop with no logic after it | asynchronous inputs, never glitching | `clock-control` |
| 3 | slot_clk | clk_sys | slot-clock pin sampled by two flip-flops in the clock monitor (7.1) | levels of 20 ns | `slot-clock-monitor` |
| 4 | clk125 | clk_sys | event FIFO (EBR, 4,096 words): descriptor write pointer and taken and full counts as Gray codes, reader's word and descriptor pointers back, words and lengths read behind the pointers, two flip-flops each; reader running and writer in reset, two flip-flops each way, for the reset order (10.6) | events presented only when whole; pointer skew (routed bounds) | `event-write-pointers`, `event-read-pointers`, `event-entries`, `event-reset-order` |
| 4 | clk_rx | clk_sys | receive FIFO: frame pointer as a Gray code, reader's byte and frame pointers back, bytes and lengths read behind the frame pointer, two flip-flops each | pointer skew (routed bounds) | `receive-write-pointer`, `receive-read-pointers`, `receive-entries` |
| 4 | clk_rx | clk_sys | bad, runt and overflow counts as 4-bit Gray codes; RXC toggle (three flip-flops, the third for its edge) and in-frame level for the RXC monitor (8.2) | count skew (routed bounds); levels | `receive-counts`, `receive-monitor` |
| 4 | clk_sys | clk_rx | receive writer reset, two flip-flops, in the reset order (8.2) | level | `receive-reset` |

clk100 slot phase: clk125 toggles a flag at phase 0 of every slot. clk100 synchronises it; at
start-up the unit watches 16 toggles and sets the clk100 slot phase counter so that the earlier of
the two outcomes seen is phase 1 (taking whichever outcome came first would count every later early
outcome as an error).
Afterwards the counter free-runs modulo 4 and the toggle is checked every slot: it must be seen in
the cycle of phase 1 or phase 2 (the two legal synchroniser outcomes, DR-10); other outcomes are
counted and flagged, never re-found while running. clk100 slot phase 0 starts between 0 and 10 ns
after the slot edge. "Capture at phase p" means the receiver loads at the end of its phase-p
cycle. The forward receiver (clk100) loads the control word at the end of phase 1 of the slot in
which the clk125 sender loaded it at the end of phase 0 (at least 4 ns of setup and 18 ns of
hold), and the inputs and the occupancy group at the end of phase 3 after a sender load at the end
of phase 2 (at least 8 ns of setup and 14 ns of hold). The return sender (clk100) loads at the end of phase 3 of the
slot before, and the clk125 receiver at the end of phase 2 (at least 6 ns of setup and 16 ns of
hold). These margins hold at the 8 ns routed bound for every clk100 phase offset from 0 to 10 ns,
swept in 0.1 ns steps in the hand-off bench.

#### Crossing check

`doc/crossings.tsv` is the list that the crossing check reads. It has one line per row named in
the table above, with the clocks, the kind, the receiving and the sending registers as name
patterns of the synthesised netlist and, for a synchroniser, its number of flip-flops.
`flow/crossings.py` reads a flat netlist of `flow/synth.sh`, finds the clock of every flip-flop,
block-RAM port, LUT-RAM write port and I/O register, and traces each of their inputs back through
LUTs, carry chains and multipliers to the registers, RAMs, PLL lock outputs and clock nets that
launch it. Every input launched by another clock, and every block RAM written and read on two
clocks, must match a row, and every row must be found in each image it names. Each row is then
held to what its kind requires:

| kind | what the netlist must show |
|---|---|
| `sync` | the first flip-flop takes the other clock's bit with no logic between, and every listed stage but the last drives only the next flip-flop |
| `gray` | the same for every bit of the pointer or count |
| `held` | every register that the bus reaches has the last stage of the bus's toggle synchroniser in the cone of its data, enable or reset input, and that stage is the last of the listed flip-flops behind the toggle |
| `handoff` | the receiver takes its sender with no logic between and is enabled through a slot-phase register |
| `memory` | the data comes out of a RAM written on the other clock |
| `async` | the input of the clock primitive is driven by a flip-flop with no logic after it |

The check also fails when a clock of the LPF is not declared in the list at the same frequency,
and when the table above and the list do not name the same rows. CI runs it on the CI netlist of
each image (`make check-crossings check-crossings-upgrade`, about 10 s each after synthesis), and
`make test-crossings-cases` runs it on the small designs of `tests/cases/crossings`, in which each
fault it looks for is planted once. You can run it on any netlist of `flow/synth.sh` with
`python3 flow/crossings.py --image shipping NETLIST`, and add `--routed RUN` for the routed bounds
of a place-and-route run of that netlist.

| netlist | result |
|---|---|
| CI netlist of the shipping image, commit ef5b3e3 (`flow/synth.sh 0 OUT hierarchy`) | 38 passed, 0 failed (with the known fault, since closed) |
| CI netlist of the upgrade image, commit ef5b3e3 | 38 passed, 0 failed (with the known fault, since closed) |
| CI netlists of commit ce93613 (release 1.1 change), shipping and upgrade | 38 passed, 0 failed and 39 passed, 0 failed; the row `handoff-occupancy` finds 40 receiving cells, and the upgrade check without it gives 37 passed, 5 failed |
| flat netlists of both images that the final place-and-route round routed (RTL of 01ba020) | 38 passed, 0 failed each (with the known fault, since closed) |
| the shipping CI netlist with one stage removed from the request synchroniser of both register bridges (planted fault 20) | 36 passed, 23 failed |

A `known` line of the list names a fault that is still open; the check must still see it, and then
does not count it as a failure. The check found one such fault, now closed: the every-lane-aligned
level of `progress`, the AND of the grouped flags of the eight links and the aligned flag of the
timing lane, reached its clk_sys synchroniser without a register, so it could glitch high when one
link grouped in the cycle in which another lost its group. The AND is now registered in clk125.

#### Routed bounds

nextpnr times no path between two clocks, so the check reads the routed delays of each crossing
from the run's `arcs.json`, which `flow/report.py` writes after routing, and from its
`report.json`. It adds the cell delays that `flow/report.py` uses (speed grade 8: clock-to-Q
0.395 ns, 0.328 ns at least, LUT 0.180 ns). A bounded row whose delays cannot be read fails.

**Gray pointers and counts.** A Gray code changes one bit per sender cycle, and the first stage
samples all its bits at one receiving edge. When the arrival times of the bits differ by less than
the shortest time between two changes, the sample is the code before or after one change, never
a mix of two. The shortest time is one sender period, and a sample must also be complete within
one receiving period, so the bound on the skew (clock-to-Q plus routed net delay, latest minus
earliest bit into one first stage) is the smaller of the two periods. Every Gray crossing here
runs between two 125 MHz clocks, so the bound is 8 ns.

**Held buses.** The sender loads the bus and flips the toggle at the same edge, time 0. The toggle
reaches the first of N synchroniser stages after `t_t`, its minimum clock-to-Q and net delay. The
first stage can take the new value at the first receiving edge after that, and each further stage
adds one receiving period `T`, so the last stage shows the new toggle no earlier than
`t_t + (N - 1) T`. The bus must have settled at every register it reaches by then:

`d_bus < t_t + (N - 1) T`

`d_bus` is the clock-to-Q, routed net delays and LUT delays from a bus bit to a receiving
register, through the unit's address decode for the request bus. The unit takes the bus one edge
later, at `t_t + N T` at the earliest, so a whole receiving period is left for setup, clock skew
and the settling of the first stage. With N = 2 the bound is `t_t` + 8 ns into clk125 and clk_sys
and `t_t` + 10 ns into clk100. `t_t` is read from nextpnr's minimum net delay.

**Hand-offs.** Every hand-off bit must reach its receiver, clock-to-Q and routed net delay, in
under 8 ns (margins above). The check reads every bit, and also the worst clk125/clk100 paths that
nextpnr reports.

Levels, RAM contents and the inputs of the clock primitives have no routed bound. A level is held
for slots, and a RAM word is read only behind a pointer that has passed its own synchroniser.
nextpnr-ecp5 models one corner and no clock skew, so the figures hold at zero skew between the
flip-flops of one clock.

`make crossings-routed` reads every seed of both images. The figures below are those of the final
place-and-route round (RTL of commit 01ba020, run record of 2026-12-21), read with
`flow/crossings.py --routed` against the flat netlists that were routed. Seed 4 is the run in
`build/impl/final/ship/seed4-handoff`; the other seed-4 folder of that round was stopped before
routing, and the check fails on it because it has no arcs. Figures are in ns, the worst over the
row, and a held bus gives its worst figure with the bound of that receiver.

| crossing | bound | shipping seed 1 | seed 2 | seed 3 | seed 4 | upgrade seed 1 |
|---|---|---|---|---|---|---|
| `right-write-pointer` skew | 8.00 | 0.34 | 0.33 | 0.24 | 0.24 | 0.33 |
| `right-read-pointer` skew | 8.00 | 0.36 | 0.20 | 0.28 | 0.41 | 0.35 |
| `event-write-pointers` skew | 8.00 | 0.57 | 0.61 | 0.62 | 0.45 | 0.65 |
| `event-read-pointers` skew | 8.00 | 0.30 | 0.51 | 0.41 | 0.57 | 0.34 |
| `receive-write-pointer` skew | 8.00 | 0.02 | 0.37 | 0.03 | 0.25 | 0.20 |
| `receive-read-pointers` skew | 8.00 | 0.21 | 0.24 | 0.38 | 0.36 | 0.33 |
| `receive-counts` skew | 8.00 | 0.25 | 0.28 | 0.16 | 0.15 | 0.27 |
| `bridge-request-bus` | `t_t + T` | 6.59 of 9.58 | 7.10 of 9.04 | 7.01 of 9.44 | 7.60 of 9.18 | 8.18 of 9.67 |
| `bridge-answer-bus` | `t_t + T` | 2.98 of 9.22 | 3.36 of 9.18 | 3.77 of 9.37 | 3.31 of 9.18 | 3.14 of 9.17 |
| `mirror-words` | `t_t + T` | 2.24 of 9.20 | 2.28 of 9.23 | 2.23 of 9.42 | 2.26 of 9.04 | 2.37 of 9.37 |
| `handoff-forward` | 8.00 | 1.64 | 1.63 | 1.66 | 1.63 | 1.88 |
| `handoff-return` | 8.00 | 1.34 | 1.36 | 1.36 | 1.34 | 1.33 |
| nextpnr, worst clk125 to clk100 | 8.00 | 1.64 | 1.63 | 1.66 | 1.63 | 1.88 |
| nextpnr, worst clk100 to clk125 | 8.00 | 1.34 | 1.36 | 1.36 | 1.34 | 1.33 |

Every bound is met on every seed. The smallest margin is that of the request bus into the clk125
slot registers, 1.50 ns on the upgrade seed (`request_address` through the decode into
`find_threshold`).

### 6.4 Register crossing protocol (crossing 3)

A register access to a slot-clocked unit is a request toggle from clk_sys with a 2-bit id on a bus
that is held while the request is pending, answered by an acknowledge toggle from the unit with the
echoed id and a status (performed or absorbed). The protocol was model-checked with Rumur
(`formal/reg_bridge.m`, run by `make model`); every variant below was run, and the unsafe ones give
the counterexample named.

| rule | counterexample without it |
|---|---|
| The unit's reset loads its acknowledge from the synchronised request and marks it absorbed; the answer is "ok" only for a performed acknowledge with the current id | a request absorbed by the reset is answered ok with a stale id after the ids wrap (`absorb-unmarked`) |
| No bare time-out: "clock absent" is answered for a pending request only while clk_sys holds the unit's reset and sees the unit's in-reset flag | the unit performs a request that was already answered absent (`naive-timeout`) |
| The reset request and the in-reset flag form a four-phase handshake: a new reset request waits until the flag has been seen low | a stale in-reset flag lets clk_sys answer absent while the unit is out of reset (`two-phase-reset`) |
| The unit's reset path has at least one synchroniser stage more than the request path, and the reset is released only when no request is pending | a request answered absent reaches the unit after its reset ends (`short-reset-path`) |

New requests while the unit is seen in reset, or while the sequencer holds it, are answered
"clock absent" without being sent. The PLL reset of the sequencer reaches the PLLs only once both
register ports (clk125 and clk100) have their reset requested and their in-reset flag seen, and
from release 1.2 the edge-clock stop and the CLKDIVF reset of HOLD wait for the same condition or a
time-out (7.2). In HOLD all three also wait for the output link to be quiet (7.2). The model shows that resetting the PLLs or stopping a clock without the flag is
safe (`pll-reset-without-flag` holds), but it is not live: the pin bench (`top_eth_clock_stop`)
found that stopping clk125 at the entry to HOLD left a read sent just before pending for the whole
outage, and the Ethernet register engine, which serves one access at a time, left every register
unanswered until the slot clock returned (design review DR-22). A request pending when a clock dies
before the unit captures its reset (a PLL that stops with its input, `+pll_on_loss=stop` in the
benches) still stays pending until the clock returns, so a UDP reply can be late but never wrong;
a client retry with the same sequence number is not executed twice. The model leaves out the address and data (abstracted to the id), the
second destination domain (clk100 is a copy of the clk125 case), liveness, and clock ratios (every
interleaving of the two clocks is allowed). It checks four requests with 1-bit wire ids (five
requests: 3,237 states, under a second).

The RTL is `rtl/ctrl/reg_bridge.v`, one instance for clk125 and one for clk100. Both request a
unit reset while the sequencer holds the main path (`hold_main_sys`, HOLD to FLUSH), so the
slot-clocked registers are reachable from FLUSH on. The RTL fixes what the model leaves open:

- Ids are 2 bits wide and advance only for a request that is sent.
- When the acknowledge and the in-reset flag arrive in the same clk_sys cycle, the acknowledge
  decides the answer: "ok" (or "refused", status 2, for an address the unit does not have) for a
  performed acknowledge with the current id, "clock absent" otherwise.
- A request that arrives while the previous toggle is still unanswered by the unit (possible only
  after a clk_sys reset) waits until the acknowledge matches, or is answered absent if the unit is
  seen in reset.
- The toggles, ids and held buses have power-up values and no reset, because a clk_sys reset that
  cleared the request toggle would look like a new request to a running unit. The reset request
  powers up set and the in-reset flag powers up seen, so a unit whose clock has never run is
  answered absent.
- The unit performs a request in the clk125 or clk100 cycle after its synchronised toggle changes,
  with the address and data taken from the held bus.

## 7 Clock loss and start-up

### 7.1 Monitor (clk_sys)

The slot-clock pair is sampled by clk_sys through a two-flop synchroniser; a level held for more
than 4 clk_sys cycles is a missing edge. Any missing edge, a loss of lock of PLL_SLOT or PLL_RIGHT,
or loss of the timing lane's lock is latched and starts the full recovery below (second-review
case 4). The slot clock is lost when edges are missing for 1 us; it has returned when edges are
regular for 1 ms (both register-settable; benches use shorter values). LOSS_COUNT counts the loss
events that abort a recovery or a run (the sequencer out of HOLD), saturating at 65,535. A write
of CONTROL bit 0 and a lane rejoin are not counted. SEQUENCE gives the sequencer state and the
number of CLKDIVF check retries.

### 7.2 Sequence

| state | action | leaves when |
|---|---|---|
| HOLD | links, engines and the clk125 control logic in reset, output link lanes low, clk125 stopped, register accesses to slot-clocked units answer clock absent | slot clock regular for T_STABLE |
| PLL | PLL_SLOT and PLL_RIGHT reset, then released | both locked |
| ECLK | ECLKSYNCB stop/start, CLKDIVF reset and release, clk125 control logic released, phase check (6.2), repeat once the output link is quiet | phase is the first one |
| PHASE | clk100 slot phase found (6.3) | found (not found within 10 ms -> ECLK, once the output link is quiet) |
| TRAIN | output link sends training words with train_req = 1; all 25 input lanes run eye scan and alignment; after T_TRAIN the lanes not aligned are marked down | every link grouped without its down lanes, and the timing lane aligned (a link not grouped T_TRAIN after the marks -> HOLD) |
| SYNC | train_req = 0, sync_req = 1 | a sync received on the timing link (no sync within 1 ms -> HOLD) |
| FLUSH | FIFOs reset in order; receivers deliver no records; every window store entry is emptied (port A, one id per cycle); hold, maps, queues and pads cleared | the local slot counter reaches 1024 after the sync |
| RUN | data frames on the output link | any loss event (7.1) -> HOLD |

At the entry to HOLD the sequencer requests the unit resets and the output link stop at once, but
keeps ECLKSYNCB and CLKDIVF running, and the clk125 control logic out of reset, until both register
ports (clk125 and clk100) show their reset seen and the output link is quiet, or until
HOLD_PORT_TIMEOUT (64) clk_sys cycles have passed (design review DR-22). HOLD is left no earlier.
With clk125 running, the reset reaches a port and its in-reset flag comes back within about 12
clk_sys cycles, so the time-out is reached only when a clock has already stopped; 64 cycles (512
ns) leaves room for a PLL that runs slow out of lock and stays well under T_LOST. A slot-clocked
access sent in the last cycles before a loss is then absorbed by the port's reset and answered
"clock absent", and the registers behind it are answered at once. When the PLL output stops with
its input before the port captures its reset, the access stays pending until the clock returns, and
the requests behind it wait (interface guide, "Clock absent answers"). The PLL reset of HOLD is
passed to the PLLs only once both register bridges see their units in reset and the output link is
quiet (6.4). The 32 clk_sys cycles of the PLL reset in the PLL state always reach the PLLs. In a
recovery from a running board (a lane rejoin or CONTROL bit 0) HOLD lasts until both register ports
show their reset seen and the output link is quiet, at least 16 clk_sys cycles. Both requests reach
the state machine through a register, so HOLD is entered two clk_sys cycles after the answer to the
CONTROL write, and three cycles after a down lane is first seen aligned in clk_sys. A loss event
enters HOLD in the next cycle.

The clk125 control logic (slot timing, the CLKDIVF phase check, the output link and its ODDRX2F
cells) takes its reset through a synchroniser in clk125, so the reset must be held while clk125
runs. The sequencer holds it through the ECLK step that starts ECLKSYNCB again (16 clk_sys cycles
with clk125 running) and releases it in the cycle in which it starts the phase check. A check that
finds the second phase stops clk125 again once the output link is quiet, and the next attempt
resets the logic once more.

**Output link at a clock stop.** The sequencer stops the edge clocks only between whole words of
the output link, because an ODDRX2F keeps the level of the last bit it sent and a cut word can
read as a data frame. Before every stop (on entry to HOLD from a state with the clocks running,
and before the ECLKSYNCB stop of a CLKDIVF retry or of a PHASE time-out) it raises `link_stop`, a
clk_sys level taken into clk125 through two flip-flops. The output link ends the word in
progress, loads zeros from the next word boundary (slot phase 2), so its four lanes are low, and
raises `quiet`, which returns to clk_sys through two flip-flops. The sequencer reads `quiet` no
earlier than 16 clk_sys cycles after it raised `link_stop`, so that a flag left from before the
request has passed both synchronisers. It stops waiting after HOLD_PORT_TIMEOUT cycles, which
happens only when clk125 has stopped and the flag can never come. The lanes stay low while
eclk_l is stopped and until the phase check of the ECLK step, from which the link sends whole
training words again. The last frame before a stop that the sequencer makes is therefore whole (a
data frame or a training word), and no partial word reaches the global trigger. Only when clk125
stops with the slot clock before the link has ended its word do the lanes keep the level of the
last bit sent, until the ECLK step starts clk125 again and the link's reset drives them low.

The timing source answers train_req and sync_req as in 1.4 (second-review case 3), so no
intervention is needed. The run state therefore always starts at local slot 1024 with empty
stores; the model's slot index `i` is local slot `1024 + i`, and front ends tag data slot `i` with
`i mod 8`. Because the slot counter restarts from the sync and every stage is slot
addressed, latency returns to 40 slots.

The timing source sends one sync per request, and the timing receiver drops a word with a bit
error. When no sync has been seen 1 ms (125,000 clk_sys cycles) after SYNC is entered, the
sequencer therefore starts one recovery from HOLD. It is not a loss event.

**Dead lanes.** A lane that is not aligned T_TRAIN clk_sys cycles after TRAIN is entered
(register T_TRAIN, reset value 1,250,000 = 10 ms, 0 turns the time-out off, values from 1 to
29,999 are taken as 30,000) is marked down in LANE_DOWN, bit `3l + k` for lane `k` of link `l`
and bit 24 for the timing lane. The marks are
taken once, at the time-out, and cleared when TRAIN is entered again, except bit 24, which
follows the timing lane for as long as the board waits in TRAIN. The sequencer drives LANE_DOWN
as a clk_sys level, and the receivers take it through a two-flip-flop synchroniser. A link
groups the lanes that are not down (3.1 step 3), so its other lanes and every other link keep
the latency of 40 slots, and the records of a down lane read as empty. The model gives the
expected frames with the lane's records removed (`frames.remove_lanes`).

| LANE_DOWN bit set | board |
|---|---|
| lane of a front-end link | runs without the lane; the lane is searched for training words in every state after TRAIN |
| all three lanes of a link | runs with the link's records empty |
| 24, the timing lane | stays in TRAIN with train_req = 1, because the slot numbering comes from the timing lane; goes on to SYNC when it aligns |

A front end that was dead sends training words after its own reset (1.3). When the search aligns
a down lane, in TRAIN after the time-out or in SYNC, FLUSH or RUN, the sequencer starts one
recovery from HOLD, as a write of CONTROL bit 0 would. It is not a loss event (LOSS_COUNT does
not count it). Every lane then trains together and the next sync restarts the returning front
end's slot counter, so the lane rejoins with the slot numbering and latency unchanged. A lane
that comes back sending data words without a reset is not found, and it stays down until the
next recovery.

The minimum of 30,000 cycles (240 us) is needed because a link scans its three lanes in turn. One
lane's eye scan takes up to about 6,600 clk125 cycles, so the last lane of a link can be aligned
only some 20,000 cycles after TRAIN is entered, and a shorter time-out would mark a healthy lane
down. The register reads back the value written.

A lane that aligns in TRAIN and fails before its link groups keeps its aligned flag, so the
time-out does not mark it. When the timing lane is aligned and a link has still not grouped T_TRAIN
after the marks, the sequencer starts one recovery from HOLD, as a rejoin does, and it is not a loss
event. Every lane trains again, and the next time-out marks the failed lane because it no longer
sends training words. The board then runs without it after one extra recovery. A lane that aligns
and fails again in every attempt makes the board repeat this recovery, about every
T_STABLE + 2 T_TRAIN, and never reach run.

The pin bench runs these cases with T_TRAIN = 50,000 cycles (400 us) on `top_nominal`, 2,000
frames per run (`python3 tb/top/run_topbench.py ci --only lane_`). Every frame equals the model's
with the lane removed, and the first bit of every frame leaves 40 slots after its event slot.

| run | lane (link, lane) | dead lane sends | frames checked | result |
|---|---|---|---|---|
| `lane_down_stuck_low_4` | 4 (1, 1) | 0 | 2,000 against `expect_F_down4.hex` | 4002 passed, 0 failed |
| `lane_down_random_14` | 14 (4, 2) | random bits | 2,000 against `expect_F_down14.hex` | 4002 passed, 0 failed |
| `lane_down_stuck_high_21` | 21 (7, 0) | 1 | 2,000 against `expect_F_down21.hex` | 4002 passed, 0 failed |
| `lane_rejoin_0` | 0 (0, 0) | random bits, then its front end resets after data slot 2,100 | 2,000 against `expect_F_down0.hex`, then 2,000 after the rejoin against `expect_F.hex` | 8002 passed, 0 failed |

The unit benches run the sequencer's own rules, with a behavioural output link that answers its
stop request. The figures are of commit e1b623c.

| bench | cases | result |
|---|---|---|
| `make test-unit-train-timeout` (one real link receiver) | every lane live at T_TRAIN 50,000 and at 10,000 (taken as 30,000), LANE_DOWN 0 in both; the first lane to align sends zeros before its link groups, one extra recovery, the lane marked, run; a lane that fails after its link grouped; no word cut at any clock stop | 12 passed, 0 failed |
| `make test-unit-lane-down` | time-out, marks, rejoin, timing lane, T_TRAIN 0, T_TRAIN under the bench's minimum of 200 taken as 200; LANE_DOWN kept through a PHASE time-out; no word cut | 31 passed, 0 failed |
| `make test-ctrl` | clk125 control reset held while clk125 runs before both phase checks and released as each starts; a lost sync leaves SYNC after the time-out (2,000 cycles in the bench) for HOLD, then run; no clock stop before the output link is quiet on every path into HOLD and every retry; the CLKDIVF verdict with good a cycle after or before done | 1,510 passed, 0 failed |

### 7.3 Reset of one domain alone

Every reset is synchronous in its own domain and comes from the sequencer in clk_sys through a
synchroniser. No port accepts a transfer while the logic behind it is in reset.

| domain | reset when | what it clears | ports while in reset |
|---|---|---|---|
| clk125 | HOLD to FLUSH, or CONTROL bit 0 | receivers, windows (stores emptied in FLUSH), finders, schedulers (drop counters, page state back to page 0), builders, decision, pad; an armed APPLY_SLOT; the output link ends the word it is sending, holds its lanes low from the next word boundary until the phase check of the ECLK step, also while eclk_l is stopped, unless clk125 stopped with the slot clock first (7.2), and sends training words with train_req = 1 from the phase check on | register requests absorbed and answered "clock absent" (6.4); hand-off to clk100 presents valid 0; event FIFO reset in order (10.6); the status mirrors copy the cleared counters, or keep their last words while the clock is stopped |
| clk125_r | with clk125 | right lane receivers, write side of the right-link FIFOs | FIFO reset in order: reader stopped, writer reset, reader reset |
| clk100 | with clk125 | fitter and classifier pipelines (candidates in flight are dropped), FIT_COUNT | hand-off captures ignored; register requests absorbed and answered "clock absent" |
| clk_sys | power-up, or a loss of lock of PLL_LOCAL, until PLL_LOCAL locks | the RW registers of 0x0000..0x00FC to their reset values, every clk_sys counter, sequencer to HOLD, both register bridges idle, the Ethernet unit (8.2), the event FIFO reader (10.6) | the UDP port answers nothing; an access in flight on the register bus is dropped with its master; the frame on the wire is cut; the event stream presents nothing |
| clk_rx | RXC absent for 1 us | receive FIFO write side | FIFO reset in order; a partial frame is dropped and counted |

A clk125 reset keeps the thresholds, READOUT_WINDOW and PAGE_SWITCH_SLOT that were written, both
the values in effect and the staged ones, so the board comes back from a clock loss with its
settings. It does not keep the weight page: the engines use page 0 again, so after a clock loss
you must write PAGE_SWITCH_SLOT again if page 1 was in use. Register reads and writes to the
clk_sys registers are served throughout a clk125 or clk100 reset.

A clk_sys reset alone, as when PLL_LOCAL loses lock while the slot clock runs, restarts the
control plane. The frame on the wire is cut (8.2) and the events waiting in the event FIFO are
lost. The clk_sys registers are back at their reset values, so you must write T_TRAIN, the
addresses and any other clk_sys setting again. The slot-clocked settings and the weight tables
are kept. Because the sequencer is in HOLD, the board then runs a full recovery, which LOSS_COUNT
does not count. Event numbers start again from 0 as after power-up, and the first event after
the recovery has flag bit 2 set and bit 0 clear (10.6). The reset also clears the event
destination and the source table, so events are discarded and counted in EVENTS_NOWHERE until
EVENT_DESTINATION is written again, and every client must start again with seq 0. Once the board
answers again, send a seq-0 read of ID, then write EVENT_DESTINATION from the DAQ client.

| test | run | result |
|---|---|---|
| clk125 and clk100 reset alone in mid-traffic: 24 holds, half of them with both clocks stopped for 50 cycles, reads of Z_CUT and PHASE_ERRORS back to back; every answer is the right value or "clock absent" | `make test-unit-registers` | passes in both images, more than 100 absent answers |
| reads back to back through the end of the clk125/clk100 reset (each issued in the cycle after the previous answer), then one more read | same | "ok" with the right value, or "clock absent" |
| clk_sys reset alone with a slot register read in flight, and a read of ID in the first cycle after it | same | answered "ok"; T_LOST back to 125, Z_CUT kept |
| clk125/clk100 reset through a slot-clock loss | `make test-topbench` (`top_clock_loss`) | passes |
| clk_sys reset alone in mid-traffic (local oscillator stopped for 2 us): a request during the reset gets no answer, the first one after it finds T_TRAIN at its reset value, the events after the recovery are whole and equal to the model's | `python3 tb/top/run_topbench.py ci --only top_reset_clk_sys` | 12022 passed, 0 failed |

## 8 Registers

### 8.1 Register map

32-bit registers, byte addresses. You reach them from the UDP register protocol (8.2) through the
register bus in clk_sys. Every access is answered with a status: 0 ok, 1 clock absent, 2 bad
address or refused. A request that the engine does not execute gets a short reply with status 3
or 4 instead (8.2). A write to a read-only register, a read of a table window and an address in
no row are answered 2. In 0x0000..0x00FF an address whose bits 1..0 are not 0 is in no row; in the
slot-clocked range and the table windows bits 1..0 are ignored (0x0102 is FIND_THRESHOLD). The clk_sys registers (domain sys) are readable at any time, also while
the slot clock is absent. The slot-clocked registers are reached through the register bridges
(6.4) and answered 1 while their domain is held, from HOLD until FLUSH. Addresses 0x0100..0x04FC
go to the clk125 register file and 0x0500..0x05FC to the clk100 file, so an unused address in
those ranges is answered 1 rather than 2 while the domain is held. A write answer carries the
written value.

| address | name | access | domain | reset | meaning |
|---|---|---|---|---|---|
| 0x0000 | ID | R | sys | 0x4B524D50 | "KRMP" |
| 0x0004 | VERSION | R | sys | build | bit 31 image (1 upgrade), bits 27..24 weight layout (0 in the shipping image, 1 in the upgrade image, 8.3), bits 23..0 build number |
| 0x0008 | STATUS | R | sys | | bit 0 run, 1 train_req, 2 sync_req, 3 slot clock present, 4 PLL_SLOT lock, 5 PLL_RIGHT lock, 6 clk100 phase error seen, 7 RXC present |
| 0x000C | CONTROL | RW | sys | 0 | bit 0 force recovery: every write of bit 0 = 1 starts one recovery; a read returns the value written |
| 0x0010 | T_LOST | RW | sys | 125 | clk_sys cycles of missing edges that mean loss |
| 0x0014 | T_STABLE | RW | sys | 125000 | clk_sys cycles of regular edges before recovery |
| 0x0018 | SEQUENCE | R | sys | | bits 2..0 sequencer state (7.2, HOLD = 0 to RUN = 7), bits 15..8 CLKDIVF check retries |
| 0x001C | LOSS_COUNT | R | sys | 0 | recoveries started by a loss event (7.1), saturating 16 bits |
| 0x0020 | LANE_DOWN | R | sys | 0 | bit 3l+k: lane k of link l marked down by the TRAIN time-out; bit 24 the timing lane |
| 0x0024 | T_TRAIN | RW | sys | 1250000 | clk_sys cycles in TRAIN before lanes that have not locked are marked down; 1 to 29,999 act as 30,000 and 0 turns the time-out off (7.2) |
| 0x0028 | EVENT_DESTINATION | RW | sys | 0 | a write with bit 0 set sends the events to the Ethernet, IP and UDP source addresses of the request that carries it, a write with bit 0 clear discards them (8.2); read: bit 0 a destination is set, bits 31..16 its UDP port |
| 0x002C | EVENT_DESTINATION_IP | R | sys | 0 | IP address of the event destination |
| 0x0030 | MAC_HIGH | RW | sys | 0x00000200 | bits 15..0: MAC address bytes 0 and 1 (02:00) |
| 0x0034 | MAC_LOW | RW | sys | 0x4B524D50 | MAC address bytes 2 to 5 (4B:52:4D:50) |
| 0x0038 | IP_ADDRESS | RW | sys | 0xC0A80164 | 192.168.1.100 |
| 0x0040 | RX_GOOD | R | sys | 0 | frames received with a good FCS for this MAC or broadcast (32-bit, saturating, as every counter below) |
| 0x0044 | RX_BAD_FCS | R | sys | 0 | frames dropped for a bad FCS or an RX_ER |
| 0x0048 | RX_RUNT | R | sys | 0 | frames dropped for being shorter than 64 bytes |
| 0x004C | RX_OTHER | R | sys | 0 | good frames for another MAC address, or IP packets for another IP address |
| 0x0050 | RX_OVERFLOW | R | sys | 0 | frames dropped because they did not fit in the receive FIFO (8.2) |
| 0x0054 | TX_FRAMES | R | sys | 0 | frames sent (ARP, ICMP, register replies, events) |
| 0x0058 | UDP_BAD | R | sys | 0 | register requests dropped as malformed |
| 0x005C | EVENTS_SENT | R | sys | 0 | event datagrams sent |
| 0x0060 | QUEUE_FULL | R | sys | 0 | well-formed register requests dropped because the request queue was full |
| 0x0064 | EVENTS_NOWHERE | R | sys | 0 | built events discarded because no event destination is set |
| 0x0068 | ARP_ICMP | R | sys | 0 | bits 15..0 ARP replies sent, bits 31..16 echo replies sent |
| 0x006C | REQUESTS_REFUSED | R | sys | 0 | register requests answered with status 3 or 4 and not executed (8.2) |
| 0x0070 | ACCEPTS_SEEN | R | sys | 0 | accepts seen by the readout |
| 0x0074 | EVENTS_BUILT | R | sys | 0 | events built |
| 0x0078 | DROPPED_FULL | R | sys | 0 | events dropped because the event FIFO was full |
| 0x007C | DROPPED_PARTIAL | R | sys | 0 | events dropped as partial by a clock loss |
| 0x0080 + 4l | LINK_STATUS_l | R | sys | 0 | l = 0..8 (8 = timing): bits 15..0 error count (mirror of LINK_ERR_l), bit 16 lock, bit 17 aligned (mirrors), bits 20..18 lanes marked down (bit 18 only for the timing link); a down lane counts as locked and aligned |
| 0x00A4 | RUN_SLOTS | R | sys | 0 | event slots decided in the run state (mirror, 32 bits, wraps, 8.5) |
| 0x00A8 + 4k | BITS_k | R | sys | 0 | k = 0..2: data frames with F bit k set (mirror, 32 bits, wraps) |
| 0x00B4 | COUNTER_CLEARS | R | sys | 0 | bits 15..0: clears of the clk125 counters, wrapping (mirror, 8.5) |
| 0x00B8 | EVENT_DESTINATION_MAC_HIGH | R | sys | 0 | bits 15..0: bytes 0 and 1 of the event destination's Ethernet address |
| 0x00BC | EVENT_DESTINATION_MAC_LOW | R | sys | 0 | bytes 2 to 5 of that address |
| 0x00C0 + 4q | DROPS_q | R | sys | 0 | bits 15..0 busy drops, bits 31..16 late drops of quadrant q (mirror) |
| 0x00D0 + 4q | DROPS_NO_T0_q | R | sys | 0 | bits 15..0 no-t0 drops of quadrant q (mirror) |
| 0x00E0 | LOW_CONDITIONS_MIRROR | R | sys | 0 | mirror of LOW_CONDITIONS; upgrade image |
| 0x00E4 | LOW_BITS_MIRROR | R | sys | 0 | mirror of LOW_BITS; upgrade image |
| 0x00E8 + 4q | ADMITTED_q | R | sys | 0 | candidates admitted by the scheduler of quadrant q (mirror, 32 bits, wraps) |
| 0x0100 | FIND_THRESHOLD | RW | clk125 | 3 | bits 2..0, 1..4 (staged, see below) |
| 0x0104 | Z_CUT | RW | clk125 | 60 | bits 15..0, 0.25 cm (staged) |
| 0x0108 | S_CUT | RW | clk125 | 93 shipping, tuned upgrade | bits 8..0, 0..256 (256 blocks every candidate); used by the upgrade image, whose reset value is the cut tuned for its networks (section 9); the shipping image keeps 93 (staged) |
| 0x010C | W_MULT | RW | clk125 | 3 | bits 3..0, slots (staged) |
| 0x0110 | L_ACC | RW | clk125 | 10 | bits 9..0, accept latency, slots (staged) |
| 0x0114 | APPLY_SLOT | RW | clk125 | 0 | local slot at which the staged registers take effect |
| 0x0118 | READOUT_WINDOW | RW | clk125 | 0x00000702 | bits 3..0 slots before e, bits 11..8 slots after e; takes effect at once |
| 0x011C | SLOT_NOW | R | clk125 | | the local slot counter |
| 0x0120 | Z_LOW | RW | clk125 | 120 | bits 15..0, 0.25 cm, low-threshold bit (4.9); upgrade image (staged) |
| 0x0124 | S_LOW | RW | clk125 | 32 | bits 8..0, 0..256; upgrade image (staged) |
| 0x0128 | LOW_PRESCALE | RW | clk125 | 8 | bits 15..0, 0 turns bit 3 off; upgrade image (staged) |
| 0x0200 + 4q | DROP_BUSY_q | R, clear on read | clk125 | 0 | |
| 0x0210 + 4q | DROP_LATE_q | R | clk125 | 0 | |
| 0x0220 | LOW_CONDITIONS | R | clk125 | 0 | event slots whose low condition held (4.9), 32 bits, wraps; upgrade image |
| 0x0224 | LOW_BITS | R | clk125 | 0 | low-threshold bits set, 32 bits, wraps; upgrade image |
| 0x0300 + 4l | LINK_ERR_l | R | clk125 | 0 | l = 0..8 (8 = timing) |
| 0x0400 | PAGE_SWITCH_SLOT | RW | clk125 | 0 | bit 16 page, bits 15..0 event slot from which that page is used (8.3) |
| 0x0404 | PAGE_ACTIVE | R | clk125 | 0 | bit q: page of the newest admitted candidate of quadrant q |
| 0x0500 | PHASE_ERRORS | R | clk100 | 0 | clk100 slot-phase errors (16 bits) |
| 0x0504 | FIT_COUNT | R | clk100 | 0 | candidates the fitters started, all quadrants (16 bits, saturating) |
| 0x10000 .. 0x3FFFC | table windows | W | sys | | weights and activation tables, idle page only, all four quadrants at once |

The mirrors are copies in clk_sys of the clk125 counters. One handshake (6.3) copies all 25 words
(27 in the upgrade image) from the same clk125 cycle, so the mirrors are consistent with each other.
The words are LINK_STATUS 0..8, DROPS 0..3, DROPS_NO_T0 0..3 (COUNTER_CLEARS rides in bits 31..16 of
the word of DROPS_NO_T0_0, which reads those bits as 0), LOW_CONDITIONS and LOW_BITS in the upgrade
image, then RUN_SLOTS, BITS_0..2 and ADMITTED_0..3. The handshake repeats about every six cycles
while clk125 runs, and the mirrors keep their last values while clk125 is absent. While clk125 runs
with its units in reset, the mirrors follow the counters, which are 0. While the register engine
executes a request, from its first bus access to the answer of its last, the clk_sys side takes no
new copy, so every mirror word read within one request comes from one copy (design review DR-23).

Writes to 0x0100..0x0110 and, in the upgrade image, 0x0120..0x0128 are staged, and a read returns
the staged value. The shipping image has no register at 0x0120..0x0128, 0x0220, 0x0224, 0x00E0 and
0x00E4 and answers them as addresses in no row: 0x00E0 and 0x00E4 with 2, the others with 2, or 1
while the clk125 domain is held. A write of `S` to
APPLY_SLOT arms the load: the staged values reach the finders, the decision and the readout at the end
of phase 0 of local slot `S`, so they are in effect from phase 1 of `S`. If `S` has already been
reached, that is `(slot - S) mod 2^16 < 2^15`, they take effect at the next phase 0. A clk125
reset drops an armed load (7.3). To change a threshold you write its register and then
APPLY_SLOT.

| register | taken at | new value for |
|---|---|---|
| FIND_THRESHOLD | phase 0 of `f + 6` (4.3) | find slots `f > S - 6` |
| Z_CUT, S_CUT | phase 0 of `e + 35` (4.9) | event slots `e > S - 35` |
| W_MULT | phase 2 of `e + 36` (4.9) | event slots `e >= S - 36` |
| L_ACC | phase 0 of the slot that presents the accept (10.2) | accepts presented in `S + 1` or later |
| Z_LOW, S_LOW | phase 0 of `e + 35` (4.9) | event slots `e > S - 35` |
| LOW_PRESCALE | phase 1 of `e + 35` (4.9) | event slots `e >= S - 35`; a changed value restarts the count with `e = S - 35` |

You must name a slot in APPLY_SLOT that the write reaches ahead of time, so that the load lands
exactly in `S` (design review DR-17). Read SLOT_NOW and name a slot well beyond it and the
request's round trip. A slot that has already been
reached, the reset value 0 included, is taken at the next phase 0, which the register crossing
makes uncertain by a slot. For LOW_PRESCALE that slot also fixes the prescale phase of every later
bit 3, so a late load shifts every bit after it.

Table window address: `0x10000 + 0x20000*network + 0x8000*page + 0x1000*table + 4*word`, network 0
the fitter and 1 the classifier. Fitter tables 0..4 are the weight blocks, 5 ACT1, 6 ACT2;
classifier tables 0..2 the weight blocks, 3 CACT1, 4 CACT2. A write to a table number without a
table, to 0x20000..0x2FFFC or, in the shipping image, which has no classifier, to the classifier
windows is answered 2. A weight write has `word = 4*row +
lane` with the weight in data bits 8..0 (one lane per write, the 9-bit byte enables of PDPW16KD);
an activation write has `word = addr + 512`. `model/krump/data/table_load_page1.txt` is a load of
page 1. Inside the engines the table-write port address is `{page, table[2:0], word[9:0]}` (window
offset bits 15..2); a write to ACT2 goes to both copies.

### 8.2 UDP protocols

The Ethernet unit (`ethernet`, rtl/eth) is a 1000 Mb/s RGMII MAC with ARP, ICMP echo, the UDP
register protocol and the UDP event stream. It answers at the MAC address in MAC_HIGH and MAC_LOW
(byte 0 first on the wire, default 02:00:4B:52:4D:50) and the IP address in IP_ADDRESS (default
192.168.1.100). The PHY must be strapped for 1000 Mb/s RGMII with internal delay on both clocks,
because MDC is held low and MDIO is released. The unit holds the PHY reset low for
PHY_RESET_CYCLES clk_sys cycles (1,250,000, 10 ms) after `reset_sys` falls. 10 and 100 Mb/s are
not supported. Every multi-byte field on the wire is big-endian.

| port | dir | width | clock | meaning |
|---|---|---|---|---|
| `clk_sys`, `reset_sys` | in | 1 | | transmit, protocol engines, counters |
| `rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd` | out | 1, 1, 4 | clk_sys | RGMII transmit pins |
| `clk_rx`, `rgmii_rx_ctl`, `rgmii_rxd` | in | 1, 1, 4 | clk_rx | RGMII receive pins (RXC is `clk_rx`) |
| `mdc`, `mdio`, `phy_reset_n` | out, inout, out | 1 | clk_sys | MDC low, MDIO released, PHY reset |
| `mac_address` | in | 48 | clk_sys | `{MAC_HIGH[15:0], MAC_LOW}`, byte 0 in bits 47..40 |
| `ip_address` | in | 32 | clk_sys | IP_ADDRESS |
| `bus_request`, `bus_write`, `bus_address`, `bus_write_data` | out | 1, 1, 32, 32 | clk_sys | register bus request, one cycle per access |
| `bus_answer`, `bus_read_data`, `bus_status` | in | 1, 32, 2 | clk_sys | answer from `reg_block` |
| `event_valid`, `event_data`, `event_last`, `event_words` | in | 1, 32, 1, 10 | clk_sys | event stream from the readout |
| `event_ready` | out | 1 | clk_sys | event word taken |
| `counters` | out | 384 | clk_sys | counter n in bits 32n+31..32n, in the order of the table below |
| `event_destination` | out | 97 | clk_sys | `{set, mac[47:0], ip[31:0], port[15:0]}` for the register block |
| `request_active` | out | 1 | clk_sys | a request is executed, from its first bus access to its last answer (freezes the status mirrors) |
| `rx_clock_present` | out | 1 | clk_sys | RXC seen and the receive side out of reset |

#### Receive

The PHY's RXC clocks the receive MAC. A frame starts with any number of 0x55 bytes and the SFD
0xD5; the frame length counts the bytes from the destination address through the FCS. A frame is
written to a 2,048-byte receive FIFO (2,046 bytes usable) while it arrives and is handed to
clk_sys only when it is whole and good. The checks below are made in this order, and a frame that fails one is dropped and
counted once.

| check | counter |
|---|---|
| a preamble byte other than 0x55 or 0xD5, RX_ER before the SFD, or RX_DV low before the SFD | RX_BAD_FCS |
| frame length under 64 bytes | RX_RUNT |
| RX_ER in any byte, or an FCS that does not match | RX_BAD_FCS |
| frame longer than 2,046 bytes, more than the free FIFO space, or 32 frames already waiting | RX_OVERFLOW |
| destination address neither MAC_HIGH/MAC_LOW nor FF:FF:FF:FF:FF:FF | RX_OTHER |
| RXC absent while the frame arrives | RX_BAD_FCS |

Every frame that passes counts once in RX_GOOD and is then served or dropped by these rules, which
are checked on every frame:

| frame | action |
|---|---|
| ARP (ethertype 0x0806), bytes 14..21 `00 01 08 00 06 04 00 01`, target protocol address IP_ADDRESS | ARP reply |
| IPv4 echo request (below), ICMP type 8, code 0, IP total length at most 1,500 | echo reply |
| IPv4 UDP to port 0x4B52 | register request (below) |
| any other frame, including the cases in the next sentence | dropped, counted in RX_OTHER |

An IPv4 packet (ethertype 0x0800) is taken only when its first byte is 0x45 (no options), its
flags and fragment offset field has bits 13..0 zero (DF may be set), its header checksum is right,
its destination address is IP_ADDRESS, its total length is at least 28 and it fits in the frame
(14 + total length + 4 at most the frame length). TOS, identification and TTL are ignored, and
neither the ICMP nor the UDP checksum is checked. Bytes after the IP total length (padding) are
ignored. One ARP reply and one echo reply can wait at a time. A request of either kind that arrives
while its reply waits is dropped and counted in RX_OTHER.

#### Register protocol

A register request is UDP to port 0x4B52 with the payload `seq[15:0], count[7:0], op[7:0]` and
then, for op 1 (read) and op 2 (write), `count` entries of `address[31:0], data[31:0]` (data
ignored for reads); for op 3 (burst write) one `address[31:0]` and `count` data words written to
address, address + 4 and so on. The request is dropped and counted in UDP_BAD when its UDP length
differs from the IP total length minus 20, when count is 0, when op is not 1, 2 or 3, when op 1 or
2 has count over 120 or a UDP length other than 12 + 8 x count, and when op 3 has a UDP length
other than 16 + 4 x count.

The parser reads every frame as it arrives, so the receive FIFO always drains and ARP and echo
requests are answered whatever register traffic waits (design review DR-20). A register request is
written, as it arrives, into one of four slots of the request queue (256 words each, 1,024 words
in two block RAMs). The slots hold the request being served and up to three waiting ones, each of
the largest size (a 255-word burst). The parser takes a free slot at the first byte of every frame
and gives it back unless the frame turns out to be a well-formed register request. A well-formed
request that arrives while all four slots are held is dropped and counted in QUEUE_FULL, so only
malformed requests count in UDP_BAD. The engine serves the requests in arrival order, one at a
time, and takes the next one when the reply of the previous one has been sent.

Each request is checked against a table of sources before any bus access. A source is an IP
source address and UDP source port, and the table keeps four of them, each with the seq of its
newest executed request. The rows below are tried in order, and the check and the update of the
table happen together when the engine takes the request, so no later request is checked against
a stale entry.

| request | action | reply |
|---|---|---|
| repeat: source in the table and seq equal to its newest executed seq, and the stored reply is this request's | nothing executed | the stored reply |
| repeat, and the stored reply is another request's | nothing executed, counted in REQUESTS_REFUSED | short reply, status 4 |
| source in the table and seq equal to its newest plus one (mod 2^16), or seq 0 | executed, the source's newest seq becomes seq | full reply, which is stored |
| any other seq, or a non-zero seq from a source not in the table | nothing executed, counted in REQUESTS_REFUSED | short reply, status 3 |

Because the repeat is tried first, a seq-0 request from a source whose newest executed seq is 0
is a repeat. A seq-0 request from a source not in the table takes the lowest-numbered free entry
or, when all four are in use, the entry of the source whose newest request was executed longest
ago. Only executions change that order; repeats and refusals do not. That source is
forgotten, and its next request is refused with status 3 unless its seq is 0. The stored reply is
the reply of the last request executed, and it belongs to that request once it has been sent.
Short replies are not stored, so a refusal does not disturb a repeat of the last request executed.
Every reply, a stored one sent again included, goes to the Ethernet, IP and UDP source addresses
of the request it answers. A request keeps its queue slot until its reply, full or short, has been
sent. The check takes about 7 clk_sys cycles between the release of one request and the verdict
on the next.

A short reply has the payload `seq, 0x00, op | 0x80` and one word (IP total length 36, padded
to a 60-byte frame), with the status (3 or 4) in bits 31..16 and the seq that the engine expects next from this source in bits 15..0 (0 when the
source is not in the table). These rules give a client the following behaviour (design review
DR-21):

- Start with seq 0 and a request that may be repeated, such as a read of ID, because it is answered
  as a repeat when the board's newest seq for that source is already 0. Then count up by one per
  request (65,535 is followed by 0, a restart).
- Send nothing after seq 0 until seq 0 is answered (a full reply, the stored reply or status 4).
  A copy of seq 0 that arrives after a later request would be executed as a restart, and the
  later requests could then be executed again.
- Send seq 0 to restart only when every earlier request has been answered, at the wrap from
  65,535 too. A process that has lost its predecessor's state and uses the same IP address and UDP
  port must first wait until none of the predecessor's requests can still be queued (four service
  times, 8.7), then discard every reply it has received, and only then send seq 0. Otherwise it
  takes the old requests' replies for its own, and one of its writes can be skipped without an
  error. A new UDP source port for every process avoids the wait.
- After a time-out, send the same request with the same seq. It is executed at most once, and
  answered with the stored reply, or with status 4 when another request has been executed since.
- On status 3, send again from the expected seq. A lost request makes every later one refused,
  so a table load never goes on past a lost burst. A status 3 whose expected seq is above the
  refused seq means that the refused request was executed earlier.
- Status 4 tells you the request was executed but its reply is gone. Read back what you need.
- Use at most four clients at a time.

The Rumur model of these rules, what it checks and what it leaves out are in 8.6. The entries of
an executed request are served in order, one bus access at a time: the unit
raises `bus_request` for one cycle with `bus_write`, `bus_address` and `bus_write_data`, and waits
for the one-cycle `bus_answer` with `bus_read_data` and `bus_status`, however late it comes
(section 6.4), before the next request. A burst stops at the first word
that is not answered ok.

The reply goes to the Ethernet source address, IP source address and UDP source port of the
request, from UDP port 0x4B52, with the payload `seq, count, op | 0x80` and then:

| op | reply entries (three 32-bit words each) |
|---|---|
| 1 | per entry `address`, the value read, `status` |
| 2 | per entry `address`, the value written, `status` |
| 3 | one entry `address` (the first), the number of words answered ok, the status of the word that failed or 0 |

Status is 0 ok, 1 clock absent, 2 bad address or refused. For a read that is not ok the value is
the `bus_read_data` of the answer. While the engine executes a request, from its first bus access
to the answer of its last, the status mirrors take no new copy (8.1).

#### Event stream

Each event from the readout is sent as one UDP datagram from port 0x4B45 to the event
destination. An executed write of EVENT_DESTINATION with bit 0 set makes the Ethernet source
address, IP source address and UDP source port of the request that carries it the destination,
and one with bit 0 clear removes it, so that EVENT_DESTINATION and its three address words read 0.
The destination changes when the write is answered, so of several writes in one request the last
one holds. No other request moves it (design review DR-19), and an event already on the wire keeps
its destination. The payload is the event's `event_words` words, most
significant byte first. While no destination is set, after a reset included, every event is read
from the stream, discarded and counted in EVENTS_NOWHERE. The unit never fragments a datagram, so an event over 368 words (1,472 bytes)
gives an IP packet over 1,500 bytes, which the receiving host must accept as a jumbo frame.

#### Transmit

When the transmitter is free it starts the waiting frame of highest priority: ARP reply, echo
reply, register reply, event. A frame is never interrupted. Each frame is 7 bytes 0x55, the SFD
0xD5, the frame bytes, zero padding up to 60 bytes and the FCS. At least 12 idle bytes follow
every frame (14 between frames sent back to back).

| bytes | ARP reply |
|---|---|
| 0..5 | sender hardware address of the request |
| 6..11 | MAC address |
| 12..13 | 0x0806 |
| 14..21 | `00 01 08 00 06 04 00 02` |
| 22..27 | MAC address |
| 28..31 | IP_ADDRESS |
| 32..37 | sender hardware address of the request |
| 38..41 | sender protocol address of the request |
| 42..59 | zero |

| bytes | echo reply, register reply, event datagram |
|---|---|
| 0..5 | Ethernet source address of the request (for events, the event destination) |
| 6..11 | MAC address |
| 12..13 | 0x0800 |
| 14..17 | 0x45, 0x00, IP total length |
| 18..21 | identification 0x0000, flags and offset 0x4000 (DF) |
| 22..25 | TTL 64, protocol 1 (echo) or 17 (UDP), header checksum |
| 26..29 | IP_ADDRESS |
| 30..33 | IP source address of the request (for events, the event destination) |
| 34.. | echo: the ICMP message. UDP: source port, destination port, UDP length, checksum 0x0000, payload |

The echo reply carries the request's ICMP message, as many bytes as the request's IP total length
minus 20, with the type set to 0 and the checksum updated for the type change (RFC 1624,
equation 3), which equals a recomputed checksum when the request's checksum was right.

#### Counters

| n | counter | counts |
|---|---|---|
| 0 | RX_GOOD | frames with a good FCS for the MAC address or broadcast |
| 1 | RX_BAD_FCS | frames dropped for a bad FCS, RX_ER, a bad preamble, or cut by an RXC loss |
| 2 | RX_RUNT | frames shorter than 64 bytes |
| 3 | RX_OTHER | frames for another MAC address, and frames counted in RX_GOOD that get no reply and are not register requests |
| 4 | RX_OVERFLOW | frames dropped because they did not fit in the receive FIFO, or with 32 frames waiting |
| 5 | TX_FRAMES | frames sent |
| 6 | UDP_BAD | register requests dropped as malformed |
| 7 | EVENTS_SENT | event datagrams sent |
| 8 | EVENTS_NOWHERE | events discarded while no event destination is set |
| 9 | ARP_ICMP | bits 15..0 ARP replies sent, bits 31..16 echo replies sent |
| 10 | QUEUE_FULL | well-formed register requests dropped because the queue was full |
| 11 | REQUESTS_REFUSED | register requests answered with status 3 or 4 |

Every counter saturates (the halves of ARP_ICMP at 16 bits) and is cleared only by `reset_sys`.
The register block shows them at 0x0040..0x006C (section 8.1).

#### Clock loss and resets

The receive side runs on RXC. A clk_sys counter is cleared by every change of an RXC-divided
toggle (RXC / 8) and RXC is lost when it reaches RXC_LOST_CYCLES (125 clk_sys cycles, 1 us). The
receive FIFO is then reset in order, and `rx_clock_present` is low until the end of the sequence:

| step | action | leaves when |
|---|---|---|
| drain | the FIFO reader is frozen at the frames committed before the loss, which are still delivered; a frame in progress is counted in RX_BAD_FCS | the reader is empty |
| writer | `reset_clk_rx` held (clk_rx side: MAC, FIFO write side) | 16 toggles seen, at least 64 RXC cycles |
| reader | FIFO read side and parser position reset for one cycle | next cycle |
| run | `reset_clk_rx` released | RXC lost again |

The sequence also runs from `reset_sys`, starting at the writer step. RX_BAD_FCS, RX_RUNT and
RX_OVERFLOW cross from clk_rx as gray counts, which are not taken from the loss to the end of the
sequence, so a frame that arrives in that time is lost without a count. A frame that the parser
is reading when the reader step resets it is lost and its queue slot is given back. The queued
requests, the source table, the stored reply and the event destination are kept through an RXC
loss. A `reset_sys` clears the waiting replies, the request queue and its requests, the source
table, the stored register reply, the event destination and the counters, and a bus answer for a
request issued before it is ignored. Every client must then start again with seq 0, because a
non-zero seq from a source not in the table is refused.

The transmit pins, TXC included, are held low while `reset_sys` is high. A frame on the wire when
the reset rises therefore ends there, without its remaining bytes and FCS, and the host drops it
as a bad frame. The reply or event it carried is lost, and the readout does not send that event
again (10.6). After the reset, events are discarded and counted in EVENTS_NOWHERE until
EVENT_DESTINATION is written again, because the event destination is cleared.

#### RGMII interface and timing budget

The PHY adds the 2 ns clock delay in both directions (RGMII-ID). On transmit, TXC is forwarded by
an ODDRX1F clocked by clk_sys with 1 on the rising and 0 on the falling edge, so TXC leaves in
phase with TXD and TX_CTL, which leave from ODDRX1F cells of the same clock (TXD bits 3..0 of the
byte while TXC is high, bits 7..4 while it is low; TX_CTL is TX_EN in both halves, TX_ER is never
sent). On receive, RXC enters on the PCLK pin D13 and drives clk_rx through the primary clock
network. RXD and RX_CTL pass through DELAYF cells with a fixed delay of RX_DELAY_TAPS taps (36) into
IDDRX1F cells, which take bits 3..0 and RX_DV at the rising edge and bits 7..4 and RX_DV xor RX_ER
at the falling edge. The delay makes up for the insertion delay of RXC in the clock network.

nextpnr does not time the I/O cells, so these budgets are the check. No PHY or ECP5 I/O data sheet
figures are in the project, so every figure marked (A) is assumed and must be replaced by the data
sheet value of the PHY and of the ECP5 speed grade before a board is built. One bit time is 4.0 ns.

| transmit, at the PHY pins | figure |
|---|---|
| skew of TXD and TX_CTL to TXC between ODDRX1F outputs of one bank | ±0.25 ns (A) |
| duty-cycle difference between the data and clock cells | ±0.10 ns (A) |
| board trace mismatch | ±0.05 ns (A) |
| total skew at the PHY | ±0.40 ns |
| PHY limit for edge-aligned input with its internal TXC delay (RGMII TskewT) | ±0.50 ns (A) |
| margin | 0.10 ns each side |

| receive, at the IDDRX1F | figure |
|---|---|
| data valid before and after each RXC edge at the PHY pins, internal RXC delay on | 1.20 ns (A) |
| board trace mismatch | ±0.05 ns (A) |
| RXC pin to IDDRX1F clock through the primary network | 1.9 ± 0.3 ns (A) |
| data pin to IDDRX1F input without delay (routed, speed-8 database) | 1.0 ± 0.03 ns |
| DELAYF, 36 taps of 25 ps | 0.9 ± 0.1 ns (A) |
| clock shift against data, 1.9 - 1.0 - 0.9 | 0.0 ± 0.43 ns |
| IDDRX1F setup, hold (speed-8 database) | 0.305, 0.197 ns |
| setup margin, 1.20 - 0.05 - 0.43 - 0.305 | 0.415 ns |
| hold margin, 1.20 - 0.05 - 0.43 - 0.197 | 0.523 ns |

The data path and the IDDRX1F setup and hold are the routed and database figures of the I/O
budgets ("I/O timing budgets", section "RGMII"); with the earlier assumed data path of 0.6 ns the delay was
52 taps, which leaves 0.015 ns of setup margin with the database figures.

If the measured insertion delay differs, set RX_DELAY_TAPS to (clock insertion - data path) / 25 ps.

### 8.3 Weight pages (DR-2, second-review case 5)

Each table has two pages. Writes go to the idle page only. After reset every candidate uses page 0.
A write of `{P, S}` to PAGE_SWITCH_SLOT (bit 16 the page `P`, bits 15..0 the event slot `S`) makes
every candidate whose event slot `e` satisfies `(e - S) mod 2^16 < 2^15` use page `P`, and earlier
ones the page in use before the write. When the write comes while an earlier switch is pending
whose slot has been reached, that switch's page is the page in use before the write for every
earlier event slot, those before that switch's slot too. 32 slots after `S` the new page becomes
the page in use, so the rule does not flip back 2^15 slots later. (The model implements `P = 1`
only and does not commit; it differs from the RTL only after 1.3 ms.) The page bit is taken at
admission and travels with the candidate through builder, fitter and classifier, so a candidate
never mixes pages. A named slot already passed takes effect for the next admitted candidate.

Table writes go to the engines' write ports in clk_sys, and a write to a page in use is refused
with status 2. The clk125 register file keeps the pages in use:

| event | pages in use |
|---|---|
| clk125 reset, or power-up | page 0 |
| PAGE_SWITCH_SLOT write naming the other page, or any while a switch is pending | both |
| 48 local slots after the named slot `S`, or after the write if `S` had already been reached | the new page only |

The last candidate on the old page has event slot `S - 1`, is admitted by local slot `S + 17` and
leaves the engines by `S + 37`, so 48 slots leave a margin of 11. The pages in use reach clk_sys
through a two-flip-flop synchroniser per bit, and one bit changes at a time. Because that level
trails the bridge's acknowledge by up to a cycle, the register block also refuses every table write
whose answer comes at most 16 clk_sys cycles after the answer to a PAGE_SWITCH_SLOT write; a table
write answered 17 or more cycles after it is served against the pages in use. A table write is
answered 5 clk_sys cycles after its request, so the first that can be performed is requested 12
cycles after the PAGE_SWITCH_SLOT answer. A PAGE_SWITCH_SLOT write answered 1 (clock absent) starts
the same refusal.

**Weight layouts.** The row of a weight in its block is the schedule cycle in which it is used
(4.7, 4.8), so the two images lay out their pages differently. VERSION bits 27..24 give the layout
of the image that answers.

| rows of blocks 0..3 (fitter) and 0..1 (classifier) | layout 0 (shipping, 12 inputs) | layout 1 (upgrade, 13 inputs) |
|---|---|---|
| 0..11 | `W1[m][0..11]` | `W1[m][0..11]` |
| 12 | `W1[m][12]`, the bias | `W1[m][12]`, the weight of `x[12]` |
| 13 | 0 | `W1[m][13]`, the bias |
| 14..16 | 0 | 0 |
| 17 | `W2[m][0]` | `W2[m][14]`, the bias (classifier `W2[m][8]`) |
| 18..30 | `W2[m][1..13]` | `W2[m][0..12]` (classifier rows 18..25, `W2[m][0..7]`) |
| 31 | `W2[m][14]`, the bias | `W2[m][13]` |

Layer 3 (fitter block 4, classifier block 2) and the activation tables are the same in both
layouts. A page of layout 1 written into the shipping image would be accepted and misread, row 12
taken as the bias and layer 2 one row off (design review DR-16). Before any table write the
model's loader (`model/krump/export.py`) therefore reads VERSION and refuses a page whose layout
differs from bits 27..24 or whose image differs from bit 31. Every page file names its layout and
image in its first line. After a fallback to the shipping image you load a page of layout 0.

### 8.4 Register bridge tests

The bridge bench (`tb/unit/bridge/tb_bridge.sv`, `make test-unit-bridge`) drives a bridge with a
bus master that sends a new request in the cycle after each answer, and a unit whose register file
counts every access it performs by the request's tag. At the end of each case every request must
have been answered once, with "ok" or "refused" only if it was performed exactly once and with
"clock absent" only if it was never performed. Each counterexample of 6.4 has a directed case, and
`tb/unit/bridge/run_planted.py` builds the bench on a copy of the bridge with that case's rule
removed and requires the case to fail.

| case | what it does | rule removed in the planted copy | planted copy |
|---|---|---|---|
| `basic` | reads and writes at unit periods of 8, 10, 2.5, 3.3, 7.9 and 23 ns, read-back of every word, refused addresses | | |
| `b1_absorb_wrap` | one request per reset, issued 0 or 1 cycle after a one-cycle hold (so it is sent while the unit enters reset unseen), five resets in a row so the ids wrap; the unit clock is restarted at a phase swept in 0.2 ns steps so that every round meets the same race | reset marks the acknowledge absorbed (`absorb-unmarked`) | fails: absorbed requests answered ok |
| `b2_clock_stop` | a request issued 0 to 7 cycles before the unit clock stops for 3,000 cycles, with and without a hold during the stop | no bare time-out (`naive-timeout`, planted as an answer after 1,023 cycles) | fails: performed after an absent answer |
| `b3_reset_pulses` | traffic while the hold rises and falls every 1 to 6 cycles, 400 pulses per unit period | four-phase reset handshake (`two-phase-reset`) | fails: performed after an absent answer |
| `b4_release_edge` | holds of 1 to 3 cycles, with a request issued 0 to 9 cycles after the hold rises | reset path longer than the request path and release only with no request pending (`short-reset-path`) | fails (so does `b3_reset_pulses`) |
| `dr8_every_cycle` (DR-8) | traffic in every cycle around reset assertion and release, 12 by 12 assertion and release offsets, at 8 ns (clk125) and 10 ns (clk100), a third of the holds with the unit clock stopped for 40 cycles | | |

Case `b1_absorb_wrap` needs a unit clock of 2.3 to 2.9 ns: the absorbed acknowledge and the
in-reset flag must reach clk_sys in the same cycle, which at 125 MHz happens only through
synchroniser resolution time, and the bench has no model of that. Results, from the clean-clone
CI run of commit c7a4765 (the bench also checks the read data of every absent answer):

| run | result |
|---|---|
| `make test-unit-bridge`, bench | 43,655 passed, 0 failed |
| `make test-unit-bridge`, planted copies | 4 passed, 0 failed (each case fails on its planted copy) |

### 8.5 Rate counters

The rate counters count in clk125 while the main path runs, and the status mirror copies them
into clk_sys (8.1). A rate is their difference between two reads over the difference of RUN_SLOTS.

| counter | counts | unit |
|---|---|---|
| RUN_SLOTS | event slots decided in the run state, one per data frame | decision |
| BITS_k, k = 0..2 | data frames with F bit k set | decision |
| ADMITTED_q | candidates admitted by the scheduler of quadrant q (4.4), one per fitter run | scheduler |
| COUNTER_CLEARS | clears of these counters (bits 15..0) | register file |

The decision counts RUN_SLOTS and BITS_k at the end of phase 4 of local slot `e + 36`, the edge
that loads the F of event slot `e`, while its run flag is set. The run state starts at phase 0 of
local slot 1024, so the first event slot counted is `e = 988`, and the first four data frames of a
run (event slots 984 to 987, decided before the run state) are not counted. ADMITTED_q counts at
the end of phase 4 of local slot `f + 10`, the cycle after the scheduler's admission of a
candidate of find slot `f`. Outside the run state the scheduler admits nothing.

All are 32 bits wide and wrap, which takes 171.8 s at one count per slot. A clk125 reset (HOLD to
FLUSH, CONTROL bit 0, 7.3) clears them with the drop counters and adds one to COUNTER_CLEARS in the
same clk125 cycle. COUNTER_CLEARS is not reset itself. It powers up at 0 and reads 1 after the
start-up, and it rides in the same mirror copy as the counters, so a read always sees a clear and
the cleared counters together. A clk_sys reset clears none of them.

To compute a rate, read RUN_SLOTS, the counter `X` and COUNTER_CLEARS in one request, twice and
less than 171 s apart (design review DR-23):

| reads | rate of `X` |
|---|---|
| COUNTER_CLEARS equal | `((X2 - X1) mod 2^32) / ((R2 - R1) mod 2^32) x 25 MHz` |
| COUNTER_CLEARS differ | the counters were cleared in between; `X2 / R2 x 25 MHz` is the rate since the clear |

The F bit 0 rate is `X = BITS_0`. A candidate rate per quadrant is ADMITTED_q over RUN_SLOTS in the
same way.

### 8.6 Request protocol model

The Rumur model `formal/request_protocol.m` holds the request queue, the engine with its source
table and stored reply, and the hosts that send requests, at the smallest size at which requests
collide. There are two sources, a queue of two slots and a table of two entries. Each host sends
seqs 0, 1 and 2, keeps at most two requests waiting and can restart once. A slot is held from
the arrival of its request until the reply has been sent. The engine takes the request at the
head of the queue in one step (check, table update, execution and stored reply) and sends the
reply in the next step. The engine serves one request at a time and takes the next only after
that reply has been sent. The check and the update therefore happen together, as 8.2 requires,
and no second model of a pipeline is needed.

The network can lose any request, and a request that finds every slot held is dropped. It can
lose any reply, and a reply that reaches a host whose socket is full is lost as well. Frames are
never reordered. A host sends seq 0 first and then counts up. After a time-out it sends any
waiting request again, and on status 3 it sends again from the expected seq. It follows the
host rules of 8.2. In particular it sends nothing after seq 0 until seq 0 is answered, and it
restarts only when every request is answered, or after it has lost its state, once none of its
requests can still be queued and after it has dropped every reply received so far.

`make model` runs the model and the register crossing model of 6.4 with `formal/run_models.sh`
(outside CI). The script copies the model once per variant, sets the variant's constants, and
compiles and runs the verifier. Each variant must give its expected result, and a failing
variant must fail at the property named in the script. Set MODEL_BUILD for the build folder and
MODEL_THREADS for the verifier threads (3 by default).

#### What the model checks

Each request carries ghost fields that the board never reads: the host's generation (one per
restart) and, in the reply, the request that the reply belongs to.

| property | how it is checked |
|---|---|
| no request is executed twice | assertion when a request is executed |
| each source's requests are executed in seq order with no gap | assertion when a request is executed: within a generation the seq is one above the last executed, a generation starts at seq 0, or at seq 1 when its seq 0 was answered as a repeat of the previous generation's seq 0, and an older generation is never executed after a newer one |
| every request is answered or refused | every request taken gets one reply, and a host counts a request as done only if it was executed. Liveness "every host can finish": from every reachable state the hosts can still finish. Deadlock detection (`stuck`): every state except the end state has a rule enabled |
| a stored reply is sent only for its own request | the host checks the request named in every full or stored reply |
| status 4 only when the reply is gone | assertion: the repeated request is not the last request executed |
| no reply that a host does not expect | a status 3 must carry 0 or an expected seq that the host has sent |

Cover statements make a run fail unless it reaches the stored reply, status 3, status 4, a
restart by seq 0, a drop at a full queue, a host that sends again from the expected seq, an
older request refused after it was executed, a seq 0 of a new generation answered from the
stored reply, a forgotten source (in the variants with a short table) and the end state.

#### Variants and results

The unsafe variants change one rule each, and each must fail. Results are from one run of
`make model` with three verifier threads. A failing variant stops at its first error, so its
state count changes from run to run.

| variant | change | expected | result | states | time |
|---|---|---|---|---|---|
| `request-design` | | pass | pass | 664,948 | 12 s |
| `request-queue-one` | queue of one slot | pass | pass | 140,314 | 2 s |
| `request-table-one` | table of one entry, the seq-0 request may be executed again | pass | pass | 743,580 | 12 s |
| `request-three-sources` | three sources, two entries, seqs 0 and 1, queue of one, the seq-0 request may be executed again | pass | pass | 1,031,470 | 26 s |
| `request-table-one-strict` | table of one entry | fail | request executed twice | 491 | 0 s |
| `host-pipelines-seq0` | the host sends seq 1 before seq 0 is answered | fail | request executed twice | 4,441 | 0 s |
| `host-restarts-undrained` | the host restarts at any time | fail | reply of another request | 19,115 | 0 s |
| `repeat-executed` | a repeat is executed again | fail | request executed twice | 77 | 0 s |
| `no-sequence` | any seq is executed | fail | request executed out of seq order | 193 | 0 s |
| `stored-any-source` | the stored reply is sent on a seq match from any source | fail | reply of another request | 2,739 | 0 s |
| `seq0-restart-first` | the seq-0 row is tried before the repeat rows | fail | request executed twice | 90 | 0 s |
| `short-replies-stored` | short replies replace the stored reply | fail | status 4 for the last request executed | 597 | 0 s |
| `host-without-timeout` | the host never resends | fail | deadlock | 72 | 0 s |
| `host-ignores-status3` | the host resends only its newest request and ignores status 3 | fail | liveness "every host can finish" violated | 189,320 | 4 s |

The seven register crossing variants take under a second each. The whole `make model` takes
117 s for the 21 variants, or 1 min 58 s with the compiles. Each failing variant has a pin-bench
case that drives its trace at the pins (DR-21).

#### What the model leaves out

- Addresses, data, ops and counts. A request is only its source and seq, so the burst rule
  (stop at the first word not answered ok), the bus status and the reply entries are not
  modelled.
- Bus timing and the register crossing, which the model of 6.4 covers. The model also leaves
  out the time that a request waits, the ARP and echo paths, the event stream, and the
  transmitter with its priorities.
- Malformed requests (UDP_BAD) and the counters.
- Frames reordered on the way to the board. The rules depend on in-order delivery from host to
  board, which a routed network does not guarantee.
- The seq wrap from 65,535 to 0. A host in the model has three seqs per generation. The wrap is a
  restart and follows the restart rule of 8.2.
- A `reset_sys`, which clears the queue, the table and the stored reply, so every host starts
  again at seq 0 as a new source. An RXC loss keeps all three, and the frame it cuts is a loss
  on the wire, which the model does contain.
- More than one restart per host, and more than three sources.

#### Decisions not given by 8.2

- A host matches a reply to its request by seq. A reply for a seq that is not waiting answers a
  copy already answered, and the host drops it.
- On status 3 with an expected seq `e` between its oldest waiting seq and one past its highest
  sent seq, a host counts every request below `e` as done and sends again from `e`. A status 3
  for an older request (`e` above its seq) therefore means that the request was executed
  earlier. A status 3 with expected 0 to a host past seq 0 means that its source was forgotten,
  and the host restarts.
- The seq-0 request is the same read of ID in every generation. A stored reply of an earlier
  generation's seq-0 request from the same source is therefore a correct answer to it.
- The stored reply is "this request's" when it has the same source and seq.
- "Executed longest ago" counts executions only. A repeat or a refusal does not refresh an entry.
- A slot is held from the request's first byte until its reply has been sent, and the one being
  served counts.

### 8.7 Service time

A register request is served in a time bounded by its entries. The bound below runs from the
request's last byte at the PHY pins to the last byte of its reply, in clk_sys cycles of 8 ns (one
byte on the wire), for a request that finds the engine idle and the clocks running:

    T = R + 8 + A + E + W + 8 + F_reply

| term | cycles | what it is |
|---|---|---|
| R | 13 + max(L_request, L_before - 19) | the receive FIFO passes a frame on only when it is whole and is read at one byte per cycle, so a request also waits for the readout of the frame before it (up to 12.1 us behind a 1,518-byte ping) |
| 8 | | verdict to the first bus access, and about 7 more for the sequence check |
| A | per access 5 (clk_sys register, table write) or 13 (clk125 or clk100 register, through the bridge), plus 10 per further entry (8 per further word of a burst) | the bus accesses |
| E | 12, 13 for a burst | last answer to the reply's first byte |
| W | frame on the wire + 86 + 1,540 | the transmitter never interrupts a frame and sends ARP and echo replies first, so ahead of the reply are the frame already on the wire (at most the largest event, 2,564 cycles, or an echo reply), one ARP reply and one echo reply |
| F_reply | max(64, 50 + 12N) for N entries, 64 for a burst | the reply |

`L_request` is the request's frame length: max(64, 50 + 8N) bytes for a read or write of N entries
and 54 + 4N for a burst of N words. The largest event is 4 + 20 x 31 = 624 words (READOUT_WINDOW
0x0F0F, 10.4), a 2,542-byte frame. The default window's event is a 884-cycle frame. The bound
assumes that at most one ARP and one echo request arrive while the reply waits. Requests of other
clients ahead in the queue add their own service times, up to three of them.

| request | idle line, release 1.1 (measured) | bound, default window | bound, largest event |
|---|---|---|---|
| 1 entry, clk_sys register or table write | 1.39 us | 33.01 us (826 slots) | 46.45 us (1,162 slots) |
| 1 entry, clk125 or clk100 register | 1.45 us | 33.08 us | 46.52 us |
| 120 entries, clk_sys registers | 33.70 us | 58.71 us | 72.15 us |
| 120 entries, clk125 or clk100 registers | 40.42 to 41.04 us | 66.39 us | 79.83 us |
| 255-word burst | 33.86 us | 59.44 us | 72.88 us |

ARP and echo requests are parsed as they arrive, whatever register requests wait, and their
replies go first. An ARP reply ends at most 13 + max(64, L_before - 19) + (frame on the wire) + 86
cycles after the request's last byte: 25.1 us with the default window and 33.3 us with the
largest event. An echo reply of a 1,472-byte ping ends within 13 + 1,518 + (frame on the wire) +
86 + 1,540 cycles: 37.6 us and 45.8 us.

The per-access figures, the waits and the idle-line times were measured on the release 1.1 RTL
with probes in a copy of the pin bench (20 kHz accepts, 82 requests one at a time, every access
kind: clk_sys register 5 cycles on the bus, clk125 and clk100 registers 12 to 13, table writes 5,
96 ns per burst word). The earlier known slow case, in which single slot-clocked entries took 100
to 450 slots and a 12-entry read about 25 us while events streamed, had no slow access in it. It
came from a development form of the drift case, whose accepts came every 250 slots (100 kHz, so
events held the transmitter 71 % of the time) and which sent a 1,472-byte ping. Its requests
waited in the receive FIFO behind the ping, then behind an event on the wire and the 12.2 us echo
reply, and its SLOT_NOW values were sampled well after the slot the request list named. Release
1.1 also dropped a request that arrived while the previous reply was on the wire, which the queue
now holds instead. The release 1.2 figures measured at the pins are in the pin-bench guide.

## 9 Training and physics figures

The fitter and the classifier are trained in NumPy with fixed seeds on samples of the generator
run through the model up to the builder. Training, cut-tuning and test samples use disjoint seed
ranges (`model/krump/seeds.py`). Figures, from the bit-exact integer network on the test sample:
vertex-track efficiency of the shipping decision, z0 and theta resolution, fake pass rate, and the
two upgrade bars (keep at least 97% of the vertex tracks that the shipping decision accepts,
reject at least 40% of the fakes it passes). A candidate is true when one truth track made at least
two of its counted axial records (4.4), and a fake otherwise. A cell-distance definition was tried
first and labelled about 29% of clean single tracks as fakes, because the peak rule takes the first
cell of a plateau. The resolution's 95% width is the 95th percentile of the absolute residual; a
vertex track counts as accepted when any candidate that belongs to it passes; tracks within 64
slots of either end of a run are left out; bar (a) is counted per track and bar (b) per candidate.
S_CUT is the largest cut that keeps 98.5% of the shipping-accepted vertex candidates on the tuning
seeds.

The two images have their own networks. The shipping image keeps the 12-input fitter of release
1.0 (`model/krump/data/weights.npz`). The upgrade image's fitter and classifier take the 13 inputs
and are trained again with the same seeds and sample split (`model/krump/data/weights_upgrade.npz`),
and S_CUT is tuned again for them (89). The classifier is trained from random starting points as
before. The upgrade fitter starts from the release-1.0 fitter with zero weights on `x[12]` and runs
only the quantisation-aware epochs. A fitter trained from random weights disagreed with the
shipping fitter's `|z0|` cut on 2.6 % of the shipped vertex candidates, more than the 98.5 % keep of
the cut tuning allows, so no S_CUT met the rule and bar (b) fell to 4.8 %; started from the
release-1.0 fitter the two agree on 99.7 %. The two bars compare the upgrade image's decision with
the release-1.0 shipping decision on the test seeds.

The physics run also gives the figures that you need to set FIND_THRESHOLD and S_CUT. They are
taken for both images on the test seeds at occupancies 0, 0.1, 0.25 (nominal), 0.5 and 1.0 and at
FIND_THRESHOLD 3 and 4, and each is given with its sample size n and the binomial standard error
sqrt(p(1 - p)/n). The occupancy is the generator's background probability (2.3). Each of the three
lanes of a link carries a background record in a data slot with that probability, and at 1.0 the
background fills every lane that the tracks leave free. Collisions and slots within 64 slots of
either end of a run are left out, as tracks are.

A collision is the set of tracks that the generator starts in one slot, its collision slot (2.3).
At most one collision starts in a slot. A candidate belongs to a collision when it belongs to one
of the collision's tracks by the rule above, and only built candidates are counted, as for every
other figure of this section.

* The collision efficiency is the fraction of collisions with at least one vertex track for which
  F bit 0 is set in the event slot of at least one candidate of the collision. The bit may have
  been set by any candidate of that slot, including a fake or a track of another collision.
* The isolated-collision efficiency is the same fraction over the collisions that have no other
  collision, of any kind, within 16 slots of their collision slot.
* The vertex-track efficiency is the fraction of vertex tracks to which a passing candidate
  belongs, as above.
* The background rate of F bit 0 is measured on runs of the same seeds with no collisions, so
  that the chamber holds background alone. It is the fraction of slots with F bit 0 set, times
  25 MHz, given in kHz. F bit 0 of neighbouring slots is correlated, so the binomial error of the
  rate is a lower bound.

The shipping decision has no score term, so S_CUT does not change the shipping figures.

The operating point at FIND_THRESHOLD 4 uses an S_CUT chosen by the rule above on the tuning
seeds at nominal occupancy, with both images at FIND_THRESHOLD 4. The same rule gives 89 at
FIND_THRESHOLD 3, the reset value. The two upgrade bars are then measured on the test seeds against
the shipping image at the same threshold. Reset values do not change.

## 10 Readout

The readout keeps the last 512 slots of what the main path received and decided, and for every
accept of the timing link copies a window of slots around the accepted event slot into an event
FIFO that the Ethernet packetiser reads in clk_sys, one UDP datagram per event (section 8.2). The
ring is written in every slot whatever the builder does, and nothing of the readout feeds back
into the main path, so the readout never stalls it or changes its latency. The unit is `readout`
(`rtl/readout/readout.v`, ring and builder in clk125) with `event_fifo`
(`rtl/readout/event_fifo.v`, the crossing and the clk_sys reader); the model is
`model/krump/readout.py`.

### 10.1 Ring

Two memories of 512 entries, both written at phase 1 of every local slot `s` with what the main
path presents at phase 0:

| memory | entry written in slot `s` | address | contents | EBR |
|---|---|---|---|---|
| records | data slot `s - 5`, as the windows receive it | `(s - 5) mod 512` | per link `l`, bits `55l+54 .. 55l`: `{rec_valid, rec2, rec1, rec0}`; a tag, bits 12..9 of `s - 5` | 13 |
| F | event slot `s - 37`, as the decision presents it | `(s - 37) mod 512` | `F[67:0]`; a tag, bits 12..9 of `s - 37` | 2 |

Entry `k` therefore holds the records of data slot `k` and the decision of event slot `k`, with
bit 3 (the low-threshold bit) in the upgrade image. The release-1.1 change grows no stage of the
main path (4.6), so the decision frame of `e` is still presented in slot `e + 37`. A stage that
grew by a cycle would cost a whole slot, and the F offset of 37 above, the wait condition of 10.3
and the decision's result delay of 34 slots would move with it (design review DR-15). The
records of data slot `k` are overwritten at phase 1 of local slot `k + 517`, its F at `k + 549`.
Both memories are built of `prim_dp16kd_wide` blocks (512 x 36, one clock, output register), and
each block's read data is registered once more beside it, so that the route to the event builder
starts at a flip-flop. A read therefore shows its entry three cycles after the address, which is
the time from `start` to the first load of the shift register.

### 10.2 Accepts and the event slot

The timing receiver presents the accept of timing slot `m` at phase 0 of local slot `t = m + 5`
(section 3.2). Because the slot counter is loaded from the timing link's sync, a timing slot and
the local slot of the same number are the same slot of the experiment. The accept selects the
event slot

    e = m - L_ACC = t - 5 - L_ACC   (16-bit local slot arithmetic)

so L_ACC is the distance that the timing source keeps between an event slot and the slot in which
it sends the accept, and the receive latency does not enter it. L_ACC and READOUT_WINDOW
(`before` in bits 3..0, `after` in bits 11..8) are taken at phase 0 of `t`. The window is the
`N = before + after + 1` slots `e - before .. e + after` (1 to 31 slots).

Every accept presented with `valid` while the builder runs is taken. A taken accept receives the
next event number, a count of taken accepts since power-up or the last clk_sys reset, and ends as exactly one of: a built
event, a drop counted as full, or a drop counted as partial (10.6). Accepts presented while the
builder is held in reset are not taken, get no number and are not counted.

### 10.3 Copy schedule

Taken accepts wait in order in a queue of 16. An accept presented in slot `t` is dropped as full
when 16 accepts are waiting after the builder's decision of slot `t`. The builder makes one
decision at phase 2 of slot `S`, when it is idle and the oldest waiting accept was presented in
slot `S - 2` or earlier:

| condition | action |
|---|---|
| `S < e + after + 38` | wait: F of `e + after` is written in slot `e + after + 37` |
| `S > e - before + 519 - 3N` | drop, counted as full: the window's last slot would be overwritten before it is read |
| the event FIFO has fewer than `4 + 20N` free words, or 32 events that the reader has not begun | drop, counted as full |
| otherwise | copy |

Counting clk125 cycles from phase 2 of `S` as cycle 0, a copy forms the four header words in
cycles 1 to 4 and the 20 words of window slot `j` (`j = 0 .. N - 1`) in cycles
`5 + 20j .. 24 + 20j`, each written into the FIFO memory one cycle later. It reads the ring entry
of slot `j` in cycle `2 + 20j` (the cycle in which the block latches it), that is in phase 4 of
slot `S + 4j`. The builder is idle again at phase 2 of slot `S + 4N + 1`. The entry of window slot
`j` (slot `e - before + j`) is overwritten at phase 1 of slot `e - before + j + 517`, so every
read is in time when `S + 4j <= e - before + j + 516` for every `j`, which is the limit of the
table for `j = N - 1`.
A window whose copy starts at the earliest slot `e + after + 38` always meets it, because
`4N <= 482` for every window the register can hold.

| quantity | rule | default window (2, 7), L_ACC 10 | widest window (15, 15) |
|---|---|---|---|
| event length | `4 + 20N` words | 204 words (816 bytes) | 624 words |
| earliest start | `max(t + 2, e + after + 38)` | `e + 45`, which is `t + 30` | `e + 53` |
| builder busy per event | `4N + 1` slots | 41 slots (1.64 us) | 125 slots |
| last start | `e - before + 519 - 3N` | `e + 487` | `e + 411` |
| largest L_ACC whose accept is built when the builder is idle | `512 - before - 3N` | 480 | 404 |

The shortest spacing of accepts is one slot: the timing link can carry an accept in every slot
and every one is taken. Each accept becomes its own complete event, whatever its window shares
with others, and the builder serves them in order. At the default window and L_ACC the builder
serves a burst of 12 accepts in consecutive slots in full and sustained accepts every 41 slots.
With `e1` the first accept's event slot, the twelfth starts at `e1 + 45 + 11 x 41 = e1 + 496`,
within its own limit `e1 + 11 + 487`, and the thirteenth would start after its limit. Poisson
accepts at 20 kHz (one per 1,250 slots on average) stay far from both limits. Whether the event FIFO keeps up depends
on the packetiser's drain: a default event is about 7 us on a gigabit link, and the FIFO holds 20
default events.

Bit 1 of the flags (overlap) is set when the window shares at least one slot with the window of
the previous taken accept, built or dropped. With equal windows that is the case for accepts
`before + after` slots apart or closer (9 at the default).

### 10.4 Event format

Header:

| word | contents |
|---|---|
| 0 | 0x4B455654 ("KEVT") |
| 1 | event number |
| 2 | bits 15..0 event slot `e`, bits 31..16 READOUT_WINDOW bits 15..0 as taken |
| 3 | flags: bit 0 events were dropped since the previous event that the reader passed on, sent or discarded (its number is not the previous one plus one), bit 1 overlap (10.3), bit 2 first event that the reader passed on, sent or discarded, after its reset (after power-up, a recovery or a clk_sys reset); other bits 0 |

Then, for each window slot `k = e - before .. e + after` in that order, 20 words:

| word | contents |
|---|---|
| 0 | bits 15..0 the local slot `k`, bits 31..16 zero |
| `1 + 2l`, `2 + 2l` | link `l` (0..7): the 55-bit field `{rec_valid, rec2, rec1, rec0}` of data slot `k`; word a holds bits 54..32 in bits 22..0, word b bits 31..0 |
| 17, 18 | F[31:0], F[63:32] of event slot `k` |
| 19 | bits 3..0 F[67:64], bit 4 the records entry is the one of slot `k` (its tag matches), bit 5 the F entry is the one of slot `k`, bits 31..6 zero |

Status bits 4 and 5 are 1 in normal operation; a 0 shows an entry that has not been written since
the slot counter was loaded. Words go on the wire most significant byte first.

### 10.5 Event FIFO

The event FIFO holds 4,096 words in 8 EBR blocks of 4,096 x 4 (`prim_dp16kd`, written in clk125,
read in clk_sys through the block's output register, because the EBR output without it leaves
too little of a 6 ns cycle for routing), and a 32-entry descriptor memory (distributed RAM) with
the length of every stored event and two flags, length above 0 and above 1. The reader decides
each block RAM fetch a cycle ahead from these flags and from the same two flags of its count of
words left, so the block RAM enables come from a register. The builder writes a descriptor in the
cycle of an event's last word. These cross as Gray codes through two flip-flops: the descriptor
write pointer and the 16-bit counts of taken and full-dropped accepts into clk_sys, the word and
descriptor read pointers into clk125 (crossing table, section 6.3). The words themselves never
cross a fabric path.

The reader takes an event only when its descriptor is visible, so the whole event is stored. It
then sets `event_words` and presents the first word with `event_valid`, and afterwards one word in
every cycle in which `event_ready` is high, so the packetiser never waits in the middle of an
event. The reader writes the event number into word 1 (the builder's count since its own reset
plus the count of accepts taken before that reset) and bits 0 and 2 into word 3.

The builder checks the room at the start against the reader's pointers as seen in clk125, which
lag the reader by about six cycles. While the reader is stalled the check is exact. When the
reader is moving and the FIFO is within a few words of full, a drop can depend on the crossing,
and the model marks such an event uncertain.

### 10.6 Reset and clock loss (design review DR-9)

The reader and the writer are reset in order by the unit itself, from one clk_sys level:

1. **Stop the reader.** When `stop_sys` rises, the reader freezes its synchronisers, finishes the
   event it is sending and then sends every event whose descriptor it had already seen, all of
   them whole. It reads only memory that the writer no longer writes.
2. **Reset the writer.** The writer is held in reset whenever the reader is not running (seen in
   clk125 through two flip-flops) or `rst_clk125` is high. If clk125 is stopped, this happens when
   it returns.
3. **Reset the reader.** When the writer's reset is seen in clk_sys and the reader has drained,
   the reader clears its pointers and synchronisers. Every accept of the ended run that was taken
   and neither built nor dropped as full is counted as dropped partial, and the event numbers go
   on from the count of accepts taken.
4. **Run.** The reader runs again when `stop_sys` is low; the writer leaves reset when it sees
   that and `rst_clk125` is low.

You must drive the reset inputs as follows:

| input | clock | drive with |
|---|---|---|
| `rst_sys` | clk_sys | `reset_sys` (high until PLL_LOCAL locks) |
| `stop_sys` | clk_sys | the sequencer's clk125 reset request before its synchroniser (`hold_main_sys`). It must be high whenever `rst_clk125` is, rise no later than the request that makes `rst_clk125`, and stay high until clk125 runs again |
| `rst_clk125` | clk125 | the synchronised main-path reset (`hold_main_clk125`) |

After a clock loss the DAQ therefore sees only whole events. Their numbers keep rising across the
recovery; the first event after it has bit 2 set, and bit 0 when accepts were lost. Events that
were whole in the FIFO when the stop came are sent, and events that were partial or still waiting
are lost and counted. An accept taken in the few cycles between the stop and the writer's reset is
lost without being counted.

A clk_sys reset (`rst_sys`, a loss of lock of PLL_LOCAL) does not wait for this order, because
the packetiser is reset by the same signal. The reader clears its pointers, output buffer and
counters at once, including the event it was sending, and waits in step 3. The writer follows in
step 2 because the reader has stopped running, and the sequencer's HOLD keeps `stop_sys` high
until the recovery reaches FLUSH. Every event in the FIFO and every accept in the builder is
lost without a count. The counters of 10.7 and the event numbers start again from 0, and the
first event after the recovery has bit 2 set and bit 0 clear, exactly as after power-up, so it
equals the model's first event of a run (10.9).

### 10.7 Counters

All four are 32-bit saturating counters in clk_sys, readable while the slot clock is absent
(section 8.1, 0x0070 to 0x007C).

| port | register | counts |
|---|---|---|
| `accepts_seen_sys` | 0x0070 | taken accepts |
| `events_built_sys` | 0x0074 | whole events taken by the reader |
| `dropped_full_sys` | 0x0078 | accepts dropped because the queue was full, the window was too old, or the event FIFO had no room |
| `dropped_partial_sys` | 0x007C | accepts lost at a reset of the readout (10.6) |

After every recovery `accepts_seen = events_built + dropped_full + dropped_partial` plus the
accepts still in the builder.

### 10.8 Ports of `readout`

| port | clock | direction | meaning |
|---|---|---|---|
| `clk125`, `rst_clk125` | clk125 | in | main clock and reset (10.6) |
| `slot_start`, `slot[15:0]` | clk125 | in | from slot timing |
| `rec0`, `rec1`, `rec2` `[143:0]`, `rec_valid[7:0]` | clk125 | in | link `l` in bits `18l+17 .. 18l` and bit `l`, as the receivers present them |
| `F[67:0]` | clk125 | in | the decision's output field vector |
| `accept`, `accept_valid` | clk125 | in | timing receiver `accept` and `valid` |
| `l_acc[9:0]`, `readout_window[15:0]` | clk125 | in | registers L_ACC and READOUT_WINDOW |
| `clk_sys`, `rst_sys`, `stop_sys` | clk_sys | in | reader clock and resets (10.6) |
| `event_valid`, `event_data[31:0]`, `event_last`, `event_words[9:0]` | clk_sys | out | event stream |
| `event_ready` | clk_sys | in | from the packetiser |
| `accepts_seen_sys`, `events_built_sys`, `dropped_full_sys`, `dropped_partial_sys` `[31:0]` | clk_sys | out | counters (10.7) |

Parameters `DESCRIPTOR_ADDRESS_BITS` (5) and `QUEUE_ADDRESS_BITS` (4) set the number of stored
events and of waiting accepts; the FIFO's 4,096 words are fixed by `prim_dp16kd`.

### 10.9 Expected events

`python -m krump.readout CASE OUT [--l-acc N] [--window W] [--drain R]` writes the expected events
of a top-level case, one line per taken accept: number, status (1 built, 2 dropped full), slot of
presentation, event slot, start slot (0 when dropped), flags, uncertain, word count and the words,
all in hex. It assumes what the pin bench drives: records of data slot `k` from line `k - 1024` of
`links.hex` (zero outside the run), `rec_valid` 1 from data slot 1020 on (the receivers need the
run state in the slot before, section 3.1), F of event slot `k` from line `k - 984` of
`expect_F.hex`, the accept of line `i` of `timing.hex` presented in local slot `1029 + i`, a
packetiser that takes `R` words per clk_sys cycle in evenly spread cycles (default 1, always
ready), and a readout reset just before the run, so that the first event has bit 2 set.
`krump.readout.build` takes another ready pattern (`stalled`) for the FIFO-full case. The model
does not model a clock loss; for that you check the rules of 10.6.

### 10.10 Results

The figures below are from the tree that adds this unit, run in `build/readout/`, before the
event FIFO decided its fetch a cycle ahead (10.5).

| check | command | result |
|---|---|---|
| unit bench against the model: 20 kHz Poisson accepts over 10,000 slots; back to back (40 accepts in consecutive slots, triples at spacings 1 to 49, 40 more in consecutive slots with one-slot windows); overlapping windows at L_ACC 300 with the window changed per accept; full FIFO (reader stalled through a burst that runs out of descriptors and one that runs out of words); ten loss points across one event's copy, each with clk125 stopped for 3 us and with the reset forced while clk125 runs, the reader stalled before the loss so that whole events wait in the FIFO | `make test-unit-readout` | 24 runs, 0 failed (643,123 checks) |
| clock stop and forced reset at every clk125 cycle from the decision to one slot after the copy of one event (211 points each) | `make test-unit-readout-sweep` (outside CI) | 422 runs, 0 failed (12,214,670 checks) |
| model: event format, event slot and wait, burst limit, L_ACC bound, full FIFO, descriptor limit, overlap, slow drain, command line | `make test-readout-py` | 9 passed |
| timing out of context, every port registered in its clock, 6 ns on clk125 and clk_sys | `make ooc-readout` (outside CI) | seed 1: clk125 208.2, clk_sys 188.1 MHz; seeds 2 and 3 (same netlist, by hand): 210.1 and 189.0, 225.1 and 186.3 MHz; largest crossing path 1.14 ns |

Resources of `readout` synthesised alone (`synth_ecp5`, `build/readout/synth.stat`), against the
customer's estimate for the readout ring and event builder:

| resource | built | estimate |
|---|---|---|
| LUT4 (two per CCU2C, six per DPR16X4, as nextpnr counts) | 2,264 (1,192 LUT4, 446 CCU2C, 30 DPR16X4) | 2,500 |
| EBR | 23 (13 records ring, 2 F ring, 8 event FIFO) | 28 |
| flip-flops | 2,034 | |

The loss runs check that every event is whole (length, header, slot words), equal to the model's
event of the same event slot, that numbers rise with bit 0 exactly at a gap and bit 2 exactly on
the first event after the recovery, that every event stored before the stop is sent, and that
the counters balance. They run at the unit's ports; the same at the pins waits for the top-level
bench.

## 11 Pins

Generated by `scripts/pins.py` from the device database into `doc/pins.md` and
`constraints/krump.lpf`.

## 12 Unit interfaces

Every clk125 unit sees `slot_start` (1 in phase 0), `phase[2:0]` and `slot[15:0]` from its own
copy of the slot timing (4.1). Times below are local slots and phases as defined above. All resets are synchronous
and active high; a unit in reset presents `valid = 0` on every output and accepts nothing.

| module | clock | inputs | outputs |
|---|---|---|---|
| `link_rx` | clk125 (right links also clk125_r with `rst_r`) | 3 x IDDRX2F 4-bit groups; `train` (level: rising edge clears alignment); `run`; `lane_down[2:0]` (7.2) | DELAYF controls; at phase 0 of slot s: `rec0..rec2[17:0]` of data slot s-5, `rec_valid`; `aligned`, `lane_aligned[2:0]`, `lock`, `error_count` |
| `timing_rx` | clk125 | 1 x 4-bit group; `train`; `run` | at phase 0 of slot s: `accept`, `sync`, `cmd[2:0]` of timing slot s-5, `valid`; `sync_load`; `aligned`, `lock`, `error_count` |
| `seg_window` | clk125 | records at phase 0 of n+5; 4 lookup ports (`lk_en`, `lk_id[8:0]` per quadrant); `map_reset`, `map_clear`, `map_phase[2:0]` for the hit map (from an axial window's own slot-timing copy; a stereo window has no map and ignores them) | one cycle after the request: block RAM read data `lk_data[17:0]` per quadrant and the port A write that the block RAM takes in the request cycle, registered: `lk_write`, `lk_write_id[8:0]`, `lk_write_data[17:0]` (4.2, lookup return); axial: `hitmap[N-1:0]` for find slot f, updated at phase 0 of f+6 |
| `hough_finder` | clk125 | the four axial hit maps; neighbours' hold edge columns and `sel` | at phase 0 of f+9: `sel_valid`, `sel_col[6:0]`, `sel_row[3:0]`, `sel_slot[15:0]` (= f) |
| `track_scheduler` | clk125 | `sel`; lookup return from the four axial windows (copy q); page select | lookup requests from registers; in phases 3 and 4 of e+17: `next_valid`, `next_col[6:0]`, `next_row[3:0]`; at phase 0 of e+18: `cand_valid`, `col`, `row`, `t0[14:0]` (`{slot[9:0], fine}`), `e[15:0]`, `page`; drop counters |
| `input_builder` | clk125 | `next_*` and the candidate; lookup return from the four stereo windows (copy q) | lookup requests from registers; in phases 0..4 of slot e+21: `valid`, `e`, `page`; from phase 2 of e+21, held until the next candidate: `x[119:0]` (input `i` in bits `10i+9..10i`); upgrade: from phase 3 of e+21, held until the next candidate starts: `occupancy[9:0]` (`x[12]`) |
| `handoff_125_100` | clk125 -> clk100 | control word held from phase 0, inputs from phase 2; upgrade: `occupancy_clk125[9:0]`, loaded in every slot at phase 2 | control captured at clk100 slot phase 1, inputs and occupancy at phase 3 (`occupancy_clk100[9:0]`) |
| `fitter_engine` (`INPUTS` 12 or 13) | clk100 | captured control word from phase 2 of e+21, inputs from phase 0 of e+22; with 13 inputs `x12_in[9:0]`, taken in cycle 12 | valid in cycles 47..50 (phase 3 of e+33 to phase 2 of e+34): `z0[9:0]`, `theta[9:0]`, `e`, `valid` |
| `classifier_engine` | clk100 | as the fitter with 13 inputs | valid in cycles 47..50 with the fitter: `score[7:0]`, `e`, `valid` |
| `handoff_100_125` | clk100 -> clk125 | held register | captured at clk125 phase 2 |
| `decision` | clk125 | four quadrant results; `run` of its slot-timing copy; upgrade: `z_low[15:0]`, `s_low[8:0]`, `low_prescale[15:0]` | at phase 0 of e+37: `F[67:0]` for event slot e; upgrade: `low_conditions[31:0]`, `low_bits[31:0]` |
| `out_link` | clk125 | `F`, `run`, `train_req`, `sync_req`, `stop` (7.2) | 4 x 4-bit ODDRX2F groups; `quiet` |

The window, finder and scheduler also have `clear` (driven in SYNC and FLUSH); the finder presents
its selection ahead (`ahead_valid`, `ahead_col`, `ahead_row`, valid in phases 2..4 of f+8; the scheduler takes the cell in phase 3 and registers the ids in phase 4) so that the scheduler can register its
first lookup id; the scheduler has `page_switch_load` and `drop_busy_clear`.

Generated tables live in `rtl/gen/` and are written by `python -m krump.gen`; weight and
activation initial values are `rtl/gen/*.mem` files (shipping fitter, layout 0) and
`rtl/gen/upgrade/*.mem` files (upgrade fitter and classifier, layout 1) written by
`python -m krump.export`.
