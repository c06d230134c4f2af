Placement at FIFO_DEPTH = 10
============================

FIFO_DEPTH was raised from 8 to 10 in the RTL, and the scan ports went from 24 to 23. The flow
ran unchanged from synthesis to detailed placement, at SS with the functional constraints (5%
OCV, 10% more on the SRAMs), ideal clocks, scan flops and clock gates in. The figures below are
from the last run, 08.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - item
     - FIFO_DEPTH = 8
     - FIFO_DEPTH = 10
   * - all cells
     - 44,666
     - 47,132
   * - buffers
     - 2,847
     - 3,067
   * - flops
     - 11,997
     - 13,093
   * - of which scan flops
     - 11,761
     - 12,841
   * - clock gates
     - 72
     - 80
   * - core_clk registers (and 16 macros)
     - 6,970
     - 6,990
   * - registers per rx_fclk
     - 1,228
     - 1,497
   * - hclk registers
     - 115
     - 115

Two more entries in each of the four lanes cost about 2,470 cells, about 1,230 for each step of
FIFO_DEPTH.

Floorplan
---------

Cells with scan flops 7,698.3 um2, taps 64.2 um2 and macros 12,942.5 um2 give 20,705.0 um2, and
at 52% a core of 39,817 um2. On the site and row grid the 4:1 core is 399.060 x 99.900 um
(39,866 um2), and the port groups stand 13.3 um apart. Global placement reached 52.2%
(20,807 um2) and the legalized design 20,890 um2.

Repair
------

Run 07 left eight pins at up to 327 ps against the 320 ps slew limit, moved there by
legalisation after ``repair_design``. Run 08 repairs with a 10% slew margin and has no slew,
capacitance or fanout violation. Setup and hold did not move. check_placement is clean, and
``check_power_grid`` finds every VDD and VSS shape connected.

Timing and congestion
---------------------

.. list-table::
   :header-rows: 1

   * - path
     - slack, placement parasitics
     - slack, global-route parasitics
   * - core_clk, worst
     - 80.7 ps
     - 50.5 ps
   * - GMP mapper loop (Cm to next Cm)
     -
     - 75.5 ps
   * - output registers to tx pins
     -
     - 159.1 ps
   * - tx_strobe pins to mapper
     -
     - 220.6 ps
   * - SRAM read to register
     -
     - 390.3 ps
   * - register to SRAM pins
     -
     - 269.2 ps
   * - rx pins to capture bank, setup
     - 475.4 ps (rx_fclk0)
     - 528.6 ps
   * - rx pins to capture bank, hold
     -
     - 322.2 ps
   * - hclk
     - 564.6 ps
     - 550.9 ps
   * - hold, worst (ideal clocks)
     - 23.4 ps
     - 39.2 ps

With placement parasitics the worst core_clk paths end in the 32-bit counters of the register
file (``event_empty`` of port 1 into ``empty_slots[30]``, 80.7 ps). With global-route
parasitics the write buffer of staging leads, whose select fans out over the 256 payload bits,
and the GMP loop follows:

::

    g_lane[1].u_port.u_staging.tail_valid -> g_lane[1].u_port.u_staging.head_payload[31]   50.5 ps
    g_lane[2].u_port.u_mapper.cm[1] -> g_lane[2].u_port.u_mapper.next_cm[3]                75.5 ps

The trial global route (not a flow stage, layer adjustment 0.25 on M1 to M7) had no overflow,
with 481,040 um of wire:

::

    Layer   Resource  Demand   Usage (%)  Total Overflow
    M2      711335    174570   24.54%     0
    M3      974902    218701   22.43%     0
    M4      752933    128772   17.10%     0
    M5      842962     48872    5.80%     0
    M6      673374     80911   12.02%     0
    M7      722765      6909    0.96%     0
    Total  4768726    667667   14.00%     0

The capture flops of each lane spread over about 85 um of the north edge (lane 0 x = 9.5 to
93.9 um), following the pins. The rx hold slack is with ideal clocks, and the capture branch
will take up to 280 ps of it.

Not run
-------

- Scan chains are not stitched here. Each SDFH takes its own output on SI, which loads the
  output as a chain will, so the chain items of the floorplan check fail on this database.
- No clock tree, routing or DRC. Every hold figure is with ideal clocks.
