.. Written by checks/lane_table.tcl from 7_hold.odb.

.. table:: Capture flops of each lane at the slow and fast corners. Budgets: setup and hold slack at least 0 ps, rx_fclk insertion at most 350 ps, skew at most 80 ps across the 133 capture flops.

   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
   Lane  Corner  Setup slack (ps)  Hold slack (ps)  Insertion max (ps)  Insertion min (ps)  Skew (ps)  Parasitics        Result
   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
   0     SS      567.8             81.1             206.1               201.8               4.4        from 7_hold.spef  met
   0     FF      606.1             31.3             122.4               118.9               3.5        from 7_hold.spef  met
   1     SS      575.2             106.1            220.1               211.3               8.8        from 7_hold.spef  met
   1     FF      609.9             41.5             130.8               123.2               7.6        from 7_hold.spef  met
   2     SS      569.2             119.7            177.5               169.7               7.8        from 7_hold.spef  met
   2     FF      601.7             50.4             106.4               98.8                7.6        from 7_hold.spef  met
   3     SS      585.3             101.1            234.9               225.3               9.5        from 7_hold.spef  met
   3     FF      617.6             42.5             142.6               133.5               9.0        from 7_hold.spef  met
   ====  ======  ================  ===============  ==================  ==================  =========  ================  ======
