.. Written by checks/lane_table.tcl from 7_hold.odb.

.. table:: Capture flops of each lane at the slow and fast corners. Budgets: setup and hold slack at least 0 ps, rx_fclk insertion at most 350 ps, skew at most 80 ps across the 133 capture flops.

   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
   Lane  Corner  Setup slack (ps)  Hold slack (ps)  Insertion max (ps)  Insertion min (ps)  Skew (ps)  Parasitics        Result
   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
   0     SS      581.3             100.6            221.8               214.4               7.4        from 7_hold.spef  met
   0     FF      612.6             42.8             129.5               123.6               5.9        from 7_hold.spef  met
   1     SS      584.3             94.7             218.8               208.5               10.2       from 7_hold.spef  met
   1     FF      614.3             37.7             128.9               121.0               7.9        from 7_hold.spef  met
   2     SS      581.2             126.3            215.7               207.6               8.2        from 7_hold.spef  met
   2     FF      611.2             52.7             126.7               119.6               7.0        from 7_hold.spef  met
   3     SS      567.1             119.4            224.1               217.3               6.8        from 7_hold.spef  met
   3     FF      604.9             48.7             133.5               127.0               6.4        from 7_hold.spef  met
   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
