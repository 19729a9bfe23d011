# Pin bench of krump_top

The pin bench drives every input pin of `krump_top` in Verilator (`--timing`, `timescale 1ps/1ps`)
and checks the output link against the bit-exact model's vectors in `tests/cases/top_*`. It runs
the whole board: the three PLLs, ECLKSYNCB, CLKDIVF and the I/O cells through the behavioural
models in `sim/prims/`, the start-up and recovery sequence, and the main path. An RGMII PHY model
plays a list of Ethernet frames into the board and compares every frame the board sends with the
expected one, byte for byte. Each run prints one final line `N passed, N failed` and exits with
status 1 on any failure.

## Parts

| file | part |
|---|---|
| `tb_top.sv` | bench top: slot clock (25 MHz, with planned stops), local oscillator (25 MHz, 40,001 ps, with stops the Ethernet list asks for), emulators, checkers, summary |
| `front_end_emulator.sv` | one front-end board: three lanes at 500 Mb/s, training words while training is commanded, then the records of `links.hex` from local slot 1024 on, idle words otherwise; per-link skew, per-lane skew, bit-edge jitter |
| `timing_emulator.sv` | timing source: owns the experiment's slot counter, reads `train_req` and `sync_req` from the board's training words, commands training, sends exactly one sync per training episode, then the payloads of `timing.hex` |
| `output_checker.sv` | groups the four output lanes into frames, compares F with `expect_F.hex` in every local slot from 1024 on, measures the first-bit time of every frame, and checks the lanes from every clock stop and HOLD entry to the next sync |
| `lane_serializer.sv`, `lane_deserializer.sv` | bench-side serial lanes: jittered sender, and a receiver that samples mid-bit on a grid taken from the transitions and acquires on three training words |
| `top_bench_pkg.sv` | lane word, training word and acquisition check (Specification, sections 1.1 and 1.3) |
| `loopback_board.sv`, `loopback_vectors.py` | bench self-test: a behavioural board with the pins of `krump_top` whose frame is a fixed function of the received records |
| `rgmii_phy_model.sv` | RGMII PHY in RGMII-ID mode: RXC at 125 MHz with its own ppm offset, RXD and RX_CTL as DDR with RX_ER on a chosen byte, RXC stops; decodes TXC, TX_CTL and TXD and checks setup, hold, preamble, TX_ER and the inter-frame gap |
| `ethernet_tester.sv` | Ethernet driver and checker: sends the frames of `eth_requests.txt` when their condition is met, checks FCS, IPv4, ICMP and UDP checksums of every frame the board sends and compares it with `eth_expect.txt` |
| `rgmii_echo.sv` | Ethernet self-test stand-in: sends back every good frame it receives |
| `top_vectors.py` | writes the cases of `tests/cases/top_pins` from the specification and the model: request frames, expected replies (`krump.register_protocol`), event datagrams (`krump.readout`), timing links with accepts, frames after a weight-page switch or a threshold load, page writes through the model's loader, the admissions of the rate check |
| `run_topbench.py` | runs a suite in parallel and prints one line per run and a total line |

The clock-primitive models are `sim/prims/EHXPLLL.v`, `ECLKSYNCB.v`, `ECLKBRIDGECS.v`,
`CLKDIVF.v`, `DCCA.v`, `ODDRX1F.v` and `IDDRX1F.v`; `IDDRX2F.v`, `ODDRX2F.v` and `DELAYF.v` belong
to the link receivers.

## Running

| command | what it runs |
|---|---|
| `make test-topbench-self` | builds the bench on the loopback stand-in and runs its self-test (CI) |
| `make test-topbench` | builds `krump_top` with hand-off delays of 0 and 8 ns and the upgrade image, and runs the CI suite |
| `make topbench-full` | runs the full suite on the same three builds (outside CI) |
| `python3 tb/top/run_topbench.py ci --only dr10` | a subset of a suite, by name |

A single run, from the repository root (the weight files are read from `rtl/gen/`, and from
`rtl/gen/upgrade/` in the upgrade image):

    build/topbench/top/Vtb_top +case=tests/cases/top_nominal +slots=2000 +latency_offset_ps=0 \
        +timing_skew_min_ps=62000 +timing_skew_max_ps=78000

Each run writes its log to `build/topbench/logs/<run>.log`. A run with Ethernet traffic adds
`+eth_case=DIR`, for example

    build/topbench/top/Vtb_top +case=tests/cases/top_pins/eth_basic +eth_case=tests/cases/top_pins/eth_basic \
        +slots=2000 +latency_offset_ps=0 +timing_skew_min_ps=62000 +timing_skew_max_ps=78000

`make top-vectors` rewrites `tests/cases/top_pins` and `make test-top-vectors` (CI) fails when
the committed cases differ from what `tb/top/top_vectors.py` writes.

## Checks

| check | passes when |
|---|---|
| F | every frame in local slots 1024 .. 1024 + slots - 1 of a run is a data frame with tags equal to the bits of its local slot and F equal to `expect_F.hex` bit for bit |
| order | frames arrive in every slot, in order; a data frame before local slot 1024 of a run fails |
| latency | the first bit of every frame leaves the offset `+latency_offset_ps` after the slot-clock edge of local slot e + 40, within `+latency_tolerance_ps` (default 100 ps) |
| recovery | every stop of the slot clock is followed by exactly one training request and one sync, and no retraining happens without one |
| alignment | no output lane loses word alignment while frames are checked |
| phase error | the clk100 phase-error LED (`led[3]`) does not rise during a run (design review DR-10) |
| slot-timing copies | each of the 45 copies of the slot timing inside `krump_top` equals the master in every clk125 cycle from eight cycles into the first control reset on: the 33 with a slot counter (the four hit-map copies of the axial windows among them) in phase, slot start, slot, unit reset, run state and clear, the 12 of the builders and hand-offs in phase, slot start and unit reset (not in the loopback and netlist builds) |
| stop window | from the first clock stop, listed recovery or HOLD entry of a run to the next sync, every word on the output lanes belongs to a whole data frame with its tags and the model's F of its slot, or is a whole training word, or the lanes are low (section Stop window) |
| completion | the last run reaches its last frame before the time-out |
| first access | with `+first_access_cycles=N`, the first register access after every clk125 reset but the start-up one reaches the register bus within N clk_sys cycles of the reset's end (`hold_main_sys` low) |
| first frame | with `+first_frame_cycles=N`, the first byte at the receive MAC after every receive reset but the start-up one comes within N clk_rx cycles of the reset's end (`reset_clk_rx` low), and its frame is stored in the receive FIFO |
| reply delay | every expected frame tagged `delay:KIND:LINE` ends at most `+bound_KIND_ns` after the last byte of request line LINE left the PHY, and a tag without its bound fails |
| rate counters | every read tagged `rates` (RUN_SLOTS, BITS_0..2, ADMITTED_0..3, COUNTER_CLEARS) agrees with the model for the RUN_SLOTS it read (section Ethernet) |
| stored reply | a frame tagged `equal:LINE` is byte for byte the frame that matched line LINE of `eth_expect.txt` |

The first cycle after a reset is taken from the reset rules of the specification (7.3 and 8.2).
After a clk125 reset it is the first clk_sys cycle in which `hold_main_sys` is low, when a register
access can first reach a slot-clocked unit. After a clk_rx reset it is the first RXC edge at which
`reset_clk_rx` is low. The input cells sample the pins at every edge, but their outputs, the byte
register and the receive MAC are held in that reset, so the first byte the board can take is the
one at the pins at the reset's last edge, and it reaches the MAC 3 clk_rx cycles after the reset
ends. A clk_sys reset has no first cycle of its own for requests, because it starts the receive
reset sequence at its writer step and the receive side stays in reset until RXC runs again after
the PHY reset. Its first request is therefore the first frame after that receive reset.

Before the final line each run prints how many frames had a wrong F and which bits of F differed,
the range of first-bit offsets it measured, and how many stop windows it checked.

### Stop window

An ODDRX2F keeps the level of the last bit it sent, so an edge clock that stops in the middle of
a word leaves a cut word on the output link, which can read as a data frame with trailing ones or
zeros. The board must therefore end its word before it stops eclk_l (specification 7.2). The
output checker opens a stop window at the first slot-clock stop, recovery marked in the Ethernet
list (`recovery`) or entry to HOLD of each run, and closes it at the next sync. The `krump_top`
builds take the HOLD entries from the sequencer's state, so a lane rejoin and a PLL_RIGHT lock loss
open the window too. The stand-in and a netlist show no state, and there only the stops and the
marked recoveries open it.

In the window every word that an output lane delivers must be one of these:

- a word of a whole data frame, that is, all four lanes carry data words with the tags of the
  slot and F equal to the model's F of that slot (`expect_F.hex`, or the first run's file);
- a whole training word with its tag;
- zero, with the four lanes low.

A partial word, an all-ones word, a frame in which some lanes send a word and others are low or send
none, a wrong tag, an F that the model does not have for that slot, and a lane held high for 120 ns
(three words) each fail the run with the slot, the four lane words and F. While the slot clock is
stopped and the board's clocks run on, the checker numbers the slots on from the last slot-clock
edge. Each window prints the time the lanes went low, every later low period (one for each later
stop of the edge clocks, such as a CLKDIVF retry), and a closing line with the data frames it
matched, the last of them and its F, and the training words. A window without a fault counts as one
pass.

A word cut where the rest of it equals the level the lane keeps is the whole word at the pins, so
the check cannot see such a cut, and the global trigger reads the right frame from it.

Where clk125 stops together with the slot clock, the link cannot end its word. `run_topbench.py`
then sets `+link_cut_exempt`, and the window prints its faults as `exempt` without failing. The
runs that carry it are `full_dr22_pll_stop` (`+pll_on_loss=stop`) and the stand-in's clock-stop
runs `loopback_clock_loss` and `loopback_gap_0u4`, because the stand-in stops its edge clock in
its PLL step without ending its word. `planted_cut_word` is `loopback_gap_0u4` without the
exemption and must fail in the stop window alone.

The latency offset is the same constant for every slot, run and suite: 0 ps for `krump_top` (the
first bit leaves the ODDRX2F model at the slot-clock edge of local slot e + 40), 10,000 ps for
the loopback stand-in. A vector file that is missing or empty, a bad line or a missing argument
fails the run with its summary line.

## Ethernet

The PHY model works as a PHY strapped for RGMII with internal delay on both clocks (Specification,
section 8.2). It drives each RXD nibble and RX_CTL `+rgmii_rx_delay_ps` before the RXC edge that
takes it. RXC reaches the board a further `+rgmii_rxc_network_ps` (900 ps) late, which stands
for the clock-network insertion (1.9 ns) less the data-pin path (1.0 ns) of the specification's
receive budget, because the primitive models have no routing delay. RXC runs at 125 MHz with
`+phy_ppm` and is held low while `phy_reset_n` is low and for 1 us after. The board's TXD and
TX_CTL are sampled `+rgmii_tx_delay_ps` after each TXC edge and must be stable 1 ns before and
1 ns after that point.

`ethernet_tester.sv` reads two lists of the case named by `+eth_case=DIR`. Each line of
`eth_requests.txt` is `when first second action value frame`. The frame is hex without preamble
and FCS, and the driver appends the FCS.

| when | the request goes out |
|---|---|
| `now` | at once |
| `gap N` | N ns after the previous frame has left the PHY (at least 12 idle bytes) |
| `slot R N` | in run R (the R-th sync) once the bench's slot counter reaches 1024 + N |
| `replies N`, `events N` | once N replies or N event datagrams have come back |
| `stopped K N` | N ns after the K-th stop of the slot clock |
| `started N` | N ns after the previous frame started on the wire |
| `reset_start K N`, `reset_end K N` | N ns after the next rise or fall of board reset K (0 `reset_sys`, 1 `reset_clk_rx`, 2 `hold_main_clk125`, 3 the clk_sys request of the receive reset, which falls two RXC edges before `reset_clk_rx`; not in the netlist build) |
| `time N` | at N ns of simulated time |
| `sync_ahead R N` | N ns before the slot edge at which the timing source sends sync R, which `+sync_delay_slots` holds back for long enough |
| `stop_edge R N` | N ns (negative before) after the first slot-clock edge that the stop of run R leaves out, that is the edge after local slot 1024 + `+loss_at` |

| action | effect |
|---|---|
| `send` | the frame with its FCS |
| `badfcs` | the frame with one FCS bit flipped |
| `rxer` | the frame with RX_ER on byte `value` (counted from the destination address) |
| `nofcs` | the frame as given |
| `badpreamble` | the frame with preamble byte `value` (0 to 6) sent as 0x5D |
| `rxc_stop` | RXC stops for `value` ns; a frame in progress is cut off |
| `osc_stop` | the local oscillator stops for `value` ns (a clk_sys reset through PLL_LOCAL) |
| `recovery` | marks a recovery that the list causes, which the output checker treats as a clock stop with one more training request and sync |
| `wait` | holds back the lines after it and prints when it was reached |

A request frame may end in padding bytes after its IP packet, which the board ignores
(specification 8.2). The first-access case uses them to move the cycle in which its request
reaches the register bus.

Each line of `eth_expect.txt` is `stream flag frame`, and may end in comma-separated tags. A frame
the board sends is an event when it is UDP from port 0x4B45 and a reply otherwise, and each stream
is compared in its own order. A case whose list names the streams `arp` or `echo` compares ARP and
echo replies in streams of their own, because the transmitter sends them ahead of a waiting
register reply. `req` must come, `opt` may be missing (an event the model marks uncertain, or one
that a reset may cut), and `alt` may stand in for the line above it. A byte written `xx` is not
compared. Every frame must
also be at least 64 bytes with a right FCS and right IPv4, ICMP and non-zero UDP checksums. A
frame that matches no line, a `req` line that never comes and every pin fault of the PHY model
fail the run. The bench waits 20 us after the last expected frame for frames nobody asked for.
A frame with a wrong FCS that was on the wire when `reset_sys` rose is reported as cut by the
reset and not compared, because the specification does not say what happens to it. TXC stops
while `reset_sys` is held, so the PHY model sees the end of that frame only when the reset ends.

| tag | check |
|---|---|
| `delay:KIND:LINE` | the time from the end of request line LINE (its last FCS nibble at the PHY) to the end of this frame is printed and must be at most `+bound_KIND_ns`. The run ends with the count and range per kind |
| `rates` | the read's RUN_SLOTS R, BITS_k, ADMITTED_q and COUNTER_CLEARS are checked against the model and the rates since the previous tagged read are printed |
| `equal:LINE` | the frame must equal the one that matched line LINE |

For the rate check the tester reads the case's `rates.txt` (or `+rates=NAME`) and the expected
frames of `+expect`. BITS_k must equal the number of frames with F bit k set among the R frames
from the file's `first_frame` on (frame 4, the first decided in the run state). ADMITTED_q must
equal the model's admissions of quadrant q before model slot R + `admit_offset` (0), because the
decision and the scheduler count at the same clock edge of their slots (specification 8.5).
COUNTER_CLEARS is compared as a byte value, so a clear between two reads is seen. The rates
follow specification 8.5. They are the difference of two reads over the difference of RUN_SLOTS
when COUNTER_CLEARS is unchanged, and X / R since the clear otherwise.

`top_vectors.py` follows the host rules of specification 8.2, except where a case drives a
counterexample of the protocol model. Every client starts with a seq-0 read, sends nothing more
until it is answered, counts up by one, and sends a repeat with the same seq. A case that expects events writes
EVENT_DESTINATION from the client that takes them before the first accept, and again after a
clk_sys reset. The protocol model (`model/krump/register_protocol.py`) gives the reply of every
request: the full reply, the stored reply of a repeat, or a short reply with status 3 or 4 and
the expected seq. Whether a request finds the queue full is marked by the case. The page-load case
takes it from the model's service estimate (`ServiceEstimate`), whose constants are the terms of
specification 8.7, and the generator fails when an arrival comes within 800 ns of a slot release.

On `krump_top` the tester also prints, at every entry to HOLD, how many clk_sys cycles after the
last access to 0x0100..0x05FC it came, whether that access was still pending, and when and with
which status it was answered (design review DR-22).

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
| `+dead_lane=N`, `+dead_kind=K` | none, `stuck_low` | lane `N % 3` of link `N / 3` sends nothing but 0 (`stuck_low`), 1 (`stuck_high`) or random bits (`random`) |
| `+dead_return=I` | never | the dead lane's front end comes back after data slot `I` of the first run and sends training words until the next training command has ended, as after its own reset |
| `+loss_at=I`, `+loss_count=N`, `+loss_ps=N`, `+loss_phase_ps=N` | 0, 0, 3 us, random | after frame I of a run the slot clock stops for N ps plus the phase (random in one slot when -1). N is read as a 64-bit count, and a value that is not a decimal count below 2^63 fails the run |
| `+latency_offset_ps=N`, `+latency_tolerance_ps=N` | none, 100 | expected first-bit offset; without it the run only reports the offset and fails |
| `+timeout_us=N` | from the slots | simulated time limit |
| `+pll_clkos_phase_ps=N`, `+pll_clkos_jitter_ps=N`, `+pll_match=TEXT` | 0, 0, all | extra phase and edge jitter of a PLL output (`clkop`, `clkos`, `clkos2`, `clkos3`), for instances whose name contains TEXT |
| `+pll_phase_convention=absolute` | | CPHASE without the DIV - 1 offset (see `sim/prims/EHXPLLL.v`) |
| `+clkdivf_phase=P` | -1 | start phase of the first CLKDIVF release (later releases take the next phase), -1 random |
| `+slot_period_ps=N`, `+osc_period_ps=N` | 40,000, 40,001 | slot clock and local oscillator periods (39,996 and 40,004 are +-100 ppm) |
| `+slot_drift_ppm=N`, `+slot_drift_us=T` | 0, 100 | the slot clock's frequency moves by N ppm x sin(2 pi t / T), N may be negative |
| `+osc_drift_ppm=N`, `+osc_drift_us=T` | 0, 100 | the same for the local oscillator |
| `+phy_drift_ppm=N`, `+phy_drift_us=T` | 0, 100 | the same for RXC, on top of `+phy_ppm` |
| `+pll_loss_count=N`, `+pll_loss_ps=N` | 0, 2 us | in the slot of `+loss_at` of the first N runs, PLL_RIGHT loses lock for N ps (a recovery each, like a clock stop). N is read like `+loss_ps`, and a lock loss longer than the PLL model's 32-bit count (2,147,483,647 ps) fails the run |
| `+pll_track_ns=N`, `+pll_unlock_ppm=N` | 1,000, 1,000 | PLL model: tracking time constant (0 keeps the period of lock), VCO offset while out of lock (`sim/prims/README.md`) |
| `+expect_counts=NAME` | none | per quadrant `selections admitted busy late no_t0` from the model; the bench's counts of selections and admissions, the late and no-t0 counters, the busy drops they imply, the DROP_BUSY counter (saturating at 65,535), one fitter start per admission and no two starts closer than 32 clk100 cycles must agree |
| `+expect_accepts=NAME` | none | the readout must take exactly that many accepts and build or drop every one |
| `+eth_case=DIR` | none | Ethernet request list and expected frames; without it the PHY model only runs RXC |
| `+phy_ppm=N`, `+rgmii_rx_delay_ps=N`, `+rgmii_rxc_network_ps=N`, `+rgmii_tx_delay_ps=N` | 0, 2,000, 900, 2,000 | PHY clock offset and RGMII timing (section Ethernet) |
| `+rejoins=N`, `+expect_first=NAME` | 0, none | recoveries a lane rejoin causes; expected frames of the first run |
| `+links_repeat=1` | 0 | the front ends send the records of `links.hex` again from its first line once they reach its end |
| `+sync_delay_slots=N` | 0 | the timing source sends the sync N slots after the slot in which it would send it, and commands training on the front ends until then |
| `+first_access_cycles=N` | none | the first-access check (section Checks) |
| `+first_frame_cycles=N` | none | the first-frame check (section Checks) |
| `+link_cut_exempt` | off | stop-window faults are printed as `exempt` and do not fail the run (section Stop window) |
| `+bound_KIND_ns=N` | none | reply bound of the delay tags of kind KIND (`run_topbench.py` gives every kind) |
| `+rates=NAME` | `rates.txt` | the model's admissions for the rate check |
| `+echo_fault=N` | 0 | planted fault of the echo stand-in (self suite) |

## Known misses

`run_topbench.py` marks a run as a known miss with its reason; such a run is reported as `MISS`
while it fails and as `FAIL` once it passes, so that the mark is removed. A mark can be limited to
F failures, so that a latency, order, alignment, recovery or time-out failure still fails the
suite. The marked runs are the timing-lane sweep runs outside the one-slot receive window
(`timing_skew_*` below 61 ns and at 101 ns), where the board numbers its slots one ahead or one
behind the timing source (specification 3.2).

## Suites

The DR-10 sweep moves the PLL_SLOT CLKOS (clk100) phase; a jitter of +-150 ps on every clk100
edge makes the toggle synchroniser resolve randomly whenever the toggle falls near a clk100 edge.
The DR-12 runs use the build with `HANDOFF_DELAY_PS=8000` in both hand-off modules.

| suite | runs |
|---|---|
| self | loopback stand-in: nominal, two clock stops, 0.4 us gap, CLKDIVF phase 1 first; planted faults (one F bit, one bit late, data during the flush, frames one slot late, no recovery, the stand-in's cut word at a clock stop), a corrupted expected frame, a wrong latency offset and missing vectors, all of which must fail. Echo stand-in: Ethernet frames at 0 and +-100 ppm and at RXC skews of 0.5 and 3.5 ns; planted faults (a byte flipped, a frame dropped, a wrong FCS, a short inter-frame gap, TXD changing 0.5 ns before the sampling point, a frame sent twice), a corrupted expected frame and a missing request list, all of which must fail |
| ci | empty, nominal, saturated with 10,000 slots each; CLKDIVF first phase 0 and 1; two clock stops restarting at random phases; the 0.4 us gap; CONTROL bit 0 at zero occupancy in both images; clk100 at nine phases (2,000 slots); hand-off delay 8 ns; early timing-lane skews (known misses); the Ethernet, readout, reset and threshold cases below, and the upgrade image's low-threshold, page and first-access cases |
| full | the three occupancies with 200 ps jitter; clk100 swept in 0.1 ns steps over 10 ns with 10,000 slots per step at hand-off delays of 0 and 8 ns; the upgrade image; six restarts at random phases |
| release | full-length runs of the readout and the engines (below); their cases are written into `<build>/cases/release` by `top_vectors.py release`, about 20 minutes, and again only when the generator, the model or the source cases change |

The Ethernet, readout and reset runs use the cases of `tests/cases/top_pins`; every one of them
also checks F and latency in every slot.

| run | suite | what it does |
|---|---|---|
| `top_eth_basic` | ci | ARP, echo of 56 and 1,472 bytes, reads and writes of clk_sys and clk125 registers, refused accesses (read-only, unmapped, table read, page in use), a 255-word burst to page 1, a read sent while the burst is served (queued and answered), its repeat answered from the stored reply, a repeat of the burst refused with status 3, ARP and echo for another address, a bad FCS, RX_ER, a bad preamble byte, a runt, another MAC, four malformed requests (UDP_BAD 4), then every counter read back, QUEUE_FULL and REQUESTS_REFUSED included |
| `top_eth_clock_stop` | ci | the clk_sys and main-path registers before, during (2 us after the stop, answered 1 on the slot side) and after a 6 us slot-clock stop; table burst during the stop |
| `top_eth_ppm_apart` | ci | `top_eth_basic` with the PHY and the slot clock at +100 ppm and the oscillator at -100 ppm |
| `full_eth_ppm_plus`, `full_eth_ppm_minus` | full | `top_eth_basic` with the PHY, the oscillator and the slot clock all at +100 ppm, and all at -100 ppm |
| `top_readout_20k` | ci | 20 kHz Poisson accepts over 10,000 slots (10 events), each datagram compared with `krump.readout`, readout counters read back |
| `top_readout_burst` | ci | accepts in 5, 2 and 20 consecutive slots on saturated traffic; the model drops 8 as full |
| `top_readout_loss` | ci | a slot-clock stop 12 slots after eight accepts 4 slots apart: whole events before the stop, numbers going on with flag bits 0 and 2 after the recovery (design review DR-9) |
| `top_page_switch` | ci | the first 1,020 fitter writes of `tests/cases/unit/tables/load_page1.txt` (weight set B) in bursts under saturated traffic, PAGE_SWITCH_SLOT at event slot 9624; F equal to the model with that switch in every slot (DR-2). The named slot leaves the load at least 270 ns per table write; a slower write would make the switch late, and the case then fails. The list is a page of layout 0, so the case runs on the shipping image only |
| `top_thresholds` | ci | Saturated traffic (top_saturated) with 400 empty slots after it. The staged thresholds are read, written and read back, and a load through APPLY_SLOT takes effect at local slot 3614 (FIND_THRESHOLD 4, Z_CUT 100, S_CUT 150, W_MULT 6, L_ACC 20). A second set (2, 20, 60, 1, 12) is named at 7024 and then at 7400, so one load happens, at 7400. 16 accepts, two of them at each load slot and the slot after it, give events built with the L_ACC taken at their slot. T_LOST and T_STABLE are written and read back. In the empty tail DROPS, DROPS_NO_T0, DROP_BUSY and DROP_LATE are read, and DROP_BUSY is cleared by its read; the late and no-t0 counts are 0 in this traffic, so those reads check 0 only. Every frame equals the model with both loads. `make test-threshold-boundaries` shows that each register taken one slot early or late changes a frame or an event of the case, and that a load at the replaced slot would too |
| `upgrade_thresholds` | full | the same on the upgrade image with its own events, and S_CUT read at the upgrade image's reset value of 89. S_CUT changes a frame only here, so CI sees S_CUT as a staged register only |
| `top_address_change` | ci | IP_ADDRESS written: the write's reply comes from the new address, ARP and echo for the old one are counted in RX_OTHER, ARP, echo and register reads at the new one are answered; MAC_HIGH and MAC_LOW written in one request: its reply comes from the new MAC, a frame to the old MAC is counted in RX_OTHER; then every counter read back |
| `top_reset_clk_rx` | ci | RXC stopped for 3 us in the middle of a 1,514-byte frame while events flow; the first request after `reset_clk_rx` falls, RX_BAD_FCS 1 |
| `top_reset_clk_sys` | ci | the oscillator stopped for 2 us in mid-traffic: a request during the reset is not answered, the first one after it finds T_TRAIN back at its reset value; full recovery and events after it |
| `top_reset_clk125` | ci | CONTROL bit 0 in mid-traffic: a read during the hold answered 1, a read sent when `hold_main_clk125` falls answered 0, events numbered on after the recovery |
| `top_link_stop_empty`, `upgrade_link_stop_empty` | ci | no records on any link, so every frame of the model carries only the run bit, the image bit and e mod 16. CONTROL = 1 is written at local slot 1,324, and the stop window checks the frame of the HOLD entry and the lanes up to the sync of the second run, of which 500 frames are checked |
| `top_drift` | ci | saturated traffic for 3,000 slots with 11 events and register reads every 500 slots, while the slot clock drifts across +-100 ppm on a 100 us sine, the oscillator across -+100 ppm on 73 us and RXC across +-100 ppm on 61 us; every frame equal to the model at the same latency, events byte for byte, link status, PHASE_ERRORS 0 and LOSS_COUNT 0 |
| `top_pll_right_loss` | ci | PLL_RIGHT loses lock for 2 us at frame 2,000 in mid-traffic (events flowing): LOSS_COUNT 1, clk_sys registers answered and slot registers answered 1 with value 0 during the recovery, one training request and one sync, the second run equal to the model at 40 slots, events numbered on with flag bits 0 and 2 |
| `pll_right_loss_long` | full | the same with the lock lost for 300 us, longer than the sequencer's PLL time-out of the bench (200 us) |
| `page_switch_whole` | full | the fitter's whole page 1 (2,592 writes, weights and activation tables) in 14 bursts under saturated traffic of a 20,000-slot run of its own (seed 3201), switch at event slot 19324 |
| `readout_sustained` | full | 20 kHz Poisson accepts over 60,000 slots (2.4 ms) of empty occupancy, 46 events of 816 bytes, none dropped; it stops before the slot counter wraps at 65,536, because `krump.readout` does not follow the wrap |
| `full_eth_rx_skew_*`, `full_eth_tx_sample_*` | full | RXC 1.2 and 2.8 ns after the data, TX sampled 1.5 and 2.5 ns after TXC |
| `upgrade_eth_*`, `upgrade_address_change` | full | the Ethernet runs that carry no events and load no page, on the upgrade image |
| `upgrade_low_threshold` | ci | Upgrade image, the first 3,000 slots of `top_saturated` and 300 empty slots, 8 accepts. Z_LOW, S_LOW, LOW_PRESCALE and S_CUT are read at their reset values (120, 32, 8, 89). Two loads through APPLY_SLOT, each named well ahead of its slot (design review DR-17), set LOW_PRESCALE 3, Z_LOW 24, S_LOW 150 at local slot 1639 and LOW_PRESCALE 2, Z_LOW 48, S_LOW 128 at 3385, and every staged value is read back. The generator puts each load at the first slot at which every one of the three registers, taken a slot early or late, changes the low condition of the slot at the boundary. Bit 3 is set in 185 frames and in 4 of the 8 events. After the records LOW_CONDITIONS and LOW_BITS read 595 and 185, in clk125 and in the mirrors, as the model counts |
| `upgrade_low_clock_stop` | ci | Upgrade image, the records of `upgrade_low_threshold`. LOW_PRESCALE 3, Z_LOW 40, S_LOW 140 are loaded at local slot 1424, and the slot clock stops after frame 1562, where the prescale count stands at 1 in every slot that may be the last one decided. The first run is checked against the model with the load (`expect_F_upgrade_first.hex`), the second against the model with those values from its first slot, because the clk125 reset of the recovery keeps them and clears the count and the counters. The second run reads the three values, LOSS_COUNT 1, and LOW_CONDITIONS and LOW_BITS of 614 and 204 after its records, as the model counts for it alone |
| `planted_low_count_kept` | full | `upgrade_low_clock_stop` against the frames that its second run would give if the count of 1 were kept over the stop (`expect_F_upgrade_kept.hex`, 409 frames differ); the run must fail, and in F only |
| `upgrade_first_access` | ci | Upgrade image, `top_reset_clk125` with the upgrade image's frames and events, and Z_LOW, S_LOW and LOW_PRESCALE staged at 64, 100 and 5 (never applied, so F stays that of `top_nominal`). CONTROL bit 0 in mid-traffic, and a read during the hold answered 1. The clk125 reset ends when the board takes the sync, which the timing source holds back by 80 slots, so a read of the three registers, LOW_CONDITIONS, LOW_BITS and both mirrors is sent 1,776 ns before the sync's slot edge, with 4 bytes of padding. Its first entry reaches the register bus in the first clk_sys cycle after the reset (`+first_access_cycles=1`). It must read the staged values and counters of 0, or, for a leading run of its clk125 entries, "clock absent" (specification 7.3); the read after it must be ok throughout |
| `upgrade_page_switch` | ci | Upgrade image. VERSION is read (0x81000001) before any table write, then the weight blocks of both networks from the table bench's layout-1 page 1 (`tests/cases/unit/tables_upgrade/load_page1.txt`, weight set B, 788 writes) are sent in bursts under saturated traffic, and PAGE_SWITCH_SLOT names event slot 6424; 7,000 frames equal to the model, 560 of them changed by the page. The generator hands the page file to the model's loader with the shipping image's VERSION (0x00000001) first, and the loader must refuse it before any write (design review DR-16) |
| `upgrade_page_whole` | full | the same with the whole page, 4,884 writes to every table of the fitter and the classifier in 26 bursts, over the 20,000 records of `page_switch_whole` sent again after they end (`+links_repeat=1`), switch at event slot 31024; 32,000 frames |

The runs of release 1.2 (design review DR-19 to DR-23, specification 7.2, 8.2, 8.5 and 8.7) take
their slot counts, clock stops and seeds from `run_topbench.py` and the cases' `meta.json`. Every
run on the upgrade build uses `+expect=expect_F_upgrade.hex`, and the cases with events have an
upgrade copy of their own (`upgrade_*`), because the events carry F.

| run | suite | what it does |
|---|---|---|
| `top_dr19_two_clients`, `upgrade_dr19_two_clients` | ci | an accept every 1,250 slots (20 kHz) on `top_nominal`, none within 400 slots of slot 3,000. Client B (port 50001) reads ID and then the rate counters every 2,000 slots from slot 100, and EVENTS_NOWHERE before the write. Client A (port 50000) writes EVENT_DESTINATION at slot 3,000. The two events before the write are discarded and counted in EVENTS_NOWHERE, and the five after it reach A, with B's polls in between. B reads EVENTS_NOWHERE, EVENTS_SENT and the destination's port, IP address and MAC address at the end |
| `top_dr20_arp_echo`, `upgrade_dr20_arp_echo` | ci | 20 kHz accepts. At slot 4,000, three 120-entry reads back to back (clk_sys, clk125 and clk_sys registers), then a 1,472-byte ping and an ARP request. ARP and echo replies in streams of their own within 25.1 and 37.6 us, the reads answered in order, RX_OVERFLOW and QUEUE_FULL 0 |
| `top_dr21_sources`, `upgrade_dr21_sources` | ci | saturated records of `upgrade_low_threshold` with an empty tail. A repeat of an older write refused with status 3 and not executed, a restart with seq 0 after which the old count is refused, a repeat of the newest answered with status 4 once another source has executed, a fifth source that takes the entry of the one executed longest ago (its next request status 3 with 0 expected), and DROP_BUSY_0..3 read after the records, repeated (the stored reply, byte for byte, with the counts) and read again (0) |
| `top_dr21_counterexamples`, `upgrade_dr21_counterexamples` | ci | the traces of the Rumur model's failing variants (specification 8.6), each with clients of its own. A seq-0 copy queued behind seq 1 restarts the source and seq 1 runs again (H1). A new process on the same port gets the old one's stored reply for its write, which never runs (H2). A seq-0 copy of a DROP_BUSY read gets the stored reply (E2), and a request after a lost one gets status 3 (E3). A repeat after another source's execution gets status 4, and that source's repeat its own stored reply (E4, E5). A forgotten source's seq-0 copy runs again as a new source (S1). S2 is the refused switch sent twice in the page load, and E1 the DROP_BUSY repeat of `dr21_sources` |
| `top_dr21_page_load`, `upgrade_dr21_page_load` | ci | seven 255-word bursts of the fitter's activation tables (layout 0, and layout 1 from the table bench's page) sent back to back under saturated traffic. The fifth finds the queue full, as the model's service estimate gives it. The bursts after it and the PAGE_SWITCH_SLOT write (sent twice) are refused with status 3 and the lost burst's seq. The host then sends again from the lost burst, three outstanding at a time, the switch is executed, and F equals the model with page 1 from the named slot |
| `full_dr21_page_whole`, `upgrade_dr21_page_whole` | full | the same with the whole fitter page over the records of `page_switch_whole` (20,000 slots), its shorter weight bursts one at a time before the 255-word ones |
| `top_dr22_clock_stop`, `upgrade_dr22_clock_stop` | ci | twelve slot-clock stops of 6 us, one per run. Before each, a read of Z_CUT is sent 1,328 to 1,240 ns (8 ns steps) before the first missing edge, so that it reaches the bus 0 to 11 clk_sys cycles before HOLD, and a STATUS read right behind it. Each is answered ok or "clock absent" within its bound, and the tester prints the offset and the answer of every access |
| `full_dr22_clock_stop_sweep` | full | the same with 24 stops, from 1,400 to 1,216 ns before the missing edge |
| `full_dr22_pll_stop` | full | three stops with `+pll_on_loss=stop`, the PLL outputs stopping with their inputs, reads landing about 7 to 9 cycles before HOLD: the residual case, answered only when the clock is back |
| `top_dr22_outage_short` (ci), `full_dr22_outage` (full) | | a STATUS read and an ARP request every 10 us through a slot-clock outage of 0.5 ms and 5 ms, each answered within its bound |
| `top_dr23_rates`, `upgrade_dr23_rates` | ci | `top_saturated` with two rate reads in the first run, CONTROL bit 0 at slot 2,400, and two in the second. The tester checks every read against the model, sees COUNTER_CLEARS go from 1 to 2 and prints the rates |
| `planted_dr23_rates_wrong` | full | `top_dr23_rates` checked against the counts of the frames 40 slots later, which must fail |
| `top_service_20k`, `top_service_120k`, `upgrade_service_*` (full) | ci | Poisson accepts at 20 and 120 kHz (the highest rate without drops is between 140 and 160 kHz). Six rounds of a 1-entry clk_sys read, a 1-entry clk125 read, a table write and a 120-entry clk_sys read, one request at a time, each against its bound of 8.7 |
| `top_reset_queue_clk_rx`, `upgrade_reset_queue_clk_rx` (full) | ci | three 120-entry reads back to back and a 1,472-byte frame behind them cut by an RXC stop of 3 us. The queued reads are kept and answered in order. A read sent when the receive reset's request falls in clk_sys reaches the receive MAC 3 clk_rx cycles after `reset_clk_rx` falls (`+first_frame_cycles=3`) and is answered with the counters. A request that arrives after the counter read is served would be counted in its RX_GOOD, so the last read waits for that reply |
| `top_reset_queue_clk_sys`, `upgrade_reset_queue_clk_sys` (full) | ci | three 120-entry reads back to back, and the oscillator stopped once the first is answered. The reset drops the other two, the table and the destination. The first request after the receive reset that follows (with the old seq) is sent as in `reset_queue_clk_rx`, reaches the receive MAC 3 clk_rx cycles after the reset (`+first_frame_cycles=3`) and gets status 3 with 0 expected, a seq-0 read finds EVENT_DESTINATION 0, and the events of the second run come after a new write |
| `top_reset_queue_clk125`, `upgrade_reset_queue_clk125` (full) | ci | CONTROL bit 0 with two clk125 reads and a clk_sys read queued behind it (answered 1, 1 and ok), a read sent 1,384 ns before the sync's slot edge, as in `upgrade_first_access`, whose first entry reaches the register bus in the first clk_sys cycle after the reset (`+first_access_cycles=1`), and a read after it that finds RUN_SLOTS 0 and COUNTER_CLEARS 2 |

## Results

The suites were run on 15 cores shared with other jobs. One `krump_top` build takes 4 to 6
minutes, and the three builds of `make test-topbench` take about 5 minutes side by side; a run
simulates 80 to 250 slots per second, and its start-up (training, sync and the flush to local slot
1024) is about 4,900 slots. The self suite takes about 1 minute, the ci suite about 6 minutes after
the builds, and the full suite 40 minutes on 12 cores. `make test-top-vectors` writes the cases
four at a time in about 2 minutes.

| suite | release 1.0 (release run of `e332344`, `runs/2026-12-22-release2.md`) | release 1.1 (working tree on `62f2d0e`, below) | release 1.2 (RTL of `c61d23c`, below) |
|---|---|---|---|
| self | 26 passed, 0 failed: the stand-ins pass, every planted fault and bad input fails | 26 passed, 0 failed | 26 passed, 0 failed |
| ci | 45 passed, 0 failed and 15 strict known misses (the timing-lane skews outside the window) | 49 passed, 0 failed and the same 15 known misses | 68 passed, 1 failed (`top_reset_queue_clk_rx`) and the same 15 known misses |
| full | 224 passed, 0 failed in 1,242 s | the 9 runs on the upgrade build: 9 passed, 0 failed; the others not run | the 11 runs of release 1.2: 10 passed, 1 failed (`upgrade_reset_queue_clk_rx`); the others not run |
| release | 34 passed, 0 failed (below) | not run | not run |

### Output link at a clock stop

These runs used the working tree on commit `025b91a` with the link stop of specification 7.2 in
the sequencer, the control plane and the output link, built with `make topbench-top`,
`topbench-top-handoff8`, `topbench-top-upgrade` and `topbench-loopback`. The first column is the
RTL of `025b91a` itself with the bench files of this section. Every run was started on its own or
up to four at a time with `--only`.

| run | RTL of `025b91a` | working tree |
|---|---|---|
| `top_link_stop_empty` | 1,607 passed, 4 failed | 1,608 passed, 0 failed in 87 s |
| `upgrade_link_stop_empty` | 1,607 passed, 4 failed | 1,608 passed, 0 failed in 92 s |
| `lane_rejoin_0` | 8,003 passed, 2 failed | 8,004 passed, 0 failed |
| `top_pll_right_loss` | 12,028 passed, 2 failed | 12,029 passed, 0 failed |
| `top_reset_clk125` | 12,027 passed, 2 failed | 12,028 passed, 0 failed |
| `top_dr22_clock_stop` (12 slot-clock stops) | 5,486 passed, 12 failed, in 3 of 12 windows | 5,489 passed, 0 failed |
| `top_clock_loss` (2 slot-clock stops) | 8,809 passed, 0 failed | 8,809 passed, 0 failed |

On the old RTL the CONTROL write of `link_stop_empty` enters HOLD at 212,250,639 ps, and lane 0
stops changing 49 ns later, at F bit 14 of the word of slot 1359 (e mod 16 is 7), and keeps the 1
it was sending. In the upgrade image the cut word has even parity, so it reads as a data frame
with the trigger bits set:

    FAIL 212328468 ps: stop window: run 1 slot 1359 (event slot 1319): lanes e7fff a0000 a0000 a0000 carry F 00000000000007fff, the model's frame is 00000000000007300, a frame the decision never formed
    FAIL 212368468 ps: stop window: run 1 slot 1360: lane 0 sent an all-ones word, a lane held high after a cut word
    FAIL 212420000 ps: stop window: run 1: output lane 0 held high from 212299468 ps, a cut word

In the shipping image the same word (`a7fff`) has odd parity and fails as a partial word. The
rejoin and the PLL_RIGHT loss fail in the same way:

    FAIL 540678372 ps: stop window: run 1 slot 3357 (event slot 3317): lanes e0000 60000 a0000 a0000 are not a whole data frame (lane 0 sent a partial word), F 00000000000000000
    FAIL 279499388 ps: stop window: run 1 slot 3027 (event slot 2987): lanes a8000 a0000 60000 60000 are not a whole data frame (lane 0 sent a partial word), F 00000000000008000

With the link stop, the word of slot 1358 is the last data frame of `link_stop_empty` in both
images, equal to the model, and the lanes are low 25 ns after the HOLD entry at 212,410,643 ps.
Training words are seen from 216,005,468 ps. The lanes are low three more times, each after a
32-slot phase check that ended in a CLKDIVF retry.

A slot-clock stop enters HOLD about 55 ns after the first missing edge. In `top_clock_loss` the
lanes are low from the same instant on both RTLs, 106 ns after the first missing edge and inside
the word of slot 2227 (F 0xB100), which equals the model's frame. The rest of that frame is zero
on every lane, so a cut there leaves the model's frame at the pins, and the pins cannot show
whether the old RTL cut it. The run therefore passes on the old RTL as well. The old failures of
`top_dr22_clock_stop` come later in the same recoveries, where a CLKDIVF retry stops the edge
clocks at the end of a phase check and cuts a training word:

    FAIL 601057799 ps: stop window: run 3 slot 1344 (event slot 1304): lanes 92118 52118 52118 52118 are not a whole data frame (lane 0 sent a partial word, lane 1 sent a partial word, lane 2 sent a partial word, lane 3 sent a partial word), F 908c4846242312118
    FAIL 1443000000 ps: stop window: run 7: output lane 0 held high from 1442860799 ps, a cut word

The whole ci suite on the working tree (`run_topbench.py ci --jobs 4`) gave 71 passed, 0 failed
and the 15 known misses in 2,650 s, at a median of 98 simulated slots per second on a loaded
machine. That is less than half the rate of the release 1.2 runs, so the wall time is not
comparable. Its 19 runs with a clock stop, listed recovery or HOLD entry checked 42 stop windows
without a fault. They are the clock stops (`top_clock_loss`, `top_gap_0u4`, `top_eth_clock_stop`,
`top_readout_loss`, `upgrade_low_clock_stop`, `top_dr22_outage_short` and `top_dr22_clock_stop`
in both images), the CONTROL writes (`top_reset_clk125`, `upgrade_first_access`,
`top_reset_queue_clk125`, `top_dr23_rates` in both images, `link_stop_empty` in both images), the
oscillator stops (`top_reset_clk_sys`, `top_reset_queue_clk_sys`), the lane rejoin
(`lane_rejoin_0`) and the PLL_RIGHT lock loss (`top_pll_right_loss`). The first-access checks
still land in the first clk_sys cycle after the clk125 reset (`top_reset_queue_clk125` and
`upgrade_first_access`), so no lead changed. The self suite gave 27 passed, 0 failed, with
`planted_cut_word` failing on its 10 stop-window faults alone, and `make test-top-vectors` 1
passed, 0 failed. The full suite, `full_dr22_pll_stop` with its exemption among it, was not run.

### Release 1.2 runs

These runs used the release 1.2 RTL of commit `c61d23c` (the request queue read registered once
more in `8f1da3b`) with the bench files of this section, built with `make topbench-top`,
`topbench-top-upgrade` and `topbench-top-handoff8`. The ci suite came from
`python3 tb/top/run_topbench.py ci --jobs 4` (1,120 s of runs on a shared machine, a median of 245
simulated slots per second), and the release 1.2 runs of the full suite were run three at a time
with `--only`. Every frame vector of both images is unchanged: `make test-vectors` passes, and of
the release 1.1 cases of `tests/cases/top_pins` only `eth_requests.txt` and `eth_expect.txt`
changed. `make test-top-vectors` gives 1 passed, 0 failed.

The existing Ethernet runs changed in their lists only. Every client starts with a seq-0 read and
counts up, the cases with events write EVENT_DESTINATION, and `top_eth_basic` now expects the read
sent during the burst to be answered, its repeat to get the stored reply, the repeat of the burst
status 3, UDP_BAD 4 and REQUESTS_REFUSED 1. All of them pass in both images.

Reply delays at the pins, from the request's last byte to the reply's last byte, one request at a
time, against the bounds of specification 8.7 for the default READOUT_WINDOW:

| request | 20 kHz accepts (`top_service_20k`) | 120 kHz accepts (`top_service_120k`) | bound |
|---|---|---|---|
| 1 entry, clk_sys register (ID) | 1.44 to 2.87 us | 1.44 to 7.19 us | 33.01 us |
| 1 entry, clk125 register (Z_CUT) | 1.49 to 7.19 us | 1.49 to 7.19 us | 33.08 us |
| 1 table write | 1.44 us | 1.44 to 7.19 us | 33.01 us |
| 120 entries, clk_sys registers | 34.70 to 40.72 us | 39.31 to 40.24 us | 58.71 us |

Each kind has six replies per run, and the upgrade runs give the same figures within 10 ns. The
longer ones took about 5.7 us more, less than one event datagram on the wire (7.07 us).

| run | figures |
|---|---|
| `top_dr20_arp_echo` (both images) | ARP reply 24.55 us after the ARP request (bound 25.1 us), echo reply 24.53 us after the ping (bound 37.6 us), the three reads answered in order 34.70, 59.63 and 77.84 us after their requests, RX_OVERFLOW and QUEUE_FULL 0 |
| `top_dr19_two_clients` (both images) | EVENTS_NOWHERE 2 before the write and after it, the 5 later events at port 50000, 5 rate polls from port 50001 equal to the model |
| `top_dr21_page_load` (both images) | burst 5 of 7 found the queue full, as the model has it with a margin of 872 ns. Bursts 6 and 7 and the switch, sent twice, got status 3 with the lost seq. After the second pass the switch took effect at event slot 8722, and every frame equals the model |
| `full_dr21_page_whole` (both images) | 40,024 passed, 0 failed: the same with the whole fitter page (2,592 writes), switch at event slot 13082 |
| `top_dr21_sources`, `top_dr21_counterexamples` (both images) | every reply equal to the model, DROP_BUSY_0..3 after the records 2,237, 2,213, 2,194 and 2,220 in the read and in its stored repeat, 0 in the read after |
| `top_dr22_outage_short`, `full_dr22_outage` | 50 and 200 STATUS reads and ARP requests through outages of 0.5 and 2 ms, STATUS answered in 1.44 us, ARP in 1.45 to 1.46 us (the 5 ms run follows below) |
| `top_dr23_rates` (both images) | reads at RUN_SLOTS 1,054 and 2,254, then COUNTER_CLEARS from 1 to 2 across CONTROL bit 0, reads at 1,054 and 2,854; BITS_0 337, 733, 337, 941 and every other counter equal to the model; BITS_0 8.25 MHz between the first two reads, 7.99 MHz since the clear |
| `planted_dr23_rates_wrong` | 10,810 passed, 4 failed, as it must (every read differs from the frames 40 slots later) |

The DR-22 probe gives, for each stop, the clk_sys cycles from the aimed read's bus access to the
entry to HOLD and the answer. HOLD is entered about 60 ns after the first missing slot-clock edge,
because a missing edge is a loss event (specification 7.1), and not T_LOST after the last edge.

| run | cycles before HOLD (one per stop) | answer |
|---|---|---|
| `top_dr22_clock_stop` | 10, 8, 7, 7, 5, 4, 4, 2, 1, 0, and two after HOLD | ok 12 cycles after the access when 5 or more before HOLD, "clock absent" 7 cycles after it when 4 or fewer |
| `upgrade_dr22_clock_stop` | 10, 8, 8, 7, 5, 5, 3, 2, 2, 0, 0, and one after HOLD | the same |
| `full_dr22_clock_stop_sweep` | 19, 17, 17, 16, 14, 14, 13, 11, 11, 10, 8, 8, 7, 5, 5, 3, 2, 2, 0, 0, and four after HOLD | the same |

Every aimed read was answered 1.45 to 1.50 us after its request and the STATUS read behind it
1.73 to 1.77 us after its own (bounds 33.08 and 66.09 us). Together the three runs landed on every
offset from 0 to 8 cycles but 6, because the access moves by 1 or 2 cycles per 8 ns step. With
`+pll_on_loss=stop` (`full_dr22_pll_stop`) the reads pending 8, 7 and 6 cycles before HOLD were
answered ok only 1,168 to 1,170 clk_sys cycles (9.34 to 9.36 us) after their access, for stops of
6 us. Their replies came 10.75 to 10.76 us after the request, and the STATUS read behind them 11.02
to 11.04 us after its own. That is the residual case.

The rate check, the stored-reply check (`equal`), the delay bound and the stop-edge condition were
each seen to fail. `planted_dr23_rates_wrong` fails as above. A copy of
`dr21_counterexamples` whose E2 repeat is compared with another client's reply gives 4,034
passed, 1 failed. With the bound of one 120-entry read on each of DR-20's queued reads the third
failed at 75.1 us, and the service runs failed before each round waited for the replies of the
one before it (40.1 us against 33.0 us). The protocol model's tests (`model/tests/test_register_protocol.py`,
43 passed) include a lossy network of hosts that follow 8.2, on which a model that executes repeats
or skips the sequence check is caught.

Three items that were open after these runs are closed. The runs below used the working tree on
`0e34fa8` with the bench files of this section, each started alone with `--only`.

- `reset_queue_clk_rx` failed on RX_GOOD (7 read, 6 expected), and the bench was wrong. RX_GOOD
  counts a frame when the parser takes it (specification 8.2, counters), and the counter read is
  served behind the two queued 120-entry reads, about 73 us after it arrived. The EVENTS_SENT read,
  sent once the 11th event came, arrived before that and was counted. The last read now waits for
  the counter read's reply as well, and the cut frame is counted once, in RX_BAD_FCS. Both images
  pass (8,022 passed, 0 failed each).
- The read aimed at the end of the clk125 reset in `reset_queue_clk125` was sent 45 clk_sys cycles
  too early, so its three first entries were answered during the hold and the fourth came 4 cycles
  after it. With a lead of 1,384 ns its first entry reaches the bus in the first cycle (12,031
  passed, 0 failed in both images), and with 1,376 or 1,392 ns the check fails (cycle 2, and cycle
  17 for the second entry).
- `full_dr22_outage` stops the slot clock for 5 ms (`+loss_ps=5000000000`, read as a 64-bit count):
  500 STATUS reads answered in 1,436 to 1,444 ns and 500 ARP requests in 1,453 to 1,460 ns, 3,007
  passed, 0 failed in 97 s. A value of `+loss_ps` that is not a decimal count below 2^63 ends the
  run with `0 passed, 1 failed`.

The receive-reset cases now send their first request when the clk_sys request of the receive
reset falls, and it reaches the receive MAC 3 clk_rx cycles after `reset_clk_rx` falls in
`reset_queue_clk_rx` and `reset_queue_clk_sys` of both images. Sent 16 ns later, the request of
`reset_queue_clk_rx` came in cycle 4 and the run failed on the first-frame check alone (8,021
passed, 1 failed). Sent 8 ns later, it still came in cycle 3, because the frame's first preamble
byte then falls on the reset's last edge instead of before it.

These are open:

- No DR-22 run landed the read 6 cycles before HOLD.

The tester's slot-edge time never updated, because the simulator took its block for combinational
logic. `sync_ahead` therefore sent at the slot edge at or before its lead, which is why the
release 1.1 lead of 1,710 ns acted as 1,720 ns. Since the fix it sends at the lead itself.

### Release 1.1 runs

These runs used the working tree on commit `62f2d0e` (the RTL, model and vectors of release 1.1)
with the bench changes of this release. The ci figures are from `make test-topbench` with the
three builds current (358 s of runs, 6.0 minutes in all). The first such run, which built the three
models, took 10.0 minutes. The full runs came from
`python3 tb/top/run_topbench.py full --binaries top_upgrade --jobs 9` (232 s).

| run | result |
|---|---|
| `upgrade_low_threshold` | 6,621 passed, 0 failed: 3,300 frames, 8 events and 10 replies; LOW_CONDITIONS and LOW_BITS 595 and 185 in clk125 and in the mirrors |
| `upgrade_low_clock_stop` | 9,734 passed, 0 failed: 1,563 frames of the first run and 3,300 of the second, every first bit 0 ps from its slot edge |
| `upgrade_first_access` | 12,030 passed, 0 failed: the aimed read reached the register bus 1 clk_sys cycle after the clk125 reset ended and was answered ok with the staged values and counters of 0 |
| `upgrade_page_switch` | 14,014 passed, 0 failed: the 788 writes, sent from local slot 1,124, ended at local slot 4,676 (180 ns each), 1,748 slots before the named slot |
| `upgrade_page_whole` (full) | 64,032 passed, 0 failed in 231 s: the 4,884 writes ended at local slot 21,834 (170 ns each), 9,190 slots before the named slot |
| `planted_low_count_kept` (full) | 9,325 passed, 409 failed, in F only, as it must |
| `upgrade_thresholds` (full) | 20,835 passed, 0 failed |
| `upgrade_nominal`, `upgrade_saturated` (full) | 20,003 passed, 0 failed each |
| `upgrade_eth_basic`, `upgrade_eth_clock_stop`, `upgrade_eth_ppm_apart`, `upgrade_address_change` (full) | 4,018, 6,418, 1,018 and 4,013 passed, 0 failed |
| `make test-top-vectors` | 1 passed, 0 failed; no shipping file of `tests/cases/top_pins` changed |
| `make test-threshold-boundaries` | 17 passed, 0 failed: each of Z_LOW, S_LOW and LOW_PRESCALE taken a slot early or late changes 137 to 319 frames of `upgrade_low_threshold` |

Each new check was seen to fail once. `threshold_boundaries.py --low-first-apply 1645
--low-second-apply 3390` gives 11 passed, 6 failed, because no frame changes at those slots. With
a lead of 1,652 ns and no padding the read's first entry landed in the reset and its next access
came 14 cycles after it, and `upgrade_first_access` failed with 12,029 passed, 1 failed. A copy of `upgrade_page_switch` checked
against the frames of `top_saturated` without the switch fails with 13,454 passed, 560 failed, and a
copy of `upgrade_low_threshold` that expects LOW_BITS one higher fails with 6,620 passed, 1 failed.

The request path of the Ethernet unit takes a register request to the bus on a grid of five
clk_sys cycles. Moving the first-access request 1 ns earlier than a lead that lands in cycle 3 puts
its first entry in the reset, where it is answered "clock absent". Each padding byte moves the grid
by two cycles, so a lead of 1,705 to 1,715 ns with 4 bytes of padding lands in cycle 1 for seed 73.
A change of the request path or of the sequencer's timing moves that cycle, and the check then
fails with the cycle that the access reached. The shipping part of the full suite, the release
suite and the netlist suite were not run for release 1.1.

### Threshold and address runs

Release run of `e332344` (`runs/2026-12-22-release2.md`).

| run | result |
|---|---|
| `top_thresholds`, `upgrade_thresholds` | 20,835 passed, 0 failed each; 32 of 32 frames (16 replies, 16 events) |
| `top_address_change`, `upgrade_address_change` | 4,013 passed, 0 failed each |
| `top_eth_basic` with the bad preamble frame | 4,018 passed, 0 failed |

### Ethernet, readout and reset runs

These runs used `krump_top` of the working tree with the Ethernet unit, the readout and the
control plane in it, in builds made with `make topbench-top` and `make topbench-top-upgrade`
between 15:50 and 17:18 on 21 December (the last one contains commit df4e567), on a machine
loaded by other jobs at 45 to 170 simulated slots per second. The whole ci suite
(`python3 tb/top/run_topbench.py ci --jobs 4`, build of 17:18) gave 41 passed, 0 failed and 15
known misses (the timing-lane skews outside the one-slot window) in 1,015 s. The Ethernet,
readout and reset runs take about 1,200 s of it, that is 2.5 minutes on 8 cores.

| run | result |
|---|---|
| `top_eth_basic` | 4,017 passed, 0 failed: 15 replies byte for byte; the last reads RX_GOOD 22, RX_BAD_FCS 2, RX_RUNT 1, RX_OTHER 3, RX_OVERFLOW 0, TX_FRAMES 14, UDP_BAD 5, one ARP and two echo replies, as the list implies |
| `top_eth_clock_stop` | 6,417 passed, 0 failed (failed once before the control-plane fix, see design review DR-8) |
| `top_eth_ppm_apart` | 1,017 passed, 0 failed |
| `top_readout_20k` | 20,014 passed, 0 failed: 10 events of 816 bytes equal to `krump.readout` |
| `top_readout_burst` | 20,026 passed, 0 failed: 22 events built and 8 dropped as full, as the model has it |
| `top_readout_loss` | 12,031 passed, 0 failed |
| `top_page_switch` | 20,014 passed, 0 failed |
| `top_reset_clk_rx` | 8,017 passed, 0 failed |
| `top_reset_clk_sys` | 12,022 passed, 0 failed; one event frame on the wire cut by the reset |
| `top_reset_clk125` | 12,025 passed, 0 failed |
| `full_eth_ppm_plus`, `full_eth_ppm_minus` | 1,017 passed, 0 failed each |
| `full_eth_rx_skew_early`, `_late`, `full_eth_tx_sample_early`, `_late` | 1,017 passed, 0 failed each |
| `upgrade_eth_basic`, `upgrade_eth_clock_stop`, `upgrade_eth_ppm_apart`, `upgrade_page_switch` | 4,017, 6,417, 1,017 and 20,014 passed, 0 failed (upgrade build of 17:11 from the tree of commit 01ba020); an earlier build from 16:10 missed F in some frames because it held an intermediate finder that failed its own bench, and `upgrade_nominal` and `upgrade_saturated` pass too (20,002 passed, 0 failed each) |
| `page_switch_whole` | 32,019 passed, 0 failed: 16,000 frames checked, 2,096 of them differ between the pages |
| `readout_sustained` | 20,050 passed, 0 failed: 46 Poisson accepts in 60,000 slots (2.4 ms, 19.2 kHz), 46 events of 816 bytes sent, each equal to the model's, ACCEPTS_SEEN, EVENTS_BUILT and EVENTS_SENT 46, DROPPED_FULL, DROPPED_PARTIAL and EVENTS_NOWHERE 0 |

### Drifting clocks and PLL_RIGHT

The slot clock has no tolerance in the requirements, so the specification takes 100 ppm for it,
the oscillator and RXC (section 6.1). `top_drift` moves all three across that range at once, on
sines of 100, 73 and 61 us, so each sweeps its whole range several times during the 3,000
checked frames. That is far faster than an oscillator drifts, and still slow enough for the PLL
model's 1 us loop: the first bit of every frame left within 8 ps of its slot edge. `top_pll_right_loss`
drops the lower-right PLL's lock alone for 2 us at frame 2,000 while events flow. The board takes
it as a loss event (specification 7.1), runs one full recovery with one training request and one
sync, and the second run equals the model at 40 slots.

The runs below are from a build of the working tree on commit `c7a4765` (`make topbench-top`,
one run at a time). The same cases also passed in the whole ci suite of an earlier working tree
and on a copy of commit `ef5b3e3` with only the bench files changed.

| run | result |
|---|---|
| `top_drift` | 6,022 passed, 0 failed, 85 s: 3,000 frames equal to the model, first bits -8 to +8 ps from their slot edges, 11 events of 816 bytes equal to the model, five reads of LINK_STATUS_0..8 (locked, aligned, no error), PHASE_ERRORS 0, LOSS_COUNT 0 |
| `top_pll_right_loss` | 12,027 passed, 0 failed, 168 s: LOSS_COUNT 1, ID and LOSS_COUNT answered and Z_CUT and PHASE_ERRORS answered 1 with value 0 at 50 and 1,000 slots after the loss, 6,001 frames equal to the model at 0 ps, 17 events |
| `pll_right_loss_long` (full) | 12,027 passed, 0 failed, 174 s: the same with the lock lost for 300 us |

Each check was seen to fail once. With `+pll_track_ns=0` the PLL keeps the period of its lock, and
`top_drift` never reaches the run state (0 of 3,000 frames, time-out). The `pll_right_loss` case
run without `+pll_loss_count` fails on its register replies and events. A copy of the `drift`
case with `expect_accepts.txt` set to 12 for its 11 accepts fails with 6,022 passed, 1 failed.

In release 1.1 a register request that came before the reply to the previous one was dropped,
and while event datagrams were sent a reply could take 10 to 25 us, so the `drift` case waits for
each reply. With the request queue of release 1.2 such a request waits and is answered, and the
case still waits.

### Release suite

The release suite (`python3 tb/top/run_topbench.py release`) checks the stated rates over
full-length runs. Its cases are too large to keep in the tree and are written into the build
folder when it starts.

| runs | what they show |
|---|---|
| `release_readout_20k_00` .. `_21` | 20 kHz Poisson accepts over 60,000 slots each, every event of 816 bytes byte for byte and required, and the readout counters read back; together more than 1,000 accepts |
| `release_spacing_1`, `_41`, `_176`, `_180` | accepts at a fixed spacing: one slot (the shortest the specification allows), 41 slots (the builder's own limit), and either side of the Ethernet drain of one event per 176.4 slots (882 bytes on the wire) |
| `release_poisson_40k` .. `_160k` | Poisson accepts at 40 to 160 kHz over 55,000 slots |
| `release_engines_100k` | saturated occupancy over 100,000 slots (seed 3400, the last 64 slots empty), past the wrap of the 16-bit slot counter; every frame against the model, and per quadrant the selections, admissions, drops by cause and fitter starts against the model's (`+expect_counts`) |

In the spacing and rate runs the Ethernet drain decides which accepts become events, which the
model does not follow, so every event there is optional with its number and flags free. Each event
that comes must still be whole and in order, ACCEPTS_SEEN must equal the accepts sent, and every
accept must end built or dropped (`+expect_accepts`).

The suite was run on a copy of commit `ef5b3e3` with the bench files of this section, two runs at
a time on a shared machine: 34 passed, 0 failed in 7,087 s after 18 minutes of case writing, at a
median of 160 simulated slots per second. A run of 60,000 slots takes 340 to 450 s, and
`release_engines_100k` 1,031 s.

| run | accepts | built | dropped | result |
|---|---|---|---|---|
| `release_readout_20k_00` .. `_21` (20 kHz) | 1,048 (25 to 67 per run) | 1,048 | 0 | every event equal to the model, 20,029 to 20,071 passed, 0 failed per run |
| `release_poisson_40k`, `_60k`, `_80k`, `_100k`, `_120k`, `_140k` | 87, 142, 182, 257, 255, 270 | all | 0 | passed |
| `release_poisson_160k` | 341 | 322 | 19 (full) | passed |
| `release_spacing_180`, `_176` | 303, 310 | all | 0 | passed |
| `release_spacing_41` | 1,000 | 251 | 749 (full) | passed |
| `release_spacing_1` | 1,000 | 25 | 975 (full) | passed |

The readout keeps up with Poisson accepts up to 140 kHz over these 2.2 ms runs, and drops begin
between 140 and 160 kHz. The limit is the Ethernet drain: an event of 816 bytes is 882 bytes on
the wire (7.06 us, 176.4 slots), so accepts every 176 slots fill the event FIFO by only 0.4 slots
per event and none is lost in 310 of them, while accepts every 41 slots, which the builder alone
would sustain, lose three in four once the FIFO is full. Accepts in every slot keep the builder
busy 41 slots per event, so 25 of 1,000 are built. The 20 kHz of the requirements is a seventh of
the limit.

| quadrant | selections | admitted and fitted | busy drops (DROP_BUSY) | late | no t0 | fitter starts 320 ns after the previous |
|---|---|---|---|---|---|---|
| 0 | 84,129 | 10,735 | 73,380 (65,535) | 0 | 14 | 4,153 |
| 1 | 84,247 | 10,716 | 73,518 (65,535) | 0 | 13 | 4,023 |
| 2 | 84,267 | 10,733 | 73,522 (65,535) | 0 | 12 | 3,990 |
| 3 | 84,087 | 10,718 | 73,364 (65,535) | 0 | 5 | 4,038 |

In `release_engines_100k` (200,030 passed, 0 failed) every one of the 100,000 frames equals the
model, also after the slot counter wraps at local slot 65,536, and every count above equals the
model's. No two fitter starts of a quadrant are closer than 32 clk100 cycles (320 ns). The busy
counter saturates at 65,535 as specified, so the busy drops are checked as the selections less
the admissions and the other drops.

The 20 kHz runs are 22 runs of 60,000 slots rather than one run of 1,000 accepts, because
`krump.readout` does not follow the wrap of the 16-bit slot counter. Each run starts the board
again, so the readout is never run for longer than 2.4 ms at a time.

The echo self-test runs and the planted faults of the self suite show the Ethernet checks failing
on bad input. On `krump_top`, a copy of `readout_20k` with one nibble of one event changed fails
with 20,013 passed, 1 failed (event frame 4 differs at byte 163).
