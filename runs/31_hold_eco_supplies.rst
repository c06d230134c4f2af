Timing ECO: supply connections after the DEF read-back
======================================================

The release run of runs/30_release_run.rst failed sign-off's grid and ir checks because the timing
ECO's finish step reads the database back from DEF and LEF, and such a database has no global
connection rules: its ``global_connect`` tied no supply pin. The finish step now sets the
floorplan stage's two rules again (``add_global_connection -net VDD -pin_pattern {^VDD$} -power``
and the same for VSS on ``^VSS$`` as ground) before it connects.

Run
---

``make hold`` in the development build (the same 6_eco as the release run, 14 threads) reran the
whole stage, since its key changed. It gave the same rounds and figures as before: 61 and 8 delay
cells, 106 and 14 nets edited, +9.58 ps of hold at FF in both modes by its own timing, and no
endpoint without room. The netlist 7_hold.v is byte for byte the release run's (af9bf805...); the
database differs (69ac2de3... against f345bf98...) by its supply connections. The stage's DEF
comparison of round 1 now reads ``nets whose connections alone differ: 0`` where it read VDD and
VSS before.

``signoff run signoff/rate_transcoder.toml --only grid,ir,frozen -j 4 --out build/signoff/dev_grid``:
frozen 6 of 6, and grid (7 of 8) and ir (2 of 3) failed only on the pending rows, which sign-off
asked to remove since nothing failed under them; the rows for grid and ir were removed.

Not checked
-----------

- This is the development build, not a clean checkout; no whole sign-off run was made on this
  database. Routing, lvs and drc were not run on it and still fail for the held-net route's
  reason (signoff/pending, runs/30_release_run.rst).
