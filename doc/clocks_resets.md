# Clocks and resets

The board runs on two independent clock sources. The experiment's 25 MHz slot clock feeds two
PLLs, which make the edge clocks of the left and right link banks, the main-path clock clk125 and
the engine clock clk100. A local 25 MHz oscillator feeds a third PLL, which makes clk_sys for the
registers, Ethernet transmit and the clock monitor. The PHY's receive clock is a seventh clock. The
control plane on clk_sys never depends on the slot clock, so it can stop, reset and restart every
slot-clocked domain in the order of the recovery sequence (specification 7.2). The frequencies,
sources and PLL_SLOT settings are in the clock table of specification 6.1, and the crossings
between the domains are in specification 6.3.

## Clock networks

Every clock below, except slot_ref, has a FREQUENCY constraint in the LPF at its frequency (Pins,
clock constraints). The sites are those of the routed shipping image of commit `01ba020`, seed 1 (run record
"Shipping image with every unit, commit 01ba020"), read from its routed netlist. The upgrade image
of the same commit places the same cells.

| clock | MHz | network | driven from | runs |
|---|---|---|---|---|
| slot_clk | 25 | pin C2 to PLL_SLOT CLKI; a primary buffer (DCCA at X3/Y46) to PLL_RIGHT; sampled as data by the clock monitor | the experiment | when the experiment sends it |
| eclk_l | 250 | edge clock of banks 6 and 7 | PLL_SLOT (X1/Y4) CLKOP, ECLKBRIDGECS1 and BRGECLKSYNC1 at X0/Y46, bank buffers at X0/Y46 (bank 7) and X0/Y47 (bank 6) | from the ECLK step of the recovery to the next HOLD |
| clk125 | 125 | primary | CLKDIV1 at X0/Y46, divide by 2, DCCA at X3/Y46 | as eclk_l |
| clk100 | 100 | primary | PLL_SLOT CLKOS, DCCA at X67/Y0 | while PLL_SLOT is out of reset |
| slot_ref | 25 | fabric routing, data only | PLL_SLOT CLKOS2 | as clk100 |
| eclk_r | 250 | edge clock of banks 2 and 3 | PLL_RIGHT (X124/Y94) CLKOP, ECLKBRIDGECS0 and BRGECLKSYNC0 at X126/Y46, bank buffers at X126/Y46 (bank 2) and X126/Y47 (bank 3) | as eclk_l |
| clk125_r | 125 | primary | CLKDIV0 at X126/Y46, divide by 2, DCCA at X123/Y46 | as eclk_l |
| clk_sys | 125 | primary | PLL_LOCAL (X125/Y4) CLKOP, DCCA at X67/Y0 | always, once PLL_LOCAL locks |
| clk_rx | 125 | primary | pin D13 (PCLKT1_0), DCCA at X67/Y0 | while the PHY drives RXC |

PLL_RIGHT and PLL_LOCAL are set as follows (PLL_SLOT is in specification 6.1):

| PLL | input | CLKI divider | feedback | VCO | output |
|---|---|---|---|---|---|
| PLL_RIGHT | slot clock over the primary network | 1 | CLKOP, divider 10 | 500 MHz | CLKOP divider 2, 250 MHz |
| PLL_LOCAL | oscillator on URC_GPLL1T_IN (A24) | 1 | CLKOP, divider 5 | 500 MHz | CLKOP divider 4, 125 MHz |

## Phase relations

| clocks | relation | how the design uses it |
|---|---|---|
| slot clock, clk125 | clk125 rises at the slot edge; the CLKDIVF check retries until it does | phase 0 of the slot counter is the clk125 cycle that starts at the slot edge (specification 6.2) |
| eclk_l, clk125 | clk125 is eclk_l divided by 2 from one bridge | IDDRX2F and ODDRX2F of the left banks |
| clk125, clk100 | fixed by PLL_SLOT, phase unknown | slot phase found once per recovery, hand-offs held a whole slot (specification 6.3) |
| clk125, clk125_r | same frequency, unrelated phase (PLL_RIGHT's input arrives through 2.1 ns more routing and a second PLL) | crossing FIFO per right link, depth absorbed by the alignment buffer |
| clk_sys, clk_rx and the slot clocks | asynchronous | toggle handshakes, Gray-coded FIFO pointers and two-flip-flop level synchronisers only |

## Resets

Every reset inside the fabric is synchronous in its own domain. The sequencer in clk_sys drives
them as levels, and each domain takes its level through a synchroniser of its own clock, so a
reset can only take effect while that clock runs. The clock primitives (PLL reset, ECLKSYNCB stop,
CLKDIVF reset) are driven straight from clk_sys registers, because their pins are asynchronous.

| reset | source | into its domain | clears |
|---|---|---|---|
| `reset_sys` | PLL_LOCAL not locked | two flip-flops in clk_sys | RW registers of 0x0000 to 0x00FC, every clk_sys counter, the sequencer (to HOLD), both register bridges, the Ethernet unit and PHY reset timer; the event FIFO reader one cycle later, through a register of its own placed by the readout, because the reset's route from beside PLL_LOCAL to the FIFO missed clk_sys on one seed (closure round 6) |
| `pll_reset` | sequencer, HOLD and the first 32 cycles of PLL | none, PLL reset pins of PLL_SLOT and PLL_RIGHT | the PLLs; in HOLD it is passed on only once both register ports are seen in reset and the output link is quiet (specification 6.4, 7.2) |
| `eclk_stop`, `clkdiv_reset` | sequencer, from HOLD (once both register ports are in reset and the output link is quiet, or 64 clk_sys cycles after HOLD is entered) up to the ECLK steps | none, ECLKSYNCB stop and CLKDIVF reset of both sides | stop eclk_l, eclk_r, clk125 and clk125_r |
| `hold_control` | sequencer, up to the phase check of the ECLK step | two flip-flops in clk125; two in clk100 | slot timing, the CLKDIVF phase check, the output link and its ODDRX2F cells; the clk100 slot-phase unit |
| `hold_links` | sequencer, up to TRAIN | two flip-flops in clk125; two in clk125_r | link and timing receivers, the left IDDRX2F cells; the right IDDRX2F cells and the write side of the right-link FIFOs |
| `hold_main` | sequencer, up to FLUSH | two flip-flops in clk125, then the area copies of the slot timing (specification 4.1); two flip-flops in clk100, then one register per quadrant | windows, finders, schedulers, builders, hand-offs, decision and pad; the readout ring, which takes the synchronised level directly; fitters and classifiers |
| bridge unit resets | `hold_main` through each register bridge's four-phase reset handshake | three flip-flops in clk125 and in clk100, in-reset flag back through two | the armed APPLY_SLOT, the weight-page state, FIT_COUNT (specification 6.4) |
| event FIFO | `hold_main` in clk_sys (`stop_sys`) and in clk125 | reset in order: reader stopped, writer reset, reader reset | partial events (specification 10.6) |
| `reset_clk_rx` | RXC monitor in clk_sys, RXC absent for 1 us | two flip-flops in clk_rx | receive MAC and the write side of the receive FIFO, reset in order (specification 8.2) |

The register bridges' toggles, the status mirror and the slot-clocked settings (thresholds,
READOUT_WINDOW, PAGE_SWITCH_SLOT) have power-up values and no reset, because a reset on one side
of a crossing must not look like a request to the other side and because the settings must
survive a clock loss.

## Reset order in a recovery

The sequencer releases the resets in this order, which the clocks require: a reset level that
reaches a stopped clock never takes effect, so every level below is held until its clock has run
for at least the length of its synchroniser.

| state (specification 7.2) | PLL reset | ECLK stopped | CLKDIVF reset | `hold_control` | `hold_links` | `hold_main` | output link |
|---|---|---|---|---|---|---|---|
| HOLD | held (once both ports are in reset and the link is quiet) | yes, once both ports are in reset and the link is quiet, or after 64 cycles | held, as ECLK stopped | held, as ECLK stopped | held | held | ends its word, then lanes low (last level if clk125 has stopped) |
| PLL | first 32 cycles | yes | held | held | held | held | lanes low |
| ECLK, stop step | | yes | held | held | held | held | lanes low |
| ECLK, release step | | yes | | held | held | held | lanes low |
| ECLK, start step (16 cycles with clk125 running) | | | | held | held | held | lanes low |
| ECLK, phase check | | | | | held | held | training words |
| PHASE | | | | | held | held | training words |
| TRAIN, SYNC | | | | | | held | training words |
| FLUSH, RUN | | | | | | | training words, data frames from slot 1024 |

At the entry to HOLD the unit resets and the output link stop are requested at once, but ECLKSYNCB
and CLKDIVF keep running, and the clk125 control logic out of reset, until both register ports show
their reset seen and the output link is quiet (specification 7.2, design review DR-22). A
slot-clocked access sent just before a loss is therefore absorbed by its port's reset and answered
"clock absent", instead of waiting for the outage. The output link ends the word it is sending and
loads zeros from the next word boundary, and the sequencer reads its quiet flag no earlier than 16
clk_sys cycles after the request, so the lanes are low before eclk_l stops. The same wait comes
before the ECLKSYNCB stop of a CLKDIVF retry and of a PHASE time-out. If the clocks have already
stopped, the 64-cycle time-out lets HOLD go on, and the lanes keep the level of the last bit sent
until the ECLK step starts clk125 again with the link in reset. A recovery from a running board
(CONTROL bit 0, a lane rejoin, a link that does not group) stays in HOLD until both ports are in
reset and the link is quiet, at least 16 clk_sys cycles, and then follows the same table, so every
domain is reset again with its clock running. When the slot clock is lost, clk125 and clk100 stop
while they are held, and their resets take effect when the clocks return in the ECLK step.

## Reset of one domain alone

The effect of a reset of each domain alone, and what its ports accept meanwhile, is the table of
specification 7.3. The tests that reset each domain in mid-traffic are listed there too. clk125_r
and clk100 are never reset alone: their resets come from the same sequencer levels as clk125.
