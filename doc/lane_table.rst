.. Written by checks/lane_table.tcl from 7_hold.odb.

.. table:: Capture flops of each lane at the slow and fast corners. Budgets: setup and hold slack at least 0 ps, rx_fclk insertion at most 350 ps, skew at most 80 ps across the 133 capture flops.

   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
   Lane  Corner  Setup slack (ps)  Hold slack (ps)  Insertion max (ps)  Insertion min (ps)  Skew (ps)  Parasitics        Result
   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
   0     SS      581.6             79.8             227.8               221.8               6.0        from 7_hold.spef  met
   0     FF      616.8             26.7             134.5               129.0               5.4        from 7_hold.spef  met
   1     SS      572.0             113.0            215.7               209.0               6.7        from 7_hold.spef  met
   1     FF      607.5             47.0             127.9               122.4               5.5        from 7_hold.spef  met
   2     SS      562.0             135.8            192.8               187.9               5.0        from 7_hold.spef  met
   2     FF      601.9             57.5             113.8               110.1               3.7        from 7_hold.spef  met
   3     SS      581.3             115.0            233.4               223.1               10.3       from 7_hold.spef  met
   3     FF      615.2             49.4             140.4               131.8               8.7        from 7_hold.spef  met
   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
