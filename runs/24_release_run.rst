Release run: clean make signoff at 5c66a2b
==========================================

Release 1.0 takes its figures from one ``make signoff`` in a fresh clone of commit 5c66a2b, with
``build/`` a link to a new empty folder on the scratch disk. The run started at 11:41:37 and ended
at 13:25:25, 1 h 44 min in all. Its first line of output is ``make eco`` with no ``cat`` error, so
every stage key was hashed from inputs that existed (the fault of runs/22_clean_signoff_run.rst),
and the second sub-make did not touch the ECO stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - finished
     - elapsed
   * - synthesis
     - 8
     - 11:42:33
     - 1 min
   * - floorplan
     - 8
     - 11:42:39
     - 6 s
   * - placement
     - 8
     - 11:46:31
     - 3 min 52 s
   * - scan stitching
     - 8
     - 11:47:01
     - 30 s
   * - clock tree and shift hold
     - 8
     - 11:51:40
     - 4 min 39 s
   * - power grid
     - 8
     - 11:52:43
     - 1 min 3 s
   * - global route with repair
     - 8
     - 11:58:24
     - 5 min 41 s
   * - detailed route (0 markers after the last iteration)
     - 14
     - 12:25:07
     - 26 min 43 s
   * - shift report and final stage
     - 14 and 8
     - 12:26:54
     - 1 min 47 s
   * - ECO stage (func, shift, repair, route, M6 step)
     - 14
     - 13:01:38
     - 34 min 44 s
   * - ECO GDS
     - 1
     - 13:04:20
     - 2 min 42 s
   * - sign-off (``-j 8``) beside the views (3 threads)
     - 8 and 3
     - 13:20:41
     - 16 min 19 s
   * - own checks, two at a time, then the clock check at FF and TT
     - 2
     - 13:25:25
     - 4 min 44 s

This machine ran every stage about twice as fast as the one of record 22. The thread counts are
pinned, and the results below are the same as record 21's.

Results
-------

The ECO stage made the same edits as in record 21: ``Inserted 286 hold buffers`` in the func
pass, ``Inserted 8 hold buffers`` in the shift pass, ``Inserted 18 buffers in 12 nets`` in the
repair pass, ``ECO 329 cells changed, 645 nets touched, 55538 wires destroyed``, and the M6 step of
commit 381f670 patched the same two doubled-rule hops, both centred::

   ECO M6 piece of core_clk_quarter_1 from (144508 70384) to (144716 70448) patched, centred
   ECO M6 piece of core_clk_branch_1 from (350380 54192) to (350576 54256) patched, centred

Its reports read ``AFTER ECO func slow setup 27.3 ps``, ``func fast ... hold 5.6 ps``, ``shift
slow setup 41.4 ps, hold 15.8 ps``. The sign-off run ended::

   SIGNOFF PASS rate_transcoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` it rewrote runs/signoff.csv, and the file came out equal to the committed one, so
all 14 figures equal those of record 21 (setup +27.3 ps, hold +0.04 ps, 462,953 um of wire,
124.0 mW). The regenerated doc/lane_table.rst, the three pin-order files in doc/pins/ and both
layout pictures (``make picture``, run after the run) were also equal to the committed files, and
``make clock-table`` printed the same mean arrivals as the table in doc/integration.rst.

The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run (``check-xprop``)
     - XPROP PASS
   * - scan shift through 23 chains
     - SCAN SHIFT PASS
   * - hand-off views read back (``check-views``)
     - VIEWS PASS, model against flat within 1.7 ps at every port
   * - pin orders
     - PIN ORDER PASS
   * - per-lane table at SS and FF
     - LANE TABLE PASS
   * - clocks at SS
     - CLOCKS CHECK FAIL (1): core_clk insertion 381.3 ps, skew 84.3 ps against 350 and 80 ps
   * - clocks at FF
     - CLOCKS CHECK PASS: core_clk 254.3 / 63.0 ps
   * - clocks at TT
     - CLOCKS CHECK PASS: core_clk 300.3 / 70.9 ps, clock slew 37.8 ps

``make signoff`` exited with status 1, from the clock check at SS alone. The run keeps going past a
failed step, so every step ran.

Release bars
------------

After the run, ``signoff run --release`` (``--out build/signoff/release_bars``) was run on the same
build to see what the release bars make of it. It ended in
``SIGNOFF PASS rate_transcoder: 29 passed``. The one check more than in the run without the bars is
``record``, whose 16 items compare the run's figures with runs/signoff.csv (all equal). The bars do
not judge the project's own rows in signoff/pending, so the core_clk miss below is not part of
that verdict.

What it leaves open
-------------------

The core_clk insertion and skew at SS stay in signoff/pending with the figures above; four tree
attempts are recorded in runs/13_clock_tree.rst and runs/23_clock_tree_fourth_attempt.rst.
Everything else that the project measures is met in this run. doc/release.rst describes the
release.
