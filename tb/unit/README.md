# Unit benches

Each bench drives one RTL unit with the model's vectors in `tests/cases/unit/` (format in
`tests/cases/README.md`), compares every output bit with the model in the cycles the
specification gives for it, prints one final line `N passed, N failed` and exits with status 1
on any mismatch. A missing or malformed vector file, or a run in which no check was made, counts
as a failure. The benches are built with Verilator (`--binary --timing`) into `build/verif/`.

You run one bench with `make test-unit-<name>` and all of them with `make test` (with the rest of
the CI targets). The model tests run with `make test-model-py`.

| bench | unit | vectors | timing asserted | named cases |
|---|---|---|---|---|
| finder | `hough_finder` x 4, exchange in a ring | `finder_<tag>.hex`, `dr6_sweep/` | map at f+6, selection in every phase of f+9 | DR-6 sweep and 8,000 random boundary slots, every slot checked against the bench's reference of specification 4.3, which is checked against the model's vectors |
| builder | `input_builder` x 4 | `builder_<tag>.hex`, random set | lookup j in cycle j of e+18, inputs in phases 1..4 of e+21 | DR-3 random t0 |
| fitter | `fitter_engine` | `network.hex`, page set | results in cycles 47..50, weight word per cycle | DR-1, DR-2 page load |
| classifier | `classifier_engine` | `network.hex`, page set | score in cycles 47..50, weight word per cycle | DR-1, DR-2 page load |
| link | `link_rx`, left and right | `top_nominal/links.hex` | records of data slot s in slot s+5 | DR-7 payloads; a lane stuck low, stuck high or random on each lane, and all three, marked down and found again |
| window | `seg_window` x 8 | `window_<tag>_sl<s>.hex` | lookup data one cycle later, map in slot f+6 | |
| scheduler | `track_scheduler` x 4 | `scheduler_<tag>.hex` | lookups in f+9, candidate in slot e+18, counters at f+11 | page switch |
| decision | `decision`, both images | `decision.hex` | F in every phase of e+37 | |

Two vector sets are written at run time into `build/verif/` by committed scripts:
`tb/unit/builder/random_t0_vectors.py` (random event times and store entries, expected inputs
from `krump.model.build_inputs`) and `tb/unit/fitter/page_vectors.py` (random page-1 tables,
their write-port load and candidates on both pages, expected outputs from `krump.network`).

## Options

| plusarg | benches | meaning |
|---|---|---|
| `+reset_at=S` | finder, builder, scheduler, decision, fitter, classifier | raise the unit reset again in local slot S; valid outputs must stay low through it and in the first cycle after, comparisons stop there |
| `+page_switch=S` | scheduler | write `{1, S}` to PAGE_SWITCH_SLOT after reset; pages are checked by the rule of Specification, section 8.3 |
| `+load=FILE` | fitter, classifier | write the tables of FILE through the clk_sys port before the first candidate |
| `+runs=N`, `+right_phase_ns=X` | link | arrival delays swept, phase of clk125_r on a right link |

## Limits

The link bench runs 40 arrival delays (lane 0 at 0..39 bits after the slot edge, lanes 1 and 2 a
further 7 and 13 bits, at most two slots). Each run first holds train high on data words only
(the DR-7 payload on lane 0), which must never align, then trains and checks 300 slots of records
in run. Ten down-lane runs follow: each lane stuck low, stuck high and random, and all three dead.
The live lanes must align, the link groups once `lane_down` is raised, the training counter
restarts inside training as a sync makes it, the dead lane's records read 0 with no error
counted, and a dead lane that starts sending training words in run is found again. In run, once a
scan begun in training has ended, the down lanes must load or step their DELAYF and the others
must not. The every-lane-dead run comes first, after a run with a valid record on every lane.

The link bench drives the 4-bit groups directly, so every DELAYF tap sees the same bits and the
choice of tap is not exercised; jitter and the IDDRX2F itself are not modelled. The window has no
valid output, so it has no reset run. `timing_rx/`, `out_link/` and `handoff/` have their own
benches (`make test-unit-timing-rx test-unit-out-link test-unit-handoff`, mk/verif_io.mk): the
timing lane at every delay of 0..39 bits and both counter parities, the output words at every bit
time across the slot-counter wrap, and the hand-offs with the clk100 offset swept 0..10 ns in
0.1 ns steps at routed delays of 0 and 8 ns. The control units have their own bench in `ctrl/` (`make test-ctrl`) and the
table loads under traffic theirs in `tables/` (`make test-unit-tables`); both use
`common/unit_bench.svh`. `link/tb_lane_down.sv` (`make test-unit-lane-down`, mk/link.mk) checks
the sequencer's TRAIN time-out, LANE_DOWN, the rejoin recovery and the timing lane held in TRAIN
against a behavioural model of the receivers.
