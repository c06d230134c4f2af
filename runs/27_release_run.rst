Release run: clean make signoff at 76ccf63
==========================================

Release 1.1 takes its figures from one ``make signoff`` in a fresh clone of commit 76ccf63, with
``build/`` a link to a new empty folder on the scratch disk. The commit carries the fifth clock
tree (runs/25_clock_tree_fifth_attempt.rst) and the ECO's margins for the reroute
(runs/26_eco_reroute_margins.rst). The run started at 22:51:50 and ended at 02:49:17, 3 h 57 min
in all. Its first line of output is ``make eco``, so every stage key was hashed from inputs that
existed.

The run shared the machine with the ECO stage of runs/26_eco_reroute_margins.rst for its first
hours: its placement, tree and global route stages ran beside that stage's 14 threads, and its
detailed route was held stopped (SIGSTOP) from 23:29:50 to 23:57:51 so that the two routers did not
need more memory than the machine has. The thread counts are pinned, so neither changes results;
only the times below are longer than on an idle machine (release 1.0 took 1 h 44 min).

Stages
------

Finish times are the modification times of each stage's output in the build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - finished
   * - synthesis
     - 8
     - 22:53:22
   * - floorplan
     - 8
     - 22:53:32
   * - placement
     - 8
     - 23:01:30
   * - scan stitching
     - 8
     - 23:02:33
   * - clock tree and shift hold
     - 8
     - 23:12:39
   * - power grid
     - 8
     - 23:15:02
   * - global route with repair
     - 8
     - 23:29:47
   * - detailed route (0 markers after the last iteration; 28 min of it stopped)
     - 14
     - 00:58:49
   * - shift report and final stage
     - 14 and 8
     - 01:02:02
   * - ECO stage, func and shift passes and the reroute
     - 14
     - 02:03:16
   * - ECO completion, fill, M6 step and the reports after it
     - 14
     - 02:05:49 (SPEF), reports after
   * - ECO GDS
     - 1
     - 02:09:47
   * - sign-off (``-j 8``) beside the views (3 threads)
     - 8 and 3
     - about 02:38
   * - own checks, two at a time, then the clock check at FF and TT
     - 2
     - 02:49:16

Results
-------

The route stage's databases equal those of the fifth attempt: 6_final.def and 6_final.spef of this
run match the attempt's byte for byte apart from the SPEF's date line, so the specification's
figures from that 6_final hold for this release. The clock tree stage inserted 644 hold buffers in
its functional repair and the shift pass 988 (``RSZ-0032`` in cts.log and shift_hold.log).

The ECO stage made the same edits as the run of record 26: ``Inserted 153 buffers in 119 nets``
and ``Inserted 96 hold buffers`` in the func pass, ``Inserted 7 hold buffers`` and ``ECO 524
capture inputs under 30 ps took a delay cell`` in the shift pass, ``ECO 797 cells changed, 1576
nets touched, 55233 wires destroyed``, ``ECO route markers 0``, and four short doubled-rule M6 hops
patched::

   ECO M6 piece of core_clk_branch_1 from (350476 54192) to (350576 54256) patched, west
   ECO M6 piece of core_clk_branch_1 from (254284 9648) to (254780 9712) patched, centred
   ECO M6 piece of core_clk_branch_1 from (254188 9648) to (254348 9712) patched, centred
   ECO M6 piece of core_clk_delay_1156364 from (155212 35952) to (155468 36016) patched, centred

Its reports read ``AFTER ECO func slow setup 25.9 ps, hold 28.3 ps``, ``func fast ... hold 1.3
ps``, ``shift slow setup 30.8 ps`` and ``shift fast ... hold 1.3 ps``. The probe
runs/probes/short_ndr_pieces.py on the ECO DEF finds the same four M6 pieces, all patched, and none
on M7.

The sign-off run ended::

   figures: bench_port_cycles_per_sb=2 synth_cells=47085 die_area_um2=41221 core_area_um2=39866 cell_area_um2=8646.3 wire_length_um=4.6174e+05 power_mw=124.1 period_ns=0.941 setup_slack_ns=0.025915 hold_slack_ns=0.001343 timed_endpoints=59046 exceptions=33 excepted_endpoints=6675 max_delays_ns=0.941
   SIGNOFF PASS rate_transcoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures by mode and corner (report.json of ``build/signoff/release``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func / shift
     - +25.9 / +30.8 ps
   * - hold slack, func and shift alike, at SS / TT / FF
     - +28.3 / +16.7 / +1.3 ps
   * - worst hold endpoint at FF
     - ``g_lane[1].u_port.u_staging.g_bank[0].u_payload.u_macro/wd_in[59]``
   * - slew and capacitance
     - 0 pins over; worst slew 269.9 ps at SS against 320
   * - clock slew at TT
     - 36.4 ps against 60, 0 of 13,097 pins over
   * - port skew, func at SS
     - core_clk 30.0 of 47.1 ps, rx_fclk2 52.9 of 64 ps
   * - static IR drop at SS, VDD / VSS
     - 1.72% / 1.55% against 3%
   * - power at SS, workload
     - 124.1 mW, of which 108.0 mW in the SRAMs
   * - signal wire
     - 461,737 um, 0 opens, shorts or rule violations
   * - DRC deck
     - 0 markers of the project's deck in the 91 drawn windows of 451

With ``--record`` it rewrote runs/signoff.csv with these figures. The regenerated
doc/lane_table.rst differs from release 1.0's and is committed with this record; the three
pin-order files in doc/pins/ came out equal.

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
     - LANE TABLE PASS (insertion 215.7 to 224.1 ps, skew 6.8 to 10.2 ps at SS)
   * - clocks at SS
     - CLOCKS CHECK PASS: core_clk 338.5 / 63.8 ps (earliest 274.8 ps) over 7,010 pins
   * - clocks at FF
     - CLOCKS CHECK PASS: core_clk 218.5 / 52.5 ps
   * - clocks at TT
     - CLOCKS CHECK PASS: core_clk 260.5 / 55.8 ps, clock slew 36.4 ps, 0 of 13,254 pins over 60 ps

``make signoff`` exited with status 0. The utilization (52.6% against the 52% target) and SLVT share
(0%) lines of the clock check passed as well.

CI on the same commit
---------------------

After the run, ``make ci`` in the same clone (its synthesis and placement reused, their keys
unchanged) passed: the lock, design, bench, coverage and mutants checks (5 passed), ``GATE PASS``
in func and shift on the scan-stitched, gridded database, the early sign-off run on it (lock,
placement, constrained, exceptions, sdc: 5 passed), every one of the 12,845 scan flops on a chain,
and ``FLOORPLAN CHECK PASS``; it exited with status 0.

Release bars
------------

After the run, ``signoff run --release -j 8`` (``--out build/signoff/release_bars``) ran on the same
build, beside ``make ci``. It ended in ``SIGNOFF PASS rate_transcoder: 29 passed``. The one check
more than in the run without the bars is ``record``, whose 16 items compare the run's figures with
the runs/signoff.csv that the release run wrote (all equal).
