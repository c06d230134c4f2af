Placement at FIFO_DEPTH = 8
===========================

The first committed RTL (FIFO_DEPTH = 8) was synthesized and placed with the empty adder map and
``-noabc``, scan flops swapped in by the placement script, and the constant test inputs buffered.
Timing is at SS with the functional constraints (5% OCV, 10% more on the SRAMs), ideal clocks,
scan flops and clock gates in.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - all cells
     - 44,666
   * - SRAM macros
     - 16
   * - flops (DFFHQNx1), of which 236 stay plain in synchronisers
     - 11,997
   * - clock gates (ICGx1)
     - 72
   * - buffers
     - 2,847
   * - combinational cells without buffers
     - 29,734
   * - standard cells without buffers
     - 41,803

.. list-table::
   :header-rows: 1

   * - clock
     - registers
   * - core_clk
     - 6,970 and the 16 macros
   * - rx_fclk0 to rx_fclk3
     - 1,228 each
   * - hclk
     - 115

Floorplan
---------

Cells with scan flops 7,141.6 um2, taps 62.8 um2 and macros 12,942.5 um2 give 20,146.9 um2, and
at 52% a core of 38,744 um2. The 4:1 core on the site and row grid is 393.660 x 98.280 um
(38,689 um2). Global placement reached 52.3% (20,235 um2), and the legalized design 20,304 um2
after the test inputs were buffered.

Timing
------

The global-route column is from run 05 and the placement column from run 06, which differ only
in where the test inputs are buffered.

.. list-table::
   :header-rows: 1

   * - path
     - slack, placement parasitics
     - slack, global-route parasitics
   * - core_clk, worst (register file counters)
     - 100.1 ps
     - 84.9 ps
   * - GMP mapper (Cm to next Cm)
     -
     - 161.1 ps
   * - output registers to tx pins
     -
     - 161.2 ps
   * - tx_strobe pins to mapper
     -
     - 267.3 ps
   * - SRAM read to register
     -
     - 460.5 ps
   * - register to SRAM pins
     -
     - 318.0 ps
   * - rx pins to capture bank, setup
     - 530.9 ps
     - 530.8 ps
   * - rx pins to capture bank, hold
     -
     - 322.1 ps
   * - hclk
     - 653.9 ps
     - 596.0 ps
   * - hold, worst (scan input of a flop, ideal clocks)
     - 21.1 ps
     - 41.4 ps

The worst core_clk paths end in the 32-bit clear-on-read counters of the register file, coming
from the read decode of the bus bridge or from the counter's own low bits:

::

    Startpoint: u_reg_file.g_port[3].u_counters.sent[2]$_SDFF_PP0_
    Endpoint: u_reg_file.g_port[3].u_counters.sent[31]$_SDFF_PP0_
    84.9   slack (MET)

The rx hold slack is with ideal clocks. The capture bank's own branch will take up to 280 ps of
it, as the specification plans. The capture flops of each lane spread over about 78 um of the
north edge (lane 0 x = 14.3 to 93.2 um), following the pins, which the tree must hold within
80 ps of skew.

Congestion
----------

A trial global route (not a flow stage, layer adjustment 0.25 on M1 to M7) had no overflow:

::

    Layer   Resource  Demand   Usage (%)  Total Overflow
    M2      682829    154028   22.56%     0
    M3      929982    218350   23.48%     0
    M4      718875    103528   14.40%     0
    M5      809022     45774    5.66%     0
    M6      653036     47885    7.33%     0
    M7      701485      7320    1.04%     0
    Total  4585313    584734   12.75%     0
    Total wirelength: 422952 um

The channels carry the SRAM buses without overflow, so the soft blockages over them stay, and
the gaps between port groups are filled with flops of the north band down to the south band.

Repair after placement
----------------------

The last run lifts the case analysis on ``scan_en`` and ``test_mode`` only around
``repair_design``, so that timing-driven global placement sees the functional design. The
scan enable tree (396 buffers) is then added at repair, and the result is the same: core_clk
WNS 100.1 ps, no slew, capacitance or fanout violation, check_placement clean, and
``check_power_grid`` finds every VDD and VSS shape connected.

Not run
-------

- Scan chains are not stitched, no clock tree, routing or DRC.
