Board interface
===============

The krump-l1t board takes segment records from eight front-end links, finds tracks and sends a
trigger decision for every slot on its output link, exactly 40 slots after the slot it decides.
This page says what you see at its pins and registers, enough to verify the board from outside.
The formats and algorithms behind it are in the specification, and every pin, bank and I/O
standard is in the pin and bank plan (Pins).

Interfaces
----------

.. list-table::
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
     - 3 pairs each; links 0-3 in banks 6 and 7, links 4-7 in banks 2 and 3
     - LVDS, 500 Mb/s
     - one 20-bit word per lane and slot (specification 1.1, 1.2); lane ``k`` carries tag bit ``k``
   * - timing link
     - 1 pair, bank 7
     - LVDS, 500 Mb/s
     - accept, sync and command (specification 1.4)
   * - output link
     - 4 pairs on true-LVDS (A/B) sites, bank 6
     - LVDS, 500 Mb/s
     - data frames (specification 1.5) in run, lanes low while the board stops its clocks,
       training words with the request flags otherwise
   * - Ethernet
     - RGMII, MDC, MDIO and PHY reset, bank 1
     - LVCMOS25
     - 1000 Mb/s RGMII with the PHY's internal clock delays: ARP, ICMP echo, the UDP register
       protocol and the UDP event stream (specification 8.2); MDC is held low and MDIO released
   * - oscillator
     - 1 pin, bank 1 (PLL_LOCAL input)
     - LVCMOS25, 25 MHz
     - clk_sys for the registers, Ethernet and the clock monitor
   * - LEDs
     - 4 pins, bank 0
     - LVCMOS25
     - run, slot clock present, PLLs locked, clk100 phase error seen

The timing budget of each interface, with its assumed figures, is in the I/O timing budgets.

Normal operation
----------------

After configuration the board runs the start-up sequence of specification 7.2, which you follow on
the output link. It sends training words with ``train_req`` set until every input lane is aligned,
then with ``sync_req`` set until a sync arrives on the timing link. ``sync_req`` clears once the
sync is taken, and training words without flags follow until local slot 1024. From that slot on
every slot carries a data frame. The frame for event slot ``e`` starts exactly 40 slots (200
clk125 cycles, 1.6 us) after the start of the input frames of slot ``e`` at their nominal arrival,
the slot-clock edge of local slot ``e``, whatever the occupancy.

What the front ends must do
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A front end sends training words (specification 1.3) after its own reset and for as long as the
timing system commands link training, with its 8-bit slot counter in the word. The sync resets its
slot counter with the rest of the experiment. It sends the records of slot ``s`` in the word tagged
``s mod 8``, starting at the slot edge of slot ``s`` as seen at the board's pins plus a fixed cable
delay of 0 to 2 slots. Records fill lanes 0, 1 and 2 in that order, and an unused lane sends an
idle word.

What the timing source must do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing source reads the flags of the board's output link. While ``train_req`` is set it
commands link training on every front end and sends training words on the board's timing lane.
When ``train_req`` clears and ``sync_req`` is set it sends data words and exactly one sync, and it
commands training on the front ends for 16 slots from the sync slot on (specification 1.4). The
board's slot counter then labels the sync word's slot as slot 0. The first bit of the timing word of
its slot ``m`` must reach the board's pins between 61 and 100.5 ns after the nominal edge of slot
``m``, the window measured in specification 3.2. You should aim for 80 ns. A word that arrives
earlier numbers the board's slots one or two ahead of the timing source.

Registers
---------

The register map is specification 8.1, and you reach it with the UDP register protocol of
specification 8.2. The board queues up to four requests (the one it serves and three waiting) and
serves them in arrival order, one at a time, and the entries of a request in order, one register
access each. Every entry in a reply carries a status:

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

A request that the board does not execute gets a short reply instead: the header with count 0 and
one word that carries the status in bits 31..16 and, in bits 15..0, the seq that the board expects
next from you.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 3
     - out of sequence: nothing was executed. Send again from the expected seq
   * - 4
     - a repeat of your newest executed request whose reply is no longer stored: it was executed
       once and is not executed again. Read back what you need

Sequence numbers
~~~~~~~~~~~~~~~~

The board keeps, for each of four sources (IP address and UDP port), the seq of the newest request
it executed, and executes a request only when its seq is the next one or 0, which restarts the
source. A lost request therefore stops every later request of its source until you send it again,
so a table load never goes on past a lost burst, and a retry is never executed twice.

- Start each client with seq 0 and a request that may be repeated, such as a read of ID, because a
  seq-0 request is answered as a repeat when the board's newest seq for your source is already 0.
- Count up by one per request. After 65,535 comes 0, which is a restart.
- Send nothing after seq 0 until seq 0 is answered, and restart with seq 0 only when every earlier
  request has been answered. A new process on the same IP address and UDP port must wait until
  none of the old requests can still be queued and discard the replies it has received first; a
  new UDP port per process avoids that (specification 8.2).
- After a time-out, send the same request with the same seq. You get the stored reply, or status 4
  if another request was executed since.
- On status 3, send again from the expected seq that the reply gives.
- Use at most four clients. A fifth client's seq-0 request takes the place of the client whose
  newest request was executed longest ago, and that client's next request is refused with status 3
  and expected seq 0.
- A request that finds all four queue slots full is dropped without a reply and counted in
  QUEUE_FULL. You see it as a time-out, or as status 3 on the requests you sent after it.

Event destination
~~~~~~~~~~~~~~~~~

Events go to the client that last wrote EVENT_DESTINATION with bit 0 set, at its Ethernet, IP and
UDP source addresses, and no other request moves them. Write it from your DAQ client at run start,
and read EVENT_DESTINATION, EVENT_DESTINATION_IP and the two MAC words to see where events go.
Until the first such write, after a write with bit 0 clear and after a clk_sys reset, events are
discarded and counted in EVENTS_NOWHERE.

Rates
~~~~~

RUN_SLOTS, BITS_0, BITS_1, BITS_2 and ADMITTED_0 to ADMITTED_3 count in the run state and wrap at
2^32 (171.8 s at one count per slot). Read them together with COUNTER_CLEARS in one request: every
mirror word of one request comes from one copy. Between two such reads less than 171 s apart, the
rate of a counter is its difference over the difference of RUN_SLOTS, times 25 MHz, both modulo
2^32. If COUNTER_CLEARS changed in between, a recovery or a clk125 reset cleared the counters, and
the later read alone gives the rate since the clear (specification 8.5).

The clk_sys registers (0x0000 to 0x00FC and the table windows) answer at any time, also while the
slot clock is absent. They include the status mirrors LINK_STATUS, DROPS, DROPS_NO_T0 and the rate counters, which
hold their last values while clk125 is absent and read 0 while the clk125 units are held in
reset with their clock running. The slot-clocked registers (0x0100 to 0x05FC) answer 1 from the
moment the board leaves RUN for HOLD until it reaches FLUSH, so you can read them in FLUSH and
RUN. A request that was already on its way to a slot-clocked unit when the slot clock stopped is
answered once the unit has taken its reset, a few cycles later, because the board keeps clk125
running until both register ports have taken their reset (specification 7.2). Only if the PLL
output stops with its input before that does such a request stay pending until the slot clock
returns. Its reply then comes late, but its status is right, and the requests queued behind it
wait meanwhile. ARP and echo requests are still answered.

Of the entries of one request, each is performed whatever the status of the ones before it. A burst
write (op 3) stops at the first word that is not answered 0, and its reply gives the number of
words performed.

Clock absent answers
~~~~~~~~~~~~~~~~~~~~

An access answered with status 1 was not performed. A read answered 1 returns the value 0,
whatever the register held before its clock was lost, so only the status tells it from a register
that reads 0. A write answered 1 returns the value you wrote, as every write answer does. This holds
for each way an access is answered 1: refused without being sent while the unit is held, absorbed
by the unit's reset, or cancelled while the unit is seen in reset (specification 6.4).

The register bridge bench (``make test-unit-bridge``) checks the read data of every answer 1 in
every case, and the pin bench checks the value 0 in ``top_eth_clock_stop``, ``top_reset_clk125``
and ``top_pll_right_loss``.

Thresholds and weights
~~~~~~~~~~~~~~~~~~~~~~

Thresholds take effect at a slot you name. Write FIND_THRESHOLD, Z_CUT, S_CUT, W_MULT or L_ACC,
and in the upgrade image Z_LOW, S_LOW or LOW_PRESCALE (reads return what you wrote), then write the
local slot ``S`` in APPLY_SLOT. Read SLOT_NOW to pick ``S`` far enough ahead to cover your host's
round trip, for example 2,500 slots (100 us). The values written reach the finders, the decision
and the readout at the end of phase 0 of slot ``S``. You must name a slot ahead. A slot already
passed is taken at the next phase 0, a slot that the register crossing makes uncertain by one, and
for LOW_PRESCALE that moves the prescale phase of every later low-threshold bit.

Low-threshold bit
~~~~~~~~~~~~~~~~~

In the upgrade image, bit 3 of the output frame flags one in every LOW_PRESCALE event slots in
which some candidate has ``|z0| <= Z_LOW`` and ``score >= S_LOW`` (specification 4.9). Exactly
which slots are flagged follows from the frames you already see.

.. list-table::
   :header-rows: 1

   * - situation
     - what you see
   * - LOW_PRESCALE = 0
     - bit 3 is never set. LOW_CONDITIONS still counts the condition slots
   * - LOW_PRESCALE = 1
     - bit 3 is set in every condition slot
   * - LOW_PRESCALE = P
     - bit 3 is set in the P-th, 2P-th, ... condition slot counted from the start of the run
   * - a recovery or a clk125 reset
     - the count starts again from the first slot of the run state, and LOW_CONDITIONS and
       LOW_BITS restart from 0
   * - a load that changes LOW_PRESCALE in slot ``S``
     - the count starts again with event slot ``S - 35``, under the new value
   * - LOW_CONDITIONS, LOW_BITS
     - 32-bit counters that wrap. A condition can hold in every slot, so read them at least once
       every 171 s and take differences modulo 2^32. LOW_CONDITIONS_MIRROR and LOW_BITS_MIRROR
       give the same counts in clk_sys, readable while the slot clock is absent

The shipping image has none of these registers and always sends bit 3 as 0.

To load weights, write the idle page through the table windows, then write the page and an event
slot ``S`` to PAGE_SWITCH_SLOT. Every candidate of event slot ``S`` or later uses the new page.
Table writes are refused from that write until 48 slots after ``S`` (specification 8.3), and
PAGE_ACTIVE shows the page of the newest admitted candidate of each quadrant.

The two images lay out their weight pages differently (specification 8.3): the upgrade's networks
take 13 inputs. Read VERSION before you load a page. Bit 31 gives the image and bits 27..24 the
layout, and you load only a page of that layout. The board cannot tell a page of the wrong layout
and would use it misread, for instance after the flash falls back to the shipping image. The
project's loader (``model/krump/export.py``) reads VERSION first and refuses such a page.

Operating point
~~~~~~~~~~~~~~~

At nominal occupancy the shipping image sets F bit 0 in 14.9 % of the slots of background alone,
which is 3.7 MHz. If you raise FIND_THRESHOLD to 4, that rate falls to 303 kHz and the collision
efficiency rises from 65.8 % to 75.7 %. The efficiency rises because fewer fake selections hold
the engines, so fewer candidates of real tracks are dropped as busy. With no background, threshold
4 costs efficiency instead (82.0 % of collisions at threshold 3, 76.4 % at threshold 4). In the upgrade image at threshold 4, write S_CUT
97 to meet both upgrade bars with margin. The reset value 89 meets bar (b) by 1.0 point only, which
is one standard error.

The table gives both images at nominal occupancy (0.25). It comes from ``make physics`` on the
working tree on f6cef72: test seeds 300000 to 300099, one run of 2000 slots each, 187,200 counted
slots. The S_CUT of 97 was chosen on the tuning seeds 200000 to 200049. The samples are 16,671
collisions with a vertex track (542 of them isolated), 28,176 vertex tracks and 187,200 slots of
background alone. Bar (a) counts 11,912 shipped vertex tracks at threshold 3 and 14,610 at
threshold 4, and bar (b) counts 26,195 shipped fakes at threshold 3 and 2,330 at threshold 4. Errors
are binomial standard errors. The bars are at least 97 % for (a) and at least 40 % for (b).

.. list-table::
   :header-rows: 1

   * - image
     - FIND_THRESHOLD
     - S_CUT
     - collision efficiency
     - isolated collisions
     - vertex tracks
     - background F bit 0 (kHz)
     - bar (a)
     - bar (b)
   * - shipping
     - 3
     - 93 (no effect)
     - 65.8 ± 0.4 %
     - 75.1 ± 1.9 %
     - 42.3 ± 0.3 %
     - 3720 ± 21
     -  
     -  
   * - upgrade
     - 3
     - 89 (reset)
     - 65.0 ± 0.4 %
     - 73.8 ± 1.9 %
     - 41.7 ± 0.3 %
     - 1668 ± 14
     - 98.3 ± 0.1 %
     - 45.3 ± 0.3 %
   * - shipping
     - 4
     - 93 (no effect)
     - 75.7 ± 0.3 %
     - 87.6 ± 1.4 %
     - 51.9 ± 0.3 %
     - 303 ± 6
     -  
     -  
   * - upgrade
     - 4
     - 89 (reset)
     - 75.5 ± 0.3 %
     - 87.6 ± 1.4 %
     - 51.5 ± 0.3 %
     - 133 ± 4
     - 99.1 ± 0.1 %
     - 41.0 ± 1.0 %
   * - upgrade
     - 4
     - 97 (tuned)
     - 75.2 ± 0.3 %
     - 87.6 ± 1.4 %
     - 51.3 ± 0.3 %
     - 99 ± 4
     - 98.6 ± 0.1 %
     - 50.4 ± 1.0 %


On the tuning seeds, S_CUT 97 at threshold 4 keeps 98.6 % of the shipped vertex tracks and
rejects 50.8 % of the shipped fakes (7,125 tracks and 1,173 fakes). The figures at the other
occupancies are in ``runs/physics/figures.md`` (section "Occupancy scan").

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what you see at the pins and registers
   * - clk125 and clk100, from HOLD to FLUSH (clock loss, CONTROL bit 0, lane rejoin, a link that
       does not group)
     - the output link ends the word it is sending, and its four lanes are low from the next word
       boundary until the phase check of the recovery, so the global trigger sees only whole
       words. Only if clk125 stops with the slot clock before the word ends do the lanes keep the
       level of the last bit until the clocks return (specification 7.2). Training words follow
       until the run state. Slot-clocked registers answer 1. Thresholds, READOUT_WINDOW and
       PAGE_SWITCH_SLOT keep what you wrote, an armed APPLY_SLOT is dropped, the
       drop counters, LINK_ERR and FIT_COUNT restart from 0, and the engines return to weight
       page 0. The DAQ sees only whole events, the first after the recovery with flag bit 2 set
       (specification 10.6)
   * - clk_sys, at power-up and whenever PLL_LOCAL loses lock
     - no reply until PLL_LOCAL locks. A frame on the wire is cut. Afterwards every clk_sys
       register has its reset value, the request queue and the source table are empty, so every
       client starts again with seq 0, events are counted in EVENTS_NOWHERE until EVENT_DESTINATION
       is written again, and the board runs a full recovery (specification 7.3)
   * - clk_rx, RXC absent for 1 us
     - the frame being received is lost and counted in RX_BAD_FCS, frames that arrive before the
       receive side restarts are lost without a count, and the counters keep their values
       (specification 8.2)

Where requests can meet
-----------------------

Each row names two things that can reach one address or resource together and what you see. "Order
free" means that either order can happen and both outcomes are correct, so a test must accept
either.

Ethernet and the register protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - two clients, or two requests of one client, while a request is served or its reply waits
     - queued and served in arrival order, up to three waiting. A request that finds the queue full
       is dropped and counted in QUEUE_FULL
   * - a repeat of the newest executed request of its source, when it was the last request executed
     - the stored reply is sent again and no register is accessed
   * - a client's retry after another client's request was executed
     - not executed again; answered with status 4
   * - a request after a lost one of the same source
     - refused with status 3 and the expected seq, nothing executed
   * - a retry after a clk_sys reset
     - refused with status 3 and expected seq 0, because the reset empties the source table
   * - events and register requests from two clients
     - events go to the client that last wrote EVENT_DESTINATION with bit 0 set, whatever other
       clients request. An event already on the wire keeps its destination
   * - a mirror read and a mirror refresh
     - every mirror word of one request comes from one copy, because the mirrors take no new copy
       while a request is executed
   * - an ARP or echo request while the previous reply of its kind waits
     - the later request is dropped and counted in RX_OTHER
   * - ARP, echo and register replies and events waiting for the transmitter together
     - sent one whole frame at a time, in that priority order. A frame is never interrupted
   * - ARP and echo requests while a register request waits for a late bus answer
     - answered
   * - a write of IP_ADDRESS, MAC_HIGH or MAC_LOW and the frames around it
     - frames received after the write are filtered with the new address. The reply of the write
       and every later frame are sent from the new address. A frame on the wire while the write is
       performed can carry the old address in some fields and the new one in others (its IP header
       checksum is taken from the address a few bytes earlier), so the host drops it
   * - a write of CONTROL bit 0 and the entries after it in the same request
     - the write is answered 0 and the recovery starts two clk_sys cycles after that answer, before
       the next entry reaches the register bus. Entries to slot-clocked registers after it are
       answered 1

Registers and the slot clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - a register access to a slot-clocked unit and a clock loss or recovery
     - answered 1 and never performed, or performed and answered 0, never both (specification 6.4,
       model-checked, and the bridge bench runs every counterexample, specification 8.4)
   * - a read of a status mirror (LINK_STATUS, DROPS, DROPS_NO_T0) while the counters count
     - every mirror word is a copy of one clk125 cycle, so the words agree with each other. The
       copy is renewed about every six clk_sys cycles, so it lags the counters by up to about 80 ns
   * - a read of DROP_BUSY and a busy drop of that quadrant in the same clk125 cycle
     - the read returns the count before that drop, and the counter holds 1 afterwards, so the
       next read counts the drop
   * - a read of DROP_BUSY and a read of DROPS
     - DROPS is not cleared by reading. After a DROP_BUSY read its busy half follows the cleared
       counter within about 80 ns
   * - a read of SLOT_NOW and the slot counter
     - the value of the clk125 cycle in which the unit performs the read. The reply reaches you
       later by the crossing and the network
   * - a write of T_LOST, T_STABLE or T_TRAIN while the monitor or the sequencer counts
     - the new value counts within a few clk_sys cycles of the write. A T_TRAIN below the time
       already spent in TRAIN marks the lanes at once
   * - table writes (clk_sys) while the slot clock is absent
     - served against the pages in use last seen from clk125. Once the recovery resets clk125 the
       engines use page 0 and page 1 is writable

Thresholds and weight pages
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - threshold writes and the find and decide pipeline
     - take effect at the slot named in APPLY_SLOT for all units at once (specification 8.1)
   * - a threshold write after the APPLY_SLOT write and before slot ``S``
     - taken into the load at ``S``, because the load copies the staged values at ``S``. A write
       performed in the clk125 cycle of phase 0 of ``S`` or later waits for the next APPLY_SLOT.
       Order free near ``S``: write every threshold before APPLY_SLOT
   * - two APPLY_SLOT writes before the first named slot
     - the second replaces the first. One load happens, at the second slot
   * - an APPLY_SLOT write naming a slot already passed
     - passed means up to 2^15 slots (1.3 ms) behind SLOT_NOW. The load happens at the next
       phase 0. A slot more than 2^15 slots behind counts as ahead and is reached when the counter
       wraps, up to 2.6 ms later. Not allowed for LOW_PRESCALE loads, whose restart slot would be
       uncertain by one
   * - a load of LOW_PRESCALE and the prescale count
     - a load that changes the value restarts the count with event slot ``S - 35``. A load that
       writes the same value leaves the count running
   * - a read of LOW_CONDITIONS or LOW_BITS and a condition slot
     - the read returns the count before or after that slot's update. Order free
   * - a read of a mirror and the counters
     - the 19 mirror words of the upgrade image are copied in one clk125 cycle, so LOW_CONDITIONS_MIRROR
       and LOW_BITS_MIRROR always count up to the same event slot
   * - a READOUT_WINDOW write and an accept
     - the window is taken at phase 0 of the slot that presents the accept, so an accept already
       taken keeps its window. Order free within that slot
   * - a table write and a PAGE_SWITCH_SLOT write
     - table writes are refused (2) from the switch until 48 slots after the named slot, on both
       pages (specification 8.3)
   * - a table write and the engines' reads
     - writes go to the idle page only. A write to the page in use is refused
   * - a page switch and candidates in flight
     - the page is taken at admission by event slot and travels with the candidate, so a candidate
       never mixes pages
   * - a PAGE_SWITCH_SLOT write naming a slot already passed
     - takes effect for the next admitted candidate. The refusal of table writes lasts 48 slots from
       the write
   * - a PAGE_SWITCH_SLOT write while a switch is pending
     - from the new slot on, candidates use the new page. Every event slot before it, those
       before the first switch's slot too, uses the first switch's page if that slot had been
       reached when the second write was performed, and the page in use otherwise. Both pages
       stay in use until 48 slots after the new slot
   * - a PAGE_SWITCH_SLOT write naming the page in use, with no switch pending
     - nothing changes, and a table write answered at most 16 clk_sys cycles after the
       PAGE_SWITCH_SLOT write's answer is still refused (2). One answered 17 or more cycles after it
       is judged against the pages in use as usual

Main path, readout and links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests that meet
     - outcome
   * - two candidates of one quadrant within 8 event slots
     - the later admission is dropped and counted as busy (specification 4.4)
   * - two quadrants selecting one cluster in the same find slot
     - the quadrant before keeps it (specification 4.3, same-slot boundary rule)
   * - accepts in consecutive slots
     - every one is taken and becomes its own event, whatever its window shares with others. The
       builder serves them in order (specification 10.3)
   * - an accept while 16 accepts wait, or whose window is too old, or with no room in the event
       FIFO
     - dropped, counted in DROPPED_FULL. Later accepts are judged on their own
   * - an accept while the readout is held in reset (HOLD to FLUSH)
     - not taken, no event number, not counted
   * - an accept in the few cycles between the readout's stop and its writer's reset
     - lost without a count (specification 10.6)
   * - the training command on the timing link during RUN
     - the board does not act on it. The front ends send training words, which the receivers count
       as errors in LINK_ERR. The records of those slots read as empty. After 16 such slots the
       link's lock bit in LINK_STATUS clears and stays clear until the next recovery, while the
       board stays in RUN
   * - training words on the timing lane during RUN
     - the timing lane loses lock, which is a loss event: the board runs a full recovery
   * - a second sync on the timing link
     - the board reloads its slot counter, in RUN too, and goes on without a flush, so the slot
       numbering jumps. The frames and events around the jump are not defined, so the timing
       source must send exactly one sync per request
   * - a front end that resets and trains while the board runs
     - if its lane is marked down, the board starts one recovery and the lane rejoins (specification
       7.2). Otherwise its lane counts errors until the next recovery

Known limits of this image
--------------------------

A clock loss returns the engines to weight page 0 (specification 8.3), so you must write
PAGE_SWITCH_SLOT again after a recovery if page 1 was in use. A second sync in RUN moves the slot
numbering without a recovery.
