# krump-l1t specification

This document fixes every format, algorithm, cycle count and interface of the level-1
drift-chamber track trigger on the LFE5U-85F-8BG554. The Python model (`model/krump`) implements
it bit for bit and the RTL is judged against the model. Where this document and the model
disagree, the model is wrong until this document is changed. It refines the architecture
("krump-l1t architecture") and answers the customer's "Requirements"; the design-review findings
DR-1 to DR-13 and the second-review cases are tracked in the design-review table
(`doc/design_review.rst`).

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
carries no valid words (its lanes held low in reset) as requesting training: while the output link shows
`train_req`, it commands link training on every front end and sends training words on the timing
lane itself; when `train_req` clears and `sync_req` is set, it sends data words, and one sync.

### 1.5 Output link payload

Four lanes. Tag bit of lane `k` = bit `k` of the local slot counter of the slot in which the word
is sent. In the run state every slot carries a data frame; otherwise every lane sends training
words (1.3) with the flags `{0, 0, sync_req, train_req}`. A data frame is sent in every slot of the
run state, from local slot 1024 on; the request flags of a training word sent in slot `s` are those
of slot `s - 1`, taken in phase 2.

A data frame carries a 68-bit field vector `F`; lane `k` payload = `{1'b1, F[17k+16 : 17k]}`.

| F bits | field |
|---|---|
| 0 | vertex track: at least one candidate of event slot `e` passes (4.9) |
| 1 | two or more tracks |
| 2 | vertex track without the score gate (equals bit 0 in the shipping image) |
| 3 | reserved for the prescaled low-threshold bit, 0 |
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
   link serves its three lanes in turn.
2. **Bit alignment.** Offsets 0..19 are tried in order, three words each; the first that passes the
   acquisition check of 1.3 is taken.
3. **Lane grouping.** The three lanes of a link are grouped by training counter value: each lane
   word enters a 2-word delay line, and the link word of one slot (60 bits) is formed in the cycle
   in which the last of the three lanes delivers its word with that counter. The delays found are
   frozen for the run state; lane-to-lane skew up to one slot is absorbed (counters compared
   modulo 4).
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
records read as zero. Errors are counted only in run: tag (the expected 3-bit tag free-runs in run),
parity and word type, per lane into a saturating 16-bit count cleared by reset; `lock` is the AND
of the three lanes' lock.

### 3.2 Timing receiver (clk125)

The same lane receiver on the timing pair; 2-entry alignment buffer indexed by the single tag bit,
read with `L_RX = 5`. Output per local slot: accept, sync and command of timing slot `s - 5`.

A sync word written into the buffer in local slot `u` raises `sync_load` through slot `u + 2`,
whatever the slot counter shows, and the slot-timing unit loads the counter so that the next slot
is `L_RX + 1` (the sync word's own slot becomes slot 0). The load is not taken from the
tag-indexed read: before the first sync the counter's parity is arbitrary, and the indexed read
would present the sync one slot early or late depending on it, moving the slot labelling, and the
latency, by one slot from one recovery to the next. After the load the indexed read presents every
word in slot `u + 2` too, so both agree in run. The labelling follows the clk125 cycle in which
the timing word completes, so the timing lane has a receive window one slot wide where the front-end
links have two slots: the timing source must deliver the word of its slot `m` at the board's pins
between 62 and 78 ns after the nominal edge of slot `m` (the range the pin bench runs; its exact
edges were not measured). Arrivals 0 to 60 ns late number the board's slots one or two ahead of the
timing source (pin-bench runs `timing_skew_*`, kept as known misses). A three-bit slot tag in the
timing payload's reserved bits would give the timing lane the same two-slot window as the links.

## 4 Main path

### 4.1 Slot timing (clk125)

`phase` counts 0..4 in clk125, 0 being the first clk125 cycle of a local slot; `slot` is a 16-bit
local slot counter incremented at phase 0. Phase 0 is aligned to the slot-clock edge by the
CLKDIVF phase check (section 6.2).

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
the lookups of one quadrant, one id per cycle. **Lookup visibility:** a lookup read in cycle `p` of
local slot `L` returns the latest record for that id among data slots up to `L - 6` and the records
`r <= p` of data slot `L - 5` (a same-cycle write is forwarded).

Outputs of the window, the finder and the scheduler are held for all five phases of their slot.

**Hit map (axial superlayers only).** Per id, bit `m(id)` for find slot `f` is 1 when the id has a
valid record in some data slot in `[f - D + 1, f]`. The map for find slot `f` is presented to the
finders at phase 0 of local slot `f + 6`.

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

**Peaks.** Cells are ordered by global column then row; columns wrap modulo 128. A cell is a peak
when it is over threshold and its level is greater than the level of each of its up to eight
neighbours (rows do not wrap) that come before it in the order, and greater or equal to each
neighbour that comes after it.

**Hold.** Each cell has a hold bit. For find slot `f`:
`hold_in(c,w) = over(c,w) and (hold(c',w') of find slot f-1 for some (c',w') within one column and
one row of (c,w))`. A peak with `hold_in` set is masked. The selected cell `sel` is the first
unmasked peak of the quadrant in the order above (its owned columns only). Then
`hold(c,w) = hold_in(c,w) or (over(c,w) and |c - c_sel| <= 2 and |w - w_sel| <= 2)`, columns
modulo 128, where `sel` ranges over the selected cells of all four quadrants in this find slot.
Hold is one global 128 x 11 array; each quadrant keeps its owned columns, and neighbouring
quadrants exchange their edge column of hold (of find slot `f - 1`) and their `sel` (of find slot
`f`). A cluster therefore yields one candidate when it first reaches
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
`B = 18`. At most two admitted candidates wait at a time.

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

Output from phase 1 of local slot `e + 21` (the last lookup's data returns in phase 0): the 12
inputs, `e`, `page`, valid, held through the slot.

The stereo window opens one maximum drift before `t0` (second-review case 2): a stereo hit can be
faster than the fastest axial hit, so the drift time is signed. Because every segment of a
collision at slot `c <= e` arrives by data slot `c + D - 1 <= e + 7`, and those are visible to the
lookups from local slot `e + 13`, every stereo segment of the event is in the store at build time
(DR-4).

### 4.6 Hand-off clk125 to clk100

The sender loads the builder output at the end of clk125 phase 1 of local slot `e + 21` and holds
it. The receiver loads it at the end of the clk100 cycle of slot phase 2 of that slot (6.3); the
fit starts at clk100 slot phase 0 of local slot `e + 22`. One slot.

### 4.7 Fitter engine (one per quadrant, clk100)

Network 12 -> 14 -> 14 -> 2 on 18 MULT18X18D. Fixed-point:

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

Layer 1: `a1[m] = sum_i W1[m][i]*x[i] + W1[m][12]*256` for `m = 0..13`, `h1[m] = ACT1[sat10(a1[m]>>>8)]`.
Layer 2: `a2[m] = sum_i W2[m][i]*h1[i] + W2[m][14]*256`, `h2[m] = ACT2[...]`.
Layer 3: `a3[o] = sum_i W3[o][i]*h2[i] + W3[o][14]*256`, `o = 0` z0, `o = 1` theta.

**Schedule** (cycle `c` counted from the clk100 cycle in which the candidate's inputs are first
used): multipliers 0..13 compute layer 1 (`c = 0..12`, input `i = c`, `i = 12` the bias) and layer
2 (`c = 17..31`, input `i = c - 17`); multipliers 14..17 compute layer 3 for `c = 36..43`
(`mult 14 + 2o + half`, input `i = (c - 36) + 8*half`, `i = 14` the bias, `i = 15` weight 0). A new
candidate can start every 32 cycles (one per 8 slots), so two are in flight; every multiplier takes
a new weight in every cycle in which it works (DR-1). Outputs are registered by cycle 47. Cycle
`c = 0` is clk100 slot phase 0 of local slot `e + 22`, so the fit takes 12 slots and its results
are loaded into the return hand-off register at clk100 slot phase 0 of local slot `e + 34`.

**Weight memories.** PDPW16KD, 36-bit read port on clk100, 36-bit write port on clk_sys. Block `b`
(0..3) holds multipliers `4b .. 4b+3` (bits `9j+8 .. 9j` for multiplier `4b+j`), word address
`256*page + c`, except that multipliers 14 and 15 live only in block 4 (block 3 lanes 2 and 3 are
zero); block 4 holds multipliers 14..17 at address `256*page + (c - 36)`. Activation
tables ACT1, ACT2: 2048 x 9 (address `1024*page + addr + 512`), own read ports; ACT2 is duplicated
because layer 3 reads two values per cycle.

### 4.8 Classifier engine (upgrade image, one per quadrant, clk100)

Network 12 -> 8 -> 8 -> 1 on 9 MULT18X18D, same formats and shifts as the fitter. Layer 1 on
multipliers 0..7 (`c = 0..12`), layer 2 on 0..7 (`c = 17..25`, 8 inputs and bias), layer 3 on
multiplier 8 (`c = 30..38`). `score = clamp((a3 >>> 8) + 128, 0, 255)`, unsigned 8-bit. Weight
blocks: 0 (mult 0..3), 1 (4..7), 2 (mult 8 in bits 8..0 at address `256*page + (c - 30)`, other
lanes zero). Tables CACT1, CACT2.

**Default tables.** Activation entries are `clamp(round(256*tanh(addr/s)), -256, 255)` with `s = 64`
for the fitter and `s = 32` for the classifier; one image serves both ACT2 copies.

### 4.9 Hand-off back and decision (clk125)

Results (`z0`, `theta`, `score`, `e`, valid) are held for the whole local slot `e + 34` in clk100
and captured in clk125 at phase 2 of that slot (6.3). The decision then works per event slot:

* `pass_q(e)` = candidate of quadrant `q` with event slot `e` and `|z0| <= Z_CUT` (register,
  LSB 0.25 cm, default 60 = 15 cm), and in the upgrade image `score >= S_CUT` (register, default
  from cut tuning, section 9).
* `ungated_q(e)` = same without the score term.
* bit 0 = any `pass_q(e)`; bit 2 = any `ungated_q(e)`.
* bit 1 = bit 0 and the number of passing candidates (all quadrants) with event slot in
  `[e - W_MULT, e]` is 2 or more (`W_MULT` register, default 3, because the event slots of two tracks of one collision differ by up to 3 slots in most events). Multiplicity is over event slots,
  so two tracks of one collision found in different slots still count together (DR-5).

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

The sum without the pad is `30 + D` slots. The largest drift depth that 1.6 us supports is
`D = 10`; with one more stereo input per fitter later (three more layer-1 inputs, three clk100
cycles, one more fit slot) it is `D = 9`. Every stage has a fixed count independent of occupancy,
and the unit benches assert it.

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
showed three, resets CLKDIVF and tries again. The specified phase is the first one (clk125 rises at
the slot edge), and phase 0 of the slot counter is the clk125 cycle that starts at the slot edge:
through the two-flop sampler the rise of slot_ref is seen in phase 3. Which CLKDIVF phase this
selects rests on the EHXPLLL static-phase convention (CPHASE = DIV - 1 taken as zero phase, as the
tools generate it); it could not be confirmed here. Under the other convention seen in public
designs slot_ref sits 4 ns earlier, and the check picks the other phase every time: latency stays
the same across recoveries but the output moves 4 ns (two bits) early.

### 6.3 Crossings

| # | from | to | mechanism | bound |
|---|---|---|---|---|
| 1 | clk125_r | clk125 | 8-deep gray-pointer FIFO per right link | absorbed by the alignment buffer |
| 1 | clk125 | clk125_r | `train` level, two-flop synchroniser per right link | level, held for slots |
| 1 | clk125_r | clk125 | lanes-grouped flag, two-flop synchroniser per right link | level, held for slots |
| 2 | clk125 | clk100 | hand-off register held a whole slot; capture at clk100 slot phase 2 | routed delay < 8 ns |
| 2 | clk100 | clk125 | same, capture at clk125 phase 2 | routed delay < 8 ns |
| 2 | clk125 | clk100 | slot toggle, 2-flop synchroniser, two legal outcomes | |
| 3 | clk_sys | clk125, clk100 | toggle request with id, echoed acknowledge with status, four-phase reset handshake (6.4) | |
| 4 | clk125 | clk_sys | event FIFO, gray pointers | |
| 4 | clk_rx | clk_sys | receive FIFO, gray pointers | |

clk100 slot phase: clk125 toggles a flag at phase 0 of every slot. clk100 synchronises it; at
start-up the unit watches 16 toggles and sets the clk100 slot phase counter so that the earlier of
the two outcomes seen is phase 1 (taking whichever outcome came first would count every later early
outcome as an error).
Afterwards the counter free-runs modulo 4 and the toggle is checked every slot: it must be seen in
the cycle of phase 1 or phase 2 (the two legal synchroniser outcomes, DR-10); other outcomes are
counted and flagged, never re-found while running. clk100 slot phase 0 starts between 0 and 10 ns
after the slot edge. "Capture at phase p" means the receiver loads at the end of its phase-p
cycle: the forward receiver (clk100) at the end of phase 2 of the slot in which the clk125 sender
loaded at the end of phase 1; the return sender (clk100) loads at the end of phase 3 of the slot
before, and the clk125 receiver at the end of phase 2. At the 8 ns routed bound this leaves at
least 6 ns of setup and 16 ns of hold margin in both directions for every clk100 phase offset from
0 to 10 ns (swept in 0.1 ns steps in the engine benches).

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

New requests while the unit is seen in reset are answered "clock absent" without being sent. The
sequencer stops the unit's clock (PLL reset) only after the in-reset flag; the model shows that this
is not needed for safety once there is no bare time-out (`pll-reset-without-flag` holds), and the
design keeps it. A request pending when a clock dies before the unit captures its reset stays
pending until the clock returns, so a UDP reply can be late but never wrong; a client retry with the
same sequence number is not executed twice. The model leaves out the address and data (abstracted
to the id), the second destination domain (clk100 is a copy of the clk125 case), liveness, and clock
ratios (every interleaving of the two clocks is allowed). It checks four requests with 1-bit wire
ids (five requests: 3,237 states, under a second). The register bridge RTL is not built yet; each
counterexample is a directed case in its test plan (section 8.4).

## 7 Clock loss and start-up

### 7.1 Monitor (clk_sys)

The slot-clock pair is sampled by clk_sys through a two-flop synchroniser; a level held for more
than 4 clk_sys cycles is a missing edge. Any missing edge, a loss of lock of PLL_SLOT or PLL_RIGHT,
or loss of the timing lane's lock is latched and starts the full recovery below (second-review
case 4). The slot clock is lost when edges are missing for 1 us; it has returned when edges are
regular for 1 ms (both register-settable; benches use shorter values).

### 7.2 Sequence

| state | action | leaves when |
|---|---|---|
| HOLD | links and engines in reset, output link idle (training words, train_req = 1), register accesses to slot-clocked units answer clock absent | slot clock regular for T_STABLE |
| PLL | PLL_SLOT and PLL_RIGHT reset, then released | both locked |
| ECLK | ECLKSYNCB stop/start, CLKDIVF reset and release, phase check (6.2), repeat | phase is the first one |
| PHASE | clk100 slot phase found (6.3) | found |
| TRAIN | output link sends training words with train_req = 1; all 25 input lanes run eye scan and alignment | all lanes aligned (no time-out: one dead lane holds the board here) |
| SYNC | train_req = 0, sync_req = 1 | a sync received on the timing link |
| FLUSH | FIFOs reset in order; receivers deliver no records; every window store entry is emptied (port A, one id per cycle); hold, maps, queues and pads cleared | the local slot counter reaches 1024 after the sync |
| RUN | data frames on the output link | any loss event (7.1) -> HOLD |

The timing source answers train_req and sync_req as in 1.4 (second-review case 3), so no
intervention is needed. The run state therefore always starts at local slot 1024 with empty
stores; the model's slot index `i` is local slot `1024 + i`, and front ends tag data slot `i` with
`i mod 8`. Because the slot counter restarts from the sync and every stage is slot
addressed, latency returns to 40 slots.

### 7.3 Reset of one domain alone

Every reset is synchronous in its own domain and comes from the sequencer in clk_sys through a
synchroniser. No port accepts a transfer while the logic behind it is in reset.

| domain | reset when | what it clears | ports while in reset |
|---|---|---|---|
| clk125 | HOLD to FLUSH, or CONTROL bit 0 | receivers, windows (stores emptied in FLUSH), finders, schedulers, builders, decision, pad; the output link drives its lanes low while its own reset is held and sends training words from the TRAIN state on | register requests absorbed (6.4); hand-off to clk100 presents valid 0; event FIFO write side stopped first |
| clk125_r | with clk125 | right lane receivers, write side of the right-link FIFOs | FIFO reset in order: reader stopped, writer reset, reader reset |
| clk100 | with clk125 | fitter and classifier pipelines; candidates in flight are dropped | hand-off captures ignored; register requests absorbed |
| clk_sys | power-up until PLL_LOCAL locks | registers to their reset values, sequencer to HOLD | the UDP port answers nothing |
| clk_rx | RXC absent for 1 us | receive FIFO write side | FIFO reset in order; a partial frame is dropped and counted |

The test plan for each domain: its reset alone in mid-traffic, and a register access or transfer in
the first cycle after the reset ends. In this image the clk125/clk100 case is run by the pin bench
through clock loss; the others wait for the register bridge, readout and Ethernet.

## 8 Registers

### 8.1 Register map

32-bit registers, byte addresses. Access from the UDP register protocol (8.2) in clk_sys.

| address | name | access | domain | reset | meaning |
|---|---|---|---|---|---|
| 0x0000 | ID | R | sys | 0x4B524D50 | "KRMP" |
| 0x0004 | VERSION | R | sys | build | bit 31 image (1 upgrade) |
| 0x0008 | STATUS | R | sys | | bit 0 run, 1 train_req, 2 sync_req, 3 slot clock present, 4 PLL_SLOT lock, 5 PLL_RIGHT lock, 6 clk100 phase error seen |
| 0x000C | CONTROL | RW | sys | 0 | bit 0 force recovery |
| 0x0010 | T_LOST | RW | sys | 125 | clk_sys cycles of missing edges that mean loss |
| 0x0014 | T_STABLE | RW | sys | 125000 | clk_sys cycles of regular edges before recovery |
| 0x0100 | FIND_THRESHOLD | RW | clk125 | 3 | bits 2..0, 1..4 |
| 0x0104 | Z_CUT | RW | clk125 | 60 | bits 15..0, 0.25 cm |
| 0x0108 | S_CUT | RW | clk125 | 93 | bits 8..0, 0..256 (256 blocks every candidate); upgrade image |
| 0x010C | W_MULT | RW | clk125 | 3 | bits 3..0, slots |
| 0x0110 | L_ACC | RW | clk125 | 10 | accept latency, slots |
| 0x0114 | APPLY_SLOT | RW | clk125 | 0 | slot at which 0x0100..0x0110 take effect |
| 0x0200 + 4q | DROP_BUSY_q | R, clear on read | clk125 | 0 | |
| 0x0210 + 4q | DROP_LATE_q | R | clk125 | 0 | |
| 0x0300 + 4l | LINK_ERR_l | R | clk125 | 0 | l = 0..8 (8 = timing) |
| 0x0400 | PAGE_SWITCH_SLOT | RW | clk125 | 0 | event slot from which the other page is used |
| 0x0404 | PAGE_ACTIVE | R | clk125 | 0 | page of the newest admitted candidate |
| 0x10000 .. 0x3FFFC | table windows | W | clk_sys | | weights and activation tables, idle page only, all four quadrants at once |

Table window address: `0x10000 + 0x20000*network + 0x8000*page + 0x1000*table + 4*word`, network 0
the fitter and 1 the classifier. Fitter tables 0..4 are the weight blocks, 5 ACT1, 6 ACT2;
classifier tables 0..2 the weight blocks, 3 CACT1, 4 CACT2. A weight write has `word = 4*row +
lane` with the weight in data bits 8..0 (one lane per write, the 9-bit byte enables of PDPW16KD);
an activation write has `word = addr + 512`. `model/krump/data/table_load_page1.txt` is a load of
page 1. Inside the engines the table-write port address is `{page, table[2:0], word[9:0]}` (window
offset bits 15..2); a write to ACT2 goes to both copies.

### 8.2 UDP protocols

Register protocol on UDP port 0x4B52: request `{seq[15:0], count[7:0], op[7:0]}` followed by
`count` entries `{address[31:0], data[31:0]}`; op 1 read, 2 write. The reply echoes seq and gives
per entry the data and a status byte (0 ok, 1 clock absent, 2 bad address). Event stream on UDP
port 0x4B45 to the address of the last register request. Not built in this image.

### 8.3 Weight pages (DR-2, second-review case 5)

Each table has two pages. Writes go to the idle page only. After reset every candidate uses page 0.
A write of `{P, S}` to PAGE_SWITCH_SLOT (bit 16 the page `P`, bits 15..0 the event slot `S`) makes
every candidate whose event slot `e` satisfies `(e - S) mod 2^16 < 2^15` use page `P`, and earlier
ones the page in use before the write. 32 slots after `S` the new page becomes the page in use, so
the rule does not flip back 2^15 slots later. (The model implements `P = 1` only and does not
commit; it differs from the RTL only after 1.3 ms.)
The page bit is taken at admission and travels with the candidate through builder, fitter and
classifier, so a candidate never mixes pages. Writes to the old page are refused (status 2) until
the last candidate on it has left the engines (48 slots after PAGE_SWITCH_SLOT has been reached
by admission). A named slot already passed takes effect for the next admitted candidate.

### 8.4 Register bridge test plan

Directed cases for the register bridge bench, one per counterexample of 6.4: a request absorbed by a
reset after the ids wrap (answer must be "clock absent"); a request pending across a clock stop and
a reset (never performed and answered absent); a second reset request while the in-reset flag is
still high from the first; a request issued one cycle before the reset release. Requests on every
clk_sys cycle around reset assertion and release of clk125 and clk100 (DR-8): each write is
performed exactly once or answered "clock absent", never both.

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

## 10 Readout (specified, not built in this image)

A ring of 512 slots holds each slot's 8 aligned link words (54 bits) and its output frame. An
accept read in local slot `t` selects event slot `e = t - L_ACC` and copies slots
`e - 2 .. e + D + 1` to the event FIFO. Event: header of four 32-bit words (0x4B455654, event
number, local slot of `e`, flags), then per slot 18 32-bit words (slot number, 8 x 2 words of link
data, 1 word of trigger bits and status). 12 slots give 880 bytes.

## 11 Pins

Generated by `scripts/pins.py` from the device database into `docs/pins.md` and
`constraints/krump.lpf`.

## 12 Unit interfaces

Every clk125 unit sees `slot_start` (1 in phase 0), `phase[2:0]` and `slot[15:0]` from the slot
timing unit. Times below are local slots and phases as defined above. All resets are synchronous
and active high; a unit in reset presents `valid = 0` on every output and accepts nothing.

| module | clock | inputs | outputs |
|---|---|---|---|
| `link_rx` | clk125 (right links also clk125_r with `rst_r`) | 3 x IDDRX2F 4-bit groups; `train` (level: rising edge clears alignment); `run` | DELAYF controls; at phase 0 of slot s: `rec0..rec2[17:0]` of data slot s-5, `rec_valid`; `aligned`, `lock`, `error_count` |
| `timing_rx` | clk125 | 1 x 4-bit group; `train`; `run` | at phase 0 of slot s: `accept`, `sync`, `cmd[2:0]` of timing slot s-5, `valid`; `sync_load`; `aligned`, `lock`, `error_count` |
| `seg_window` | clk125 | records at phase 0 of n+5; 4 lookup ports (`lk_en`, `lk_id[8:0]` per quadrant) | lookup data `lk_data[17:0]` one cycle after the request; axial: `hitmap[N-1:0]` for find slot f, updated at phase 0 of f+6 |
| `hough_finder` | clk125 | the four axial hit maps; neighbours' hold edge columns and `sel` | at phase 0 of f+9: `sel_valid`, `sel_col[6:0]`, `sel_row[3:0]`, `sel_slot[15:0]` (= f) |
| `track_scheduler` | clk125 | `sel`; lookup data from the four axial windows' copy q; page select | lookup requests; at phase 0 of e+18: `cand_valid`, `col`, `row`, `t0[14:0]` (`{slot[9:0], fine}`), `e[15:0]`, `page`; drop counters |
| `input_builder` | clk125 | candidate; lookup data from the four stereo windows' copy q | lookup requests; from phase 1 of slot e+21, held through the slot: `x[119:0]` (input `i` in bits `10i+9..10i`), `e`, `page`, `valid` |
| `handoff_125_100` | clk125 -> clk100 | held register | captured at clk100 slot phase 2 |
| `fitter_engine` | clk100 | captured inputs | valid in cycles 47..50 (phase 3 of e+33 to phase 2 of e+34): `z0[9:0]`, `theta[9:0]`, `e`, `valid` |
| `classifier_engine` | clk100 | captured inputs | valid in cycles 47..50 with the fitter: `score[7:0]`, `e`, `valid` |
| `handoff_100_125` | clk100 -> clk125 | held register | captured at clk125 phase 2 |
| `decision` | clk125 | four quadrant results | at phase 0 of e+37: `F[67:0]` for event slot e |
| `out_link` | clk125 | `F`, `run`, `train_req`, `sync_req` | 4 x 4-bit ODDRX2F groups |

The window, finder and scheduler also have `clear` (driven in SYNC and FLUSH); the finder presents
its selection ahead (`ahead_valid`, `ahead_col`, `ahead_row`, valid in phases 2..4 of f+8; the scheduler takes the cell in phase 3 and registers the ids in phase 4) so that the scheduler can register its
first lookup id; the scheduler has `page_switch_load` and `drop_busy_clear`.

Generated tables live in `rtl/gen/` and are written by `python -m krump.gen`; weight and
activation initial values are `rtl/gen/*.mem` files written by `python -m krump.export`.
