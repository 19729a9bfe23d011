# Placer stall with the floorplan: cause and fix

Earlier rounds stopped in nextpnr's static placer whenever the floorplan was used: shipping seed 2
in "Strict legalising 49296 cells..." for 55 minutes, the upgrade in the first refinement iteration
for 30 minutes, and every try at the DR-12 hand-off boxes. These runs find the cause and test a
floorplan that avoids it. All of them place the netlist of commit `e6eaf69` (snapshot
`build/impl/snap0`, synthesised with `flow/synth.sh 0`, byte-identical to the netlist of
`2026-12-21-ship-final.md`) with `--placer static`.

## Cause

A PLC tile of the ECP5 takes flip-flops of one clock only. The static placer legalises one cell at
a time, looks for a site inside a window no larger than the cell's region, evicts at most the one
cell on the site it tries, and has no attempt limit. When the placer has already filled the tiles of
a region with flip-flops of other clocks (the engine bands lie in the middle of the die, where most
clk125 logic wants to be), a constrained flip-flop has no legal site it can reach, and the
legaliser loops without a message. Raw site counts are never short. With the floorplan of this
round every region holds at most 39 % of its LUT sites and 29 % of its flip-flop sites:

| region | columns | LUT cells / sites | FF cells / sites | EBR | MULT18X18D | widest carry chain, tiles |
|---|---|---|---|---|---|---|
| fit0 | 24 | 2066 / 5760 | 1643 / 5760 | 8 / 11 | 18 / 22 | 4 |
| fit1 | 24 | 2068 / 5760 | 1643 / 5760 | 8 / 10 | 18 / 22 | 4 |
| fit2 | 24 | 2070 / 5760 | 1643 / 5760 | 8 / 10 | 18 / 20 | 4 |
| fit3 | 24 | 2068 / 5760 | 1643 / 5760 | 8 / 11 | 18 / 20 | 4 |
| receivers_left | 12 | 2748 / 7480 | 1528 / 7480 | 0 / 16 | 0 / 12 | 2 |
| receivers_right | 12 | 2907 / 7480 | 1528 / 7480 | 0 / 16 | 0 / 12 | 2 |
| shared_ebr | | | | 32 / 132 | | |

(Printed by `flow/floorplan.py` at the start of run `build/impl/s1r/seed1`, snapshot snap1.)

The probe in `runs/2026-12-21-stall-probe/` shows the rule on a two-clock toy design
(`runs/2026-12-21-stall-probe/probe.sh build/impl/probe/run1`, 4 passed, 0 failed):

| flip-flops boxed | box | outcome |
|---|---|---|
| 8 of one clock | one tile amid the logic | placed |
| 4 of each of two clocks | one tile | never legalised (stopped at 150 s) |
| 4 of each of two clocks | two tiles in an empty corner | placed |
| 4 of each of two clocks | two tiles amid the logic | never legalised |

Two more faults of the old floorplan made it worse. nextpnr names carry-chain cells itself
(`$nextpnr_CCU2C_1145$CCU2_COMB0`), so a floorplan by instance name boxed a chain's sum
flip-flops but not the chain: 270 chains lay partly inside a fitter band. A flip-flop fed on DI
must share its slice with the LUT that feeds it, and a carry-fed flip-flop is part of its chain's
placement cluster (a toy box narrower than the chain stalls the same way).

## Bisection

| run | floorplan | seed | legalisation | clk125 | clk100 | clk125_r | clk_sys |
|---|---|---|---|---|---|---|---|
| `build/flow/final/seed2` | old | 2 | stopped after 55 min | | | | |
| `build/impl/r2/s1-none` | none | 1 | passed | 87.3 | 83.5 | 114.7 | 85.3 |
| `build/impl/r2/s1-noho` | bands, strips, EBR rows, whole chains | 1 | passed | 77.3 | 140.5 | 153.0 | 134.2 |
| `build/impl/r2/s2-noho` | the same | 2 | stopped after 8 min | | | | |
| `build/impl/r2/s2-fit` | bands only | 2 | passed (stopped later) | | | | |
| `build/impl/r2/s2-rec` | strips only | 2 | passed (stopped later) | | | | |
| `build/impl/r2/s1-ho` | hand-off flip-flops in 6-column boxes only | 1 | stopped after 10 min | | | | |
| `build/impl/r3/seed1` | new, bands kept clear | 1 | 2 min | 68.7 | 148.1 | 158.6 | 153.2 |
| `build/impl/r3/seed2` | new, bands kept clear | 2 | 2 min | 59.2 | 137.2 | 162.2 | 154.6 |

(Achieved MHz against 125, 100, 125 and 125 MHz from each run's `report.json`, all with
`--timing-allow-fail`. A run marked "stopped" sat in one legalisation message for the time given.
Normal legalisation took 1.5 to 2 minutes on this machine at a load of 30 to 40.)

## Fix

`flow/floorplan.py` now:

- closes every region over the placement groups (carry chains, a LUT with the flip-flop on its
  DI, LUT RAM) and prints the table above, stopping with an error when a region cannot hold its
  cells or is narrower than its widest chain;
- keeps every flip-flop that belongs to no region, with the cells grouped with it, out of the
  receiver strips and out of the central columns of the engine bands, so that these tiles stay
  free for the constrained flip-flops;
- fixes the DR-12 hand-off flip-flops on sites (BEL attributes set before placement): per engine,
  the sender column block beside the receiver column block at the band centre, rows 30 to 35 for
  clk125 to clk100 and 63 to 64 for clk100 to clk125, one clock enable per slice; the three
  flip-flops of the clk100 slot-toggle synchroniser in tile (63, 64) and the clk125 toggle with
  its LUT in the adjacent tile (62, 64). Fixed cells never go through the legaliser.

Keeping the whole 24-column bands clear (runs `r3`) cut the clk125 logic in two: the worst clk125
path of `r3/seed1` is `decide.cut_event` to `decide.cut_pass`, 14.56 ns with 13.09 ns of routing,
and the placer's clk125 estimate fell from 54 to 39-46 MHz. Keeping only the 12 central columns
clear legalised, but the run then sat 12 minutes in the tenth refinement iteration
(`build/impl/s1r/seed1-core-stalled`, pipeline snapshot 2) and was stopped, so the whole-band form
was kept. It legalised in 2 minutes on seeds 1 and 2 of `e6eaf69` and on seed 2 of the pipeline
snapshot (clk125 78.9, clk100 143.3, clk125_r 159.8, clk_sys 161.6 MHz), but not on the complete
tree of `01ba020`, which has 10 % more flip-flops: three seeds and the upgrade sat 7 to 10 minutes in
strict legalisation. The final round (`2026-12-21-final.md`) therefore ran with the fixed hand-off
sites alone, and the regions are an open issue.
`flow/floorplan.py` now fixes only the hand-off sites unless `FLOORPLAN_PARTS` names the other
parts (`fit,classify,receivers,ebr,handoff,exclusive` for the whole floorplan above).

Hold is read in every run (`flow/report.py`, section "Hold"): nextpnr 0.11 prints "Hold/min time
violation" only when it finds one, and found none; its model has no clock skew on the global
networks. The smallest same-clock margin at zero skew, from the minimum routed delay of the last
net and the Trellis hold figures, is 0.735 ns on clk100, clk125, clk125_r and clk_sys in
`r2/s1-none`, `r2/s1-noho` and `r3/seed1`.

## Not checked

- Why the annealing refinement stalls (upgrade with the old floorplan, snapshot 2 with the
  12-column form) is not found: nextpnr prints nothing while it loops there either.
- The stall cause is inferred from nextpnr's behaviour on the probe and on the bisection runs;
  nextpnr prints nothing while it loops, and its source was not read.
