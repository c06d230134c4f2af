Specification
=============

The rate transcoder sits in a strip between the client PCS (north) and the line framer (south) of a
multirate OTN transponder. It takes four client lanes of descrambled 64b/66b blocks, two blocks per
forwarded-clock cycle, packs each lane's blocks into 257-bit superblocks (256b/257b with the first
control block's type compressed) and answers the framer's slot strobes under GMP control. Each port
runs at 10G, 25G or 100G and changes rate without losing a block, while the other three ports see
nothing of it. It is one flat ASAP7 block with a 1.0625 GHz core clock, four forwarded receive
clocks at 781.25 MHz and a 400 MHz AHB-Lite fabric clock.

The ports, registers and every outcome that verification checks are given in *Interface*. This
document gives the design behind them and derives its sizes and margins. Figures marked (estimate)
rest on the plan or on the macros' typical-only timing view and are replaced by run results as they
come in.

Data flow
---------

Lane L feeds port L. Per lane, in the order of the data flow:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - unit
     - clock
     - function
   * - capture
     - ``rx_fclkL``
     - registers the 132 data bits and valid in a compact bank next to the lane's clock pin
   * - receive FIFO
     - ``rx_fclkL`` / ``core_clk``
     - FIFO_DEPTH entries of 132 bits in flops, one clock gate per entry, Gray pointers through
       two-flop synchronisers, full check with drop and count on the write side
   * - transcoder
     - ``core_clk``
     - reads one entry per cycle, pairs two entries (four blocks), replaces bad blocks, builds the
       superblock and its side word in two or three stages, at most one superblock every two cycles
   * - staging write
     - ``core_clk``
     - one-entry write buffer at the north mouth of the port's channel, writes the superblock into
       the write bank
   * - GMP mapper
     - ``core_clk``
     - decides each accepted strobe as data or stuff in one cycle and issues the bank read
   * - staging read
     - ``core_clk``
     - reads the selected bank, muxes bank 0 against bank 1 at the south mouth and registers
       ``tx_dataP``, ``tx_stuffP`` and ``tx_validP`` at the south edge
   * - switch sequencer
     - ``core_clk``
     - runs a rate change: inverts the write bank, ramps Cm and hands the read side to the new bank
       once the old one has drained

Shared by all ports are the AHB-Lite slave, the two halves of the register handshake, the register
file with the per-port counters, the reset synchronisers and the clock gates.

The RTL is split into these modules, one per file: ``rate_transcoder`` (top), ``rx_lane``,
``rx_capture``, ``rx_fifo``, ``port_path``, ``sb_transcoder``, ``staging``, ``gmp_mapper``,
``switch_sequencer``, ``port_counters``, ``ahb_slave``, ``reg_bridge_bus``, ``reg_bridge_core``,
``reg_file``, ``sync_cell``, ``reset_sync``, ``clock_gate``, ``staging_ram_payload`` and
``staging_ram_side``.

Receive FIFO
~~~~~~~~~~~~

The capture bank registers ``rx_dataL`` and ``rx_validL`` (133 flops). Only the valid flop has a
reset. When the captured valid is 1 and the write side is not held, the entry is written at the
write pointer and the pointer advances, unless the FIFO is full by the synchronised read pointer.
A full FIFO drops the entry, keeps its pointer and advances a 16-bit Gray drop count. The core
synchronises the drop count bit by bit, converts it to binary and adds its changes to the port's
DROPS counter. Blocks discarded while the lane is held are not drops. The drop count returns to 0
only while the write side sees the core's clear request, and the core counts every other change
(Resets, Drop count).

The pointers step through indices 0 to 2 * FIFO_DEPTH - 1 and are encoded as
Gray(i + 2^(k-1) - FIFO_DEPTH) with k = clog2(2 * FIFO_DEPTH). This is a window of the k-bit
reflected Gray code that is symmetric about its middle, so every step, the wrap included, changes
exactly one bit for every depth from 6 to 10. The read side is empty when its pointer equals the
synchronised write pointer, and it reads the entry through a FIFO_DEPTH:1 mux.

Smallest FIFO depth
^^^^^^^^^^^^^^^^^^^

At 100G the PCS writes an entry in every ``rx_fclkL`` cycle (1.28 ns) and the reader takes one per
core cycle, so a slot is free again only after the pointer round trip. We take every crossing at its
set_max_delay bound of 0.941 ns and let each synchroniser's first flop capture at the first edge
after the data arrive. From the write edge of entry i at t = 0:

.. list-table::
   :header-rows: 1

   * - step
     - at most (ns)
   * - write pointer reaches the core synchroniser
     - 0.941
   * - first core flop captures
     - 1.882
   * - second core flop, entry visible to the reader
     - 2.823
   * - reader takes the entry, read pointer advances
     - 3.764
   * - read pointer reaches the receive synchroniser
     - 4.705
   * - first receive flop captures (fourth ``rx_fclkL`` edge)
     - 5.12
   * - second receive flop
     - 6.40
   * - write edge that sees the slot free (sixth edge)
     - 7.68

The write side therefore sees each entry occupied for at most six write edges, and the entries
written at the five edges before a write are the most it can count. A write finds the FIFO full only
if it counts FIFO_DEPTH entries, so the smallest depth that never drops at 100G with a reader that
takes every entry in the cycle after it sees it is **6**. The reader meets that condition because
the write buffer never refuses a superblock while the bank has room (see staging). FIFO_DEPTH is
never set below 6.

The block is built with FIFO_DEPTH = 10, the top of the accepted range, which leaves four entries of
margin for cycles in which the reader cannot take an entry. The plan had 8. The first synthesis gave
44,666 cells at depth 8 and 47,133 at depth 10, against the planned 48,000, and depth 10 is the
nearest. One step of FIFO_DEPTH (one entry in each of the four lanes) costs about 1,230 cells.
Release 2.0 removed the write buffer's second entry, which never loaded (see Staging and memories),
and the block now synthesizes to 43,417 cells (Sizes). FIFO_DEPTH stays at 10, the top of its
accepted range, so the planned size is corrected to that count rather than made up with entries.

Transcoder
~~~~~~~~~~

The transcoder reads one entry per cycle while it has room and pairs consecutive entries. It checks
the four sync headers and control types, substitutes the error block for any bad block, forms the
superblock and the side word ``{seq[17:0], mode[1:0], sb[0]}``. seq counts the superblocks built
since the last core reset. mode is the port's MODE in the cycle in which the superblock leaves the
transcoder. The output has valid and ready (``sb_ready`` from staging). A stall holds the pipeline
and stops FIFO reads, and the lane's read-side reset discards an unpaired entry.

The superblock's bits follow the 256B/257B transcoder of IEEE 802.3, 91.5.2.5. With a control block
among the four, ``sb[4:1]`` holds the data flags and ``sb[256:5]`` the four payloads in order
without bits [7:4] of the first control block's type. Below that nibble each bit keeps its place,
and above it each bit moves down four, so every output bit is a 2:1 mux whose select comes from the
first control block's position. An all-data superblock takes the moved form.

Storage latency
^^^^^^^^^^^^^^^

The interface bounds the time from the receive pins to a stored superblock (written to the SRAM, so
that a data slot can find it). We count from the ``rx_fclkL`` edge E that samples the superblock's
second entry, with the crossing at its 0.941 ns bound and each synchroniser's first flop capturing
at the first core edge after the pointer arrives, as for the smallest FIFO depth above. The bank
must have room, so that the transcoder and the write buffer never wait.

.. list-table::
   :header-rows: 1

   * - step
     - at most (ns after E)
   * - entry written, write pointer advances (next ``rx_fclkL`` edge)
     - 1.280
   * - pointer through both core flops, entry visible to the reader
     - 4.103
   * - entry taken into the transcoder's first stage
     - 5.044
   * - pair stage loaded, superblock offered
     - 5.985
   * - superblock taken into the write buffer's head
     - 6.926
   * - head written to the SRAM, or one cycle later when a read of that bank holds it
     - 8.808

8.808 ns is under 10 core cycles (9.41 ns), so the interface states 10.

Staging and memories
~~~~~~~~~~~~~~~~~~~~

Each port has two banks. A bank is a ``fakeram7_64x256`` for ``sb[256:1]`` and a ``fakeram7_64x21``
for the side word, behind the wrappers ``staging_ram_payload`` and ``staging_ram_side``. A bank is a
circular buffer with a 6-bit write address, a 6-bit read address and an occupancy of 0 to 64. The
macros are single-port, so a bank does one read or one write per cycle, and reads have priority
because their latency is fixed.

The write buffer is one entry, the head ``{sb, side, bank}``, loaded straight from the
transcoder's output whenever a superblock is taken. A superblock is taken when the target bank's
occupancy, counting the head when it is for that bank, is below 64 (``sb_ready =
!fill[wbank][6]``). The head is written in any cycle in which its bank is not read, and its
registers are clock gated by the load.

One entry never loses a superblock under two conditions, both kept by the port's own registers. A
change to either of them must revisit the write buffer.

- Strobe guard. Bank reads are never in adjacent cycles. A read follows the decision of an accepted
  strobe by one cycle, and the mapper accepts no strobe in the cycle after an accepted one, whatever
  the framer drives.
- Transcoder gap. Superblocks are never offered in adjacent cycles. The transcoder's output becomes
  valid in the cycle after the second entry of a pair is loaded, which empties the pair stage, and
  the pair stage takes a new first entry only while the output is empty or being taken. A valid
  output and a half-built pair never exist together, so the output is empty in the cycle after a
  superblock is taken. This holds after a full-bank stall and after a change of write bank as well.

A superblock taken in cycle t therefore finds the head empty or being written. A head loaded in
t - 1 would need superblocks in t - 1 and t. A head loaded earlier and still valid in t was blocked
by a read in t - 1, so no read falls in t and the head is written then. An assertion in
``staging``, read by simulation only, fails when a superblock is taken while a read holds the head.

Up to release 1.2 the buffer had a second entry behind the head, for a superblock taken while a read
blocked the head. By the argument above it never loaded, and the coverage check of the first whole
sign-off run listed its load and registers as the only RTL lines that no bench run reached. Release
2.0 removes it after RTL freeze for that reason, 278 flops, a clock gate and a 278-bit input mux per
port. The new RTL is release 1.2's with the entry's valid flag replaced by its proven value 0, so
every port behaves as before in every cycle. No term was added to ``sb_ready``, because in legal
traffic it would never act and no test could catch a fault in it. A comparison of both RTL versions
under every bench run (``make compare-rtl``) shows every port and every taken superblock equal in
every core cycle (runs/35_one_entry_buffer.rst).

The kit provides only a stub for the 64x256 and a model that ORs writes for the 64x21, so the
project carries behavioural models of both (write on a clock edge with ``ce`` and ``we``, read into a
register that holds otherwise). The macros have a typical timing view only. The constraints derate
their arcs and their setup and hold checks by 10%, and every timing figure that rests on them is an
estimate.

Strobe spacing rule
^^^^^^^^^^^^^^^^^^^

The framer strobes a port at most once every two core cycles. The mapper enforces the rule itself: a
strobe in the cycle after an accepted strobe is ignored, gets no answer and sets
``STATUS.strobe_error``. The testbench asserts the rule. It follows from the banks:

- A port reads one bank per accepted strobe, so a bank is read at most once in any two consecutive
  cycles, and the head of the write buffer waits at most one cycle.
- The transcoder offers at most one superblock every two cycles, so the waiting head has been
  written before the next superblock arrives. The one-entry write buffer depends on both spacings
  (see Staging and memories).
- If strobes in consecutive cycles were accepted, a container near Cm = P would read a bank in up to
  P adjacent cycles and starve the writes (24 adjacent reads at Cm / P = 24 / 25).

One superblock every two cycles is also the port's capacity, above the 100G need of one every 2.72.

Longest frame
^^^^^^^^^^^^^

Cm is fixed for a frame, so a bank must absorb one frame of arrivals that the frame's slots do not
yet cover. A frame of P strobes at one every two cycles lasts 2P cycles, and one more strobe period
passes between the last decision of a frame and the first of the next, so the window is 2(P + 1)
cycles. A 100G client with a +100 ppm offset delivers a superblock every 2.72 / 1.0001 = 2.7197 core
cycles. The bank must hold the window's arrivals rounded up, the write buffer's entry and one
superblock completed in the window's last cycle:

   ceil(2(P + 1) / 2.7197) + 1 + 1 <= 64

.. list-table::
   :header-rows: 1

   * - P
     - 2(P + 1) / 2.7197
     - entries needed
   * - 81
     - 60.30
     - 63

P is at most 81, which leaves one superblock of margin. The FRAME register refuses a larger value,
and its reset value is 81. Up to release 1.2 the bound counted both buffer entries (64 entries at
P = 81), so P = 81 stays the limit and the register does not change.

GMP mapper
~~~~~~~~~~

At the first strobe of a frame the mapper clears the accumulator and applies the FRAME register's P
and ramp. Cm steps toward CM_TARGET by at most the ramp. Every accepted strobe then adds Cm to the
accumulator, and the slot carries data when the sum reaches P, which is then subtracted. The loop
(add, compare, subtract, bank select) closes in one cycle because the framer may strobe every second
cycle and each decision needs the previous accumulator. We compute acc + Cm and acc + Cm - P in
parallel and select on the sign of the second.

To keep the frame boundary out of that loop, the mapper registers the next frame's Cm, P and first
decision in every cycle, from the current Cm, CM_TARGET and FRAME fields. The boundary then costs a
single mux. Two boundaries are at least two cycles apart, so the prepared Cm is never stale. The
price is one cycle of delay. A boundary decided in cycle d uses the register values of cycle d - 1
(the cycle in which its strobe is on the pin), so a new P, RAMP or CM_TARGET applies from the first
boundary decided at least two cycles after the register takes it. A boundary decided in the cycle
right after the change still uses the old values.

Cm rule
^^^^^^^

Cm is the ramped value itself. It changes only at frame boundaries and by at most the ramp, whatever
the client does, which is the hitless resize of the container. It is bounded by P, because a command
is accepted only with a target of 1 to FRAME.p and FRAME.p cannot fall below CM_TARGET. The mapper
does not look at the bank contents when it decides a slot. A data slot whose read bank holds no
stored superblock is answered as stuff and counted in EMPTY_SLOTS. This is the normal justification
when the container runs faster than the client, and the 100 ppm client offset is absorbed the same
way.

The host sizes the container from the strobe interval s: the client needs Cm / P >= s / c, with c
the core cycles per superblock of the mode (27.2, 10.88 or 2.72). At s = 2 and P = 81 the smallest
targets are 6 (10G), 15 (25G) and 60 (100G).

Strobe to answer
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - edge after the strobe cycle n
     - action
   * - end of n
     - strobe registered, spacing checked
   * - end of n + 1
     - slot decision, bank and read address registered, SRAM enable driven
   * - end of n + 2
     - SRAM read (address latched in the macro)
   * - end of n + 3
     - bank mux into the output register
   * - cycle n + 4
     - ``tx_validP`` high for one cycle

The path is four cycles against the framer's limit of six. The SRAM read and the bank mux are on a
fixed path, so the output registers sit at the south mouth of their channel and the mux right above
them.

A small counter in the mapper starts at 0 when the core reset ends, and strobes are ignored until it
reaches 4, so the first four core cycles after the core reset take no strobe. Such a strobe gets no
answer and does not count as a spacing violation.

Rate change
~~~~~~~~~~~

A command carries the new mode and target. The register file checks it in the core cycle in which
it executes the access and accepts it when the port is not busy, the mode is not 3 and the target is
1 to FRAME.p. A target of 0 is refused, because the old bank could never drain and the change would
not end. ``cmd_go`` is registered, so an accepted command acts one cycle after its check, in cycle t.
busy cannot rise in between, because only ``cmd_go`` raises it. In cycle t the sequencer inverts
wbank, sets MODE and CM_TARGET and raises busy, so every superblock that leaves the transcoder after
t goes to the new bank with the new tag. At each frame boundary decided from t + 2 on, Cm steps
toward CM_TARGET. The mapper stays on the old bank while the old bank holds a stored superblock or
the write buffer holds one for it, then rbank follows wbank, and a slot decided in that cycle may
read the new bank at once. The change ends in the first cycle in which Cm equals
CM_TARGET and rbank equals wbank. busy falls at the end of that cycle, so a command checked in
that cycle is still refused.

The container must never fall below the client, so the host orders a change:

- Increase (for example 25G to 100G): the command comes first. Cm ramps up while the client still
  runs at the old rate, the old bank drains, and the host switches the PCS once ``STATUS.at_target``
  reads 1. Superblocks between the command and the PCS switch carry the new tag at the old rate.
- Decrease (for example 100G to 10G): the PCS is switched first. The container still exceeds the
  client, so the old bank drains and some data slots go empty. The command follows, and Cm ramps
  down while the new bank fills at the new rate.

The block does not check this order. A wrong increase overfills the new bank (the write side stalls
and the FIFO drops), and a wrong decrease only adds empty slots.

Register access
~~~~~~~~~~~~~~~

The AHB slave decodes the address phase and answers the bus registers (ID, SCRATCH, BUS_STATUS)
itself with zero wait states. A core register access crosses a four-phase level handshake. The bus
half raises ``req`` with ``{write, addr, wdata}`` held. The core half executes once when it sees
``req`` and its ``ack`` is low, raises ``ack`` with read data and error held, and drops ``ack`` when
``req`` falls. A following core access waits until the bus sees ``ack`` low again. A round trip is
about 8 to 12 ``hclk`` cycles (estimate).

Each half is reset by either reset through its own synchroniser and stays idle until it sees the
other half's level at 0. No reset starts an execution, and an access answered with ERROR is never
executed later.

The address phase capture flops (valid, write, address, size check) have no reset. They load in
every cycle with ``hready`` high, and also in the first cycle of the slave's synchronised reset
whatever ``hready`` is. That extra load takes the IDLE that the master drives in reset and so
flushes a transfer from before the reset. A transfer captured later, while the synchronised reset
is still asserted, is held with ``hreadyout`` low and executed once the slave has left reset, so the
first transfer after ``hresetn`` is not missed.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
     - uncertainty setup / hold
     - registers
   * - ``core_clk``
     - chip PLL
     - 0.941 ns
     - 10 ns
     - 30 / 8 ps
     - 6,990 and 16 macros
   * - ``rx_fclk0`` to ``rx_fclk3``
     - PCS, forwarded with the lane's data
     - 1.28 ns
     - 10 ns
     - 40 / 8 ps
     - 1,497 each
   * - ``hclk``
     - fabric
     - 2.5 ns
     - 10 ns
     - 75 / 8 ps
     - 115

The core period is 0.941 ns, 0.2 ps shorter than 1 / 1.0625 GHz (0.9412 ns), so that the constraint
is met at or above the nominal frequency. The receive clocks are asynchronous to the core and to each
other (client clocks, +/-100 ppm), and ``hclk`` is asynchronous to all. No clock group and no blanket
false path is used. Every crossing and every reset input is bounded by set_max_delay of 0.941 ns with
its hold check removed, each with a written reason in the constraints.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - write pointer to core, read pointer back
     - Gray pointers, one bit change per step, ``sync_cell`` per bit
   * - FIFO entries to core
     - read through the mux, qualified by the synchronised write pointer
   * - drop count to core
     - 16-bit Gray count, ``sync_cell`` per bit
   * - register access, ``hclk`` to core and back
     - ``req`` and ``ack`` levels through ``sync_cell``, address and data held while ``req`` is high
   * - lane handshake, core to ``rx_fclkL`` and back
     - ``clear_request`` and ``write_cleared`` levels through ``sync_cell``, four-phase
   * - resets into each domain
     - ``reset_sync`` (``sync_cell`` with a test-mode bypass)

Resets
------

Every reset is synchronised into each domain that uses it by a plain two-flop ``sync_cell``, for
assertion as well as release. It takes effect two to three receiving cycles after the pin. No flop
has an asynchronous reset, because the ASAP7 scan flops have no reset pin, and an asynchronous
assertion into synchronous-reset logic of a running domain would hit flops at arbitrary phases.
Functional flops use a synchronous, active-high ``reset`` produced in the top. Storage that a valid
bit qualifies (FIFO entries, datapath registers, SRAM contents) has no reset. A reset is held for at
least four cycles of every clock it reaches, with those clocks running.

In test mode each ``reset_sync`` passes the raw pin instead of its synchroniser output, because scan
needs every reset under direct control of its pin. There are twelve: ``core_rst_n`` and ``hresetn``
each in ``core_clk`` and ``hclk``, and each ``rx_rst_nL`` in ``rx_fclkL`` and ``core_clk``. A reset
pin then acts at the first rising edge that samples it, for assertion and release alike. Only the
reset synchronisers are bypassed. The pointer, handshake and drop count synchronisers stay in their
paths, so traffic and register accesses work in test mode as in functional mode, and a lane still
leaves reset only through its handshake (see Lane reset in test mode). The bench run test_mode
checks both.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - scope
   * - ``core_rst_n``
     - the whole core domain: configuration, sequencers, mappers, staging pointers, counters,
       transcoders, FIFO read sides and the core half of the register handshake. Every lane's write
       side is cleared through the lane handshake. The bus half of the register handshake too,
       through its synchroniser in ``hclk``
   * - ``rx_rst_nL``
     - lane L's capture and FIFO write side in ``rx_fclkL``, and through its synchroniser in the core
       the lane's FIFO read side and port L's unpaired transcoder entry. Built superblocks stay
   * - ``hresetn``
     - the AHB slave, the bus half of the handshake and, through its synchroniser in the core, the
       core half. No configuration

A two-sided unit leaves reset only when both sides agree. For a lane this is a four-phase handshake
between a request level in the core (``clear_request``) and a report level in the lane clock
(``write_cleared``), each crossing through ``sync_cell``. A third level, the write side's beat
(``write_beat``), toggles in every ``rx_fclkL`` cycle in which the write side sees the request and
crosses the same way. The core takes the write side as live while the beat has changed within its
last four samples. The beat's value changes at least every 1.28 ns, so four samples 0.94 ns apart
always see a change while the write side runs and sees the request.

- The read side is held (``read_hold`` = 1) from the first cycle of a core reset or of ``rx_rst_nL``
  synchronised into the core.
- While either reset is in effect, the request is high while the write side is live, and is
  otherwise the inverse of the report as seen in the core. Once the resets are over and the read
  side is still held, the request rises while the report is low.
- While the write side sees the request, it holds its pointer at the first code and discards every
  block. The report is registered from the request and the pointer register, so it rises one cycle
  after the pointer has reached the first code (or at once if the pointer was there already), and
  the core never sees the pointer later than the report.
- The read side leaves reset, and the request falls, once the request is high, the report has been
  seen high for four core cycles in which the write side was live, the write side is still live and
  neither reset is in effect. A request that rose while the report was seen high must also have
  been high for ten cycles.
- The write side resumes when it sees the request fall, and drops the report.

A report that stays high while the write side is live is made again in every ``rx_fclkL`` cycle from
the request that the write side sees, so it answers the request held in this reset. A report left
high by a stopped clock, by power-up or by an earlier round comes without a beat. It takes the
request down, and the request rises again only after the report has been seen low, so the read side
never leaves reset on it. A lane whose forwarded clock stopped before a core reset stays empty
until its clock runs again, instead of presenting stale entries. The report is forced to 0 under
the lane's own reset (``rx_rst_nL`` synchronised in ``rx_fclkL``), which also holds the write side
and stops the beat. With the clocks running, a core reset of any length keeps the request high
once the write side has answered it, so no round repeats. ``STATUS.lane_ready`` is the inverse of
``read_hold``.

The four cycles guard against the ``rx_fclkL`` synchronisers. Until the forwarded clock first runs
they hold their power-up values, and when it starts they can show the write side, for up to two of
its cycles, a request that the core never raised. The write side may answer that with a report of
at most two cycles, three core samples. The core may have raised its request on the report's fall
just before, and without the guard it would leave reset on the pulse while the write side then
clears its pointer behind the read side. A report held for four core cycles answers a request that
the write side has seen through both of its flops. Counting only while the write side is live keeps
a frozen power-up report out of the count when a clock starts as a core reset ends, because the
report falls at the same edges at which the first beats come.

The ten cycles cover a request that rises again after a short fall, which happens when a core reset
starts just after a lane has left reset and the write side is still live. The write side may or may
not see the fall. If it sees it and takes an entry, it drops its report for two or more of its
cycles, and if it takes none, the FIFO is unchanged. That fall reaches the core at most
0.941 + 2 x 1.28 + 0.941 + 2 x 0.941 = 6.32 ns, under seven core cycles, after the request rose
again, with the crossings at their 0.941 ns bound. Ten cycles leave one more for a synchroniser
that resolves late and two of margin, and until then the report of the last round cannot release
the read side.

Drop count
~~~~~~~~~~

The drop count steps by one for each dropped entry, so the core adds every change of it except the
restart to 0. The write side restarts the count two of its cycles after the report has risen, while
it still sees the request: the request cannot fall at the write side before the third ``rx_fclkL``
edge after the report. The core stops counting (``drop_counting`` = 0) in the cycle after it sees
the report with its request high, and after a core reset. It resumes seven cycles after the read
side has left reset. With the crossings at their 0.941 ns bound and each first synchroniser flop
capturing at the first edge after the data arrive:

- The last drop before the write side is held comes two ``rx_fclkL`` edges before the report
  (2.56 ns), so it reaches the core at least 1.62 ns, more than one core cycle, ahead of the
  report and is counted. Under a lane reset, where the lane's own reset holds the write side, the
  report comes only after the reset has ended, four or more cycles later.
- Every bit of the restart arrives at least 2.56 - 0.941 = 1.62 ns after the report, so the core
  has stopped counting at least one cycle before it.
- The restart has crossed at most 0.7 ns after the read side leaves reset, because the release
  waits four cycles of the report, and counting resumes only on values sampled five or more cycles
  later. No new drop can come sooner, because the FIFO was cleared and
  needs FIFO_DEPTH entries before the next one.

A lane reset therefore loses no drop made before it acts at the write side, and counts none of the
blocks discarded while it holds that side. After a core reset nothing is counted until the lane's
first round has ended, which also keeps the count's power-up value out of DROPS. The port counters
add the change of the registered count in each cycle in which ``drop_counting`` is 1, registered
with the same lag as the count.

Lane reset in test mode
~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` high, ``rx_rst_nL`` acts on lane L directly in both of its domains. At the first
``rx_fclkL`` edge that samples the pin low, the capture bank clears its valid flop, the write side
holds its pointer at the first code and the report falls, so the block sampled at that edge and
every later one until the release is discarded. The read side is held from the first core edge
that samples the pin low.

The release still runs through the handshake, which fixes the first accepted entry. Let r0 be the
first ``rx_fclkL`` edge that samples the pin high, rk the k-th edge after it, and d the time from
r0 to the next rising ``core_clk`` edge (0 < d <= 0.941 ns):

- the report rises at r0,
- the core captures it at the first core edge after r0 and its synchroniser passes it on at the
  next. The report must then be seen for four cycles, so at the sixth core edge (r0 + d + 4.705 ns)
  the read side leaves reset and the request falls,
- the write side captures the falling request at the next ``rx_fclkL`` edge, which is r4 when
  d < 4 x 1.28 - 5 x 0.941 = 0.415 ns and r5 otherwise, and sees it one edge later,
- it writes from the edge after that, and what it writes there was sampled by the capture bank one
  edge earlier, so blocks are accepted from the ones sampled at r5 (d < 0.415 ns) or at r6
  (d >= 0.415 ns) on.

In functional mode the lane's synchroniser in ``rx_fclkL`` holds the report back by two edges, so
the same steps, with d taken from r2, give r7 or r8. The beat starts at the report's edge, and the
request rose on a low report, so neither the live condition nor the ten cycles delay the release.
With each crossing at its 0.941 ns bound, the report is through both core flops 2.82 ns after it
rises and the falling request reaches the write side 3.50 ns after the release, so the first
accepted entry is sampled at most 2.56 + 2.82 + 3.76 + 3.50 = 12.65 ns after r0, r9 at the latest.
Both lie within the 16 ``rx_fclkL`` cycles that the interface allows. In the bench runs test_mode
and resets, lane 0 is reset at six values of d spread over the core period, and the first accepted
entry after each reset is checked against this rule. The test_mode run also checks one reset on
each lane.

Leaving a core reset
~~~~~~~~~~~~~~~~~~~~

With the clocks running, a core reset from normal operation finds the request low, the report low
and no beat, so the request rises one cycle after the reset synchroniser asserts, at a core edge
e1. Let T be the time at which ``core_rst_n`` rises at the pin. The synchroniser asserts at most
2.82 ns after the pin falls, and a reset is held for at least four cycles, so e1 <= T. With each
crossing at its 0.941 ns bound and each first synchroniser flop capturing at the first edge after
the level arrives:

.. list-table::
   :header-rows: 1

   * - step
     - at most (ns after e1)
   * - request seen by the write side (crossing and two ``rx_fclkL`` flops)
     - 3.50
   * - pointer at the first code, beat toggles
     - 4.78
   * - report rises
     - 6.06
   * - report through both core flops, the beat one sample or more before it
     - 8.88
   * - report seen for four live cycles, read side leaves reset, request falls
     - 12.65
   * - falling request seen by the write side, which samples the first accepted entry at that edge
     - 16.15

If the reset lasts longer than this round, the request stays high while the write side is live, and
the read side leaves reset in the cycle after the synchroniser releases, at most T + 3.76 ns, so
the first accepted entry is sampled at most T + 7.26 ns. In either case C is at most T + 16.15 ns,
12.6 ``rx_fclkL`` cycles, within the 16 that the interface allows. A core reset that starts just
after the lane has left reset finds the request low with the write side still live, and raises
the request again at e1. If the write side never sees the fall, the request age releases the read
side at e1 + 9.41 ns, and if it does, its report falls and rises again through the steps above, so
the same bound holds. The bench run resets ends by sweeping the reset's width over a handshake
round (19.0 to 23.0 ns in 100 ps steps) on all four lanes at 100G, and by resetting the core just
after a lane reset at 71 offsets spread over the lane's release.

Scan and clock gating
---------------------

Every functional flop is a mux-D scan flop. Chains stay inside one clock domain, so no lockup latch
is needed, no chain exceeds 700 flops, and no chain ends on a synchroniser's first stage. The
synchroniser flops are the only flops outside the chains. Shift runs at 100 MHz on every clock pin
with ``scan_en`` and ``test_mode`` high. The kit's scan flop (SDFHx) has only QN, so every stage
inverts the shifted data.

The top declares 23 chains (``scan_in[22:0]``, ``scan_out[22:0]``). The count is the sum over clock
domains of registers divided by 700, rounded up, taken from the first synthesis at FIFO_DEPTH = 10,
so the port list holds for every accepted depth. The chains are then cut to equal lengths within
each domain:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - chains
     - scan flops
     - flops per chain
   * - ``core_clk``
     - 5,938
     - 10
     - 5,740
     - 574
   * - ``rx_fclk0`` to ``rx_fclk3``
     - 1,499 each
     - 3 each
     - 1,485 each
     - 495
   * - ``hclk``
     - 115
     - 1
     - 109
     - 109
   * - total
     -
     - 23
     - 11,789
     -

The table gives release 2.1's netlist. The core chains are 126 flops below the limit, so about
1,260 more core flops would need a 24th pair of scan ports.

Clock gates are the ``clock_gate`` wrapper, with ``scan_en`` as its test enable. They sit on every
FIFO entry, the transcoder stages, the staging write registers and the counters, 36 in the core and
10 in each lane. The RTL instantiates ``ICGx1_ASAP7_75t_R``, and the clock tree stage swaps every
gate for ``ICGx4_ASAP7_75t_L`` and clones each core gate by region, 85 core gates in all (see
Clock trees).

Chain order
~~~~~~~~~~~

The chains are stitched by location after placement and stitched again in clock tree order once the
tree is built and balanced, before timing repair. Each domain's scan flops are taken depth first
down its tree, so that neighbours in a chain share a leaf buffer wherever possible, and the leaves
and the flops on a leaf are taken nearest first. Every port pair keeps the clock and length it had,
and the breaks between chains fall on the hops whose clock paths part earliest.

In release 1.0 the west branch held 3,511 core scan flops and the east 3,293, which no split into
chains of 680 and 681 divides, so one core chain had to cross between the branches (*Hold in both modes and chains
ordered by clock leaf*). In the routed database before the ECO stage of release 1.0 (6_final,
runs/24_release_run.rst) that is chain 1, the port
counters, which crosses from quarter 1 to quarter 2 at a single hop. Chains 4 and 9 each cross once
between the two quarters of one branch, and chains 2, 3, 4 and 9 each pass once between a north
and a south tap.

.. list-table::
   :header-rows: 1

   * - chain links
     - count
   * - between neighbouring flops
     - 12,822
   * - on one leaf buffer
     - 11,478 (core 6,180, receive 5,205, ``hclk`` 93)
   * - carrying a buffer
     - 152 buffers in all, 150 of them hold buffers

Of the block's 2,103 hold buffers, 150 serve scan inputs alone. The first tree, with the chains
still ordered by location, needed 6,739 on scan inputs (*Clock trees and timing repair*).

Floorplan
---------

The strip is about 4:1, with its long edges facing the PCS (north) and the framer (south).

Utilization is counted as standard cells with taps plus macros over the core area, after global
placement and before the clock tree, because only that definition leaves room for one row of
sixteen macros. The target is 52%.

The RTL is frozen, and the outline was set from the frozen netlist at FIFO_DEPTH = 10. The
floorplan stage counts 7,693.9 um2 of cells, with every flop outside the synchronisers counted as
its scan flop, 64.6 um2 of taps and end caps and 12,942.5 um2 of macros, 20,701.0 um2 in all. At
52% this needs 39,810 um2 of core, and at 4:1 a core of 399.05 x 99.76 um. On the site grid
(0.054 um) and the row grid (0.27 um) this becomes:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 399.06 x 99.90 um (7,390 sites by 370 rows, 39,866 um2), 51.9% by the floorplan's count
   * - die
     - 401.76 x 102.60 um, a margin of 25 sites and 5 rows (1.35 um) on every side
       (die_area_um2 = 41,220.6)
   * - utilization of the placed database, with port and repair buffers
     - 51.2% in release 2.1 (the project's clock check)

The outline is fixed in the floorplan script and checked by the floorplan check, so added buffers
and a new synthesis do not move it. Later RTL changes need a reason from a report, a review or a
failing test.

Bands
~~~~~

The floorplan fixes only the south band and the macro row. The placer fills the rest, and the
table gives where the units landed in the routed database before the ECO stage of release 1.0
(6_final, runs/24_release_run.rst). The clock tree stage of release 1.1 starts from the same
placement.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - band
     - y (um)
     - holds
   * - south
     - 1.35 to 13.39 (12 um)
     - the ``tx_dataP`` registers (982 of the 1,028), the core clock root, trunk, branch buffers and
       south taps, and a few registers of the write buffers and transcoders
   * - macro row
     - 13.39 to 60.19 (46.8 um)
     - per port four macros around one channel. A soft blockage keeps logic out of the channels,
       and the channels and the gaps between groups hold about 40% of the write buffers' registers
   * - north
     - 60.19 to 101.25 (41.1 um)
     - per lane from the pins down the capture bank and FIFO, then most of the transcoder and the
       write buffer, the mapper, the sequencer and the ``tx_validP`` and ``tx_stuffP`` registers.
       The register file and the bus-to-core bridge lie along the band's south edge (y = 65 to
       76 um), and the AHB slave sits at the west end beside its pins

Note that the placer put each port's mapper and its ``tx_validP`` and ``tx_stuffP`` registers in
the north band, about 60 um from their pins, and not at the south mouth of the channel as Strobe to
answer assumes.

Each port group stands in the middle of its quarter of the core (99.77 um), so the groups leave
6.63 um at each end of the row and gaps of 13.27 um between them.

Macro groups and orientation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``fakeram7_64x256`` has all its pins on its west edge in R0, on M4. From the south: ``rd_out``
at 0 to 12.3 um, ``wd_in`` at 19.5 to 31.8 um, and address, ``we_in``, ``ce_in`` and ``clk`` at 39
to 46.8 um, near the north edge. The ``fakeram7_64x21`` has the same order on its west edge (read
data at the bottom, write data in the middle, address, enables and clock near the top).

In each port group the two payload macros face each other across a channel of 20 um:

- bank 0's payload macro is mirrored (MY), so its pins are on its east edge,
- bank 1's payload macro is in R0, with its pins on its west edge,
- the two side macros stand on the channel's centre line, one above the other with 1 um between
  them around the middle of the row (bank 1's at y = 25.06 to 36.26 um, mirrored MY, and bank 0's
  at y = 37.30 to 48.50 um, in R0). Each faces its own bank's payload macro across a lane of
  7.2 um, so that each bank's wires stay on its own side of the channel.

Both kept orientations leave the read pins at the south end. R90 and MX are not used, because they
would move the read pins away from the south or off the channel. Every macro has a halo of 1.08 um,
and a soft placement blockage keeps logic out of the channels, while leaving room for repair
buffers. A group is 2 x 33.25 + 20 = 86.5 um wide. M5 to M7 cross the macros, whose blockage covers
M1 to M4.

Pins
~~~~

Pins are placed by script from the port list, and the pin order for each neighbour is a generated
table. The north and south pins are on M5 and the west pins on M4. Each lane's pins lie in its
quarter of the north edge, with 5% of the quarter left free at each end: ``rx_dataL[65:0]`` west to
east, then ``rx_fclkL`` and ``rx_rst_nL`` in the middle, then ``rx_dataL[131:66]`` and
``rx_validL``. Each port's pins lie in its quarter of the south edge in the same way, with
``tx_strobeP``, ``tx_validP`` and ``tx_stuffP`` between ``tx_dataP[127]`` and ``tx_dataP[128]``.
``core_rst_n`` and ``core_clk`` sit 1 um apart at the middle of the south edge, at the root of the
core tree. The west edge carries the bus with ``hclk`` and ``hresetn`` in its upper half and the
test ports in its lower half. Every signal pin has a ``BUFx2_ASAP7_75t_L`` of its own.

Clock trees
-----------

Core tree
~~~~~~~~~

The top of the core tree is built from placed buffers, so that every quarter is the same distance
from the root. The tree builder makes the levels below each tap.

- The root buffer (``BUFx16f``) stands at the ``core_clk`` pin in the middle of the south edge
  (x = 202 um).
- The trunk runs east and west along the middle of the south band (y = 7.4 um) to a branch buffer
  (``BUFx16f``) in each gap between port groups 0 and 1 and between 2 and 3 (x = 101.7 and
  301.3 um), 100 um from the root.
- Each branch net has four loads. Up each of its two channels a quarter buffer (``BUFx16f``)
  stands between the upper side macro and the top of the row (y = 54.4 um), 50 um east or west and
  47 um north of the branch buffer, so the wire from the pin to each quarter buffer is about
  200 um. At each channel's south mouth a south tap (``BUFx12f``) on the trunk line takes the
  quarter's registers in the south band.
- A quarter buffer drives the quarter's north tap (``BUFx12f``, 2 um above it), one feed buffer
  (``BUFx16f``) for every group of at most six nearby clock gates, placed at the group's centre,
  and a ``BUFx8`` beside each of the quarter's four macro clock pins.
- Every core register that no gate drives goes to a tap of its nearest channel, the south tap
  below the macro row and the north tap elsewhere. In release 2.1 the north taps of quarters 0 to
  3 take 300, 670, 490 and 78 registers directly and the south taps 281, 263, 270 and 266. The
  quarters' 8, 11, 17 and 0 core clock gates of the RTL are 19, 29, 23 and 14 gates once cloned
  (below), since a clone joins the quarter of its own nearest channel, and hang on 4, 5, 4 and 3
  feeds. With the gated registers and the macros, the quarters hold 1,350, 1,992, 1,685 and 927 clock
  pins.

The pin net, trunk, branch, quarter and tap nets carry a rule of twice the spacing on every layer
and a width of 0.160 um on M6 and M7 only. The kit allows across M6 and M7 only odd multiples of
the 32 nm minimum width (M6.W.3 and M7.W.3 of the ASAP7 design rule manual), and 0.160 um, five
times the minimum, is the first wide width of the technology LEF's width table on both layers. A
wider wire on M4 and M5 left 62 markers where the wide wires met vias and pins, because those
layers allow only rectangles. Clock nets are routed on M4 to
M7, and the grid keeps the M6 trunk track in the south band and an M7 track at every channel
centre and gap free. The router kept these nets mostly on M4 and M5, though. In the routed
database before the ECO stage (6_final of runs/25_clock_tree_fifth_attempt.rst) they have 1,256 um
of wire, of which 636 um lie on M4, 395 um on M5, 208 um on M6 and M7 and 17 um on M2 and M3. The
trunk runs on M4 (200 of its 209 um), so the wider wire covers about a sixth of the top of the
tree.

Every clock gate is an ``ICGx4_ASAP7_75t_L``. The RTL's RVT ICGx1 took about 80 ps at SS into a
gated tree's 10 fF, with a slow edge, so the gated registers arrived last and balancing pulled every
other register to them.

Below the taps, the tree builder is given every tap, every gated net and the lanes' branches, with
``BUFx4``, ``BUFx8`` and ``BUFx12f``, leaf clusters of at most 16 sinks within 20 um and its levels
balanced (1,740 buffers in release 2.1). Its own nets keep the default rule, because its rule can stop timing
repair after the tree. Afterwards each of its leaf buffers that drives registers only and stands
more than 10 um from their centre is moved there (109 in release 2.1), because the builder left
some 50 to 90 um away, with over 100 ps of slew at their clock pins. Each register that the
builder left on a net that also drives tree buffers, a level above its neighbours, then moves to
the nearest leaf buffer below that net (7 registers), because those registers set the skew
(runs/23_clock_tree_fourth_attempt.rst).

Below each core clock gate the builder put a root buffer, a middle level of two to eight buffers
and the leaf buffers: three buffer levels, over wires that spread each gate's registers across its
quarter. At SS, from the gate's clock input to a register of port 1's staging tree, that took
153.8 ps at placement, and the staging trees were the latest trees, which every other tree was
padded to (runs/25_clock_tree_fifth_attempt.rst). The tree stage therefore removes the buffers
between each core gate and its leaf buffers (100 in release 2.1), groups the leaf buffers by place
into groups of at most five, and clones the gate once for every group but the first, at the
group's centre. A clone takes the gate's clock feed, enable and test enable nets, so every register
keeps its gating. The 36 core gates become 85 (49 clones), and each drives its leaf buffers
directly, one buffer level below the gate; the counters' gates stay single and lose their root
buffer. The gate feeds are then regrouped by place as above. The receive lanes' FIFO gates keep the
builder's tree. 1,640 of the builder's buffers remain.

The macros' clock pins are left off while the builder runs, because it would clock them on a tree
of their own well ahead of the registers. Each is then driven by its own ``BUFx8`` fed from its
quarter buffer, so that delay added to a tap does not reach it.

Balancing
~~~~~~~~~

The builder balances each net on its own, so the trees below the taps, the gate feeds, the macro
buffers and the lanes' branches are levelled against each other afterwards. At placement parasitics,
each tree that arrives early against the latest tree of its clock gets ``BUFx2`` delay buffers ahead
of its driver. The target is the latest tree at the first measurement and stays fixed over the
passes, so that an overshoot does not drag the whole clock later. Each pass legalises the placement
before it measures again. A legalised buffer in a chain adds about 19 ps, not the 16 ps that the
first pass assumes, so the first pass fills four fifths of each gap, and each later pass divides a
tree's gap by the delay that its own buffers added in the pass before. A tree that ends late by
more than half a buffer gives buffers back. Release 2.0 rounded each gap once and never gave one
back, and its south taps, six buffers each, ended 20 to 30 ps after every other tree on the routed
database, which set both quarter budgets (runs/39_core_reset_release.rst).

In release 2.1 the targets were 320.3 ps for ``core_clk``, 174.2 to 214.2 ps for the receive clocks
and 109.7 ps for ``hclk``. Four passes placed 399 delay buffers and took 15 back, leaving 384. Each
macro buffer kept 6 of them (about 102 ps early at first), each south tap 5, each north tap 1 to 3,
each counter gate 3, the other core gates 1 to 4, each lane's capture branch 2 to 4 and its FIFO
branch 4.

Receive and bus trees
~~~~~~~~~~~~~~~~~~~~~

Each ``rx_fclkL`` pin sits in the middle of its quarter of the north edge and drives only its lane.
A ``BUFx12f`` below the pin drives three branches, each from a ``BUFx12f`` at the centre of its
loads: the capture bank (133 flops), the lane's 46 other ungated flops (pointers, drop count,
handshake and synchronisers) and the ten clock gates of the FIFO entries. The tree builder makes the levels below,
and balancing then delays the capture branch to the lane's latest tree. ``hclk`` has a small tree of
the builder's at the west end. Every clock buffer is LVT.

Clock figures
~~~~~~~~~~~~~

The project's clock check (checks/clocks.tcl), its clock table (checks/clock_table.tcl) and the
probe runs/probes/port_registers.tcl timed release 2.1's signed-off database (7_hold of
runs/39_core_reset_release.rst) with its extracted parasitics and the functional constraints, one
corner per session. Insertion is the latest late arrival at a clock pin, counted from the clock's
port, and a mean is taken midway between early and late arrival. Figures in ps:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - budget
     - SS
     - FF
   * - ``core_clk`` insertion over its 5,938 registers and 16 macro clock pins
     - 350
     - 330.6
     - 213.1
   * - ``core_clk`` skew over the same pins
     - 80
     - 45.9
     - 32.3
   * - ``core_clk`` mean arrival at the registers, from which the port budgets count
     -
     - 290.0
     - 181.5
   * - spread of the quarters' means of free, gated and macro pins (late arrival)
     - 15
     - 304.2 to 316.5 (12.2)
     - 185.3 to 198.4 (13.1)
   * - skew within one quarter
     - 50
     - 23.3 to 45.9
     - 16.3 to 32.3
   * - output registers of the south edge (1,036), midway arrival around the mean
     - +/-47 (5% of the period)
     - -7.5 to +17.7
     - -7.4 to +17.5
   * - strobe registers (8), midway arrival around the mean
     - +/-47
     - -0.3 to +10.7
     - +2.8 to +14.0
   * - capture bank insertion, each lane
     - 280
     - 177.6 to 234.0
     - 106.5 to 141.6
   * - capture bank skew over its 133 flops
     - 80
     - 5.6 to 9.2
     - 4.4 to 8.0
   * - ``hclk`` insertion and skew
     -
     - 119.7 and 7.2
     - 73.0 and 6.1

The core tree meets insertion and skew at SS and FF, and the plan's finer budgets at both corners
for the first time. The latest pins are free registers of quarter 2 (330.6 ps at SS) and the
earliest are gated registers of quarter 2 (284.7 ps), which also gives the widest quarter. Release
2.0's tree read 338.7 and 62.7 ps at SS, with the quarters' means 29.2 ps apart and up to 59.5 ps
within a quarter (runs/38_release_run.rst), because its balance overshot on the south taps.

Capture bank margins
~~~~~~~~~~~~~~~~~~~~

The north input budget is counted from the clock edge at the pin, so insertion I helps setup and
costs hold. With data path delay d, 5% OCV and 8 ps hold uncertainty, the hold slack is

   330 + 0.95 d - 1.05 I - t_hold - 8 ps

The plan capped I at 280 ps, with d = 30 ps and t_hold = 5 ps estimated, which gave 52 ps at SS.
With 350 ps of insertion the SS slack would have been -22 ps, which is why the capture bank has its
own branch. In the routed database before the ECO stage of release 1.0 (6_final,
runs/24_release_run.rst) the worst input at both corners is lane 0's
valid flop, whose data path is the port buffer and the reset gate. I and d are given as timed,
with their derates:

.. list-table::
   :header-rows: 1

   * - corner
     - I
     - d
     - t_hold
     - hold slack
   * - SS
     - 222.2 ps
     - 64.7 ps
     - 4.8 ps
     - 159.6 ps
   * - FF
     - 129.8 ps
     - 33.8 ps
     - 5.1 ps
     - 220.9 ps

The capture branch passes four delay buffers of the balancing, about 90 ps at SS, and hold still
keeps 159.6 ps. Setup has 1280 - 640 - 40 = 600 ps plus 0.95 times the smallest insertion in the
bank, far above any path from the pin to the bank, and the worst input setup slack is 594.1 ps
(lane 1, SS).

Power grid
----------

M1 and M2 carry the followpin rails, and M5 straps join them. Above them M6 and M8 run east and
west and M7 north and south, all on one pitch of 6.234 um, an eighth of the clock branch pitch.
M6 lies under M8, so each M7 crossing stacks its vias from M6 to M8, and every clock branch track
lies midway between two M7 pairs. M9 carries 2 um straps on 6 um, a third of the layer per rail.
M8 and M9 carry nothing else. The block takes VDD and VSS as M9 pins. Signal routing uses M1 to M7.

- Over each 64x256, M5 straps 0.312 um wide join every M4 rail they cross, and an M7 strap stands
  over each, so each crossing with M8 stacks vias from M4 to M8.
- Each 64x21 has eight M5 straps on 0.7 um and M6 straps of its own on 2.4 um. Two more M7 pairs
  at each channel centre stand over its M5 straps and leave 1.5 um free for the clock branch.

Static IR drop is budgeted at 3% per rail at SS (19 mV at 0.63 V). The 3% is this level's share
of the chip's budget, and the package and the chip grid above the bumps are budgeted separately.
The load is the workload's power plus 6 mW per 64x256 and 1.5 mW per 64x21. The first sign-off
run read 124.5 mW, of which 108.0 mW in the macros, about 6 W/mm2 over the 382 x 47 um macro row
(*First ECO and the first sign-off run on the routed database*). At the worst point M9 and M8 may
take 9 mV, M7 to M5 with their vias 6 mV, and M4 to M1 3.5 mV.

The analysis feeds the grid at the chip's power bumps. VDD and VSS alternate on a 40 um grid in
both directions over the whole die, three rows over the strip, so each rail has one bump per
3,200 um2. Every bump is given as source points on its rail's M9 straps under its 16 um pad
footprint. With this field the grid reads 1.73% on VDD and 1.41% on VSS (*Power grid and bump
field*). The integration notes state this assumption.

Routing rules
-------------

Signal and clock nets are routed on M1 to M7. The router reads the flow's technology LEF, which
``flow/tech_lef.py`` writes into the build folder: the kit's ASAP7 technology LEF with one change.
The kit gives M2 and M3 an end-of-line spacing of 18 nm at tips narrower than 25 nm, and only where
a parallel edge lies within 20 nm, and gives M1 none. The ASAP7 design rule manual (M1-M3 design
rules) asks 25 nm from a tip of up to 36 nm to any edge (M1.S.2), 27 nm between two tips of 24 to
36 nm (M1.S.3) and 31 nm between two tips where one is under 24 nm (M1.S.4, M1.S.5), on M1, M2 and
M3 alike. Each of the three layers therefore takes one end-of-line rule: 25 nm in front of every
edge under 37 nm, and 31 nm between two such edges. Sign-off reads this LEF as the platform's.

The clock trees' rule of width and spacing on M6 and M7 is given in Core tree.

Two decks of the project measure, over the whole GDS, rules that the flow's KLayout deck leaves
out or measures only in part:

- ``signoff/decks/short_edges.drc``: the spacing rules above, and M8.S.2 and M8.S.3 on M8 and M9
  (43 nm from a tip under 80 nm to a longer edge, 46 nm between two such tips), all of which
  depend on the lengths of the two facing edges. The flow's deck drops every gap at which one
  edge is long, so it measures no tip-to-side gap.
- ``signoff/decks/wire_widths.drc``: the width across the routing direction of every M4 to M7
  shape, however long, which may not be an even multiple of the layer's minimum width (M4.W.3,
  M6.W.3 and the same rules for M5 and M7). The flow's deck measures it only on pieces shorter
  than 641 nm.

Sign-off's drc runs both as the project's own decks, and ``make check-rules`` runs them with a
count of the kinds of shape at each marker (``checks/layout_rules.sh``); ``make selftest-rules``
shows ten markers on a small GDS that breaks each rule once. The flow's deck itself runs on 91 of
the die's 451 windows of 10 um.

Timing budgets at SS
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - GMP loop, register to register
     - one cycle: 941 ps less 30 ps uncertainty and 5% OCV
   * - ``tx_strobeP`` pin to input register
     - 941 - 380 - 30 = 531 ps, plus the register's clock insertion
   * - output register to ``tx`` pins
     - 941 - 425 - 30 = 486 ps including insertion and clock-to-output, so the output registers sit
       at the south edge
   * - SRAM clock to bank mux to output register
     - 941 - 240 - 30 ps less setup, with the 218 ps access derated by 10% (estimate)
   * - read address to SRAM (up the channel)
     - 941 - 30 - 55 ps less clock-to-output, with the 50 ps setup derated by 10% (estimate)
   * - ``rx`` pins to capture bank
     - setup 1280 - 640 - 40 ps plus insertion, hold as derived above
   * - AHB inputs and outputs
     - 2500 - 1250 - 75 = 1175 ps
   * - crossings and reset inputs
     - set_max_delay 0.941 ns

We synthesize with LVT first and swap to SLVT only on failing paths, because SLVT is limited to 25%
of the cells.

Hold margin for flat chip timing
--------------------------------

The chip times the block flat, and sign-off's notes on closing report hold inside a block 4 to 6
ps worse read that way than alone. The block therefore keeps at least +6 ps of hold at sign-off in
both modes at SS, TT and FF, with the 8 ps hold uncertainty unchanged, and at least +15 ps of setup
at SS. The locked limits ask only for slack of at least 0; the 6 ps stand as a goal of the
project's sign-off configuration (``hold_slack_ns`` at least 0.006).

The layout is built in two parts. The base flow ends in its ECO stage (flow/route.mk, flow/eco.tcl),
which decides its hold and slew repairs on the route stage's parasitics, then destroys every wire
of the block, clock nets included, and routes it again (database 6_eco). The
timing ECO stage (flow/hold.mk) starts from 6_eco and its SPEF. Where a path has less than 15 ps of
setup at SS in either mode, each RVT cell on it first takes its LVT twin, which has the same
footprint and pins, so no wire changes (flow/setup_vt.tcl). In release 2.1 the reroute had left
chain 7's ``scan_out`` path at +13.3 ps, and two RVT wire buffers on it were swapped. The stage
then adds delay cells where hold at FF is under 10 ps, in func and then in shift with func setup at SS as the limit, and routes only
the nets whose pins change, with every other net held as special wires
(runs/28_hold_eco_trial.rst, runs/29_hold_eco_stage.rst). Nets with M1 wiring under a new cell
are routed with them, and the router's checker runs over the routed nets afterwards
(runs/32_hold_eco_rules.rst). A marker that it finds between new and held wiring, or that the
router itself leaves, becomes a place to avoid in another route of the round: an obstruction on
the marker's layer, grown by the layer's pitch, which only that route's session holds, so that the
new wiring is routed clear of it and the held wire stays where it is. A marker that comes back at
a place already avoided keeps the held nets that it names routed as regular nets in the next route
(flow/hold_avoid.py, runs/41_hold_avoid.rst). Its database 7_hold is the one that
sign-off reads, and sign-off's frozen check holds its logic, clock tree, placement, pins, pin order and outline
to 6_eco.

Release 2.0 (runs/38_release_run.rst) is signed off. Before the timing ECO stage, 11 endpoints in
func and 14 in shift were under 10 ps at FF (3 of them SRAM inputs, with the SRAMs' checks derated
by 10%), none under 6 ps. The stage adds 14 delay cells and reroutes 26 nets. Sign-off reads hold at
+10.0 ps at FF, +13.5 ps at TT and +15.9 ps at SS in func, and +9.6, +13.5 and +15.9 ps in shift,
and setup at +25.2 ps (func) and +95.6 ps (shift) at SS. The worst hold endpoints at FF are two
client capture inputs in shift (+9.6 ps at ``g_lane[0].u_lane.u_capture.data[12]``) and port 2's
SRAM write-data pin ``g_bank[1].u_payload.u_macro/wd_in[92]`` in func (+10.0 ps). The SRAM inputs'
hold figures rest on the SRAMs' typical timing view, derated by 10% (*SRAM timing* in the
integration notes): the macros' hold requirement at FF is not known from a view of that corner.

Sizes
-----

The plan's cell estimate at FIFO_DEPTH = 8:

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells each
     - total
   * - capture and receive FIFO
     - 4
     - 2,600
     - 10,400
   * - transcoder
     - 4
     - 3,500
     - 14,000
   * - staging write, read mux, output registers
     - 4
     - 2,200
     - 8,800
   * - GMP mapper
     - 4
     - 600
     - 2,400
   * - switch sequencer
     - 4
     - 900
     - 3,600
   * - bus slave, register file, counters
     - 1
     - 7,500
     - 7,500
   * - synchronisers, clock gates, resets
     - 1
     - 1,000
     - 1,000
   * - total
     -
     -
     - 47,700

The first synthesis replaced the estimate. Cells include the 16 macros:

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
     - cells
     - flops
   * - 8
     - 44,666
     - 11,997
   * - 10, two-entry write buffer (release 1.2)
     - 47,133
     - 13,093
   * - 10, one-entry write buffer
     - 43,417
     - 11,981
   * - 10, one-entry write buffer with the lane handshake and drop count mended (release 2.0,
       built)
     - 43,423
     - 12,005

Release 2.0's first synthesis (runs/35_one_entry_buffer.rst) gave 3,684 cells and 1,116 flops
fewer than release 1.2's of the same flow (47,101 cells), all of them in ``staging`` and its clock
gates: 278 flops, a clock gate and the head's 278-bit input mux per port, with the buffers that fed
both entries. The mends of the lane handshake and drop count (runs/37_port_faults.rst) add 24 flops
and six cells. The planned size of the block is therefore about 43,400 cells and 16 macros.

Verification
------------

The reference model and the self-checking testbench follow *Interface*. In every run the testbench
compares every output cycle of every port and every register read with the model. A run is chosen
with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - checks
   * - workload
     - 100G on all four ports, sustained rate 2.72 core cycles per superblock and the activity for
       power. Then Cm = P, strobes held until each port has a backlog of 40 to 63 superblocks, and
       a drain at one strobe every second cycle that prints ``FIGURE port_cycles_per_sb`` (goal at
       most 2.0)
   * - mixed_rates
     - the four ports at different modes, P and Cm, strobes two to four cycles apart, clients at
       -100 to +100 ppm and different shares of control blocks
   * - rate_change
     - every change between 10G, 25G and 100G in both directions on each port, host-ordered, at
       P = 81 and ramp 1, with the ports' changes overlapping the other ports' traffic
   * - resets
     - each reset alone in mid-traffic: a lane reset, ``hresetn`` with a clear-on-read access and
       with a command in flight at three points of the handshake (executed once or never), and
       ``core_rst_n`` with a command in flight and strobes during the reset. An access in the first
       cycle after each reset ends. Then six resets of lane 0 at 100G over the core clock phase: the
       first accepted entry is sampled at the seventh or eighth ``rx_fclk0`` edge after the release
       edge, as the phase gives, and both occur. Then 41 core resets of 19.0 to 23.0 ns with every
       lane at 100G and room in every bank: on every lane the first carried entry is sampled at
       most 7.26 ns after ``core_rst_n`` rises and none after it is lost. Last, 71 core resets just
       after a lane 0 reset, around its release: C within 16 cycles of the later pin
   * - stopped_clock
     - a stopped forwarded clock through a core reset: the lane stays empty, sends nothing stale and
       resumes when its clock runs. Then 16 rounds on lane 1: a lane reset, the clock stopped 100 ps
       after the report's edge and a 20 ns core reset falling 1.5 ns before to 0.6 ns after that
       edge. Where the clock stopped first, ``lane_ready`` must read 0; in every round the bank
       stays empty and no data is answered until the clock runs again
   * - command_busy
     - commands at the ends of the legal range, a target of 0 refused, a command and a FRAME write
       refused during a change, and a command swept across the cycle in which a change ends, with
       both outcomes seen
   * - bus_corners
     - back-to-back accesses and two to one register, wrong size, unaligned, unmapped and read-only
       accesses, BUSY and IDLE transfers, another slave's wait states, and the first access after
       ``hresetn`` in its first cycle
   * - errors
     - one superblock for each position of the first control block (0 to 3) and each of the 15
       types, checked against the layout of IEEE 802.3, 91.5.2.5 built in the testbench apart from
       the model. Then bad sync headers and block types, illegal FRAME and command values, broken
       strobe spacing, and a full bank that makes the FIFO drop more than 2^15 entries, so every
       bit of the drop count reaches DROPS
   * - full_rate
     - 100G on all four ports at Cm = P = 81, strobes every second cycle, clients at 0 and
       +/-100 ppm, backlogs built and drained so that a bank is read and written in alternate cycles
   * - ppm
     - 100G at +100 ppm on three ports and -100 ppm on one, with bank backlogs held to at most 8
   * - test_mode
     - ``test_mode`` high for the whole run: each lane reset, a core reset with strobes running and
       accesses right after ``hresetn`` act at the first edge that samples the pin (bus registers
       without wait states), and traffic passes the synchronisers that stay. After each lane reset,
       and six more of lane 0 over the core clock phase, the first accepted entry is sampled at the
       fifth or sixth ``rx_fclkL`` edge after the release edge, as the phase gives, and both occur
   * - drop_reset
     - 40 rounds on lane 0 of FIFO overflow, drain and reset (lane reset and core reset with the
       forwarded clock stopped, alternately), with the write pointer at each of its 20 positions:
       DROPS is exact before the reset and reads 0 with ``fifo_overflow`` clear after it. Then 10
       rounds of a dropping lane reset with the pin swept over one ``rx_fclk0`` period: DROPS counts
       every entry dropped before the pin fell, and at most those of the edges before the reset acts

The receive lane also has a unit testbench, ``tests/fifo_depths/run.sh``, which builds the capture
bank and FIFO at every FIFO_DEPTH from 6 to 10 and checks at each depth:

- exactly FIFO_DEPTH entries are held against a stopped reader, and every further entry is dropped
  and counted,
- no entry is dropped below full, and under overflow the drop count equals the missing entries,
- lane and core resets at four skews: no entry sampled during a reset comes out, the lane resumes
  within 16 ``rx_fclkL`` cycles of the release and no drop is counted,
- a stopped write clock through a core reset,
- 100G at +100 ppm with a reader that takes every entry, without a drop.

The project's own scripts add a scan shift simulation through every chain, a four-state simulation
in which no control output is unknown after reset, the utilization and SLVT share, clock insertion
and skew per domain, and the per-lane table of capture-flop slack, insertion and skew at both
corners.

Known weaknesses
~~~~~~~~~~~~~~~~

The sign-off mutants check with the twelve runs above catches 30 of the 30 mutants drawn on this
RTL and 20 of the 20 in control logic, and coverage reaches 499 of 499 lines and 242 of 242
branches (commit 8e98ca7, runs/39_core_reset_release.rst). Its first draw on the new handshake left
the report counter's saturation stuck at 1, which delays the release after a long core reset by up
to three cycles; the resets run's bound of 7.26 ns for such a reset now catches it.

We also note these weaknesses of the design and its verification:

- The bench never makes the write buffer's assertion fire, even with the mapper's strobe spacing
  removed: its only adjacent strobes are the spacing violations of the errors run, on a port whose
  slots are mostly stuff. A directed run of one port with a strobe in every cycle
  (``make selftest-buffer``) shows the assertion firing.
- The write buffer's assertion is held off only by the core reset, so with random power-up values
  it can fire in the first two core cycles, before the reset synchroniser has asserted the reset
  (one of ten runs of ``tb/lane_power_up_tb.sv`` from random power-up values). The
  bench starts from zeros and the gate-level runs carry no assertion.
- No simulation of the project applies crossing delays, so the order in which the last drop, the
  report and the restarted drop count arrive on a real crossing rests on the derivation in Resets
  (Drop count) alone. ``make check-power-up`` sets one synchroniser state from power-up by hand;
  other power-up states of the ``rx_fclkL`` synchronisers rest on the derivation of the four-cycle
  guard. Likewise C after a core reset with the crossings at their bounds (at most T + 16.15 ns)
  rests on the derivation in Leaving a core reset; the bench, without crossing delays, reads at
  most 5.26 ns.
- The core takes a write side as live only while its beat changes within four core samples,
  which holds for a forwarded clock period under about 2.8 ns (four samples span 2.82 ns). A slower
  or gapped forwarded clock looks stopped, the request then follows the inverse of the report, and
  a long core reset repeats rounds as in release 2.0. That is safe but can take C past 16 cycles.
  The interface rates the forwarded clocks at 781.25 MHz.

The signed-off layout is release 2.1's (runs/39_core_reset_release.rst), a new run of the whole
flow on this RTL. Its GDS breaks M6.W.3 and M7.W.3 on the clock trees' 0.064 um wires, which
sign-off's drc did not report, and was routed under the kit's end-of-line rules, which on the flow
scripts' test design left spacing markers at short edges on M1 and M3 (Routing rules; the own decks
have not been run on release 2.1's GDS). The flow now builds a layout without the first and with
fewer of the second (runs/40_kit_rules.rst, runs/41_hold_avoid.rst). Its sign-off is not a pass:

- On the new layout, ``make signoff`` at 3d88b14 ends SIGNOFF OPEN: 28 checks pass, and drc
  fails only on the own decks' M1 and M4.W.3 items below, which stand open in signoff/pending.
  Hold at FF is +9.3 ps in both modes, setup at SS +26.6 ps (func) and +46.0 ps (shift).
- On the new layout the timing ECO stage's round 1 took three held routes (8, 1 and 0 markers by
  the check after the splice), with places to avoid (runs/41_hold_avoid.rst). That is one round
  of one layout; ten tries may not suffice on another.
- Two markers of one try that lie within 0.1 um of each other become one place to avoid, grown
  around the first alone. A later marker at the second is then taken as one at a place already
  avoided, and its held nets are kept routed in the next try, the earlier rule.

These remain from release 2.1:

- The timing ECO stage's first round took nine held routes around a crowded spot of the south band.
  The stage stopped after the seventh on a rule-check marker between two routed nets, which its
  rule of the time could not place; tries 8 and 9 and the rest of the stage ran by
  runs/probes/hold_resume.sh from the stage's work folder once the rule was mended (cf11984). Tries
  1 to 6 came out equal in two runs, but the committed stage was not run from an empty folder on
  this layout, and ten tries may not suffice on another.
- Hold at FF is met by +9.5 ps in both modes (a transcoder register of port 1 in func), and the
  SRAM figures rest on a typical-only view (*Hold margin for flat chip timing*). That covers the 4
  to 6 ps that flat timing has read worse elsewhere, but nothing here reads this block flat inside
  a chip.
- The timing ECO stage aims at 10 ps and accepts an endpoint at 7 ps of its own figure; five
  endpoint figures end between 7 and 10 ps at FF. A delay cell's driver net, routed again to the new cell, can reach its
  other loads on a shorter wire: on release 1.2's layout two SRAM inputs that had no cell fell from
  over 10 ps to +3.4 and +3.8 ps in the first round, and the second round repaired them. No
  endpoint of release 2.0's or 2.1's layout lacked room for a cell, so the stage's data-path fix has not
  acted on a signed-off layout. It is run by ``make
  selftest-hold-branch`` on the base database with the setup floor raised to 450 ps
  (runs/34_hold_eco_stops.rst): an endpoint without room at its own pin takes its cell on the
  first pin of its hold-critical path that its setup-critical path does not pass through, where
  func setup at SS through the new cell stays above the floor. It serves only where the two paths
  part: an endpoint whose short and long paths are one path (as on most SRAM write-data pins)
  gets no cell, since sizing the setup side at SS is not scripted, and the shift step fixes no
  endpoint in its data path, because it knows func setup only at register and SRAM inputs. Such
  endpoints go to build/flow/7_hold_no_room.txt with both slacks. In its func session, an
  endpoint's net whose trial cell was taken out again no longer times as extracted (19.3 ps more
  setup at SS on one SRAM address net in that test); the round's measurement after the route
  extracts it again.
- The base flow's ECO stage destroys and reroutes every wire, clock nets included, and decides its
  repairs before that reroute. Its margins for the reroute (a delay cell on every client capture input
  under 30 ps of shift hold, slew repaired 30% below the limit) are sized from what the reroute did
  to release 1.1's layout: up to 24.3 ps of capture-input hold at FF, through the mean arrival's
  reference register behind a split gate feed, and up to 40% more slew on one net. Another layout
  can move more. Its setup margins (30 ps in func, 50 ps in shift) come from the one-entry buffer's
  first layout, where the reroute took up to 45.9 ps of shift setup on the core reset network
  (runs/36_release_run.rst); on release 2.1's layout shift setup read 36.1 ps before the stage and
  74.9 ps after it. A repair after the reroute, in an incremental route window, reached a million
  router markers in its first iteration and is not in that stage; the timing ECO stage after it repairs
  hold on the rerouted layout, and routes only its own nets.
- The timing ECO stage routes its nets in a session read from DEF, with every other net held as
  special wires, and its result is a database read back from the spliced DEF. The router of that
  session keeps fewer rules against special wires than against routed nets, so the stage relies
  on the router's checker after the route, over boxes 1 um around the routed nets and new cells,
  and on places to avoid in another route. The checker's markers on one net alone are not
  counted, on the evidence of 514 such markers in release 1.1's signed-off database; markers
  outside the boxes are not looked for, since nothing outside them changed. The router's own
  markers against a place to avoid are not counted either: the place is an obstruction of that
  session alone, and the check after the splice, without it, judges the place. Releasing the named
  held nets instead did not converge (runs/32_hold_eco_rules.rst), nor did keeping them routed
  under the flow's end-of-line rules (runs/41_hold_avoid.rst), since the router moves a kept net
  (4 of 8 in runs/32) and may break those rules against its held neighbours. Blockages grown by
  the minimum spacing, with the router's markers against them counted, once left no way into an
  SRAM pin (runs/32); the places to avoid are grown by the layer's pitch, and such markers are
  not counted.
- Sign-off's drc runs the flow's deck on 91 of the die's 451 windows, so markers of its other rules
  outside them are not known. The project's own decks (Routing rules) run over the whole die.
- The own decks find markers of two kinds, which stand open in signoff/pending (figures of the
  new layout's 7_hold, runs/41_hold_avoid.rst):

  - M1.S.2, M1.S.4 and M1.S.5 (1,111, 111 and 695 markers): every one lies on a polygon that
    holds a via's M1 pad, nearly all on cell pins. In the markers looked at (runs/40_kit_rules.rst)
    the via sits on the router's M1 or M2 track, 9 nm off the pin's bar, so its pad sticks out of
    the bar or splits the bar's edge into pieces under 36 nm. The gaps are 18 to 23 nm from such
    a piece to a long edge of the cell or its neighbour (M1.S.2 asks 25 nm), 25 or 29 nm between
    tips (M1.S.4 asks 31 nm) and mostly 20 nm across a notch between the pad and a step of the
    pin (M1.S.5 asks 31 nm). The end-of-line rules of
    the flow's LEF do not reach a notch within one polygon or a pad's edge against the cell's own
    fixed shapes. The kit's LEF left several times as many on the flow scripts' test design
    (113 against 20 on M1, and 8 on M3 against none).
  - M4.W.3 (6,280 markers): the grid's via arrays from M4 to M5 over the macros (5,368 over the
    64x256, 912 over the 64x21) take the height of the macros' M4 supply rails, 96 nm, four times
    the minimum, as the kit's abstracts draw them. The macros themselves have no layout here. A
    120 nm M4 landing on each via left the own deck no marker but broke M4.AUX.3 and M4 spacing
    in sign-off's view, where the macros' LEF rails join the layout, and was taken back
    (runs/41_hold_avoid.rst).
- The plan's quarter budgets are met on release 2.1 (means 12.2 ps apart at SS against 15, at most
  45.9 ps within a quarter against 50), but the balance measures on placement parasitics, and the
  routed tree put the south taps about 8 ps later relative to the other trees than the estimate
  did on release 2.0's layout. Another placement can miss the means' budget, which has 2.8 ps to
  spare. On the new layout's 7_hold (runs/41_hold_avoid.rst) the means lie 14.4 ps apart at SS,
  0.6 ps inside the budget, and at most 45.5 ps within a quarter.
