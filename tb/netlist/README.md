# Netlist smoke test

The pin bench (`tb/top`) runs on the flat netlist of each image as synthesised by `flow/synth.sh`.
The netlist is written as Verilog with `write_verilog -noattr` and built in Verilator with the
bench unchanged except for the `TOPBENCH_NETLIST` define, which instantiates `krump_top` without
parameters and leaves out the checks that probe the RTL hierarchy.

| cell | model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4, PFUMX, L6MUX21 | `common_sim.vh` and `ccu2c_sim.vh` of the installed Yosys (`yosys-config --datdir`/ecp5), read in place |
| DP16KD, MULT18X18D | `DP16KD.v` and `MULT18X18D.v` in this folder |
| EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, DCCA, DELAYF, IDDRX1F, IDDRX2F, ODDRX1F, ODDRX2F | `sim/prims` |

The `cells_sim.v` of Yosys 0.69 declares DP16KD as an empty black box and has no MULT18X18D, so
the bench reads the two files that `cells_sim.v` includes and its own models of those two cells.
Because the black box would clash with the model, `cells_sim.v` itself is not read. The DP16KD
model covers the modes the netlists use: data widths 4, 9, 18 and 36 (36 written on port A with
byte enables on ADA[3:0] and read on port B, the low half on DOA), INITVAL, REGMODE, WRITEMODE
NORMAL and READBEFOREWRITE, and synchronous output reset. It stops the run with an error on any
other width, on WRITETHROUGH, on a 36-bit block with different REGMODEs and on an asynchronous
reset. The MULT18X18D model is the combinational multiplier that Yosys maps `$mul` to, signed by
SIGNEDA and SIGNEDB, and stops on registered, cascade or bypass settings.

`make netlist-cells` checks both models against the RTL they come from. `cell_check.v` holds
memories of widths 4, 9, 18 and 36 with initial contents and the three signedness cases of the
multiplier. Yosys maps it with `synth_ecp5`, and `tb_cell_check.sv` runs the RTL and the netlist
side by side, reading every initial word and then 16,000 cycles of random reads, writes and
products. Every output must match in every cycle.

## Running

| command | what it runs |
|---|---|
| `make netlist-cells` | the cell-model check |
| `make netlist-smoke-ship` | synthesis of the shipping image into `build/netlist/synth-ship`, the netlist build and the run `netlist_ship_smoke` |
| `make netlist-smoke-upgrade` | the same for the upgrade image |
| `make netlist-smoke-ship NETLIST_JSON_SHIP=FILE` | takes an existing netlist instead of synthesising one |

The run is `tests/cases/top_pins/netlist_smoke`: training, sync, 300 slots of the nominal case
and one register request that reads ID (clk_sys) and Z_CUT (clk125). Every frame is compared
with the model's, its latency is checked, and the reply is compared byte for byte. The netlist
keeps the time-outs of `krump_top` as synthesised, so the sequencer waits 1 ms of regular slot
clock before it starts and the PHY leaves reset after 10 ms. The request is sent 20 us after the
receive side leaves reset (a frame 0.1 us after it is taken with a bad FCS), so the run simulates
about 10 ms.

`tb/netlist/netlist_nets.vh` gives the bench the reset and PLL nets of the netlist. Flattening
keeps the hierarchical names as escaped identifiers.
