Release 1.2: clean make signoff
===============================

One ``make signoff`` at commit b2bd18c in a fresh clone with ``build/`` a link to a new empty
folder on the scratch disk. It started at 16:21:41 and ended at 18:39:58 (2 h 18 min) with
``make signoff rc=0``. For its first 35 minutes a partial sign-off run of the development build
(runs/32_hold_eco_rules.rst) ran beside it at lower priority. Release 1.2 is signed off by this
run and tagged v1.2 on the commit that records it.

Stages
------

Finish times are the modification times of each stage's output.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - synthesis, floorplan, placement, scan
     - 16:26:43
   * - clock tree and shift hold, power grid, global route
     - 16:36:46
   * - detailed route
     - 17:03:49
   * - final stage
     - 17:05:43
   * - base ECO (func and shift passes, reroute, completion, M6 step), SPEF
     - 17:38:58
   * - timing ECO, two rounds, SPEF and GDS
     - 18:12:37
   * - sign-off beside the views, then the own checks
     - 18:39:58

The base flow rebuilt release 1.1
---------------------------------

6_eco.odb, 6_eco.def and 6_eco.v of this run have the SHA-1 sums 375d9b95..., bf2dce7c... and
093b8267..., those of release 1.1's base flow in runs/30_release_run.rst. 7_hold.odb, 7_hold.def
and 7_hold.v (588883dd..., 980ff7dd..., 73bff64c...) are equal, byte for byte, to those of the
development run of runs/32_hold_eco_rules.rst, so the stage repeats at its pinned 14 threads.

The timing ECO
--------------

From build/flow/hold.log, as in the development run: round 1 placed 61 delay cells (func; none in
shift), released ``_34195_`` and ``net6121`` for M1 wiring under new cells, and routed 108 nets;
the rule check counted 17 markers after the first held route and 0 after the second, with 8 held
nets kept routed. Round 2 placed 8 cells and routed 14 nets, with 0 markers after its first route.
``nets whose wiring differ: 122, edited 122, not edited 0`` of 56,040 signal nets; no endpoint
without room. Its own timing: hold +9.58 ps at FF and +28.29 ps at SS in both modes.

Sign-off
--------

``SIGNOFF PASS rate_transcoder: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``. Passed: lock, size, structure, design, bench, placement, coverage, equiv, electrical,
parasitics, corners, slack (36 of 36), grid, crossings, frozen (6 of 6), macros, lvs (7 of 7),
power, routing (6 of 6), clocks (40 of 40), constrained, exceptions, sdc, ir, gatesim, rtl, drc
(3 of 3; 91 of 451 windows drawn), mutants and goals (4 of 4, hold goal included). Figures:

::

    setup_slack_ns=0.026344 hold_slack_ns=0.009582 cell_area_um2=8650.3 wire_length_um=4.6154e+05
    power_mw=124.1 cells_added=69 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=122
    hold_slack_{func,shift}_{SS,TT,FF}_ns=0.02829, 0.017245, 0.009582
    setup_slack_func_SS_ns=0.026344 setup_slack_shift_SS_ns=0.030826 router_violations=0
    drc_violations=0 ir_drop_pct=1.72 clock_slew_ps=36.38 port_skew_ns=0.0529

With ``--record`` it wrote runs/signoff.csv, committed with this record (setup 0.026344 and wire
length 461,540 um, against 0.026341 and 461,537 um for the failed candidate of
runs/30_release_run.rst, whose routes differ in the rewired nets).

Own checks
----------

All passed on 7_hold: ``XPROP PASS``, ``SCAN SHIFT PASS`` (23 chains on the new netlist),
``VIEWS PASS`` (views rebuilt from 7_hold and read back; worst difference 1.66 ps between model and
flat), ``PIN ORDER PASS`` (doc/pins/ unchanged), ``LANE TABLE PASS`` (doc/lane_table.rst
unchanged: rx_fclk insertion 215.7 to 224.1 ps and skew 6.8 to 10.2 ps at SS), and the clock check
at SS (core_clk 338.5 ps insertion, 63.5 ps skew), FF (218.5 / 52.4 ps) and TT (260.4 / 55.6 ps,
clock slew 36.4 ps). doc/routed_layout.png was drawn from this run's 7_hold.gds with ``make
doc/routed_layout.png`` in the clone.

Not checked
-----------

- sign-off's drc drew 91 of the die's 451 windows; the rest are not drawn.
- The SRAMs have a typical timing view only; the hold figures at SRAM inputs (the worst endpoint,
  ``g_lane[1].u_port.u_staging.g_bank[1].u_side.u_macro/wd_in[18]`` at +9.6 ps at FF) are
  estimates.
- No chip-level flat timing run exists here; the 6 ps margin answers the 4 to 6 ps that sign-off's
  notes on closing report, not a measurement of this block inside a chip.
