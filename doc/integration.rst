Integration notes
=================

The rate transcoder is one flat ASAP7 block in a strip of about 4:1. Its north long edge faces the
client PCS, its south long edge faces the line framer, and the register bus enters at the west
short edge. The chip carries three copies, one per 400G client group. The ports and registers are
specified in *Interface*.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order
   * - north
     - ``rx_dataL[131:0]``, ``rx_validL``, ``rx_fclkL``, ``rx_rst_nL``
     - lane L in quarter L west to east. Within a quarter, data and valid in bit order west to east,
       with ``rx_fclkL`` and ``rx_rst_nL`` in the middle of the group
   * - south
     - ``tx_dataP[256:0]``, ``tx_stuffP``, ``tx_validP``, ``tx_strobeP``, ``core_clk``,
       ``core_rst_n``
     - port P in quarter P west to east. ``core_clk`` and ``core_rst_n`` at the root of the core
       clock tree, near the middle of the edge
   * - west
     - AHB-Lite, ``hclk``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     -
   * - M9
     - VDD, VSS
     - power pins on the M9 straps

The exact pin order for each neighbour is a table generated from the placed pins, and the north and
south neighbours sign off their own table.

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

In scan shift every clock pin runs at 100 MHz with ``scan_en`` and ``test_mode`` high. In functional
mode both are held at 0. With ``test_mode`` high the reset pins bypass their synchronisers and act at
the first edge that samples them, so the tester must drive them in step with the clocks. The other
synchronisers stay in place in test mode.

Resets
------

``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3`` and ``hresetn`` are active low and may be asserted and
released at any time, independently of each other. Each must be held low for at least four cycles of
every clock that it reaches, with those clocks running: ``core_rst_n`` reaches ``core_clk`` and
``hclk``, ``rx_rst_nL`` reaches ``rx_fclkL`` and ``core_clk``, and ``hresetn``
reaches ``hclk`` and ``core_clk``. A lane whose forwarded clock is stopped stays empty after a core
reset until the clock runs again. The AHB master must drive IDLE while ``hresetn`` is low, and core
registers answer ERROR until ``BUS_STATUS.core_ready`` reads 1 after a core reset.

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

Power
-----

The IR analysis of this block feeds the grid at the chip's power bumps. We assume a VDD bump row and
a VSS bump row over the macro row, each at a 40 um pitch, and give each bump to the analysis as
source points on the M9 straps under its pad footprint. A chip with a different bump plan must
rerun the block's IR check with its own bump positions.

The block's share of the chip's static IR budget is 3% per rail at SS (19 mV at 0.63 V), measured
from the bumps. The package and the chip grid above the bumps are budgeted separately at chip level,
because the drops add. The analysis counts 6 mW per ``fakeram7_64x256`` and 1.5 mW per
``fakeram7_64x21`` on top of the workload's power.
