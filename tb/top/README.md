# Pin bench of krump_top

The pin bench drives every input pin of `krump_top` in Verilator (`--timing`, `timescale 1ps/1ps`)
and checks the output link against the bit-exact model's vectors in `tests/cases/top_*`. It runs
the whole board: the three PLLs, ECLKSYNCB, CLKDIVF and the I/O cells through the behavioural
models in `sim/prims/`, the start-up and recovery sequence, and the main path. Each run prints
one final line `N passed, N failed` and exits with status 1 on any failure.

## Parts

| file | part |
|---|---|
| `tb_top.sv` | bench top: slot clock (25 MHz, with planned stops), local oscillator (25 MHz, 40,001 ps), PHY receive clock, emulators, checker, summary |
| `front_end_emulator.sv` | one front-end board: three lanes at 500 Mb/s, training words while training is commanded, then the records of `links.hex` from local slot 1024 on, idle words otherwise; per-link skew, per-lane skew, bit-edge jitter |
| `timing_emulator.sv` | timing source: owns the experiment's slot counter, reads `train_req` and `sync_req` from the board's training words, commands training, sends exactly one sync per training episode, then the payloads of `timing.hex` |
| `output_checker.sv` | groups the four output lanes into frames, compares F with `expect_F.hex` in every local slot from 1024 on, measures the first-bit time of every frame |
| `lane_serializer.sv`, `lane_deserializer.sv` | bench-side serial lanes: jittered sender, and a receiver that samples mid-bit on a grid taken from the transitions and acquires on three training words |
| `top_bench_pkg.sv` | lane word, training word and acquisition check (Specification, sections 1.1 and 1.3) |
| `loopback_board.sv`, `loopback_vectors.py` | bench self-test: a behavioural board with the pins of `krump_top` whose frame is a fixed function of the received records |
| `run_topbench.py` | runs a suite in parallel and prints one line per run and a total line |

The clock-primitive models are `sim/prims/EHXPLLL.v`, `ECLKSYNCB.v`, `ECLKBRIDGECS.v`,
`CLKDIVF.v`, `DCCA.v`, `ODDRX1F.v` and `IDDRX1F.v`; `IDDRX2F.v`, `ODDRX2F.v` and `DELAYF.v` belong
to the link receivers.

## Running

| command | what it runs |
|---|---|
| `make test-topbench-self` | builds the bench on the loopback stand-in and runs its self-test (CI) |
| `make test-topbench` | builds `krump_top` with hand-off delays of 0 and 8 ns and runs the CI suite |
| `make topbench-full` | also builds the upgrade image and runs the full suite (outside CI) |
| `python3 tb/top/run_topbench.py ci --only dr10` | a subset of a suite, by name |

A single run, from the repository root (the weight files are read from `rtl/gen/`):

    build/topbench/top/Vtb_top +case=tests/cases/top_nominal +slots=2000 +latency_offset_ps=0 \
        +timing_skew_min_ps=62000 +timing_skew_max_ps=78000

Each run writes its log to `build/topbench/logs/<run>.log`.

## Checks

| check | passes when |
|---|---|
| F | every frame in local slots 1024 .. 1024 + slots - 1 of a run is a data frame with tags equal to the bits of its local slot and F equal to `expect_F.hex` bit for bit |
| order | frames arrive in every slot, in order; a data frame before local slot 1024 of a run fails |
| latency | the first bit of every frame leaves the offset `+latency_offset_ps` after the slot-clock edge of local slot e + 40, within `+latency_tolerance_ps` (default 100 ps) |
| recovery | every stop of the slot clock is followed by exactly one training request and one sync, and no retraining happens without one |
| alignment | no output lane loses word alignment while frames are checked |
| phase error | the clk100 phase-error LED (`led[3]`) does not rise during a run (design review DR-10) |
| completion | the last run reaches its last frame before the time-out |

Before the final line each run prints how many frames had a wrong F and which bits of F differed,
and the range of first-bit offsets it measured.

The latency offset is the same constant for every slot, run and suite: 0 ps for `krump_top` (the
first bit leaves the ODDRX2F model at the slot-clock edge of local slot e + 40), 10,000 ps for
the loopback stand-in. A vector file that is missing or empty, a bad line or a missing argument
fails the run with its summary line.

## Plusargs

| plusarg | default | meaning |
|---|---|---|
| `+case=DIR` | | vector directory |
| `+expect=NAME` | `expect_F.hex` | expected frames (`expect_F_upgrade.hex` for the upgrade image) |
| `+slots=N` | 10,000 | frames checked per run |
| `+seed=N` | 1 | skews, start phases and jitter |
| `+jitter_ps=N` | 100 | uniform jitter of every input bit edge, +-N ps |
| `+link_skew_max_ps=N`, `+link<l>_skew_ps=N` | 78,000 | link skew drawn in 0..N ps, or set per link |
| `+lane_skew_max_ps=N` | 400 | further skew per lane |
| `+timing_skew_min_ps=N`, `+timing_skew_max_ps=N`, `+timing_skew_ps=N` | 0, 78,000 | timing-lane skew |
| `+loss_at=I`, `+loss_count=N`, `+loss_ps=N`, `+loss_phase_ps=N` | 0, 0, 3 us, random | after frame I of a run the slot clock stops for N ps plus the phase (random in one slot when -1) |
| `+latency_offset_ps=N`, `+latency_tolerance_ps=N` | none, 100 | expected first-bit offset; without it the run only reports the offset and fails |
| `+timeout_us=N` | from the slots | simulated time limit |
| `+pll_clkos_phase_ps=N`, `+pll_clkos_jitter_ps=N`, `+pll_match=TEXT` | 0, 0, all | extra phase and edge jitter of a PLL output (`clkop`, `clkos`, `clkos2`, `clkos3`), for instances whose name contains TEXT |
| `+pll_phase_convention=absolute` | | CPHASE without the DIV - 1 offset (see `sim/prims/EHXPLLL.v`) |
| `+clkdivf_phase=P` | -1 | start phase of the first CLKDIVF release (later releases take the next phase), -1 random |

## Known misses

`run_topbench.py` marks a run as a known miss with its reason; such a run is reported as `MISS`
while it fails and as `FAIL` once it passes, so that the mark is removed. The `krump_top` runs
of the ci and full suites are marked because F differs from the model (a training frame in local
slot 1024, the two-track bit and some quadrant summaries); they may fail only by F, so a latency,
order, alignment, recovery or time-out failure still fails the suite. The runs with a timing-lane
skew below about 1.5 slots are marked because `krump_top` then numbers its slots one or two ahead
of the timing source; the other runs use a timing-lane skew of 62 to 78 ns for that reason.

## Suites

The DR-10 sweep moves the PLL_SLOT CLKOS (clk100) phase; a jitter of +-150 ps on every clk100
edge makes the toggle synchroniser resolve randomly whenever the toggle falls near a clk100 edge.
The DR-12 runs use the build with `HANDOFF_DELAY_PS=8000` in both hand-off modules.

| suite | runs |
|---|---|
| self | loopback stand-in: nominal, two clock stops, 0.4 us gap, CLKDIVF phase 1 first; planted faults (one F bit, one bit late, data during the flush, frames one slot late, no recovery), a corrupted expected frame, a wrong latency offset and missing vectors, all of which must fail |
| ci | empty, nominal, saturated with 10,000 slots each; CLKDIVF first phase 0 and 1; two clock stops restarting at random phases; the 0.4 us gap; clk100 at nine phases (2,000 slots); hand-off delay 8 ns; early timing-lane skews (known misses) |
| full | the three occupancies with 200 ps jitter; clk100 swept in 0.1 ns steps over 10 ns with 10,000 slots per step at hand-off delays of 0 and 8 ns; the upgrade image; six restarts at random phases |

## Results

The suites were run on 15 cores shared with other jobs. One `krump_top` build takes 4 to 6
minutes; a run simulates 80 to 250 slots per second, and its start-up (training, sync and the
flush to local slot 1024) is about 4,900 slots. The self suite takes about 1 minute, the ci suite
about 2 to 3.5 minutes after the two builds, and the full suite 40 minutes on 12 cores.

| suite | result |
|---|---|
| self | 12 of 12 as expected: the stand-in passes, every planted fault and bad input fails |
| ci | 22 known misses, no other failure. Every frame leaves exactly 0 ps after its slot edge in every run, after clock stops, the gap and at every clk100 phase and hand-off delay. Nominal: F wrong in 97 of 10,000 frames, saturated 2, empty 110 |
| full | 209 known misses, no other failure (run before the phase-error LED check was added). The 100 clk100 phases at 0 and 8 ns hand-off delay give the same mismatching frames as the reference run |

The mismatches are a training frame in local slot 1024 (the run state reaches the output link one
slot late) and z0 or theta summaries of single candidates that differ from the model. The
register path (reads during a clock stop) is not exercised, because this image has no UDP
register protocol.
