Port buffers
============

The first sign-off run found 576 signal ports that met logic with no buffer between (record 11),
because placement had no port-buffering step. The placement stage now runs ``buffer_ports`` with
``BUFx2_ASAP7_75t_L`` on every input and output, after the test inputs are released from their
cases so that they are buffered too, and the scan stage puts a ``BUFx2_ASAP7_75t_L`` at each
``scan_in`` pin when it stitches the chains. A first try left the cell to the tool, which chose the
delay cell ``HB3xp67_ASAP7_75t_R`` for all 1,664 ports. That run was stopped in the clock tree
stage and placement ran again with the cell named.

::

    [INFO RSZ-0027] Inserted 594 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 1070 BUFx2_ASAP7_75t_L output buffers.

Each clock pin drives the root buffer of its tree, and each ``scan_out`` keeps the buffer that the
RTL ties it off through, behind the port buffer.

Result
------

On the routed database 6_final, from the partial sign-off run (electrical, clocks, slack, ir) and
the project's own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (record 11)
     - this layout
   * - ports without a buffer (sign-off electrical)
     - 576
     - 0
   * - port skew (sign-off clocks, limit 5% of the period or 30 ps)
     - within limit
     - 27.5 ps
   * - capture-flop setup / hold, worst lane, SS
     - +658.3 / +29.0 ps
     - +594.1 / +92.3 ps
   * - capture-flop setup / hold, worst lane, FF
     - not listed
     - +620.3 / +37.3 ps
   * - output setup / hold, func, SS
     - +47.3 ps at ``scan_out[7]`` / not listed
     - +39.8 ps at ``scan_out[3]`` / +106.8 ps

The per-lane figures are from ``checks/lane_table.tcl`` (doc/lane_table.rst). Their hold column is
the worst hold of the capture flops over all their paths, which the scan hops from the previous
flop set, and not the path from the pin, whose hold the specification gives separately.
