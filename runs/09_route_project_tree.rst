Routing on the project's clock tree
===================================

The routing stage ran through ``make route`` on the database of the clock-tree
stage (4_cts.odb), with the layer adjustments chosen in "Global-route layer
adjustments", the second hold pass, and 8 threads.

Global route and repair
-----------------------

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
   * - M1
     - 21,368
     - 2,327
     - 10.9%
   * - M2
     - 471,541
     - 155,277
     - 32.9%
   * - M3
     - 896,497
     - 233,103
     - 26.0%
   * - M4
     - 752,933
     - 190,520
     - 25.3%
   * - M5
     - 954,205
     - 75,940
     - 8.0%
   * - M6
     - 769,954
     - 115,665
     - 15.0%
   * - M7
     - 830,905
     - 7,654
     - 0.9%

There was no overflow on any layer. The wire length is 561,771 um with 546,520
vias, about a quarter more than under the stand-in tree. The cell area is 6%
larger (22,362 against 21,136 um2 after repair), and M6, which carries the core
tree's trunk, has 78% more demand (115,665 against 65,078).

.. list-table::
   :header-rows: 1

   * - global-route parasitics
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - before repair
     - -19.9 ps
     - -13.2 ps
     - 190.3 ps
     - -12.2 ps
   * - after repair
     - 8.4 ps
     - 18.0 ps
     - 189.9 ps
     - 9.8 ps

Repair resized 9 cells for 9 setup endpoints (counters of the register file) and
inserted 289 hold buffers for 1,234 endpoints, which raised the cell area by
0.5% to 22,362 um2 (56%). The first hold pass reached the margin, so the second
did not run. The stage took 14 minutes, 5 of them in pin access.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - wall time
   * - 0
     - 17,598
     - 15.4 min
   * - 1
     - 2,680
     - 15.7 min
   * - 2
     - 1,775
     - 7.7 min
   * - 3
     - 331
     - 4.6 min
   * - 4 to 7
     - 153, 121, 101, 83
     - 3.4 min together
   * - 8 to 11
     - 66, 66, 62, 62
     - about 40 s each

Peak memory was 26 GB. From iteration 3 on, most markers are ``Rect Only`` on M2
to M5, and at iteration 5 all 105 of them lay on core clock nets (the branches,
trunk, taps and the balancing delay nets):

::

    violation type: Rect Only
        srcs: net:core_clk_delay_424849
        bbox = (55.5780, 36.6210) - (55.5960, 36.6480) on Layer M2

These nets carry the tree's non-default rule of twice the width and spacing on
every layer. Where such a wire meets a via or a cell pin on M2 to M5, the merged
shape is not a rectangle, which the kit's rule forbids on those layers. The
router removes few of them per iteration, so the count has stopped falling at
about 60. The likely fix belongs to the tree: double width only on M6 and M7,
where the trunk and branches run, and double spacing alone below.

The stage was still iterating when this record was written. Its check stops it
with 5_route_failed.odb if markers remain after the last iteration.
