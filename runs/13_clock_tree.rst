Core clock tree to a fixed structure
====================================

The first routed tree (records 09 and 10) missed its budget: 379.6 ps of insertion and 98.4 ps of
skew at SS over the 7,010 core clock pins, against 350 and 80. Every tree root was then padded
with delay buffers up to the latest tree, so the latest trees set the insertion of all.

We traced the clock paths of the clocked database after each attempt with placement parasitics
(the estimate that the clock tree stage balances against), sorting the trees by their mean arrival
and following the latest and earliest register back to the root.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - core_clk at SS (placement estimate)
   * - first tree (record 10)
     - RVT ICGx1 gates, all gates of a quarter on one feed buffer beside the tap
     - 296.7 to 373.9 ps, skew 77.2 ps, target 345.7 ps
   * - LVT gates
     - every ICG an LVT ICGx4, gate feeds split into groups of at most six, leaf clusters of at
       most 20 sinks within 30 um
     - 328.5 to 419.9 ps, skew 91.4 ps, target 382.0 ps
   * - quarter buffers and south taps
     - a quarter buffer up each channel feeds the north tap, the gate feeds and the macros, and a
       south tap at the channel mouth takes the south band; leaf clusters of at most 16 within 20 um
     - 297.2 to 379.5 ps, skew 82.3 ps, target 349.8 ps
   * - leaf buffers at their registers
     - leaf buffers that drive registers only are moved to the centre of their registers
     - 297.2 to 379.5 ps, skew 82.3 ps (FF 57.3 ps), target 349.7 ps

What the paths showed
---------------------

- With LVT gates the gated trees were no longer the latest. The long nets at the top were: the
  branch net carried 14 loads (two taps, the gate feeds and eight macro buffers) over about 100 um
  of wire, and the first delay buffer behind it took 113 ps, most of it the wire's. Hanging the
  macros and gate feeds on a quarter buffer left four loads on each branch net.
- Registers of the south band were reached from the north tap through the channel, about 50 um
  of extra wire. With a south tap of their own they are early and are padded to the target, which
  costs no insertion.
- The tree builder placed some leaf buffers 50 to 90 um from the compact groups of registers that
  they drive (lane 1's transcoder gates), which gave up to 118 ps of slew at those clock pins.
  Moving the 103 such buffers to their registers removed those slews. The latest pins did not
  move, because they are elsewhere.
- The latest pins now lie under the north taps, where the builder's three levels over a quarter
  spread the arrivals by about 60 ps, and the branch and quarter nets take about 55 ps each at the
  M5 wire estimate of this stage. These nets carry the doubled rule on M6 and M7, where the wire
  has about a third of M5's resistance, so the routed figures are the ones that decide.

Routed
------

``checks/clocks.tcl`` on the routed database before the ECO stage (6_final, with 6_final.spef):

.. list-table::
   :header-rows: 1

   * - figure
     - first routed tree (record 10)
     - this tree
     - limit
   * - core_clk insertion / skew, SS
     - 379.6 / 98.4 ps
     - 374.9 / 84.8 ps
     - 350 / 80 ps
   * - core_clk insertion / skew, TT
     - not measured
     - 293.7 / 70.6 ps
     -
   * - core_clk insertion / skew, FF
     - 250.3 / 74.7 ps
     - 247.6 / 62.3 ps
     - 350 / 80 ps
   * - clock pins over 60 ps of slew at TT
     - 46 (97.5 ps)
     - 34 (75.9 ps)
     - 0
   * - capture-bank insertion / skew per lane, SS
     - 231.3 to 239.6 / 6.2 to 9.3 ps
     - 213.3 to 223.4 / 7.4 to 9.2 ps
     - 350 / 80 ps

Per tap at SS the free registers arrive at a mean of 356.8 to 363.6 ps and the gated ones at 342.1
to 352.9 ps, so LVT gates behind their own feeds now arrive with the free registers. What remains
is the spread inside the tree builder's trees below the taps (up to 65 ps within one tap's free
registers) and the top of the tree. The top nets carry the doubled rule, but the router took them
mostly on M4 and M5: ``report_wire_length`` on the routed database gives the west branch net 108 um
on M4 and 98 um on M5 and nothing on M6 or M7, and of the trunk, branch, quarter and tap nets only
the east branch and one quarter net reach M6 and M7. M4 and M5 have about three times the
resistance of the doubled M6 and M7 wire, which the plan's 120 ps from root to tap assumed.

The 34 slow pins at TT were 33 clock gate inputs on the four receive lanes' gate feeds (10, 10, 10
and 3), now LVT ICGx4 with a larger clock pin, and one register on a leaf of lane 2's staging head
gate. The ECO stage splits those nets (record 17).

This is the third tree that misses the SS insertion and skew limits (the stock tree, the H-tree of
records 07 to 10, and this one), so the limits stay open in ``signoff/pending`` with these figures.
The next step is to hold the top nets to M6 and M7 in global routing and to build the tap trees to
a fixed depth of our own instead of the builder's.
