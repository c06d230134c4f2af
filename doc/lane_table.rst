.. Written by checks/lane_table.tcl from 7_hold.odb.

.. table:: Capture flops of each lane at the slow and fast corners. Budgets: setup and hold slack at least 0 ps, rx_fclk insertion at most 350 ps, skew at most 80 ps across the 133 capture flops.

   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
   Lane  Corner  Setup slack (ps)  Hold slack (ps)  Insertion max (ps)  Insertion min (ps)  Skew (ps)  Parasitics        Result
   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
   0     SS      567.7             80.5             207.9               202.2               5.6        from 7_hold.spef  met
   0     FF      605.5             31.0             123.4               119.1               4.4        from 7_hold.spef  met
   1     SS      578.0             110.6            221.1               211.9               9.2        from 7_hold.spef  met
   1     FF      610.9             45.5             131.5               123.6               7.9        from 7_hold.spef  met
   2     SS      567.1             123.7            177.6               169.6               8.0        from 7_hold.spef  met
   2     FF      599.7             51.6             106.5               98.8                7.8        from 7_hold.spef  met
   3     SS      586.1             100.2            234.0               225.7               8.3        from 7_hold.spef  met
   3     FF      617.8             42.2             141.6               133.6               8.0        from 7_hold.spef  met
   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
