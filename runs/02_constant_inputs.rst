Buffering the constant test inputs
==================================

The first placement left ``scan_en`` unbuffered, because the functional constraints hold it at 0
and ``repair_design`` skips constant nets. The placement script now lifts the case analysis on
``scan_en`` before global placement and sets it again after the repair. ``repair_design`` then
built a tree of 456 buffers for the scan enables.

That run still had 24 pins over the slew limit. All of them lay on ``test_mode`` and on the gates
behind it (the reset bypass of each synchroniser), which the constraints also hold at 0:

::

    _61147_/A                             320.00  747.26 -427.26 (VIOLATED)
    _61147_ AND2x2_ASAP7_75t_R A net test_mode fanout 7 bterms test_mode

The case analysis is now lifted on both pins. In the same run the tap estimate of the floorplan
was corrected, from 189 um2 to 62.8 um2 (the placement inserts 1,395 taps and 728 end caps,
61.9 um2).

.. list-table::
   :header-rows: 1

   * - run
     - slew violations
     - core_clk WNS
     - hold WNS
     - utilization after global placement
   * - scan_en held constant
     - about 11,800
     - 45.2 ps
     - 24.4 ps
     - 51.9%
   * - scan_en buffered
     - 24
     - 64.0 ps
     - 23.8 ps
     - 52.0%
   * - scan_en and test_mode buffered
     - 0
     - 56.0 ps
     - 22.4 ps
     - 52.4%

A trial global route of the second run (not part of the placement stage, layer adjustment 0.25
on M1 to M7) had no overflow on any layer, and core_clk kept 36.7 ps with global-route
parasitics. Hold is with ideal clocks and means little before the tree is built.
