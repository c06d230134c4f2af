.. Written by checks/lane_table.tcl from 6_final.odb.

.. table:: Capture flops of each lane at the slow and fast corners. Budgets: setup and hold slack at least 0 ps, rx_fclk insertion at most 350 ps, skew at most 80 ps across the 133 capture flops.

   ====  ======  ================  ===============  ==================  ==================  =========  =================  ======
   Lane  Corner  Setup slack (ps)  Hold slack (ps)  Insertion max (ps)  Insertion min (ps)  Skew (ps)  Parasitics         Result
   ====  ======  ================  ===============  ==================  ==================  =========  =================  ======
   0     SS      734.7             82.5             237.5               229.2               8.3        from 6_final.spef  met
   0     FF      682.6             43.3             137.9               131.6               6.3        from 6_final.spef  met
   1     SS      738.8             87.3             231.3               222.4               8.9        from 6_final.spef  met
   1     FF      686.6             39.5             135.4               128.2               7.2        from 6_final.spef  met
   2     SS      703.5             77.0             233.6               224.2               9.3        from 6_final.spef  met
   2     FF      661.8             29.0             137.1               128.9               8.1        from 6_final.spef  met
   3     SS      699.9             82.0             239.6               233.1               6.5        from 6_final.spef  met
   3     FF      658.3             44.9             141.4               135.1               6.2        from 6_final.spef  met
   ====  ======  ================  ===============  ==================  ==================  =========  =================  ======
