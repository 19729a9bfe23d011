# Release 1.0

The release run is `make release TOPBENCH_JOBS=4` on a clean clone of commit `a833e6e` into an
empty build folder, 11:35 to 14:15 UTC on 15 cores. Its place and route is closure round 3
(`runs/2026-12-22-round3.md`; the figures of this run equal those of the record, seed for seed).

## Sign-off table, as the run printed it

| sign-off item | result | targets and figures |
|---|---|---|
| CI checks (make test) | met | 47 of 47 targets pass |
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
| pin bench full suite, both images, bit-exact at 40 slots | not met | topbench-full FAIL (221 passed, 1 failed) |
| each unit about a third faster than its clock, out of context | met | ooc-find pass (7 passed, 0 failed); ooc-engine pass; ooc-link pass; ooc-readout pass (2 passed, 0 failed); ooc-eth pass (2 passed, 0 failed) |
| physics bars from the model on the test seeds | met | physics pass |

The `pnr-ship`, `pnr-upgrade` and `multiboot` lines print "3 passed, 1 failed" because each image
has one seed of four that misses clk125 (shipping seed 4, upgrade seed 3); the target passes when
the committed seed and one other meet every clock.

## The one failed item

`topbench-full`: 221 passed, 1 failed. `page_switch_whole` checked 16,000 frames, 32,020 passed,
0 failed, and then stopped on its time-out at 920 us, because its last register read is sent at
run slot 18,500 and the page switch changes the first frame at output slot 18,341, both after the
run's 16,000 checked slots. The run had checked nothing of the switch since the switch was moved
to event slot 19,324 (commit `040eb0e`). Commit `b9de46b` runs it over the case's 20,000 slots and
makes any page-switch run that ends before its first changed frame fail without simulating
(self-test run `planted_switch_unchecked`, expected to fail, seen failing:
"+slots=16000 ends before output slot 18341"). The run alone on the release run's models
(`python3 tb/top/run_topbench.py full --only page_switch_whole`): 40,020 passed, 0 failed, 17 of 17
replies, F wrong in 0 frames, first bit 0 ps after every slot edge. The full suite was not run
again as a whole.

## Other figures of the run

| check | figure |
|---|---|
| line coverage of `rtl/` (`make coverage`) | 95.2 %, 3,346 of 3,516 lines |
| netlist smoke test | shipping 603 passed, 0 failed (1,453 s); upgrade 603 passed, 0 failed (1,530 s) |
| four-state run | 19 passed, 0 failed |
| full-length runs (`topbench-release`) | 34 passed, 0 failed |
| crossings in routed delays | 112 crossing rows over eight seeds, all pass, smallest margin 1.94 ns (register-bridge request bus) |
| I/O skew | 40 lanes read per image, output-link lanes 2.030 to 2.036 ns at the pins |
| multiboot | `flash.bin` 16,777,018 bytes: upgrade (2,185,023 bytes) at 0, shipping (2,138,663 bytes) at 0x400000 and 0x800000 |
| physics | (a) 98.3 %, (b) 45.8 % (`runs/physics/figures.md`) |

## Uncovered lines by file

| file | lines |
|---|---|
| rtl/ctrl/clk100_slot_phase.v | 92-94 136-138 |
| rtl/ctrl/recovery_sequencer.v | 189-190 210 219-220 229-230 238-239 272-273 |
| rtl/ctrl/reg_block.v | 386 388 392 394 396 (writes of T_LOST, T_STABLE, MAC and IP address) |
| rtl/ctrl/reg_bridge.v | 115 168-169 173-185 196-199 |
| rtl/ctrl/registers_clk125.v | 103 105 107-108 120-123 140 142 144-145 151 161-162 164-169 (staged thresholds, APPLY_SLOT, drop counters read) |
| rtl/link/lane_align.v | 235 |
| rtl/link/lane_group.v | 56-57 66-68 88 |
| rtl/link/link_rx.v | 297 |
| rtl/link/timing_rx.v | 176 |
| rtl/find/track_scheduler.v | 118 120-138 140 151 155-164 170 173-179 185 188-192 746-747 751 753 |
| rtl/build/input_builder.v | 66 68-73 79 83-84 89 91-92 97 100-107 109-112 114-117 119-120 122 |
| rtl/fit/classifier_engine.v | 84-85 87 |
| rtl/eth/eth_rx_fifo.v | 129 136-139 |
| rtl/eth/eth_rx_mac.v | 97 105-109 |
| rtl/eth/eth_tx.v | 252 |

No pin-bench case was added for these in this release. The threshold change through APPLY_SLOT is
the one that matters most; it is listed in the README's known issues.

## CI after the release

`HOME=$(mktemp -d) bash .ci/run` on a clean clone of `4c9c17c`, idle machine: 47 passed, 0 failed,
501 s wall time for the tests.
