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
| builder | `input_builder` x 4, both images | `builder_<tag>.hex`, `builder_<tag>_upgrade.hex`, random and occupancy sets | lookup j in cycle j of e+18, inputs in phases 2..4 of e+21, x[12] from phase 3 of e+21 until the next candidate starts | DR-3 random t0, DR-14 occupancy |
| fitter | `fitter_engine`, 12 and 13 inputs | `network.hex`, `network_upgrade.hex`, page sets | results in cycles 47..50, weight word per cycle, x[12] in cycle 12 | DR-1, DR-2 page load in both layouts |
| classifier | `classifier_engine`, 13 inputs | `network_upgrade.hex`, layout-1 page set | score in cycles 47..50, weight word per cycle, x[12] in cycle 12 | DR-1, DR-2 page load |
| link | `link_rx`, left and right | `top_nominal/links.hex` | records of data slot s in slot s+5 | DR-7 payloads; a lane stuck low, stuck high or random on each lane, and all three, marked down and found again |
| window | `seg_window` x 8 | `window_<tag>_sl<s>.hex` | lookup data one cycle later, map in slot f+6 | |
| scheduler | `track_scheduler` x 4 | `scheduler_<tag>.hex` | lookups in f+9, candidate in slot e+18, counters at f+11 | page switch; DROP_BUSY read in the clk125 cycle of a busy drop, a cycle before and a cycle after |
| decision | `decision`, both images | `decision.hex`, `decision_low.hex`, directed low-threshold set | F in every phase of e+37, LOW_CONDITIONS and LOW_BITS in every cycle | low-threshold bit of section 4.9, counter wrap; RUN_SLOTS and BITS_0..2 against the frames, at the wrap and through a reset |
| eth request path | `ethernet` at its byte interface with a register-bus responder of its own | `request_vectors.py` script, reference model of specification 8.2 in the script | every bus access in order, every reply, event, ARP and echo frame byte for byte, the 12 counters, `event_destination`, `request_active` from the first access to the last answer | queue of four and QUEUE_FULL, every row of the sequence rule, the fifth source, short replies, the event destination, resets; the Rumur counterexamples; 18 planted reference faults that must fail (`run_request_planted.py`) |

Five vector sets are written at run time into `build/verif/` by committed scripts:

| script | what it writes | expected values from |
|---|---|---|
| `builder/random_t0_vectors.py` | random event times and store entries | `krump.model.build_inputs` |
| `builder/occupancy_vectors.py` | directed x[12] cases: m = 0 with empty and with filled windows, m = 60, every set of stereo superlayers with and without matches, every m from 0 to 60, records on both edges of the match window | x0..x11 from `krump.model.build_inputs`, x12 from the script's own count |
| `fitter/page_vectors.py` | random page-1 tables in layout 0, their write-port load and candidates on both pages | `krump.network` |
| `fitter/upgrade_page_vectors.py` | the same for the upgrade's fitter and classifier in layout 1, page 0 read back from `rtl/gen/upgrade/*.mem` | the script's own forward pass of sections 4.7 and 4.8 |
| `decision/low_directed_vectors.py` | results and register, run, reset and counter stimulus per event slot | the bench's own reference of section 4.9 |
| `eth/request_vectors.py` | request frames, bus answer delays and resets of the request-path bench | the script's own reference of specification 8.2 |

The builder bench counts x[12] itself from the 60 store entries of every candidate (section 4.5)
and checks the count of a vector file that carries an x12 column against it, so the model's
upgrade vectors, the occupancy set and the random set are all judged by the same count. In the
shipping build it requires `occupancy` to be 0 in every cycle. The fitter and classifier benches
drive `x12_in` as the occupancy receiver does: x[12] of e from the end of clk100 phase 3 of e+22
until the builder starts the next candidate's count in e'+18, and a new random value in every
other slot. The shipping fitter gets a random value in every cycle, which it must ignore.

The decision bench instantiates the shipping image, the upgrade image and a second upgrade image
with LOW_PRESCALE held at 0. Its reference evaluates `low(e)` with Z_LOW and S_LOW as they stand
at phase 0 of e+35 and updates the count and both counters with LOW_PRESCALE and `run` as they
stand in phase 1. On the model's `decision.hex` it checks F against the file, with bit 3 from the
reference. On `decision_low.hex` it drives the registers as the register file would, changing them
at the end of phase 0, and checks both frames, both counters from phase 2 of e+35 on, and its own
low condition and bit 3 against the model's columns. In the directed run every bit of the
upgrade's F other than bit 3 must equal the second instance's. Bit 3 is checked only for event
slots updated in the run state, because the specification leaves it open outside run, and not for
event slots whose decision a reset of the unit cuts through. The shipping image's bit 3 must be 0
in every frame. The wrap case sets both counters of the upgrade instance to 2^32 - 2 through their
hierarchical names (`low_threshold.condition_total`, `low_threshold.bit_total`), which you must
update if the RTL renames them.

The classifier exists only in the upgrade image, so its bench runs 13 inputs only. Its
release-1.0 run on `network.hex` with 12 inputs is obsolete and was replaced by the run on
`network_upgrade.hex`.

The table bench (`tables/`, `make test-unit-tables`) is built once per image and loads both
pages through the clk_sys write port under traffic. The shipping run has the 12-input fitter and
its release-1.0 vectors in `tests/cases/unit/tables/`. The shipping image has no classifier, so
this run leaves out the classifier writes of its load lists, as the model's loader does, and
checks no score. The upgrade run has the 13-input fitter and the classifier on the vectors in
`tests/cases/unit/tables_upgrade/` (layout 1) and drives `x12_in` as the occupancy receiver does.
It checks z0, theta and score of every candidate against the model on the page that the
candidate carries.

The scheduler bench reads DROP_BUSY around the busy drops of its vectors as the register port
does, raising `drop_busy_clear` for one clk125 cycle and taking the count of that cycle. Of every
four busy drops, one meets a read in its own cycle (phase 4 of f+10), one a read a cycle before,
one a read a cycle after, and one no read. At f+11 the values read so far and the counter together
must equal the drops of the vectors, and after a read in the cycle of a drop the counter must
hold 1.

## Output link stops

The out_link bench drives the link's stop request, its reset and its clocks from four masks in
its vector lines (bit p for slot phase p), written with the expected words by
`out_link/out_link_vectors.py`. Stop requests start in any phase and last from one cycle to
several slots. A word loaded before the request must leave whole, every lane must be low in each
slot whose load (phase 2 of the slot before) saw the request, and `quiet` must follow the
request from each load on. In three places the clocks of the link and its ODDRX2F cells stop 20
clk125 cycles after the request, while all-ones data frames are due, for 30 cycles. They
then restart with the link in reset, and reset and stop are released together. The lanes must
stay low while the clocks are stopped, and whole training words must follow.

The sequencer benches (`ctrl/`, `link/tb_lane_down.sv`, `link/tb_train_timeout.sv`) answer the
stop request with `out_link/out_link_stop_model.sv`, a behavioural model of the link on its own
clk125. It takes `link_stop_sys` and `hold_control_sys` through two flip-flops, loads a word or
zeros at phase 2 of every five cycles, returns `quiet` through two clk_sys flip-flops and stops
its clock on the PLL reset, the ECLKSYNCB stop or the CLKDIVF reset. Its lanes count as low two
clk125 cycles after the load of zeros, as the out_link bench shows at the ODDRX2F outputs. A
clock stop or a link reset with a word still leaving the lanes counts as a cut word, which every
bench requires to be 0.

The control bench also checks each rise of the PLL reset, the ECLKSYNCB stop, the CLKDIVF reset
and the clk125 control reset. It must come while `link_stop_sys` is high, after the model has
answered this request with its lanes low and at least 16 cycles into it, or at the 64-cycle
time-out when the model's clk125 has stopped. It runs these paths:

| path | cases |
|---|---|
| HOLD from RUN | CONTROL bit 0 and a loss event, register ports held after 0 to 80 cycles or never, clk125 at 125 MHz and at 100 MHz (the VCO of PLL_SLOT at 400 MHz); a loss with the link's clk125 stopped, which must wait for the time-out |
| CLKDIVF wrong phase | 28 verdicts 0 to 15 cycles after the check start, some of them while the quiet flag of the link's first word is still on its way back, so that a flag from before the request is met; 6 with clk125 at 100 MHz; one with the link's clk125 stopped in the check |
| CLKDIVF no verdict and PHASE time-out | one each, neither counted in `check_retries` |
| CLKDIVF verdict | `good` one clk_sys cycle after `done` and one before, at the first phase (PHASE next, no retry) and at the second (one retry) |

Every stop step after a retry must last the full step, ECLK_STEP_CYCLES + 1 cycles of CLKDIVF
reset. The lane time-out bench also finds the clk100 phase just after a PHASE time-out, while the
sequencer waits for the link, and requires LANE_DOWN to keep its marks until TRAIN.

## Options

| plusarg | benches | meaning |
|---|---|---|
| `+reset_at=S` | finder, builder, scheduler, decision, fitter, classifier | raise the unit reset again in local slot S; valid outputs must stay low through it and in the first cycle after, comparisons stop there |
| `+phantoms=P` | builder | in P percent of the slots in which the builder is idle, present a selection ahead (phases 3 and 4) that is never released, as the scheduler does for a selection that its admission drops; its two lookups must be made and must leave x[12] unchanged |
| `+x12_window=cycle` | fitter (13 inputs), classifier | drive x[12] only in schedule cycle 12 and a random value in every other cycle |
| `+low_prescale=N` | decision | LOW_PRESCALE for a run on `+vectors=FILE` (0 by default, as `decision.hex` was written) |
| `+low_vectors=FILE` | decision | run the model's low-threshold vectors (`decision_low.hex`) |
| `+directed=FILE` | decision | run the directed low-threshold stimulus instead of vectors |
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
time across the slot-counter wrap, and the hand-offs with the clk100 offset swept 0..10 ns in 0.1
ns steps at routed delays of 0 and 8 ns, and again with the upgrade's occupancy group, whose input
carries its word only in clk125 phase 2 and a random value in the other four phases, so that a
sender loading in another phase fails. The control units have their own bench in `ctrl/` (`make
test-ctrl`) and the table loads under traffic theirs in `tables/` (`make test-unit-tables`); both
use `common/unit_bench.svh`. `link/tb_lane_down.sv` (`make test-unit-lane-down`, mk/link.mk)
checks the sequencer's TRAIN time-out, LANE_DOWN, the rejoin recovery and the timing lane held in
TRAIN against a behavioural model of the receivers.

The register bench (`bridge/tb_registers.sv`, `make test-unit-registers`, mk/control.mk) is built
once per image. In the upgrade image it reads Z_LOW, S_LOW and LOW_PRESCALE at their reset values,
writes them, reads back the staged values while the outputs keep the old ones, and requires all
three outputs to change in phase 1 of the slot named in APPLY_SLOT. A clk125 reset must drop an
armed load and keep the staged and effective values. LOW_CONDITIONS, LOW_BITS and their mirrors
must follow their inputs, and the mirrors must hold while clk125 stops. VERSION must read
0x81000001 (image 1, weight layout 1, build 1) and S_CUT must reset to `S_CUT_UPGRADE_DEFAULT` of
`rtl/gen/reg_defaults.vh`. In the shipping image VERSION must read 0x00000001, S_CUT 93, and every
address of those registers and mirrors must be answered as an address in no row (1 for the slot
registers while the clk125 domain is held, 2 otherwise).
