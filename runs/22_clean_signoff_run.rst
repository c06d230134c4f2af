Clean make signoff at 33a5a1b, stopped by the ECO key
=====================================================

Release 1.0 needs one ``make signoff`` from a clean checkout with an empty build folder. This
record covers the first such run: a fresh clone of commit 33a5a1b, its build folder a new empty
folder on the scratch disk, ``make signoff`` started at 23:08:45.

What ran
--------

The first sub-make (``make eco``) built every stage from synthesis to the ECO database:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - finished
     - elapsed
   * - synthesis
     - 8
     - 23:10:13
     - 1 min 28 s
   * - floorplan
     - 8
     - 23:10:26
     - 13 s
   * - placement
     - 8
     - 23:18:06
     - 7 min 40 s
   * - scan stitching
     - 8
     - 23:18:50
     - 44 s
   * - clock tree and shift hold
     - 8
     - 23:27:07
     - 8 min 17 s
   * - power grid
     - 8
     - 23:29:17
     - 2 min 10 s
   * - global route with repair
     - 8
     - 23:40:15
     - 11 min
   * - detailed route
     - 14
     - 00:35:13
     - 55 min
   * - final stage
     - 8
     - 00:39:19
     - 4 min
   * - ECO stage
     - 14
     - 01:54:14
     - 1 h 15 min
   * - ECO GDS
     - 1
     - 01:59:01
     - 5 min

Every database up to the final stage (1_synth.v apart, whose source paths name the clone) came
out byte for byte equal to the build of runs/21_eco_run_and_signoff.rst: 3_scan.odb, 4_cts.odb,
5_1_grt.odb, 5_route.odb, 6_final.odb, 6_final.def and 6_final.v. The detailed route went through
the same marker counts (17,752 after the 0th iteration). The ECO stage's SPEF, 6_eco.spef, is
equal to record 21's except for its date line, and its report before the route read the same
figures (func at SS setup +33.1 ps, hold at FF -2.3 ps; after the func pass +33.1 ps and +10.0 ps).
So the flow rebuilds the signed-off layout of record 21 from an empty folder, in 2 h 50 min to the
ECO GDS.

Why it stopped
--------------

The second sub-make (``make -k -j3 signoff-whole views``) started the ECO stage again beside the
sign-off run. Its first step deletes the stage's outputs, so the sign-off run met a missing
database (``ERROR gatesim ... files.odb: there is no file build/flow/6_eco.odb``). Both were
stopped at 02:03, with the ECO's func pass running again.

The cause is the ECO stage's key. It hashes the stage's scripts, both SDCs and the content of its
input 6_final.odb. In an empty build the key rule ran before the final stage had written
6_final.odb: the run's first line of output is ``cat: build/flow/6_final.odb: No such file or
directory``. ``cat`` failed inside a pipe, so the key was written from the other inputs alone and
the recipe went on. The second sub-make hashed the real database, found a new key, and restarted
the stage. Record 21 never saw this, because its build already held 6_final when the key was
first made.

The fix (commit 0547af2):

- every stage key first reads its inputs on their own, so a missing input stops the key with an
  error instead of a hash without it;
- the ECO key takes 6_final as an order-only prerequisite when 6_final is missing, so in a clean
  build the final stage comes first. An existing 6_final still does not rerun the ECO when an
  earlier stage changes, as before.

In a scratch clone, removing ``flow/finish.tcl`` now stops ``make build/flow/final.key`` with
``cat: flow/finish.tcl: No such file or directory`` and make's error, and ``make -n eco`` in an
empty build lists the final stage before the ECO key.

What this run does not give
---------------------------

No sign-off verdict, views or own checks came from this run, and release 1.0 is not made. A clean
``make signoff`` from the fixed commit takes about 2 h 50 min to the ECO database here, then the
sign-off run beside the views and the own checks, about 4 h in all; it has to start at the
beginning of a session.
