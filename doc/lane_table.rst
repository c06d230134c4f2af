.. Written by checks/lane_table.tcl from 6_final.odb.

.. table:: Capture flops of each lane at the slow and fast corners. Budgets: setup and hold slack at least 0 ps, rx_fclk insertion at most 350 ps, skew at most 80 ps across the 133 capture flops.

   ====  ======  ================  ===============  ==================  ==================  =========  =================  ======
   Lane  Corner  Setup slack (ps)  Hold slack (ps)  Insertion max (ps)  Insertion min (ps)  Skew (ps)  Parasitics         Result
   ====  ======  ================  ===============  ==================  ==================  =========  =================  ======
   0     SS      620.3             99.7             223.4               215.2               8.2        from 6_final.spef  met
   0     FF      631.4             42.2             131.0               124.5               6.5        from 6_final.spef  met
   1     SS      594.1             96.8             213.3               204.1               9.2        from 6_final.spef  met
   1     FF      620.3             39.0             125.4               118.1               7.3        from 6_final.spef  met
   2     SS      605.2             93.6             214.3               205.9               8.4        from 6_final.spef  met
   2     FF      623.6             37.3             126.2               118.9               7.2        from 6_final.spef  met
   3     SS      608.6             92.3             222.4               215.0               7.4        from 6_final.spef  met
   3     FF      624.7             37.4             132.1               125.3               6.8        from 6_final.spef  met
   ====  ======  ================  ===============  ==================  ==================  =========  =================  ======
