First placement of the synthesized block
========================================

The first synthesis of the full RTL (FIFO_DEPTH = 8, LVT flops, empty adder map, ``-noabc``) was
floorplanned and placed at SS with the functional constraints and ideal clocks.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - all cells
     - 43,518
   * - SRAM macros
     - 16
   * - flops (DFFHQNx1)
     - 11,993
   * - clock gates (ICGx1)
     - 72
   * - buffers
     - 2,924
   * - combinational cells without buffers
     - 28,513
   * - area, cells and macros (Liberty)
     - 18,855 um2

Registers by clock, counted with ``all_registers`` on the placed database (core_clk includes the
16 macros):

.. list-table::
   :header-rows: 1

   * - clock
     - registers
   * - core_clk
     - 6,982
   * - rx_fclk0 to rx_fclk3
     - 1,228 each
   * - hclk
     - 115

Of the flops, 236 belong to synchronisers and stay plain flops. The other 11,757 are swapped for
SDFHx1 in placement.

Core size
---------

The floorplan sizes the core from the netlist's LEF areas with the scan flops already counted:

.. list-table::
   :header-rows: 1

   * - term
     - um2
   * - standard cells, scan flops included
     - 7,120.9
   * - taps and end caps (estimate)
     - 189.0
   * - macros
     - 12,942.5
   * - sum
     - 20,252.4
   * - core at 52%
     - 38,947

A 4:1 core of 38,947 um2 is 394.7 um by 98.7 um. On the site and row grid this gave
394.686 x 98.820 um, and the four port groups left 12.2 um between each other.

Result
------

::

    UTILIZATION after global placement 51.9% (20225 of 39003 um2)
    TIMING core_clk WNS 45.2 TNS 0.0 ps, 0 of 17079 endpoints failing
    worst slack min 24.4
    u_reg_file.g_port[0].u_counters.errors[21]$_SDFF_PP0_/SE  320.00 108152.59 -107832.59 (VIOLATED)

Setup met at every clock, but every SE pin broke the slew limit, by up to 108 ns. The constraints
hold ``scan_en`` at 0 with ``set_case_analysis``, and ``repair_design`` leaves a constant net
alone, so the 11,757 scan enables hung on the input port without a buffer. See the second record
for the fix.
