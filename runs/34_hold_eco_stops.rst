Timing ECO: tests of the stage's stops and the data-path fix
============================================================

Release 1.2's timing ECO stage (flow/hold.mk) stops on negative slack, on new slew or
capacitance violations, on router markers, on open nets and on a miss that had room for a cell,
but only the marker stop had been seen to fail on a bad input (runs/32_hold_eco_rules.rst). The
stage also only listed an endpoint without room for a delay cell, where its specification asks
for a fix in the endpoint's data path. This record covers both, at commit fe33ff4. All runs are
on a build of this session: the base flow built from an empty build folder at 790e86a (the base
flow's inputs are the same at fe33ff4), on a machine on which the base flow's detailed route
took 54 minutes against 27 in runs/33_release_run.rst.

Changes
-------

- The verdicts after each round move from flow/hold_eco.sh into flow/hold_verdict.sh, unchanged
  in what they judge: ``round`` fails on negative setup or hold in any of the round's four
  sessions (func and shift at SS and FF) and on slew or capacitance counts that differ from the
  input's; ``misses`` writes the endpoints under 7 ps at FF that the stage refused to
  7_hold_no_room.txt and fails on any other. Both also fail on a missing figure or an unreadable
  table line.
- Data-path fix (flow/hold_eco.tcl, func step): an endpoint refused at its own pin takes its
  cell on the first pin of its hold-critical path at FF, going back from the endpoint, that its
  setup-critical path at SS does not pass through. That pin is a cell input where the two paths
  meet, so the cell delays the short path alone at this endpoint. It is tried from HB1xp67 up to
  HB4xp67 until hold at FF reaches 10 ps, and kept only while func setup at SS through the new
  cell (every path through the branch) stays at the floor or above and the endpoint's own setup
  does not fall under the smaller of its value before and the floor. Where the short and the
  long path are one path to the launch register, or the branch lies on a cell added in the same
  session, the endpoint is refused as before. The shift step does not fix endpoints in their
  data path, because it knows func setup only at register and SRAM inputs (the func table);
  sizing the setup side at SS is not scripted.
- The finish step's open-net and rule checks are unchanged.

Stops seen to fail
------------------

``make selftest-hold`` (flow/hold.mk) copies the stage's measurements after its last round and
round 1's spliced DEF and lists into build/checks/selftest/hold, edits them with the scripts in
tests/cases, and expects each stop to fail with its own finding. Results of this build's run:

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - result
   * - unedited copy
     - none
     - both verdicts pass: ``HOLD ECO misses after round 2: 0 under 7 ps at FF, 0 without room``
   * - negative hold
     - tests/cases/hold_negative_hold.sed: worst hold of func at FF set to -0.40 ps
     - ``HOLD ECO: negative slack after round 2``
   * - new slew violation
     - tests/cases/hold_new_slew.sed: shift at SS reads 10 slew violations for 0
     - ``HOLD ECO: electrical checks changed after round 2, shift at SS``
   * - miss with room
     - tests/cases/hold_miss.sed: the first endpoint of func at FF set to 3.00 ps
       (``g_lane[1].u_port.u_staging.g_bank[1].u_side.u_macro/wd_in[18]``)
     - ``HOLD ECO: ... wd_in[18] stays under 7 ps at FF and had room``
   * - miss without room
     - the same, with that endpoint in the list of refusals
     - passes, and 7_hold_no_room.txt's copy lists it with both slacks
   * - open net
     - tests/cases/hold_def_edit.py open: the wiring of routed net ``_01097_`` dropped
       (27 lines)
     - ``HOLD ECO finish: 1 open nets (_01097_)``
   * - short between routed and held wiring
     - tests/cases/hold_def_edit.py short: ``_01097_`` given a copy of the M3 segment
       ( 48969 90225 ) ( * 90765 ) of held net ``_20206_``
     - ``HOLD ECO rule check: 18 boxes, 7 markers between a routed net or changed cell and
       another object``; ``HOLD ECO rule marker: Short M3 48.9600 90.2160 48.9780 90.7740
       {net:_01097_ net:_20206_}`` and six end-of-line keep-out markers; ``_20206_`` handed on
       as a held net to keep routed

The finish-step cases took about 4 and 8 minutes beside the sign-off run.

Data-path fix
-------------

``make selftest-hold-branch`` runs the func step on 6_eco with the setup floor raised from 15 to
450 ps (the variable HOLD_TEST_SETUP_FLOOR, which flow/hold_eco.sh clears, so it never reaches
the stage), and then times the step's database at FF in func with 6_eco's SPEF in a session of
its own. The step found 60 endpoint figures under 10 ps at FF; 54 took a cell at their own pin
and 6 were refused there and took one on a branch:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold at FF before
     - func setup at SS before
     - branch pin, cell
     - setup at SS through it
     - hold at FF after
   * - port 1 payload bank 1 SRAM ``addr_in[3]``
     - 6.31 ps
     - 399.32 ps
     - ``_61915_/A1``, HB4xp67
     - 548.78 ps
     - 10 ps or more
   * - ``g_lane[3].u_port.u_staging.tail_payload[187]`` D
     - 8.87 ps
     - 298.58 ps
     - ``_48249_/A1``, HB1xp67
     - 708.68 ps
     - 10 ps or more
   * - ``g_lane[3].u_port.u_staging.tail_payload[52]`` D
     - 8.95 ps
     - 323.64 ps
     - ``_48853_/A1``, HB1xp67
     - 713.90 ps
     - 10 ps or more
   * - ``g_lane[3].u_port.u_staging.tail_payload[67]`` D
     - 9.78 ps
     - 304.06 ps
     - ``_48788_/A1``, HB1xp67
     - 701.31 ps
     - 10 ps or more
   * - ``g_lane[0].u_port.u_transcoder.high_payload[9]`` D
     - 9.90 ps
     - 276.45 ps
     - ``_42242_/A``, HB1xp67
     - 709.90 ps
     - 10 ps or more
   * - ``g_lane[3].u_port.u_staging.tail_payload[122]`` D
     - 9.97 ps
     - 279.37 ps
     - ``_48543_/A1``, HB1xp67
     - 700.25 ps
     - 10 ps or more

Timed again, the step's database reads ``HOLD func FF worst setup 184.56 ps, worst hold 10.03
ps`` with no endpoint under 10 ps and no slew or capacitance violation. The endpoint's own func
setup at SS was unchanged by each branch cell (0.00 ps).

Two findings of the test:

- Inside the func session, an endpoint whose trial cell at its own pin was taken out again no
  longer times as extracted: at ``addr_in[3]`` func setup at SS read 418.62 ps after the trial
  against 399.32 ps before it (+19.3 ps), and its hold at FF read 3.36 ps with the HB4xp67
  branch cell, where the database timed again with the SPEF reads 10 ps or more. The session
  keeps the joined net's figures so; the round's measurement after the route extracts it again.
  An earlier try of the test on the base flow's 6_final (floor 450 ps) showed the same: the
  session's own worst hold at FF read -18.96 ps after the step, and the step's database timed
  again read +1.76 ps, on the one endpoint refused without a branch.
- The first version of the branch search ran the search for the long path before reading the
  short path's pins, and the second search freed the first's paths: with the floor at 650 ps on
  6_final, OpenROAD stopped on an assertion in the timer after 54 searches. The short path's
  pins are now read before the second search.
- Most endpoints that lack room at 650 ps on 6_final had no branch: 53 of 54 SRAM write-data
  pins, whose short and long path are the same path from one register.

The stage rebuilt
-----------------

The base flow was built from an empty build folder at 790e86a in this session (19:14 to 22:12,
``make eco``). 6_eco.def and 6_eco.v are equal byte for byte to release 1.1's (bf2dce7c...,
093b8267...); 6_eco.odb is not (e41559fe... against 375d9b95...), the database file written on
this machine differing from the earlier one while its DEF and netlist agree. The stage reads the
DEF back for its result.

The stage at fe33ff4 ran twice on it. The first run (22:12 to 22:59) wrote 7_hold equal to
release 1.2's, but a comment in flow/hold_eco.tcl was edited while it ran, so its key no longer
matched and a ``make signoff`` started on it began the stage again; that run and a self-test
started beside it were stopped, and the stage's outputs, which its start had removed, were built
once more. Its log and figures are those of the second run, in ``make signoff`` at fe33ff4
(23:03 to 23:44, 41 minutes):

- round 1: 61 delay cells in func, none in shift; ``_34195_`` and ``net6121`` released for M1
  wiring under new cells; 108 nets routed; the rule check counted 17 markers after the first
  held route and 0 after the second, with 8 held nets kept routed; hold at FF +2.70 ps.
- round 2: 8 cells, 14 nets, 0 markers after its first route; hold at FF +9.58 ps and at SS
  +28.29 ps in both modes, func setup at SS +26.34 ps, shift +30.83 ps.
- ``HOLD ECO misses after round 2: 0 under 7 ps at FF, 0 without room``; ``nets whose wiring
  differ: 122, edited 122, not edited 0``.
- 7_hold.odb, 7_hold.def and 7_hold.v: 588883dd..., 980ff7dd..., 73bff64c..., equal byte for
  byte to release 1.2's (runs/33_release_run.rst).

The rest of that ``make signoff`` (23:44 to 00:27) ran sign-off beside the views and then the own
checks: ``SIGNOFF PASS rate_transcoder: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`` (frozen 6 of 6, goals 4 of 4, routing 6 of 6, lvs 7 of 7, drc 3 of 3 on 91 of
451 windows), and runs/signoff.csv written by it is unchanged. XPROP PASS, SCAN SHIFT PASS (23
chains), VIEWS PASS, PIN ORDER PASS, LANE TABLE PASS (doc/lane_table.rst unchanged), CLOCKS CHECK
PASS at SS (core_clk 338.5 ps insertion, 63.5 ps skew), FF (218.5, 52.4) and TT (260.4, 55.6;
clock slew 36.4 ps); ``make signoff`` exited with 0.

What was not run
----------------

- A clean ``make signoff`` in a fresh clone at this commit was not run: on this machine it would
  take over three hours, beyond this session's time. Release 1.2's clean run
  (runs/33_release_run.rst, commit b2bd18c) stands as the release's evidence.
- No endpoint of the design lacks room at the real floor of 15 ps, so the data-path fix has not
  acted on a routed result; its cells have not been through a held route and the rule check.
