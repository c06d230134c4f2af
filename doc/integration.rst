Integration notes
=================

The rate transcoder is one flat ASAP7 block, a strip of 401.76 x 102.60 um. Its north long edge
faces the client PCS, its south long edge faces the line framer, and the register bus and the test
ports enter at the west short edge. The chip carries three copies, one per 400G client group. The
ports and registers are specified in *Interface*, and the design behind them in *Specification*.

Measured figures in these notes come from the signed-off hand-off of release 2.1, the timing ECO
database 7_hold of runs/39_core_reset_release.rst (flow stages at commits 48a4905 to cf11984,
sign-off and own checks at commit cf11984), timed in OpenROAD with its extracted parasitics and the functional constraints,
one corner per session. SS is 0.63 V and 100 C. One extraction is read for both corners.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 45 10 35

   * - edge
     - pins
     - layer
     - order
   * - north
     - ``rx_dataL[131:0]``, ``rx_validL``, ``rx_fclkL``, ``rx_rst_nL``
     - M5
     - lane L in quarter L of the edge, west to east. Within a quarter ``rx_dataL[65:0]``, then
       ``rx_fclkL`` and ``rx_rst_nL``, then ``rx_dataL[131:66]`` and ``rx_validL``
   * - south
     - ``tx_dataP[256:0]``, ``tx_stuffP``, ``tx_validP``, ``tx_strobeP``, ``core_clk``,
       ``core_rst_n``
     - M5
     - port P in quarter P of the edge, west to east. Within a quarter ``tx_dataP[127:0]``, then
       ``tx_strobeP``, ``tx_validP`` and ``tx_stuffP``, then ``tx_dataP[256:128]``.
       ``core_rst_n`` and ``core_clk`` sit at the middle of the edge (x = 200.4 and 201.4 um)
   * - west
     - AHB-Lite, ``hclk``, ``hresetn``
     - M4
     - upper half of the edge (y = 46.5 to 97.2 um), ``hsel`` at the top
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - M4
     - lower part of the edge (y = 5.5 to 40.7 um), ``scan_en`` at the top
   * - over the core
     - ``VDD``, ``VSS``
     - M9
     - the power straps (see Power)

Every signal pin has a ``BUFx2_ASAP7_75t_L`` of its own beside it, so a neighbour drives or sees
one known cell. Each clock pin drives the root buffer of its tree.

The exact place of every pin is given in three pin tables generated from the placed database: the
client PCS table (north edge), the line framer table (south edge, with ``core_clk`` and
``core_rst_n``) and the bus and test table (west edge). All three are issued to their neighbours
for acceptance, and none has been accepted yet.

The abstract obstructs M1 to M8 over the whole outline. M9 holds only the VDD and VSS straps, which
are the supply pins, so it carries no obstruction and the chip grid can land on the straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - notes
   * - ``core_clk``
     - chip PLL
     - 1.0625 GHz (constrained at 0.941 ns)
     - clocks the framer interface, so the framer samples and drives ``tx`` and ``tx_strobe`` on the
       same clock
   * - ``rx_fclk0`` to ``rx_fclk3``
     - client PCS, forwarded with each lane's data
     - 781.25 MHz +/-100 ppm
     - asynchronous to the core and to each other
   * - ``hclk``
     - fabric
     - 400 MHz
     - asynchronous to all others

Every crossing between these clocks is synchronised inside the block, so the chip times none of
them. In scan shift every clock pin runs at 100 MHz (see Scan).

Clock insertion
~~~~~~~~~~~~~~~

The chip should balance ``core_clk`` and ``hclk`` against the block's registers, not against its
clock pins. The figure to present to the chip's clock tree is the mean arrival at the registers,
measured from the clock pin and taken midway between the early and late arrival of each register
(5% OCV). The SRAM clock pins are left out of the mean. The port budgets below count from the same
mean arrival.

.. list-table:: Mean clock arrival at the registers, in ps from the clock pin
   :header-rows: 1
   :widths: 14 12 14 20 14 20

   * - clock
     - registers
     - SS mean
     - SS earliest to latest
     - FF mean
     - FF earliest to latest
   * - ``core_clk``
     - 5,938
     - 290.0
     - 265.4 to 307.8
     - 181.5
     - 168.4 to 199.0
   * - ``rx_fclk0``
     - 1,499
     - 162.1
     - 154.5 to 192.3
     - 98.4
     - 92.9 to 114.9
   * - ``rx_fclk1``
     - 1,499
     - 161.5
     - 151.3 to 204.3
     - 97.7
     - 90.3 to 122.2
   * - ``rx_fclk2``
     - 1,499
     - 168.6
     - 156.6 to 173.4
     - 105.4
     - 91.9 to 109.7
   * - ``rx_fclk3``
     - 1,499
     - 170.3
     - 159.1 to 216.6
     - 105.5
     - 98.6 to 134.1
   * - ``hclk``
     - 115
     - 107.2
     - 104.3 to 111.1
     - 64.9
     - 62.3 to 67.7

The 16 SRAM clock pins arrive at a mean of 291.4 ps (283.8 to 296.9 ps) at SS and 178.4 ps (172.8
to 182.4 ps) at FF. The capture bank of each lane, which takes the north inputs, has a mean arrival
of 160.2 to 212.7 ps at SS and 95.5 to 128.1 ps at FF. The table was written by ``make
clock-table`` on that database.

The forwarded receive clocks are not balanced by the chip, because each travels with its own lane's
data, and the north budget in functional mode counts from the ``rx_fclkL`` pin. Their mean arrivals
matter for the shift budgets.

The project's clock check counts insertion as the latest late arrival at any register or SRAM
clock pin. For ``core_clk`` it reads 330.6 ps of insertion and 45.9 ps of skew at SS, within the
specification's 350 ps and 80 ps, 255.5 ps and 37.0 ps at TT and 213.1 ps and 32.3 ps at FF. The
capture banks read at most 234.0 ps of insertion and 9.2 ps of skew at SS. The per-lane table,
doc/lane_table.rst, gives each lane's capture-flop slack, insertion and skew at SS and FF. It was
written by checks/lane_table.tcl in the release run (runs/39_core_reset_release.rst), as were the pin
orders in doc/pins/, which are unchanged since release 1.1.

Port timing
-----------

The block carries two constraint sets: func for functional operation and shift for scan shift.
Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output to see 5 fF. A
maximum input delay is the latest time after the clock edge at which an input settles, and a
minimum input delay is the earliest time at which it may change. An output delay is the setup
(maximum) or hold (minimum) that the receiver needs, counted to its clock edge.

Except for the north inputs in func, every delay counts from the mean clock arrival at the block's
registers given above. The constraints get it from ``at_mean_arrival``, which takes as the
reference pin the register whose arrival lies nearest the mean at every corner. The north inputs in
func count from the ``rx_fclkL`` edge at the pin, because the PCS gives its budget there.

.. list-table:: Port budgets in ps
   :header-rows: 1
   :widths: 16 30 14 20 20

   * - interface
     - ports
     - clock
     - func, max / min
     - shift, max / min
   * - north, client PCS
     - ``rx_dataL``, ``rx_validL`` (input)
     - ``rx_fclkL``
     - 640 / 330, from the pin edge
     - 5,000 / 0
   * - south, line framer
     - ``tx_strobeP`` (input)
     - ``core_clk``
     - 380 / 0
     - 5,000 / 0
   * - south, line framer
     - ``tx_dataP``, ``tx_stuffP``, ``tx_validP`` (output)
     - ``core_clk``
     - 425 / 0
     - 5,000 / 0
   * - west, AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready`` (input)
     - ``hclk``
     - 1,250 / 0
     - 5,000 / 0
   * - west, AHB-Lite
     - ``hrdata``, ``hreadyout``, ``hresp`` (output)
     - ``hclk``
     - 1,250 / 0
     - 5,000 / 0
   * - west, scan
     - ``scan_in[k]`` (input), ``scan_out[k]`` (output)
     - the clock of chain k
     - half the period (470.5 for ``core_clk``, 640 for ``rx_fclkL``, 1,250 for ``hclk``) / 0
     - 5,000 / 0
   * - west, test
     - ``scan_en``, ``test_mode``
     - static
     - held at 0
     - held at 1
   * - resets
     - ``core_rst_n``, ``rx_rst_nL``, ``hresetn``
     - none
     - at most 941 from the pin to the synchronisers, no hold check
     - at most 941 from the pin to every register, no hold check

The periods are 0.941 ns for ``core_clk``, 1.28 ns for ``rx_fclkL`` and 2.5 ns for ``hclk`` in
func, and 10 ns for every clock in shift. The setup and hold uncertainty is 30 and 8 ps on
``core_clk``, 40 and 8 ps on ``rx_fclkL`` and 75 and 8 ps on ``hclk``, and cells and nets take a
5% early and late derate. In shift the reset pins reach the bus outputs through the test mode
bypass, and those paths are not timed, because only the scan outputs are observed while the chains
shift.

The budgets hold at chip level when the chip's tree brings the clock edge to the neighbours'
registers at the block's mean arrival. Any difference between the two goes against the hold
budgets, whose minimum is 0, or against setup.

Hold margin for flat chip timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chip-level timing that reads the block flat, with the chip's own clock arrival at the ports and its
own wiring beside the edge, has read hold inside a block 4 to 6 ps worse than the block alone
(sign-off's notes on closing). The block therefore keeps at least +6 ps of hold at sign-off.

Release 2.1 reads +9.5 ps at FF, +16.4 ps at TT and +26.4 ps at SS in both modes, with the 8 ps
hold uncertainty in the constraints and the SRAMs' setup and hold checks derated by 10%
(runs/39_core_reset_release.rst). Its worst endpoint at FF is port 1's transcoder register
``g_lane[1].u_port.u_transcoder.high_payload[33]`` from ``entry[35]`` at +9.5 ps, and the
timing ECO stage left five endpoint figures between 7 and 10 ps at FF. A chip that reads the block
flat should look at these endpoints first.

Every hold figure at an SRAM input rests on the SRAMs' typical timing view (*SRAM timing*), so the
SRAM endpoints' margin is an estimate in any corner.

The base flow's ECO stage destroys and reroutes the whole block and writes 6_eco. The timing ECO
stage (flow/hold.mk) then starts from that database and routes only the nets whose pins it changes,
with the few held nets that its rule check finds beside them. Sign-off's frozen check holds logic,
clock tree, placement, pins, pin order and outline of its result against 6_eco. In release 2.1 it
swapped two RVT wire buffers for LVT, added 27 delay cells and rerouted 53 nets.

Resets
------

``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3`` and ``hresetn`` are active low and may be asserted
and released at any time, independently of each other. Each is synchronised into every domain
that it reaches and takes effect two to three cycles of the receiving clock after the pin changes,
for assertion and release alike. Each must be held low for at least four cycles of every clock
that it reaches, with those clocks running.

.. list-table::
   :header-rows: 1
   :widths: 13 16 38 33

   * - reset alone
     - reaches
     - clears
     - keeps
   * - ``core_rst_n``
     - ``core_clk``, ``hclk``
     - every core register (configuration, Cm, accumulators, counters), the banks with their stored
       superblocks, the transcoders, the FIFO read sides and both halves of the register handshake.
       Through the lane handshake it also clears every FIFO write side
     - SCRATCH and the AHB slave
   * - ``rx_rst_nL``
     - ``rx_fclkL``, ``core_clk``
     - lane L's capture bank and FIFO (its entries are discarded) and port L's unpaired FIFO entry
     - superblocks already built, which are sent normally, the sequence count, every register and
       the other lanes and ports
   * - ``hresetn``
     - ``hclk``, ``core_clk``
     - the AHB slave, SCRATCH and both halves of the register handshake. A transfer under way
       gets no response
     - all configuration, status, counters and traffic

After a reset the block comes back as follows:

- After ``core_rst_n`` rises, core registers answer ERROR until ``BUS_STATUS.core_ready`` reads 1,
  and strobes in the first four core cycles after the internal release are ignored without an
  answer. Every port then has Cm = 0 and answers only stuff.
- A lane accepts blocks again at most 16 ``rx_fclkL`` cycles after the later of its
  ``rx_rst_nL`` and ``core_rst_n`` rising. A lane whose forwarded clock is stopped stays empty after
  a core reset until its clock runs again.
- The AHB master must drive IDLE while ``hresetn`` is low. The first transfer after the release is
  captured and executed, with wait states until the slave is out of reset.

Framer
------

The framer must not strobe a port in two consecutive ``core_clk`` cycles. A strobe that breaks the
rule is ignored, gets no answer and sets ``STATUS.strobe_error``. Every accepted strobe is answered
exactly four cycles later with ``tx_validP`` high for one cycle, which is within the framer's slot
limit of six cycles.

An answer with ``tx_stuffP`` = 1 carries no superblock, and ``tx_dataP`` is 0 then. The framer
treats it as a stuff slot whether it came from a stuff slot or from a data slot that found no
superblock. The second kind is normal when the container runs faster than the client, and the port
counts it in EMPTY_SLOTS.

Host
----

After a core reset every port has Cm = 0 and answers only stuff. The host brings a port up with a
command that names the mode and a Cm target large enough for the client at the framer's strobe rate
(at a strobe every second cycle and P = 81: 6 for 10G, 15 for 25G, 60 for 100G). The target must lie
between 1 and ``FRAME.p``, and any other target is refused. Blocks that arrive before that command
are kept in bank 0 and sent first, so the client is best started after it.

The container must never fall below the client, so the host orders a rate change:

- increase: write the command, wait until ``STATUS.at_target`` reads 1, then switch the PCS,
- decrease: switch the PCS, then write the command.

The block does not check the order. A command while the port is still busy with the previous
change is refused with ERROR, and the host waits for busy to fall (``STATUS.change_done``) before
the next one.

Register map
------------

The registers, their fields, reset values and access rules are given in *Interface*, sections
Register interface and Register map. The slave takes word accesses only, on a 12-bit byte address.
ID, SCRATCH and BUS_STATUS at 0x000 to 0x008 are answered in the bus clock without wait states, and
the ten registers of port p at 0x100 + 0x40 * p through the core handshake with wait states. Every
other address answers ERROR.

Test mode
---------

``scan_en`` and ``test_mode`` are static inputs. Both are held at 0 in functional operation, and
the functional constraints time the block only in that state.

With ``test_mode`` high, each of the twelve reset synchronisers passes its raw pin, so every reset
acts on its domains at the first rising edge that samples it, for assertion and release alike. The
tester must therefore drive the reset pins in step with the clocks. Nothing else changes. The
pointer, handshake and drop count synchronisers stay in their paths, so traffic and register
accesses work as in functional mode. A lane still leaves reset through its handshake, and its first
accepted entry is the one sampled at the third or fourth ``rx_fclkL`` edge after the release edge
(the fifth or sixth in functional mode).

``scan_en`` is the test enable of every clock gate and the shift enable of every scan flop.

Scan
~~~~

Every functional flop is a mux-D scan flop, and the two-flop synchronisers are the only flops
outside the chains. The block has 23 chains, ``scan_in[k]`` to ``scan_out[k]``, with 11,789 flops
in all. Shift runs at 100 MHz on every clock pin with ``scan_en`` and ``test_mode`` high. Each
chain stays in one clock domain and needs no lockup latch, so the clocks need no phase relation
during shift.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 25 20 55

   * - ``scan_in`` and ``scan_out`` bits
     - clock
     - flops per chain, in bit order
   * - 0 to 9
     - ``core_clk``
     - 574 each
   * - 10 to 12
     - ``rx_fclk0``
     - 495 each
   * - 13 to 15
     - ``rx_fclk1``
     - 495 each
   * - 16 to 18
     - ``rx_fclk2``
     - 495 each
   * - 19 to 21
     - ``rx_fclk3``
     - 495 each
   * - 22
     - ``hclk``
     - 109

Each scan flop passes its QN to the next, so a chain inverts its data at every flop and a chain of
odd length delivers its input inverted. A full load takes 574 shift cycles, 5.74 us at 100 MHz.

The chains are ordered by clock leaf after the clock tree is built, so that neighbours in a chain
share their clock buffer wherever the counts allow. In release 2.1, 10,501 of the 11,766 links
between neighbouring flops stay on one leaf buffer. The clock tree stage writes the chain list of
the release, with the first and last flop of each chain.

The RTL ties the scan outputs to 0. The chains are stitched in the layout, so only the layout's
netlist, which the hand-off views carry, shifts.

Power
-----

VDD and VSS are pins on M9. The M9 straps are 2 um wide on a 6 um pitch, VDD and VSS alternating,
and run north and south over the full height of the core. The routed database has 66 VDD and 67
VSS straps, each a pin shape from y = 1.34 to 101.26 um. M8 and M9 carry nothing but the grid, and
signals use M1 to M7.

The block's static IR analysis feeds the grid at the chip's bump field, which is assumed as
follows:

- VDD and VSS bumps alternate on a 40 um grid in both directions, so each rail has one bump per
  3,200 um2.
- The field is centred on the die, with three rows over the strip (y = 11.3, 51.3 and 91.3 um)
  of ten bumps (x = 20.88 to 380.88 um), and the bump in the south-west corner is VDD. Each rail
  has 15 bumps.
- Each bump feeds every M9 strap of its rail that runs under its 16 um pad, at points 4 um apart
  along the strap (156 points for VDD, 180 for VSS).

A chip with another bump plan must run the block's IR analysis again with its own bump positions.

The block's share of the chip's static IR budget is 3% per rail at SS (18.9 mV at 0.63 V),
measured from the bumps. The package and the chip grid above the bumps are budgeted separately at
chip level, because the drops add. The analysis counts 6 mW per ``fakeram7_64x256`` and 1.5 mW per
``fakeram7_64x21`` on top of the workload's power.

SRAM timing
-----------

The 16 SRAM macros (``fakeram7_64x256`` and ``fakeram7_64x21``) have a typical timing view only,
which serves both corners. The constraints derate their delay arcs by 10%, early and late, twice
the derate of the cells, and their setup and hold checks by 10%, so that each check is 10% harder
(the 50 ps setup and hold times of ``we_in`` read 55 ps). Every timing figure through them is therefore an estimate: the read path from the SRAM
clock through the bank mux to the output registers, write data, addresses and enables into the
macros, and hold at their inputs. The same holds for any chip-level timing that uses the block's
views.
