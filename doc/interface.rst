Board interface
===============

This page says what you see at the pins and registers of the krump-l1t trigger on the
LFE5U-85F-8BG554, enough to verify the board from outside. Formats and algorithms behind it are in
the specification; the pin and bank plan is in the pin table (``doc/pins.md``), generated
from the device database.

Normal operation
----------------

After configuration the board runs the start-up sequence of specification section 7.2. You see it
on the output link: it sends training words with ``train_req`` set until every input lane is
aligned, then with ``sync_req`` set until a sync arrives on the timing link, then nothing changes at
the pins until the local slot counter reaches 1024 after the sync, and from that slot on every slot
carries a data frame. The frame for event slot ``e`` starts exactly 40 slots (200 clk125 cycles,
1.6 us) after the start of the input frames of slot ``e`` at their nominal arrival, the slot-clock
edge of local slot ``e``, whatever the occupancy.

.. list-table:: Interfaces
   :header-rows: 1

   * - interface
     - pins
     - standard
     - what it carries
   * - slot clock
     - 1 pair, bank 7 (PLL_SLOT input)
     - LVDS, 25 MHz
     - the experiment's slot clock; slot ``s`` starts at its rising edge
   * - front-end links 0-7
     - 3 pairs each; links 0-3 banks 6/7, links 4-7 banks 2/3
     - LVDS, 500 Mb/s
     - one 20-bit word per lane and slot (specification 1.1, 1.2); lane ``k`` carries tag bit ``k``
   * - timing link
     - 1 pair, bank 7
     - LVDS, 500 Mb/s
     - accept, sync, command (1.4)
   * - output link
     - 4 pairs on true-LVDS (A/B) sites, banks 6/7
     - LVDS, 500 Mb/s
     - data frames (1.5) in run, training words with the request flags otherwise
   * - Ethernet
     - RGMII, MDC, MDIO, PHY reset, bank 0/1
     - LVCMOS25
     - 1000 Mb/s RGMII with the PHY's internal clock delays: ARP, ICMP echo, the UDP register
       protocol and the UDP event stream (specification 8.2); MDC low, MDIO released
   * - oscillator
     - 1 pin, bank 1 (PLL_LOCAL input)
     - LVCMOS25, 25 MHz
     - clk_sys for registers and the clock monitor
   * - LEDs
     - 4 pins
     - LVCMOS25
     - run, slot clock present, PLLs locked, error seen

What the front ends must do
---------------------------

A front end sends training words (1.3) after its own reset and for as long as the timing system
commands link training, with its 8-bit slot counter in the word. After the sync it resets its slot
counter with the rest of the experiment and sends the records of slot ``s`` in the word tagged
``s mod 8``, starting at the slot edge of slot ``s`` as seen at the board's pins, plus a fixed
cable delay of 0 to 2 slots. Records fill lanes 0, 1, 2 in that order; an unused lane sends an
idle word.

What the timing source must do
------------------------------

The timing source reads the flags of the board's output link. While ``train_req`` is set it
commands link training on every front end and sends training words on the board's timing lane.
When ``train_req`` clears and ``sync_req`` is set it sends data words and exactly one sync; the
board's slot counter then labels the sync word's slot as slot 0. The timing word of its slot ``m``
must reach the board's pins between 62 and 78 ns after the nominal edge of slot ``m`` (the range
the pin bench runs); earlier words number the board's slots one or two ahead.

Registers
---------

The register map is specification section 8.1, and you reach it with the UDP register protocol of
section 8.2. Every register access in a reply carries a status:

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - performed; a read gives the value, a write echoes the written value
   * - 1
     - clock absent: the slot-clocked unit behind the address is held in reset, and the access was
       not performed
   * - 2
     - bad address, a write to a read-only register, a read of a table window, or a table write to
       a weight page in use

The clk_sys registers (0x0000..0x00FC and the table windows) answer at any time, also while the
slot clock is absent. They include the status mirrors LINK_STATUS, DROPS and DROPS_NO_T0, which
hold their last values while clk125 is absent and read 0 while the clk125 units are held in
reset with their clock running. The slot-clocked registers (0x0100..0x05FC) answer
1 from the moment the board leaves RUN for HOLD until it reaches FLUSH, so you can read them in
FLUSH and RUN. A request that was already on its way to a slot-clocked unit when the slot clock
stopped is answered once the unit has taken its reset, a few cycles later. Only if the clocks
die before that (a PLL that stops with its input) does such a request stay pending until the
slot clock returns: the reply comes late, but its status is right, and no other register is
answered in the meantime.

Thresholds take effect at a slot you name. Write FIND_THRESHOLD, Z_CUT, S_CUT, W_MULT or L_ACC
(reads return what you wrote), then write the local slot in APPLY_SLOT; read SLOT_NOW to pick one
ahead. To load weights, write the idle page through the table windows, then name the page and the
event slot in PAGE_SWITCH_SLOT; table writes are refused from that write until 48 slots after the
named slot (8.3).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what you see at the registers
   * - clk125 and clk100, from HOLD to FLUSH (clock loss, CONTROL bit 0, lane rejoin)
     - slot-clocked registers answer 1; thresholds, READOUT_WINDOW and PAGE_SWITCH_SLOT keep what
       you wrote, an armed APPLY_SLOT is dropped, the drop counters, LINK_ERR and FIT_COUNT restart
       from 0, and the engines return to weight page 0
   * - clk_sys, at power-up until the local PLL locks
     - no reply; afterwards every clk_sys register has its reset value
   * - clk_rx, RXC absent for 1 us
     - the frame being received is lost and counted in RX_BAD_FCS, frames that arrive before the
       receive side restarts are lost without a count, and the counters keep their values (8.2)

Where requests can meet
-----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a register write to a slot-clocked unit while its clock is lost
     - answered "clock absent" and never performed, or performed and answered ok, never both
       (6.4; model-checked, and the bridge bench runs every counterexample, 8.4)
   * - a table write and a PAGE_SWITCH_SLOT write
     - table writes are refused (2) from the switch until 48 slots after the named slot (8.3)
   * - a DROP_BUSY read and a busy drop in the same clk125 cycle
     - the read returns the count before that drop and clears it, so that one drop is not counted
   * - a table write and the engines' reads
     - writes go to the idle page only; a write to the page in use is refused (8.3)
   * - a page switch and candidates in flight
     - the page is taken at admission by event slot and travels with the candidate, so a candidate
       never mixes pages (8.3)
   * - threshold writes and the find/decide pipeline
     - take effect at the slot named in APPLY_SLOT for all units at once (8.1)
   * - two candidates of one quadrant within 8 event slots
     - the later admission is dropped and counted as busy (4.4)
   * - two quadrants selecting one cluster in the same find slot
     - the quadrant before keeps it (4.3, same-slot boundary rule)
   * - a register request while another is served or its reply waits
     - the later request is dropped and counted in UDP_BAD; there is no queue, so wait for each
       reply (8.2)
   * - a repeat of the last request (same seq, source IP address and port) after its reply
     - the stored reply is sent again and no register is accessed (8.2)
   * - an ARP or echo request while the previous reply of its kind waits
     - the later request is dropped and counted in RX_OTHER (8.2)
   * - ARP, echo and register replies and events waiting for the transmitter together
     - sent one whole frame at a time in that priority order (8.2)

Known limits of this image
--------------------------

A clock loss returns the engines to weight page 0 (8.3), so you must write PAGE_SWITCH_SLOT
again after a recovery if page 1 was in use.
