Clean make signoff with the timing ECO
=====================================

One ``make signoff`` at commit 58cce43 in a fresh clone with ``build/`` a link to a new empty
folder on the scratch disk, alone on the machine but for a scratch trial of record 28 that ran
beside it for 50 minutes at 4 threads and was stopped. The run started at 09:14:16 and ended at
11:07:21 (1 h 53 min), with ``make signoff rc=2``: the sign-off run failed, and every own check
passed. Release 1.2 is not signed off by this run.

Stages
------

Finish times are the modification times of each stage's output.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - synthesis, floorplan, placement, scan
     - 09:19:27
   * - clock tree and shift hold, power grid, global route
     - 09:29:48
   * - detailed route
     - 09:58:33
   * - final stage
     - 10:00:42
   * - base ECO (func and shift passes, reroute, completion, M6 step), SPEF
     - 10:31:44
   * - timing ECO, two rounds, SPEF and GDS
     - 10:46:36
   * - sign-off beside the views
     - 11:02:42
   * - own checks, then the clock check at FF and TT
     - 11:07:21

The base flow rebuilt release 1.1
---------------------------------

6_eco.odb, 6_eco.def and 6_eco.v of this run have the SHA-1 sums 375d9b95..., bf2dce7c... and
093b8267..., equal to those of the same files built in this session in /work/main from the base
flow of tag v1.1 (its flow files are unchanged since), so the base flow rebuilds release 1.1's
database byte for byte in another folder. 7_hold.odb, 7_hold.def and 7_hold.v are equal, byte
for byte, to those of the development run of runs/29_hold_eco_stage.rst (f345bf98...,
fa75a2a8..., af9bf805...), so the stage repeats at its pinned thread count.

The timing ECO stage gave the figures of runs/29_hold_eco_stage.rst: 61 and 8 delay cells in two
rounds, 116 nets rewired and no other net's wiring changed, +9.58 ps of hold at FF in both modes
by its own timing, no endpoint without room.

Sign-off
--------

``SIGNOFF FAIL rate_transcoder (not signed off): 24 passed; failed: grid, routing, ir, drc, lvs``.
Passed: lock, size, structure, design, crossings, equiv, bench, placement, coverage, parasitics,
electrical, corners, slack, frozen (6 of 6), macros, power, clocks, constrained, exceptions, sdc,
rtl, gatesim, mutants and goals (4 of 4, the hold goal among them). Figures:
``setup_slack_ns=0.026341 hold_slack_ns=0.009582 cell_area_um2=8650.3 wire_length_um=4.6154e+05
power_mw=124.1``. With ``--record`` it wrote runs/signoff.csv, committed with this record.

The failures, from the run's log:

::

    FAIL  grid    fail pins: 1137112 supply pins are on no net of their kind (global_connect ties
                  cells that were added late): hold_eco1/VDD, hold_eco1/VSS, ...
    FAIL  lvs     fail shorts: 2 shorts: _34195_ to net2847 to the inside of hold_eco9340,
                  hold_eco_net9316 to net6121
    ERROR ir      the current of hold_eco1, hold_eco2, hold_eco3 and 66 more cannot be counted,
                  since their supply pins are on no supply net
    FAIL  routing rules/Corner_Spacing/M2: 1 (_04787_ and hold_eco_net9301), Corner_Spacing/M3: 2,
                  Lef58EolKeepOut/M4: 6, Lef58SpacingEndOfLine/M4: 2, Short/M1: 7; 2 shorts
    FAIL  drc     rule/M3.S.6: 1 at (47.98, 42.76), the Corner_Spacing/M3 marker of routing

Causes
------

Both are faults of the stage's held-net method, which the partial sign-off runs of record 29 did
not reach (they ran slack, electrical, clocks, parasitics, corners, frozen and goals only).

- Supplies: the finish step reads the database back from DEF and LEF, and a database read so has
  no global connection rules (the floorplan stage's ``add_global_connection`` lines live in the
  odb, not in DEF). Its ``global_connect`` therefore tied nothing, and every cell's VDD and VSS
  pin in the read-back database is on no net. grid, ir and part of lvs fail on that alone.
- Routing: the router of the held session saw the held nets as special wires and did not keep
  all rules against them: a delay cell was legalized onto M1 wiring of nets that the stage did
  not edit (the short inside ``hold_eco9340``), a new net shorts a held net on M1, and corner,
  end-of-line and keep-out spacing between new wires and held ones is broken in 18 places. The
  session reported 0 markers. The trial of record 28 and the stage's own DEF comparison showed
  that no held net's wiring changed, which is true, but neither checked the rules between new and
  held wires.

Own checks
----------

All passed on 7_hold: the four-state run (``XPROP PASS``), scan shift through all 23 chains on
the new netlist (``SCAN SHIFT PASS``), the hand-off views rebuilt from 7_hold and read back
(``VIEWS PASS``), pin orders (``PIN ORDER PASS``, doc/pins/ rewritten with the database's name
only), the per-lane table (``LANE TABLE PASS``, doc/lane_table.rst, the same figures as release
1.1), and the clock check at SS (core_clk 338.5 ps of insertion and 63.5 ps of skew), FF and TT
(clock slew 36.4 ps). The views and the pin orders are made from a database whose supply pins
are unconnected, which none of these checks reads.

Next
----

The five failed checks stand in signoff/pending with these causes until a stage that mends both
faults passes a whole sign-off run. This run's database is not a release; release 1.1 (tag v1.1)
stays the signed-off layout, and no tag v1.2 was made.
