.. Written by checks/lane_table.tcl from 6_eco.odb.

.. table:: Capture flops of each lane at the slow and fast corners. Budgets: setup and hold slack at least 0 ps, rx_fclk insertion at most 350 ps, skew at most 80 ps across the 133 capture flops.

   ====  ======  ================  ===============  ==================  ==================  =========  ===============  ======
   Lane  Corner  Setup slack (ps)  Hold slack (ps)  Insertion max (ps)  Insertion min (ps)  Skew (ps)  Parasitics       Result
   ====  ======  ================  ===============  ==================  ==================  =========  ===============  ======
   0     SS      587.9             100.7            222.6               214.4               8.2        from 6_eco.spef  met
   0     FF      614.7             42.8             130.1               123.7               6.5        from 6_eco.spef  met
   1     SS      596.4             96.5             217.4               208.2               9.3        from 6_eco.spef  met
   1     FF      621.5             38.9             127.2               120.4               6.8        from 6_eco.spef  met
   2     SS      606.6             94.0             217.5               208.6               9.0        from 6_eco.spef  met
   2     FF      624.3             37.8             128.0               120.1               7.9        from 6_eco.spef  met
   3     SS      609.7             90.3             225.1               217.2               8.0        from 6_eco.spef  met
   3     FF      625.6             35.5             134.0               126.6               7.4        from 6_eco.spef  met
   ====  ======  ================  ===============  ==================  ==================  =========  ===============  ======
