.. Written by checks/lane_table.tcl from 6_eco.odb.

.. table:: Capture flops of each lane at the slow and fast corners. Budgets: setup and hold slack at least 0 ps, rx_fclk insertion at most 350 ps, skew at most 80 ps across the 133 capture flops.

   ====  ======  ================  ===============  ==================  ==================  =========  ===============  ======
   Lane  Corner  Setup slack (ps)  Hold slack (ps)  Insertion max (ps)  Insertion min (ps)  Skew (ps)  Parasitics       Result
   ====  ======  ================  ===============  ==================  ==================  =========  ===============  ======
   0     SS      587.5             100.8            221.7               214.3               7.5        from 6_eco.spef  met
   0     FF      614.3             43.2             130.5               123.6               6.9        from 6_eco.spef  met
   1     SS      597.2             96.7             218.5               208.6               9.9        from 6_eco.spef  met
   1     FF      622.0             38.8             128.8               121.1               7.7        from 6_eco.spef  met
   2     SS      602.6             93.5             216.5               208.0               8.6        from 6_eco.spef  met
   2     FF      624.2             36.9             127.3               120.0               7.4        from 6_eco.spef  met
   3     SS      604.3             89.1             224.7               217.1               7.6        from 6_eco.spef  met
   3     FF      625.4             35.2             133.7               126.6               7.1        from 6_eco.spef  met
   ====  ======  ================  ===============  ==================  ==================  =========  ===============  ======
