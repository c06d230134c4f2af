Synthesis mapping of adders
===========================

The synthesis settings leave the adder map empty and pass ``-noabc`` to the Yosys ``synth``
pass. We checked that choice against the stock mapping (FAx1 and HAxp5 adders, ABC in the coarse
pass) with the same RTL, constraints and floorplan scripts.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - cell and macro area
     - core_clk WNS
     - core_clk TNS
     - failing endpoints
   * - stock adders
     - 42,074
     - 20,227 um2
     - -606.0 ps
     - -39,751 ps
     - 220
   * - empty adder map, ``-noabc``
     - 43,518
     - 20,278 um2
     - +56.0 ps
     - 0
     - 0

With the stock map every 32-bit counter of the register file became a ripple chain of HAxp5
half adders, one stage about 45 ps:

::

    Startpoint: g_lane[2].u_port.u_staging.tx_valid$_SDFF_PP0_
    Endpoint: u_reg_file.g_port[2].u_counters.sent[30]$_SDFF_PP0_
    ... 26 x HAxp5_ASAP7_75t_L /CON, most with an inverter after it
    -606.0   slack (VIOLATED)

The empty map costs 1,444 cells and 51 um2, and it meets the clock, so it stays.
