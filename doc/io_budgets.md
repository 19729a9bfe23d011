# I/O timing budgets

nextpnr times the paths inside each clock domain but not the I/O cells against the pins, the edge
clocks or the primary clock trees. Every external interface therefore has a budget here, built
from three kinds of figure:

| mark | where the figure comes from |
|---|---|
| (D) | the Trellis speed-8 cell timing database, which nextpnr also uses (IOLOGIC and PIO cells) |
| (R) | the routed design, read by `flow/io_skew.py` (`make io-skew`) from nextpnr's routed net delays |
| (A) | assumed: no data sheet of the device, the PHY, the front ends or the cables was available, so the figure must be replaced by the data sheet value before a board is built |

Figures marked (R) are from `flow/io_skew.py` on the routed images of the release 1.2.2 run,
commit `d749d31`, seeds 1 to 4 of both images (run record "Release 1.2.2, run on d749d31"): 368
passed, 0 failed. The pad, cell and pin-to-register figures of every port are the same in all eight
runs. No board was built, so nothing here was measured on hardware.

## Routed I/O delays

Every serial lane has its pad and I/O logic cell in the same tile, so the pad route is a fixed
dedicated wire and is equal on every lane of a group. The clock arcs to the I/O cells are 0.000 ns
in nextpnr, because it does not time the edge clocks or the primary clock trees. The skew between
lanes of a group at the pins therefore comes from the clock tree and the package, which are assumed
below.

| group | lanes | edge clock buffers (R) | pin to I/O register or edge clock to pin, ns (R + D) | spread, ns |
|---|---|---|---|---|
| links 0-3 and the timing link | 13 | bank 7 (links 0, 1, timing), bank 6 (links 2, 3) | 0.587 (pad 0.437, route 0.150) | 0.000 |
| links 4-7 | 12 | bank 2 (links 4, 5), bank 3 (links 6, 7) | 0.587 | 0.000 |
| output link | 4 | bank 6 | 2.030 to 2.036 (ODDRX2F 0.973 to 0.977, route 0.100, LVDS driver 0.957 to 0.959) | 0.006 |
| RGMII receive | 5 | primary clk_rx | 0.976 to 1.026 (LVCMOS25 input 0.826 to 0.876, route 0.150), DELAYF 52 taps not included | 0.050 |
| RGMII transmit | 6 | primary clk_sys | 2.575 to 2.609 (ODDRX1F 0.739 to 0.743, route 0.100, LVCMOS25 driver 1.736 to 1.766) | 0.034 |

`make io-skew` fails when it cannot find a lane's pad, its I/O logic cell in the expected mode, its
pad route or its clock, and when the output-link spread exceeds 0.10 ns. It was seen to fail on a
copy of the shipping netlist with the I/O logic cell of `out_link_p[2]` removed (44 passed,
1 failed).

## Front-end links

Each lane runs at 500 Mb/s into a DELAYF and an IDDRX2F on its side's 250 MHz edge clock, the
generic DDR X2 receive interface on edge clocks of the "ECP5 and ECP5-5G High-Speed I/O Interface"
technical note (section "External Interface Description"). The front ends send no clock, so every
lane finds its own sampling point. The eye scan of specification 3.1 loads DELAYF taps 0, 8, ...,
120, tries the 20 bit offsets at each, calls a tap good when an offset passes the training check
and 8 more words confirm it, and takes the centre of the longest run of good taps that found the
same offset (the lower centre for an even count). The tap and offset are then frozen for the run.

| DELAYF | figure |
|---|---|
| taps | 128 (7-bit setting) |
| tap step | 25 ps (A) |
| range | 3.18 ns, 1.6 UI |
| scan points | 16, every 8 taps, 200 ps apart, covering 0 to 3.0 ns |
| chosen point against the centre of the good region | 0.2 ns at most, early side (lower centre of an even run); 0.1 ns for an odd run |

The scan covers one unit interval plus 1.0 ns, so a whole good region of up to 1.0 ns always lies
inside it. A wider region can be cut at an end of the range, which moves the chosen point by at
most half the excess and is covered by the margin below. If the data sheet gives a tap step under
20 ps, the range falls below one unit interval plus the eye, and the scan step must be revised.

The eye that the design needs at the IDDRX2F is the register's setup and hold window plus what
can move the sampling point after the scan:

| needed at the IDDRX2F | ns |
|---|---|
| IDDRX2F setup + hold against ECLK, 0.284 + 0.098 (D) | 0.382 |
| chosen point against the centre, both sides, 2 x 0.2 | 0.400 |
| drift of the data path against eclk after the scan freezes the tap, both sides, 2 x 0.15 (A) | 0.300 |
| eclk_l or eclk_r jitter at the I/O cell, peak to peak (A) | 0.150 |
| eye needed | 1.232 |

| available at the pins | ns |
|---|---|
| unit interval at 500 Mb/s | 2.000 |
| front-end transmitter jitter and duty-cycle distortion, peak to peak (A) | -0.300 |
| cable and connector inter-symbol interference and crosstalk (A) | -0.200 |
| LVDS input buffer pulse distortion (A) | -0.100 |
| eye available | 1.400 |
| margin | 0.168, 0.084 each side |

The same figures hold on the right side. A right-side lane differs only in its clock (eclk_r from
PLL_RIGHT), and the right links cross to clk125 through their FIFOs, so the right edge clock's
phase against the slot clock does not enter the budget.

### Lane and link skew

Bit-level skew between lanes never reaches the grouping, because each lane has its own tap and bit
offset. Word-level skew is absorbed in two places (specification 3.1): the lane grouping delays
each lane's word by up to one slot, and the alignment buffer takes a link's frame anywhere from 0 to
2 slots after the nominal edge.

| skew | accepted | expected | margin |
|---|---|---|---|
| lane to lane within a link, at the pins | 40 ns (one slot) | 2.2 ns: cable of 20 m at 0.1 ns/m (A), connector 0.1 ns (A), board 0.1 ns (A) | 37.8 ns |
| frame arrival after the nominal slot edge, per link | 0 to 80 ns | front-end output delay and cable, fixed per installation (A) | set by the installation, within the window |

## Timing link

The timing lane has the same receiver, so its bit-level budget is the front-end budget above. Its
slot-level window is one slot, because the board's slot numbering comes from it (specification
3.2). The pin bench measured the window with its own tap choice and 100 ps of jitter.

| timing link | ns |
|---|---|
| window of the first bit after the nominal edge of its slot (specification 3.2, measured) | 61 to 100.5 |
| target arrival | 80 |
| timing source output skew between the slot-clock pair and the timing pair (A) | ±2 |
| cable skew between the two pairs (A) | ±2 |
| shift of the window on silicon against the bench: PLL static offset, edge-clock insertion and DELAYF insertion (A) | ±3 |
| margin, early side: 80 - 61 - 7 | 12 |
| margin, late side: 100.5 - 80 - 7 | 13.5 |

A timing word that arrives outside the window numbers every slot one ahead or one behind. The
installation sets the timing source's output delay once so that its words arrive near 80 ns.

## Slot clock into PLL_SLOT

The slot clock enters on the PLL input pin of bank 7 (C2) and reaches PLL_SLOT in 0.250 ns (R). It
also reaches PLL_RIGHT through a primary buffer in 2.143 to 2.165 ns (R), which only moves eclk_r's phase,
and the clock monitor in clk_sys as data.

| slot clock | figure |
|---|---|
| frequency | 25 MHz (the experiment's) |
| input period jitter that PLL_SLOT accepts and stays locked | 0.5 ns peak to peak (A), to be replaced by the sysCLOCK PLL figure of the data sheet |
| duty cycle | 20 to 80 %: the clock monitor calls a level longer than 4 clk_sys cycles (32 ns) a missing edge (specification 7.1) |
| PLL_SLOT output jitter at the edge clock, peak to peak | 0.15 ns (A), used in the link budget above |

The phase of clk125 against the slot clock is chosen by the CLKDIVF check (specification 6.2),
which samples slot_ref in clk125 and needs each sample at least 2 ns from a slot_ref edge. slot_ref
is routed as data from PLL_SLOT CLKOS2 to the first sampling flip-flop, while clk125 comes through
the bridge, the divider and the primary tree. The floorplan holds the sampling flip-flop on the site
beside PLL_SLOT, so its route is short and the same on every seed, and CLKOS2 is set 1.5 ns (six
eighths of a VCO cycle) later than 90 degrees so that slot_ref arrives with clk125 at the assumed
insertion.

| CLKDIVF check | ns |
|---|---|
| distance of every sample from a slot_ref edge, by design | 2.0 |
| slot_ref route, PLL to the held sampling flip-flop (R), every seed of both images | 0.357 |
| CLKOS2 phase beyond 90 degrees (`CLKOS2_FPHASE` 6) | 1.500 |
| clk125 insertion from PLL CLKOP through bridge, ECLKSYNCB, CLKDIVF and the primary tree (A) | 2.0 ± 0.5 |
| shift of slot_ref against clk125, route plus phase minus insertion | -0.143 ± 0.5 |
| static skew between CLKOP and CLKOS2 and jitter (A) | 0.2 |
| worst margin: 2.0 - 0.143 - 0.5 - 0.2 | 1.157 |

`make io-skew` computes the margin from the routed delay and the PLL's divider and phase settings
of every seed and fails below 0. A shift beyond the margin makes the check reject the right
CLKDIVF phase, so the sequencer retries without end, or accept the other one, which moves the
output 4 ns (two bits) early, as the other PLL phase convention of specification 6.2 would. In
simulation, where neither the route nor the insertion is modelled, slot_ref sits 1.5 ns late and
every sample stays at least 0.5 ns from an edge.

The board's slot edge lags the slot clock at the pin by the PLL's static offset and the edge-clock
insertion, which are not in the database. They add a fixed offset of a few nanoseconds (A) to the
pin-to-pin latency of 1.6 us. It is the same after every recovery, so the timing system calibrates
it once.

## Output link

The four lanes leave from ODDRX2F cells in bank 6 on one edge-clock buffer, with equal routed
delays.

| output link at the connector | ns |
|---|---|
| lane-to-lane spread of cell and route delays (R + D) | 0.006 |
| edge-clock skew between I/O tiles of one bank (A) | 0.050 |
| package and board trace mismatch (A) | 0.100 |
| lane-to-lane skew | 0.156 |
| eye: unit interval 2.000 less ODDRX2F and driver duty-cycle distortion 0.150 (A) and edge-clock jitter 0.150 (A) | 1.700 |

The receiver at the global trigger is not part of this design. It must accept that skew and eye.
A receiver like the board's own accepts one slot of lane-to-lane skew.

## RGMII

The RGMII budget is in specification 8.2 ("RGMII interface and timing budget"). Two of its assumed
receive figures now have database and routed values, and the IDDRX1F setup and hold in the
database are the other way round from the assumed ones:

| receive figure | specification 8.2 (A) | database and routed design | change |
|---|---|---|---|
| data pin to IDDRX1F input without delay | 0.6 ± 0.1 | 0.976 to 1.026 (D + R) | 0.4 later |
| IDDRX1F setup, hold | 0.20, 0.30 | 0.305, 0.197 (D) | setup 0.105 longer |

With these, RXC insertion 1.9 ± 0.3 ns (A) and DELAYF taps of 25 ps (A), the clock at the
IDDRX1F leads the delayed data by the shift below:

| RX_DELAY_TAPS | clock shift against data, ns | setup margin, ns | hold margin, ns |
|---|---|---|---|
| 52 (earlier) | -0.40 ± 0.43 | 1.20 - 0.05 - 0.83 - 0.305 = 0.015 | 1.20 - 0.05 - 0.03 - 0.197 = 0.923 |
| 36 (as built) | 0.00 ± 0.43 | 1.20 - 0.05 - 0.43 - 0.305 = 0.415 | 1.20 - 0.05 - 0.43 - 0.197 = 0.523 |

The delay was 52 taps while the data path was assumed at 0.6 ns, which leaves 0.015 ns of setup
margin. RX_DELAY_TAPS is now (1.9 - 1.0) / 0.025 = 36, the rule of specification 8.2, and both
margins are above 0.4 ns. The transmit side keeps its budget: the
routed data-to-clock spread of the six transmit pins is 0.034 ns (R + D), inside the ±0.25 ns
assumed for it.

## What was not checked

The edge-clock and primary clock-tree delays, the PLL static offsets and jitter, the DELAYF tap
step and its drift, and every figure of the front ends, cables, PHY and global trigger are
assumed. Seed 4 of the shipping image has no routed netlist and was not read, and neither were
seeds 2 to 4 of the upgrade image, which were not routed.
