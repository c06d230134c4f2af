Interface
=========

The rate transcoder receives four client lanes of 64b/66b blocks on the north edge, packs each
lane's blocks into 257-bit superblocks and answers the line framer's slot strobes on the south edge
with a superblock or a stuff flag. Lane L feeds port L. A 32-bit AHB-Lite slave on the west edge
holds the configuration, the rate-change commands, status and counters. This document gives
everything that is visible at the ports and registers. A testbench is written from it alone.

Ports
-----

The top module is ``rate_transcoder`` with one parameter, ``FIFO_DEPTH`` (receive FIFO entries per
lane, default 10, accepted 6 to 10). The block is built with the default. The ports are listed in
the order of the module header. An L or P in a name stands for the lane or port number 0 to 3, and
each such row is four ports.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - direction
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (period 0.941 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_fclkL``
     - in
     - 1
     -
     - lane L forwarded clock from the PCS, 781.25 MHz +/-100 ppm
   * - ``rx_rst_nL``
     - in
     - 1
     - async
     - lane L reset, active low
   * - ``rx_dataL``
     - in
     - 132
     - ``rx_fclkL``
     - two 66-bit blocks, [65:0] the older, [131:66] the newer
   * - ``rx_validL``
     - in
     - 1
     - ``rx_fclkL``
     - ``rx_dataL`` holds two blocks in this cycle
   * - ``tx_dataP``
     - out
     - 257
     - ``core_clk``
     - superblock of a data answer, 0 on a stuff answer, held between answers
   * - ``tx_stuffP``
     - out
     - 1
     - ``core_clk``
     - the answer in this cycle is stuff
   * - ``tx_validP``
     - out
     - 1
     - ``core_clk``
     - an answer is presented in this cycle
   * - ``tx_strobeP``
     - in
     - 1
     - ``core_clk``
     - slot strobe from the framer
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - bus reset, active low
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - write transfer
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - previous transfer on the bus has completed
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type (NONSEQ and SEQ start a transfer)
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 3'b010 (word) is legal
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - slave ready
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 23
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 23
     - shift
     - scan chain outputs, tied to 0 in the RTL

``core_rst_n``, ``rx_rst_nL`` and ``hresetn`` may change at any time. Each takes effect two to three
cycles of the receiving clock after the pin changes, for assertion and for release alike, and each
must be held low for at least four cycles of every clock that it reaches, with those clocks running.
``scan_en`` and ``test_mode`` are 0 throughout functional operation. With ``test_mode`` high, every
reset pin acts on its domains at the first rising edge that samples it, without the two to three
cycles of synchronisation. Nothing else changes in test mode.

Pin timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - timing at the pin
   * - ``rx_dataL``, ``rx_validL``
     - north
     - ``rx_fclkL`` (1.28 ns)
     - input delay 0.330 ns min, 0.640 ns max after the launching rising edge at ``rx_fclkL``
   * - ``tx_dataP``, ``tx_stuffP``, ``tx_validP``
     - south
     - ``core_clk``
     - output delay 0.425 ns
   * - ``tx_strobeP``
     - south
     - ``core_clk``
     - input delay 0.380 ns
   * - AHB-Lite
     - west
     - ``hclk`` (2.5 ns)
     - input and output delay 1.25 ns

Every signal is sampled and launched on the rising edge of its clock.

Block format
------------

A 66-bit block ``b`` has the sync header in ``b[1:0]`` and the 64-bit payload in ``b[65:2]``.
``b[65:2]`` is ``tx_coded<65:2>`` of IEEE 802.3, and the sync header is held with its first bit sent
in ``b[1]`` (``b[1:0]`` = ``{tx_coded<0>, tx_coded<1>}``), so the data header 01 is 2'b01.

.. list-table::
   :header-rows: 1

   * - ``b[1:0]``
     - block
   * - 2'b01
     - data block, eight data octets
   * - 2'b10
     - control block, block type in ``payload[7:0]``
   * - 2'b00, 2'b11
     - invalid

The valid block types are those of IEEE 802.3, clause 49 and clause 82: 0x1E, 0x2D, 0x33, 0x4B,
0x55, 0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 and 0xFF. Their lower nibbles are all
different, so the lower nibble identifies the type.

A block with an invalid sync header, and a control block with a type outside this list, is replaced
by the error block before the superblock is built. The error block is a control block of type 0x1E
whose payload is ``{8{7'h1E}, 8'h1E}``, that is eight 7-bit error codes above the type octet. Every
replaced block adds one to the port's ERRORS counter and sets ``STATUS.sync_error``.

Superblock
~~~~~~~~~~

The transcoder takes FIFO entries in pairs, in arrival order, and builds one superblock from each
pair as the 256B/257B transcoder of IEEE 802.3, 91.5.2.5 does. The four blocks are numbered j = 0 to 3 in arrival order, so block 0 is ``[65:0]`` of the older
entry and block 3 is ``[131:66]`` of the newer. ``payload_j`` is block j's payload after any
replacement.

If all four blocks are data blocks:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``sb[0]``
     - 1
   * - ``sb[64*j+64:64*j+1]``
     - ``payload_j`` for j = 0 to 3

Otherwise, with j* the first control block (the lowest j):

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``sb[0]``
     - 0
   * - ``sb[4:1]``
     - ``{d3, d2, d1, d0}``, dj = 1 for a data block and 0 for a control block
   * - ``sb[256:5]``
     - the payloads in order j = 0 to 3, the lowest block at the lowest bits, without
       ``payload_j*[7:4]``, the upper nibble of the first control block's type. The blocks below j*
       fill ``sb[64*j*+4:5]``, ``payload_j*[3:0]`` follows in ``sb[64*j*+8:64*j*+5]`` and
       ``payload_j*[63:8]`` and the later blocks fill the rest

A superblock on a data answer appears on ``tx_dataP`` with ``sb[0]`` at bit 0.

Each superblock is built exactly once and carries a sequence number, the count of superblocks the
port has built since its last core reset, modulo 2^18. Superblocks of a port are sent in the order
in which they were built, so the n-th data answer after a core reset carries sequence number n - 1.
The sequence number and the mode tag of the last sent superblock can be read in the LAST register.
They do not appear on the pins.

Normal operation
----------------

Receive lanes
~~~~~~~~~~~~~

In every ``rx_fclkL`` cycle with ``rx_validL`` high the lane accepts the two blocks on ``rx_dataL``
as one FIFO entry, unless the lane is in reset or the FIFO is full. The PCS cannot be stalled, so a
block that is not accepted is discarded. ``rx_dataL`` is ignored when ``rx_validL`` is low. The mode
sets only the average rate, and the lane works the same at every rate.

.. list-table::
   :header-rows: 1

   * - mode
     - ``rx_validL`` high (average)
     - core cycles per superblock
   * - 0 (10G)
     - 1 cycle in 10
     - 27.2
   * - 1 (25G)
     - 1 cycle in 4
     - 10.88
   * - 2 (100G)
     - every cycle
     - 2.72

Slot strobes and answers
~~~~~~~~~~~~~~~~~~~~~~~~

The framer strobes a port once for every slot of the port's container. A frame is P consecutive
accepted strobes (P is ``FRAME.p``, 1 to 81). The mapper holds Cm, the number of data slots in the
current frame, and an accumulator acc. At the first strobe of a frame acc is 0, P and the ramp limit
take the values of FRAME, and Cm steps toward CM_TARGET by at most that ramp limit. FRAME and
CM_TARGET count as they stand in the cycle in which that strobe is high (the cycle that ends with
the edge that samples it). Each accepted strobe is then decided:

- if acc + Cm >= P the slot is a data slot and acc becomes acc + Cm - P,
- otherwise the slot is a stuff slot and acc becomes acc + Cm.

A frame therefore has exactly Cm data slots, and strobe k of the frame (k = 0 to P - 1) is a data
slot if and only if floor((k + 1) * Cm / P) > floor(k * Cm / P). The decision does not depend on
the bank contents.

A data slot takes the oldest superblock stored in the read bank. If the read bank holds no stored
superblock, the data slot is answered as stuff and counts in EMPTY_SLOTS and in STUFFED. Empty data
slots are the normal result of a container that is larger than the client.

A strobe sampled high at rising edge E is answered in the cycle that ends at edge E + 4:

.. list-table::
   :header-rows: 1

   * - answer
     - ``tx_validP``
     - ``tx_stuffP``
     - ``tx_dataP``
     - counters
   * - data slot with a stored superblock
     - 1
     - 0
     - the superblock
     - SENT
   * - stuff slot
     - 1
     - 1
     - 0
     - STUFFED
   * - data slot with an empty read bank
     - 1
     - 1
     - 0
     - STUFFED, EMPTY_SLOTS

``tx_validP`` is high for exactly one cycle per answer. In every cycle without an answer,
``tx_validP`` and ``tx_stuffP`` are 0 and ``tx_dataP`` keeps its last value.

Strobe spacing rule
~~~~~~~~~~~~~~~~~~~

The framer must not strobe a port in two consecutive core cycles. A port then reads each bank at
most once in two cycles and emits at most one superblock every two cycles, which is its capacity.
Ports are independent, and four ports may be strobed in the same cycle.

Rates and Cm
~~~~~~~~~~~~

The host sets Cm through the command's target (below) so that the container carries at least the
client rate. With strobes every s core cycles the container carries Cm / (P * s) superblocks per
core cycle, so the client rate of the table above requires Cm / P >= s / (core cycles per
superblock). At s = 2 and P = 81 this is Cm >= 60 for 100G, 15 for 25G and 6 for 10G.

Rate change
~~~~~~~~~~~

Each port has two banks. Superblocks are written to the write bank (wbank) and the mapper reads the
read bank (rbank). A command names the port's new mode and the new Cm target. It is checked in the
core cycle in which the write is executed, and an accepted command takes effect in the next core
cycle t:

- wbank is inverted and MODE and CM_TARGET take the new values. Every superblock that leaves the
  transcoder after cycle t goes to the new bank with the new mode tag,
- busy rises,
- at every frame boundary whose first strobe is high after cycle t, Cm moves toward CM_TARGET by at
  most ``FRAME.ramp``, the value applied at that boundary,
- the mapper keeps reading the old bank until the old bank holds no stored superblock and none is
  waiting in the write buffer for it. In the first cycle in which that holds, rbank becomes wbank,
  and a data slot decided in that cycle already reads the new bank,
- the change ends in the first cycle in which Cm equals CM_TARGET and rbank equals wbank. busy falls
  at the end of that cycle and ``STATUS.change_done`` is set.

Every accepted command inverts wbank, also one that keeps the mode. No accepted superblock is lost
or reordered by a change, and the other three ports see nothing of it.

The container must never fall below the client rate, so the host orders a change as follows:

- increase: write the command first, wait until ``STATUS.at_target`` reads 1, then switch the PCS to
  the new rate,
- decrease: switch the PCS to the new rate first, then write the command.

The block does not check this order. A wrong order shows as a growing bank and FIFO drops
(increase) or as empty data slots (decrease).

After a core reset Cm and CM_TARGET are 0, so every slot is a stuff slot until the first command.
Superblocks built before the first command collect in bank 0 and are sent first when Cm rises.

Register interface
------------------

The slave is AHB-Lite with 32-bit data. A transfer starts when ``hsel``, ``hready`` and
``htrans[1]`` are high at a rising edge of ``hclk``. Only word transfers are legal (``hsize`` =
3'b010 and ``haddr[1:0]`` = 0). ``hreadyout`` is 1 while the slave is idle.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - bus register (ID, SCRATCH, BUS_STATUS), legal
     - OKAY with zero wait states
   * - core register, legal and ``BUS_STATUS.core_ready`` = 1
     - OKAY after wait states, typically 8 to 12 ``hclk`` cycles (the number is not specified)
   * - core register while ``BUS_STATUS.core_ready`` = 0
     - ERROR without wait states, not executed
   * - ``hsize`` other than word, or ``haddr[1:0]`` not 0
     - ERROR after zero or more wait states, no effect
   * - unmapped address
     - ERROR after zero or more wait states, no effect
   * - write to a read-only register
     - ERROR after zero or more wait states, no effect
   * - refused command or refused FRAME write (below)
     - ERROR after wait states, no effect

An ERROR response takes two cycles: ``hreadyout`` = 0 with ``hresp`` = 1, then ``hreadyout`` = 1
with ``hresp`` = 1. During wait states ``hreadyout`` is 0 and ``hresp`` is 0. ``hrdata`` is valid in
the last cycle of an OKAY read and is not defined otherwise. Reserved bits read as 0 and are ignored
on writes.

The slave completes accesses in bus order. A core access is executed in exactly one core cycle,
which lies between its address phase and its response and is not otherwise visible at the pins.
A read therefore returns the core state of that cycle, and a write has taken effect before its
OKAY response.

Register map
~~~~~~~~~~~~

Port p (0 to 3) has its registers at 0x100 + 0x40 * p. Every address not listed is unmapped,
including 0x00C to 0x0FF, 0x12C to 0x13F (and the same range of every port) and 0x200 to 0xFFF.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
   * - 0x000
     - ID
     - bus
     - RO
     - 32'h5254_0100
   * - 0x004
     - SCRATCH
     - bus
     - RW
     - 0
   * - 0x008
     - BUS_STATUS
     - bus
     - RO
     - 0
   * - 0x100 + 0x40 * p
     - CMD
     - core
     - RW
     - 0
   * - 0x104 + 0x40 * p
     - FRAME
     - core
     - RW
     - p = 81, ramp = 1
   * - 0x108 + 0x40 * p
     - STATUS
     - core
     - RO, W1C
     - see fields
   * - 0x10C + 0x40 * p
     - CM
     - core
     - RO
     - 0
   * - 0x110 + 0x40 * p
     - BANKS
     - core
     - RO
     - 0
   * - 0x114 + 0x40 * p
     - LAST
     - core
     - RO
     - 0
   * - 0x118 + 0x40 * p
     - SENT
     - core
     - RO, clear on read
     - 0
   * - 0x11C + 0x40 * p
     - STUFFED
     - core
     - RO, clear on read
     - 0
   * - 0x120 + 0x40 * p
     - EMPTY_SLOTS
     - core
     - RO, clear on read
     - 0
   * - 0x124 + 0x40 * p
     - DROPS
     - core
     - RO, clear on read
     - 0
   * - 0x128 + 0x40 * p
     - ERRORS
     - core
     - RO, clear on read
     - 0

SCRATCH is reset by ``hresetn``. Every core register is reset by ``core_rst_n`` and by nothing else.

Bus registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - ID
     - [31:0]
     - id
     - 32'h5254_0100
   * - SCRATCH
     - [31:0]
     - scratch
     - read and write, no function
   * - BUS_STATUS
     - [0]
     - core_ready
     - 1 while the core half of the register handshake is up, as seen from the bus. Core registers
       answer ERROR while it is 0

CMD
~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [1:0]
     - mode
     - RW
     - 0
     - new mode: 0 10G, 1 25G, 2 100G, 3 illegal
   * - [14:8]
     - cm_target
     - RW
     - 0
     - new Cm target, 1 to ``FRAME.p``

A write is a command. It is accepted when the port is not busy, mode is not 3 and cm_target is at
least 1 and at most ``FRAME.p`` (the last accepted value), all judged in the core cycle in which the
write is executed. A target of 0 is refused, because a container without data slots could never
drain the old bank and the change would not end. An accepted command answers OKAY and starts a
change in the next core cycle (see rate change). Any other command is refused: nothing changes, the
response is ERROR and ``STATUS.cmd_refused`` is set. A read returns the last accepted command.

FRAME
~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [6:0]
     - p
     - RW
     - 81
     - frame length in strobes, 1 to 81
   * - [14:8]
     - ramp
     - RW
     - 1
     - largest change of Cm between frames, 1 to 81

A write is refused (ERROR, no effect) when the port is busy, p is 0 or above 81, ramp is 0 or above
81, or p is below CM_TARGET. An accepted write is held in FRAME from the core cycle after the one in
which it is executed, and the first frame boundary whose strobe is high from that cycle on applies
it. A second accepted write before that boundary replaces the first. A read returns the last
accepted value.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - [0]
     - busy
     - RO
     - 0
     - a change is in progress
   * - [1]
     - at_target
     - RO
     - 1
     - Cm equals CM_TARGET
   * - [3:2]
     - mode
     - RO
     - 0
     - MODE, the mode tag given to new superblocks
   * - [4]
     - wbank
     - RO
     - 0
     - bank written
   * - [5]
     - rbank
     - RO
     - 0
     - bank read
   * - [6]
     - lane_ready
     - RO
     - 0, then 1
     - the lane's FIFO read side is out of reset
   * - [8]
     - change_done
     - W1C
     - 0
     - a change has ended
   * - [9]
     - cmd_refused
     - W1C
     - 0
     - a command was refused
   * - [10]
     - fifo_overflow
     - W1C
     - 0
     - a FIFO entry was dropped because the FIFO was full
   * - [11]
     - sync_error
     - W1C
     - 0
     - a block was replaced by the error block
   * - [12]
     - strobe_error
     - W1C
     - 0
     - a strobe broke the spacing rule
   * - [13]
     - empty_slot
     - W1C
     - 0
     - a data slot found the read bank empty

A write clears the sticky bits (8 to 13) that are written as 1 and ignores every other bit. A STATUS
write is never refused while the core is ready. If a sticky bit's event occurs in the core cycle in
which a write clears that bit, the bit stays set.

CM, BANKS and LAST
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - CM
     - [6:0]
     - cm
     - Cm of the current frame
   * - CM
     - [14:8]
     - cm_target
     - CM_TARGET
   * - CM
     - [22:16]
     - frame_pos
     - index in the frame (0 to P - 1) that the next accepted strobe takes, 0 when it starts a frame
   * - BANKS
     - [6:0]
     - bank0
     - superblocks held for bank 0, 0 to 64
   * - BANKS
     - [14:8]
     - bank1
     - superblocks held for bank 1, 0 to 64
   * - LAST
     - [17:0]
     - seq
     - sequence number of the last superblock sent
   * - LAST
     - [21:20]
     - mode
     - mode tag of the last superblock sent

A bank's count may include superblocks still waiting in the write buffer. It is 0 for both banks
when the port has drained.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - counter
     - counts
   * - SENT
     - data answers with a superblock
   * - STUFFED
     - stuff answers, from stuff slots and from empty data slots
   * - EMPTY_SLOTS
     - data slots answered as stuff
   * - DROPS
     - FIFO entries (two blocks each) dropped because the FIFO was full
   * - ERRORS
     - blocks replaced by the error block. Those of an unpaired entry that a lane reset discards, or
       that still waits for its partner, may or may not be counted

Counters are 32 bits wide and wrap. A read returns the count and clears the counter, and events in
the read's own core cycle are counted after the clear, so the counter then holds them. No event is
lost, and the sum of all reads plus the final value equals the number of events.

Resets
------

Each reset is synchronised into every domain that it reaches. It takes effect two to three cycles of
the receiving clock after the pin changes, for assertion and release alike. Storage that a valid bit
qualifies (FIFO entries, datapath registers, SRAM contents) is not reset, and ``tx_dataP`` is not
reset.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - reset alone
     - resets
     - keeps
   * - ``core_rst_n``
     - every core register, Cm, accumulators, banks (stored superblocks are lost), transcoders,
       FIFO read sides, both halves of the register handshake and, through the lane handshake,
       every FIFO write side
     - SCRATCH and the AHB slave
   * - ``rx_rst_nL``
     - lane L capture and FIFO (its entries are discarded) and port L's unpaired FIFO entry
     - superblocks already built, which are sent normally, the sequence count, every register and
       the other lanes and ports
   * - ``hresetn``
     - the AHB slave, SCRATCH and both halves of the register handshake
     - all configuration, status, counters and traffic

No port accepts a transfer while the logic behind it is in reset:

- While ``core_rst_n`` is in effect ``tx_validP`` and ``tx_stuffP`` are 0, ``tx_dataP`` is not
  defined, strobes are ignored and every core register access ends with ERROR.
- A strobe in the first four core cycles after the core reset has been released internally is
  ignored, without an answer and without ``STATUS.strobe_error``. A strobe sampled ten or more
  rising edges of ``core_clk`` after the first edge that samples ``core_rst_n`` high is answered.
  With ``test_mode`` high, strobes sampled at R to R + 3 are ignored and one sampled at R + 4 or
  later is answered, R being the first ``core_clk`` edge that samples ``core_rst_n`` high.
- After a core reset Cm is 0, so the first answers are stuff. ``tx_dataP`` is defined from the first
  answer on.
- A lane discards every block while it is in reset. Its FIFO read side stays in reset until the
  write side has cleared its pointer in answer to a request of this reset, which needs ``rx_fclkL``
  to run, so a lane whose forwarded clock stopped before the core reset stays empty after it until
  the clock runs again (``STATUS.lane_ready`` = 0 meanwhile). If the clock stops during the core
  reset, the FIFO is empty afterwards and ``lane_ready`` may read 1, or 0 until the clock runs.

Leaving reset
~~~~~~~~~~~~~

After a lane reset, or a core reset, the lane accepts blocks again once both FIFO sides agree that
they are out of reset. There is a cycle C such that every block presented before C is discarded and
every block presented from C on is accepted (FIFO permitting). With each reset held for four cycles,
C is at most 16 ``rx_fclkL`` cycles after the later of the lane's ``rx_rst_nL`` and ``core_rst_n``
rising at the pin. The first accepted entry becomes the first half of the next superblock.

After ``hresetn`` rises, the slave captures a transfer in its very first ``hclk`` cycle. Its reset
still lasts two to three ``hclk`` cycles after the pin, and a transfer captured in that time is held
with ``hreadyout`` = 0 and executed once the slave has left reset. A transfer that was under way
when ``hresetn`` fell gets no response. The master must drive ``htrans`` = IDLE while ``hresetn`` is
low, as AHB requires.

After ``core_rst_n`` rises, core register accesses end with ERROR until ``BUS_STATUS.core_ready``
reads 1. It rises as the bus half's reset synchroniser releases, two to three ``hclk`` cycles after
the pin. The host polls BUS_STATUS.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a command while the port is busy
     - refused: ERROR, ``STATUS.cmd_refused`` set, nothing else changes
   * - a command executed in the cycle in which a change ends
     - refused, because busy is still 1 in that cycle. ``STATUS.change_done`` is set as well. A
       command executed in a later cycle is accepted. At the bus the two cases are told apart by the
       response (ERROR or OKAY)
   * - a FRAME write while the port is busy
     - refused: ERROR, no effect
   * - two bus accesses to one register
     - executed in bus order, each complete before the next starts. A read after an accepted write
       returns the written value (after a refused write, the previous value)
   * - a counter read in the cycle of an event
     - the read returns the count without that event, and the counter holds 1 (2 for ERRORS, which
       can count both blocks of an entry in one cycle) after the read
   * - a STATUS write clearing a sticky bit in the cycle of its event
     - the bit stays set
   * - ``hresetn`` during a bus register access
     - the response is lost. SCRATCH is reset in any case
   * - ``hresetn`` during a core register access
     - the response is lost. The access was executed exactly once if its request reached the core
       before ``hresetn`` did, and not at all otherwise. It is never executed after the reset
   * - ``core_rst_n`` during a core register access
     - the access ends with ERROR, unless the core had already executed it and its OKAY response
       completes first. Either way the core registers then hold their reset values
   * - ``core_rst_n`` during a bus register access
     - completes normally
   * - ``rx_rst_nL`` during traffic
     - lane L's FIFO entries, its unpaired entry and the blocks presented before cycle C (above) are
       discarded. Built superblocks, the other lanes and every register are unaffected
   * - first access after ``hresetn``
     - captured and executed normally, with wait states until the slave is out of reset
   * - first access after ``core_rst_n``
     - bus registers answer normally, core registers ERROR until ``BUS_STATUS.core_ready`` = 1
   * - a strobe in the cycle after an accepted strobe
     - ignored: no answer, frame position and accumulator unchanged, ``STATUS.strobe_error`` set. The
       spacing is counted from the last accepted strobe, so in a run of strobes in consecutive cycles
       every second one is accepted
   * - a FIFO that is full when an entry arrives
     - the entry (two blocks) is dropped, DROPS adds one and ``STATUS.fifo_overflow`` is set. Every
       other entry is delivered once and in order, and the transcoder pairs the entries that were
       kept. Blocks discarded while the lane is in reset are not counted as drops. Every entry
       dropped before ``rx_rst_nL`` falls is counted, and one dropped at the edges after the fall,
       before the reset takes effect, may or may not be
   * - a data slot that finds no stored superblock in the read bank
     - answered as stuff (``tx_stuffP`` = 1, ``tx_dataP`` = 0). EMPTY_SLOTS and STUFFED add one,
       ``STATUS.empty_slot`` is set and the accumulator moves as for a data slot
   * - a bank that is full (64)
     - the transcoder waits, its FIFO fills and further entries are dropped as above
   * - a strobe during core reset or in the first four cycles after it
     - ignored without any status

Full is judged against the read pointer as seen through the synchroniser, which lags, so the exact
entry at which a full FIFO starts dropping is not defined. A testbench checks that each entry is
either delivered once in order or dropped, and that DROPS equals the number dropped.

What a testbench can check
--------------------------

- Every answer lies exactly four cycles after its accepted strobe, and the data or stuff decision of
  each slot follows the accumulator rule above.
- The data answers of a port carry the superblocks of its accepted entries, each once and in order,
  across rate changes and lane resets. Only a core reset removes superblocks.
- The counters, read until idle, match the answers, replaced blocks and drops.
- No answer appears without an accepted strobe, and the other ports are unchanged by one port's
  change or lane reset.

A superblock is stored at most 10 core cycles after the ``rx_fclkL`` edge that samples its second
entry, if ``rx_fclkL`` runs on for one more cycle, while its bank has room.
