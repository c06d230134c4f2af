First detailed route
====================

The routing stage ran on the private stand-in tree of "Global-route layer
adjustments" (stock ``clock_tree_synthesis``, SS hold repair only), with the
chosen layer adjustments and 4 threads on a machine shared with other runs.

Global route and repair
-----------------------

Global routing had no overflow. With global-route parasitics the stage found 13
setup endpoints at SS (worst -19.0 ps, clock-gate enables of the counters) and
1,728 hold endpoints at FF, mostly SRAM write-data inputs, which the tree's SS
repair had not seen:

::

    [INFO RSZ-0046] Found 1728 endpoints with hold violations.
        0 |  0 |  0 | 0 | +0.0% | -38.376 | -7811.535 | ...u_side.u_macro/wd_in[13]
    final |  2 | 12 | 0 | +0.7% |  -4.465 |    -4.465 | u_slave.phase_valid$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

One endpoint was left at -4.5 ps. A second ``repair_timing -hold`` on the same
database (12 buffers) brought it to +10.0 ps, so the stage now runs a second
hold pass whenever hold is still negative after the first.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - pin access and global route
     - 6 min
     - no overflow, 455,335 um
   * - repair at global route (SS and FF)
     - 9 min
     - setup +7.4 ps at SS, hold -4.5 ps at FF (one endpoint)
   * - detailed route, iteration 0
     - 35 min
     - 16,193 markers, 20.6 GB
   * - detailed route, iteration 1
     - 41 min
     - 1,856 markers, 22.2 GB peak

Iteration 0 left mostly M2 markers (4,134 end-of-line keep-out, 3,902 rechecks,
1,088 shorts), as is usual for this kit's cell rows, and iteration 1 removed 89%
of them. The run was stopped in iteration 2 (1,562 markers at half way) when the
stage started on the project's own tree, because two detailed routes together
would not have fitted in the machine's 47 GB.

Not finished here: the marker count at the end of detailed routing, timing with
extracted parasitics, and the ECO stage on a routed database. The finishing
steps (fill, netlist, abstract, the three timing models and both SDCs, GDS) were
run through the make targets on a placed copy with estimated parasitics, which
checks the recipes but not their results.
