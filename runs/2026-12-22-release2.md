# Release 1.0, run on e332344

The release run is `make release TOPBENCH_JOBS=4` on a clean clone of commit `e332344` into an
empty build folder, 19:58 to 21:11 UTC on 15 cores (4,357 s of wall time for the targets). The RTL
is that of `a833e6e`; the commits since then add pin-bench cases, their model support and
documents. The place and route of this run gives the figures of closure round 3 seed for seed
(`runs/2026-12-22-round3.md`).

## Sign-off table, as the run printed it

| sign-off item | result | targets and figures |
|---|---|---|
| CI checks (make test) | met | 48 of 48 targets pass |
| shipping image: every clock and hold met on the committed seed and one other, four seeds | met | pnr-ship pass (3 passed, 1 failed) |
| upgrade image: the same with the shipping floorplan | met | pnr-upgrade pass (3 passed, 1 failed) |
| both bitstreams pack into one multiboot flash | met | multiboot pass (3 passed, 1 failed) |
| every port has its pin and I/O standard | met | check-constraints pass (341 passed, 0 failed); pack-ship pass (441 passed, 0 failed); pack-upgrade pass (441 passed, 0 failed) |
| every clock crossing listed and synchronised (netlists of both images) | met | check-crossings pass (38 passed, 0 failed); check-crossings-upgrade pass (38 passed, 0 failed); test-crossings-cases pass (16 passed, 0 failed) |
| every crossing bounded in the routed delays of every seed | met | crossings-routed pass (50 passed, 0 failed) |
| output-link lane skew and I/O paths from the routed design | met | io-skew pass (92 passed, 0 failed) |
| pin bench covers at least 90 % of the RTL's lines | met | coverage pass (3 passed, 0 failed) |
| smoke test on the synthesised netlist of each image | met | netlist-smoke-ship pass (1 passed, 0 failed); netlist-smoke-upgrade pass (1 passed, 0 failed) |
| four-state run: no unknown control output after reset | met | fourstate pass (19 passed, 0 failed) |
| full-length runs show the stated rates | met | topbench-release pass (34 passed, 0 failed) |
| pin bench full suite, both images, bit-exact at 40 slots | met | topbench-full pass (224 passed, 0 failed) |
| each unit about a third faster than its clock, out of context | met | ooc-find pass (7 passed, 0 failed); ooc-engine pass; ooc-link pass; ooc-readout pass (2 passed, 0 failed); ooc-eth pass (2 passed, 0 failed) |
| physics bars from the model on the test seeds | met | physics pass |

The `pnr-ship`, `pnr-upgrade` and `multiboot` lines print "3 passed, 1 failed" because each image
has one seed of four that misses clk125 (shipping seed 4 at 104.8 MHz, upgrade seed 3 at 122.2);
the target passes when the committed seed and one other meet every clock. This is a known issue.

## Other figures of the run

| check | figure |
|---|---|
| seeds, clk125 (MHz) | shipping 130.9 / 130.7 / 132.5 / 104.8, upgrade 132.8 / 137.2 / 122.2 / 131.6 |
| pin bench, ci suite | 45 passed, 0 failed, and 15 timing-lane runs outside the window as strict known misses |
| pin bench, full suite | 224 passed, 0 failed in 1,242 s |
| new runs | `top_thresholds` and `upgrade_thresholds` 20,835 passed, 0 failed each; `top_address_change` and `upgrade_address_change` 4,013 passed, 0 failed each; `top_eth_basic` 4,018 passed, 0 failed; `page_switch_whole` passed in the suite |
| line coverage of `rtl/` (`make coverage`) | 96.2 %, 3,382 of 3,516 lines |
| netlist smoke test | shipping 603 passed, 0 failed (1,501 s); upgrade 603 passed, 0 failed (1,597 s) |
| four-state run | 19 passed, 0 failed |
| 20 kHz Poisson readout | 22 runs of 60,000 slots, 1,048 accepts, 1,048 built, none dropped |
| rate sweep | 40 to 140 kHz none dropped; 160 kHz 19 of 341 dropped |
| shortest spacing (one slot) | 25 of 1,000 accepts built, 975 dropped and counted |
| engines, saturated occupancy | `release_engines_100k` 200,031 passed, 0 failed over 100,000 slots |
| crossings in routed delays | 112 crossing rows over eight seeds, all pass, smallest margin 1.94 ns (register-bridge request bus); hand-offs 1.33 to 2.17 ns against 8 ns |
| I/O skew | 92 passed, 0 failed; output-link lanes 2.030 to 2.036 ns at the pins on seed 1 of the shipping image |
| multiboot | `flash.bin` 16,777,018 bytes, written from seed 1 of both images |
| physics | (a) 98.3 %, (b) 45.8 % (`runs/physics/figures.md`) |

An earlier release run of `6e236a4` (18:09 to 19:32 UTC, the same command) also met all 15 items,
with coverage 96.0 %. After it, an independent review of the threshold case found that moving
Z_CUT, S_CUT or W_MULT by one slot changed no frame in some directions and that L_ACC was never
moved; `94e7d7e` fixed the case, and `e332344` added the bad preamble frame.

## Uncovered lines by file

| file | lines | what they are |
|---|---|---|
| rtl/ctrl/clk100_slot_phase.v | 92-94 136-138 | the phase search starting again after an unclear pattern, and PHASE_ERRORS counting; the pin bench makes no clk100 phase error |
| rtl/ctrl/recovery_sequencer.v | 189-190 210 219-220 229-230 238-239 272-273 | time-outs and retries of the recovery states; the control-unit bench checks one CLKDIVF retry and a SYNC time-out |
| rtl/ctrl/reg_bridge.v | 115 168-169 173-185 196-199 | a request meeting a unit reset or an acknowledge still crossing; at the pins the register engine sends one request at a time. The bridge bench runs the model checker's counterexamples; its own coverage was not measured |
| rtl/ctrl/registers_clk125.v | 151 | the default branch of the write decode, which a refused write never reaches |
| rtl/link/lane_align.v | 235 | the last search step of a lane that never aligns |
| rtl/link/lane_group.v | 56-57 | a link with all three lanes down |
| rtl/link/link_rx.v, rtl/link/timing_rx.v | 297, 176 | error counters at saturation or counting timing-link errors |
| rtl/find/track_scheduler.v | 118-192 751 753 | 118-192 are constant functions evaluated at elaboration; 751 and 753 are the drop counters at saturation |
| rtl/build/input_builder.v | 66-122 | constant functions evaluated at elaboration |
| rtl/fit/classifier_engine.v | 84-85 87 | a constant function of the score saturation |
| rtl/eth/eth_rx_fifo.v | 129 136-139 | receive FIFO overflow and roll-back; the Ethernet unit bench has an overflow case |
| rtl/eth/eth_rx_mac.v | 97 | an SFD as the first byte of a frame |
| rtl/eth/eth_tx.v | 252 | an event datagram word with its queue empty |

The pin-bench cases added for this release reach the staged thresholds, APPLY_SLOT and the drop
counter reads (registers_clk125.v, track_scheduler.v 746-747), the writes of T_LOST, T_STABLE,
MAC_HIGH, MAC_LOW and IP_ADDRESS (reg_block.v) and the receive MAC's preamble check
(eth_rx_mac.v 105-109), all listed as uncovered in the run of `a833e6e`.

## CI after the release

`HOME=$(mktemp -d) bash .ci/run` on a clean clone of `e332344`, idle machine: 48 passed, 0 failed,
526 s wall time for the tests.
