Flow timing that agrees with sign-off
=====================================

The route stage reported +115.9 ps of setup at SS on the routed database, where the first
sign-off run read +25.7 ps on the same database (record 11). We timed the routed database
``6_final.odb`` in scratch OpenROAD sessions that changed one thing at a time, with the flow's
libraries and ``constraints/func.sdc`` or ``constraints/shift.sdc``, and compared with sign-off's
figures of that run.

Causes
------

Two causes account for all of it.

- In-session extraction. After ``extract_parasitics`` the timer in the same session read
  +115.9 ps. Writing the extracted parasitics with ``write_spef`` and reading them back with
  ``read_spef`` gave +25.667 ps, sign-off's figure to the femtosecond. The clock path shows where
  the difference lies: the branch buffer of the core tree took 23.1 ps with in-session extraction
  and 51.5 ps from the read SPEF, and the leaf buffer 28.3 against 53.9 ps. Setting the kit's via
  resistances before extraction and defining an extraction corner changed nothing; only the route
  from extraction to the timer mattered.
- Clock gates in shift. The ASAP7 sequential libraries give the clock arcs of the ICG cells a
  ``when`` condition on ENA and SE. With ``scan_en`` held at 1 by case analysis, OpenSTA passes no
  clock through the gates, so the flow left the gated registers untimed in shift. Sign-off times
  them. With run-time copies of the libraries that drop the condition, shift hold in the flow moved
  from -50.5 to -69.4 ps at SS, against sign-off's -69.0 ps.

Fix
---

- ``flow/route.tcl`` writes ``5_route.spef`` after extraction and reads it back for each corner
  before its report. The ECO stage does the same.
- The Makefile builds copies of the four SEQ libraries (LVT and RVT, SS and FF) in
  ``build/flow/lib`` without the condition, and every stage reads those.
- With both corners loaded in one session and the SPEF read for each, the flow's figures equal
  sign-off's, so repair decisions now rest on the same numbers.

Result
------

Routed database of record 10 (commit a8ffb96), sign-off's SS parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - flow before
     - flow after
     - sign-off
   * - setup, func, SS
     - +115.9 ps
     - +25.7 ps
     - +25.7 ps
   * - hold, func, FF
     - -56.6 ps
     - -1.6 ps
     - -1.6 ps
   * - setup, shift, SS
     - not reported
     - +86.2 ps
     - +86.2 ps
   * - hold, shift, SS
     - not reported
     - -69.4 ps
     - -69.0 ps
   * - hold, shift, FF
     - not reported
     - -39.5 ps
     - -40.6 ps

The remaining 0.4 and 1.1 ps in shift were not traced further. Sign-off times one corner a
session and the flow both corners in one. A session with one mode and both corners
was also tried with OpenSTA's ``define_scene`` and ``read_sdc -mode`` to time func and shift
together. It read -280.5 ps of setup in func, which no other session reproduces, so the flow keeps
one mode a session.
