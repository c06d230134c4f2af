Clean detailed route with the narrower clock rule
=================================================

The route of the project's tree (record 09) stalled at 62 markers on the core clock nets. They
were "Rect Only" markers on M2 to M5, where the doubled width of the trunk, branch and tap nets met
vias and cell pins, and those layers allow only rectangles. The clock rule in ``flow/cts.tcl`` now
doubles the spacing on every layer and the width on M6 and M7 only:

::

    create_ndr -name clock_double -width {M6 0.064 M7 0.064} -spacing *2

A first try wrote the widths as ``M6:0.064``, which ``create_ndr`` does not read
(``ODB-1009 Invalid input``, ``ODB-1002 Layer 0.064 not found``); that tree was stopped and built
again. The scan stage ran again as well, because it now connects the supplies of its repair buffers
(found by the flow gate in CI).

Result
------

``make route`` on 8 threads, from scan stitching to the routed database, at commit d484d68 with
the ``create_ndr`` syntax fixed.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - clock tree, core_clk at SS (placement parasitics)
     - 296.7 to 373.9 ps, skew 77.2 ps
   * - capture banks at SS (placement parasitics)
     - 213.8 to 228.8 ps, skew 5.5 to 8.3 ps
   * - global route
     - no overflow, 16.6% of resources
   * - repair at global route
     - setup +5.7 ps at SS, hold +9.7 ps at FF
   * - detailed route markers by iteration
     - 10,158, 1,511, 818, 22, 3, 3, 0
   * - detailed route
     - 450,588 um, 576,617 vias, about 60 minutes
   * - extracted, SS
     - setup +115.9 ps, hold -64.2 ps
   * - extracted, FF
     - setup +309.9 ps, hold -56.6 ps

::

    ROUTE violations 0
    ROUTED slow setup 115.9 ps, hold -64.2 ps
    g_lane[2].u_lane.u_fifo.write_code[0]$_SDFFE_PP0P_/SI   216.7  152.5  -64.2 (VIOLATED)
    g_lane[1].u_port.u_staging.g_bank[0].u_payload.u_macro/wd_in[74]  311.1  257.2  -53.9 (VIOLATED)

The hold misses are shift paths into SI pins of the lanes and write data into the SRAMs. The ECO
stage (``flow/eco.tcl``) repairs them on the routed database, with the test inputs released from
their cases so that the shift paths are seen. Core insertion at SS reads above the 350 ps limit
with placement parasitics; the routed figure comes from the own clock check on the ECO database.

Note that the stage's own post-route report read setup +115.9 ps at SS, while sign-off and the ECO
stage, reading the same routed database, give +25.7 ps. The difference was not traced in this
run. Until it is, the stage's figure is not used in the README.
