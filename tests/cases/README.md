# Test vectors

Every file here except this one, `unit/tables/` and `unit/tables_upgrade/` (see their own
READMEs, written by `tb/unit/tables/gen_tables.py`) is written by `python -m krump.vectors` (or `make vectors`) from
fixed seeds, with the committed weights: `model/krump/data/weights.npz` (release 1.0, the
shipping image's 12-input fitter) and `model/krump/data/weights_upgrade.npz` (the upgrade image's
13-input fitter and classifier). Every file for the shipping image is the same as in release 1.0.
`make test-vectors`
regenerates them into `build/model/cases` and fails on any difference, so you must run
`make vectors` and commit the result whenever the model, the generator or the weights change.
Generation takes about one minute.

## Conventions

Each file starts with one `#` line that names the generating command and the columns. Fields are
separated by one space. Hex fields are unsigned and zero padded to their width; signed fields
(z0, theta, x, ALPHA) are two's complement of their width. Slot numbers are local slots: model
slot `i` is local slot `1024 + i`, the first slot of the run state (Specification, section 7.2).
Data slots before the first one carry no records, and front ends tag data slot `i` with `i mod 8`.
Store entries are `{slot[9:0], fine[4:0], lr[1:0], prio}` with `slot` the local data slot modulo
1024; an empty entry reads `00000`. `t0` is `{slot[9:0], fine[4:0]}`. Register values are the
reset values (FIND_THRESHOLD 3, Z_CUT 60, W_MULT 3, PAGE_SWITCH_SLOT unset, so every candidate
uses page 0, and in the upgrade image Z_LOW 120, S_LOW 32, LOW_PRESCALE 8). S_CUT is the default
of each image's weight file, 93 in the shipping image and the tuned cut in the upgrade image;
`meta.json` of each top-level case lists them.

## Top-level cases

`top_empty`, `top_nominal` and `top_saturated` hold 10,000 slots each, generated with seeds 1001,
1002 and 1003 at occupancy 0, 0.25 and saturated. A collision happens in a slot with probability
0.10 and carries 1 to 3 tracks, each displaced with probability 0.25 (Specification, section 2.3).
`dr6_sweep` under `unit/` has the same files for the quadrant-boundary sweep of design review DR-6.

| file | line `i` | columns |
|---|---|---|
| `links.hex` | data slot `i` | 24 records of 18 bits (5 hex digits), link-major then lane: `l0r0 l0r1 l0r2 l1r0 ... l7r2`; `00000` is an idle word |
| `timing.hex` | timing slot `i` | timing payload of 18 bits (section 1.4); accepts are drawn with probability 0.002 per slot and do not change F |
| `expect_F.hex` | output slot `i` | F (68 bits, 17 hex digits) of the data frame sent in local slot `1024 + i`, which carries event slot `i - 40`; for `i < 40` only run, image and `e mod 16` are set. Shipping image |
| `expect_F_upgrade.hex` | output slot `i` | the same for the upgrade image: 13-input networks, score gate, bit 3 (the prescaled low-threshold bit) and image bit 1 |
| `expect_F_down<n>.hex` | output slot `i` | `top_nominal` only: the shipping F with the records of lane `n` (lane `n % 3` of link `n / 3`) removed, for the pin bench's down-lane runs (lanes 0, 4, 14, 21) |
| `meta.json` | | seed, slots, occupancy, rates, registers, weight file provenance, candidate and drop counts, decision bits set; for the upgrade image its registers (`upgrade_params`), vertex bits and low-threshold bits set and weight file provenance |

## Pin-bench Ethernet cases

`top_pins/` is written by `python3 tb/top/top_vectors.py all` (or `make top-vectors`), not by
`krump.vectors`, and `make test-top-vectors` checks it. Each case holds `eth_requests.txt` and
`eth_expect.txt` (formats in `tb/top/README.md`) and, where the case needs them, its own
`timing.hex`, `expect_F*.hex` and `meta.json`. The other vector files are links to the
top-level case whose records the case replays.

## Unit cases

`unit/` holds one set per occupancy tag (`nominal`, `saturated`), each from a 1,500-slot run
(seeds 2001 and 2002), plus single files for the engines and the decision.

| file | one line per | columns |
|---|---|---|
| `window_<tag>_sl<s>.hex` | local slot `L` of superlayer `s` | `slot` (L); `rec0 rec1 rec2`, the records of data slot `L - 5` presented at phase 0 of L; for axial superlayers `hitmap`, the map of find slot `L - 6` (bit id = id, N bits); then five lookups, one per cycle `p` = 0..4: `id<p>` (9 bits), `data<p>` the entry returned by the read of cycle p (one cycle later on the port), `chk<p>` |
| `finder_<tag>.hex` | find slot `f` | `f`; `map0 map2 map4 map6`, the hit maps of find slot f (presented at f + 6); per quadrant q: `valid<q> col<q> row<q>` (sel of f, output at f + 9), `hold_first<q> hold_last<q>` the 11 hold bits (bit = row) of the quadrant's first and last owned column after find slot f |
| `scheduler_<tag>.hex` | finder selection, in order of f then quadrant | `f q col row`; per axial index a = 0..3 and j = 0..4 `id<a>_<j> data<a>_<j>`, the id read in cycle j of slot f + 9 and the entry returned (`000 00000` for j at or beyond the pattern width); `status` (0 admitted, 1 busy, 2 late, 3 no_t0); `t0`; `e` (local event slot, 0 for no_t0); `page` |
| `builder_<tag>.hex` | admitted candidate | `q e col row t0 page`; per stereo index i = 0..3 and j = 0..14 `id<i>_<j> data<i>_<j>`, id `k_c - 7 + j` read in cycle `j mod 5` of slot `e + 18 + j div 5` and the entry returned; `x0 .. x11` (10 bits) |
| `builder_<tag>_upgrade.hex` | admitted candidate | the columns of `builder_<tag>.hex`, then `x12` (10 bits), the stereo occupancy of the upgrade image |
| `network.hex` | candidate at one engine | `e` (local event slot), `page`, `x0 .. x11`, expected `z0 theta` (10 bits) of the fitter and `score` (8 bits) of the classifier, both of release 1.0 (`weights.npz`) |
| `network_upgrade.hex` | candidate at one engine | `e`, `page`, `x0 .. x12`, expected `z0 theta score` of the upgrade image's 13-input fitter and classifier (`weights_upgrade.npz`) |
| `decision.hex` | event slot `e` | `e`; per quadrant `valid z0 theta score` of the engine result for e; `F_shipping F_upgrade` (68 bits), with LOW_PRESCALE 0 so that bit 3 is 0 in both |
| `decision_low.hex` | event slot `e` | `e`; per quadrant `valid z0 theta score`; `z_low` (16 bits), `s_low` (9 bits), `low_prescale` (16 bits), the values the decision takes for e; `F_shipping F_upgrade`; `low` (the low condition of e), `bit3`, `count` (16 bits, n after the update of e), `low_conditions low_bits` (32 bits, after the update of e) |
| `dr6_sweep/tracks.txt` | sweep track | `e`, `phi0`, `omega` (1/m), true column and row, finder selections and admitted candidates of the track, then `q:col:row` of each selection |

Lookups of the window files read, in cycles 0 and 1, the id of record 1 of the current data slot
(before and in the cycle of its write), in cycle 2 the id of record 2, in cycle 3 the id of record
0 of the previous data slot and in cycle 4 a random id. `chk` is 0 for an entry 56 or more slots
old: the scrubber may already have emptied it, so a bench must then accept either `data` or an
entry with `lr = 00`.

`network.hex` takes the built inputs of both unit runs and appends the inputs all -512 and all
511. The first half of the stream arrives back to back (one candidate every 8 slots), the rest with
gaps of 8 to 20 slots, and the page alternates every 16 candidates. `decision.hex` is drawn with
seed 2301: each quadrant has a result with probability 0.5 at spacings of 8 to 11 slots, z0 in
-100..100 (across the Z_CUT of 60), theta in -512..511 and score in 0..255. Both images take
S_CUT 93 there.

`decision_low.hex` (seed 2311, 2,960 event slots from local slot 1024) has a result with
probability 0.6 at the same spacings, z0 in -200..200 and score in 0..255, and about a third of
the z0 values and scores sit on the edges `|z0| = Z_LOW`, `Z_LOW + 1`, `score = S_LOW`,
`S_LOW - 1`. The registers change through APPLY_SLOT loads in local slot `e + 35` of these model
event slots `e` (local slot `1024 + e`), so that LOW_PRESCALE changes from `e` on and Z_LOW and
S_LOW from `e + 1` on:

| event slot (model) | LOW_PRESCALE | Z_LOW | S_LOW |
|---|---|---|---|
| 0 (reset values) | 8 | 120 | 32 |
| 400 | 1 | | |
| 700 | 2 | | |
| 1000 | 0 | | |
| 1300 | 3 | 60 | 128 |
| 1600 | 5 | | |
| 1650 | 7 (a change in mid-count) | | |
| 1900 | 65535 | 200 | 0 |
| 2200 | 4 | 0 | 256 (no condition) |
| 2400 | 8 | 120 | 32 |

A bench that drives the decision's register inputs with the columns of line `e` through local
slot `e + 35` presents them as the register file would. The run state holds from the first line,
so the count and the counters start at 0.

The DR-6 sweep puts one noise-free vertex track (z0 = 0, theta = 90 degrees, every segment
recorded, no background) every 16 slots, with its azimuth at R_REF from two columns below to two
columns above each quadrant boundary in quarter-column steps, at curvatures -0.006, 0 and
0.006 cm^-1 (204 tracks, seed 2401). `meta.json` gives `tracks_without_exactly_one_selection`.
That count is 1 with the algorithm of Specification, section 4.3: the track on the boundary at
column 96 with zero curvature has two local peaks, (95, 5) in quadrant 2 and (96, 3) in quadrant 3,
in the same find slot, and the hold of one quadrant reaches the other only from the next find slot.
