Board interface
===============

This page says what you see at the pins and registers of the krump-l1t trigger on the
LFE5U-85F-8BG554, enough to verify the board from outside. Formats and algorithms behind it are in
the specification (``docs/specification.md``); the pin and bank plan is ``docs/pins.md``, generated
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
     - I/O cells only in this image: transmit idle, receive unused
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

The register map is specification section 8.1. This image has the register block with its reset
values but no Ethernet protocol, so the registers cannot yet be reached from outside; thresholds
and tables take their reset values and the EBR initial values.

Where requests can meet
-----------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a register write to a slot-clocked unit while its clock is lost
     - answered "clock absent" and never performed, or performed and answered ok, never both
       (6.4; model-checked)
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

Known limits of this image
--------------------------

The register bridge, the UDP register and event protocols and the readout ring are specified but
not built, so APPLY_SLOT, table loads and page switches cannot be exercised at the pins yet.
