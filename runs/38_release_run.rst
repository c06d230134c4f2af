Release 2.0: the whole flow on the mended RTL, and sign-off
==========================================================

The RTL and constraints of runs/37_port_faults.rst (the one-entry write buffer with the four
mends) were laid out by a new run of the whole flow, in a clean checkout of commit 20b1023 with
``build/`` a link to a new empty folder on the scratch disk (``make eco``, then ``make hold``). The
commits after it change documents, tests and the sign-off configuration's crossing reasons, and no
input of a flow stage (``git diff --stat 20b1023 6b61cdc -- rtl constraints flow Makefile checks
design.json`` is empty). ``make signoff`` then ran in a fresh clone of commit 6b61cdc on the same
build folder: every flow stage found its inputs unchanged and kept its result (only the two GDS
files were streamed again), and the whole sign-off run, the hand-off views and the project's own
checks ran on the timing ECO's database 7_hold. It ended with status 0::

    SIGNOFF PASS rate_transcoder: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Stages
------

Finish times are the modification times of each stage's output, on 14 threads for routing and the
ECO stages and 8 elsewhere.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - synthesis
     - 17:29:10
   * - floorplan, placement, scan
     - 17:33:42
   * - clock tree and shift hold
     - 17:39:26
   * - power grid, global route (0 overflow, 546,702 um)
     - 17:46:21
   * - detailed route (0 violations)
     - 18:18:55
   * - final stage
     - 18:21:02
   * - base ECO (func and shift passes, reroute, completion, M6 step)
     - 18:58:01
   * - timing ECO (one round)
     - 19:12:30
   * - sign-off run, views and own checks
     - 19:58

Placement and clock trees
-------------------------

From build/flow/cts.log and global_route.log::

    LATENCY core_clk  slow  5914 pins, insertion 289.4 to 335.5 ps (mean 314.0), skew 46.1 ps
    TIMING slow setup WNS 10.2 ps, 0 of 27912 endpoints failing
    TIMING fast hold WNS 3.9 ps, 0 of 27194 endpoints failing
    [INFO RSZ-0032] Inserted 1290 hold buffers.                      (shift pass: 743)
    GLOBAL ROUTE BEFORE REPAIR slow setup -12.2 ps, hold 20.0 ps
    GLOBAL ROUTE slow setup 8.4 ps, hold 22.6 ps
    GLOBAL ROUTE fast setup 170.0 ps, hold 10.0 ps

The tree stage inserted 1,290 hold buffers, against 872 on the one-entry buffer's first layout
(runs/35_one_entry_buffer.rst) and 644 in release 1.2. Most of the difference is the SRAM check
derate: every SRAM input now needs 5 ps more hold, and the FF hold pass of the tree stage pads all
of them that were short. This was not traced pin by pin.

The base ECO stage
------------------

From build/flow/eco.log::

    BEFORE ECO func slow setup 21.9 ps, hold 16.8 ps
    BEFORE ECO func fast setup 218.5 ps, hold 0.4 ps
    AFTER FUNC PASS func slow setup 31.8 ps, hold 16.8 ps
    BEFORE ECO shift slow setup 94.6 ps, hold 16.8 ps
    ECO 526 capture inputs under 30 ps took a delay cell
    ECO 713 cells changed, 1398 nets touched, 51951 wires destroyed
    ECO route markers 0
    ECO 0 short M6 pieces patched
    AFTER ECO shift slow setup 95.6 ps, hold 13.3 ps
    AFTER ECO func slow setup 25.2 ps, hold 13.3 ps
    AFTER ECO func fast setup 202.5 ps, hold 7.5 ps

Shift setup on the core reset network, which missed in runs/36_release_run.rst (-17.1 ps after
the reroute), had 94.6 ps before this stage, so the shift pass's 50 ps setup margin did not act.
The path (``core_rst_n`` through the test bypass to port 3's ``last_seq`` registers) is the same;
the placement differs, and at global route with placement parasitics it read +14.3 ps. Why the
routed figure is this much better than the first layout's was not traced.

The timing ECO stage
--------------------

From build/flow/hold.log::

    HOLD ECO before: HOLD func FF worst setup 202.25 ps, worst hold 7.53 ps
    HOLD ECO before: HOLD func FF sram     under 6 ps     0  under 10 ps     3
    HOLD ECO before: HOLD shift FF capture  under 6 ps     0  under 10 ps     3
    HOLD ECO cells added 14, moved 0, resized 0; nets edited 26
    HOLD ECO round1: HOLD func FF worst setup 201.97 ps, worst hold 10.04 ps
    HOLD ECO round1: HOLD shift FF worst setup 380.17 ps, worst hold 9.64 ps
    HOLD ECO round 1: 2 endpoint figures under 10 ps at FF, 0 under 7 ps
    HOLD ECO done after 1 round(s), 0 endpoints without room

The rule check found 2 markers between new and held wiring in the first held route, and the second
try with those two held nets routed again passed.

Sign-off
--------

Every check passed (build/signoff/release/report.json). Its figures, with the project's own
checks of the same run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (runs/33_release_run.rst)
     - release 2.0
   * - cells synthesized (sign-off's count)
     - 47,085
     - 43,407
   * - cells placed, final
     - 53,246
     - 49,830
   * - flops
     - 13,097
     - 12,005
   * - clock gates (with clones)
     - 141
     - 125
   * - scan chains, core / receive / hclk flops
     - 680 to 681 / 494 to 495 / 109
     - 570 to 571 / 494 to 495 / 109
   * - standard-cell area
     - 8,650.3 um2
     - 8,020.2 um2
   * - utilization (floorplan check)
     - 52.6%
     - 51.0%
   * - core_clk tree buffers and gates
     - 1,082 and 101
     - 932 and 85
   * - rx_fclk tree buffers per lane
     - about 295
     - 253 to 294
   * - power at SS, workload (SRAMs)
     - 124.1 mW (108.0)
     - 123.8 mW (108.0)
   * - leakage at SS
     - not recorded
     - 2.55 mW
   * - signal wire
     - 461,540 um
     - 445,275 um
   * - setup at SS, func / shift
     - +26.3 / +30.8 ps
     - +25.2 / +95.6 ps
   * - hold func, SS / TT / FF
     - +28.3 / +17.2 / +9.6 ps
     - +15.9 / +13.5 / +10.0 ps
   * - hold shift, SS / TT / FF
     - +28.3 / +17.2 / +9.6 ps
     - +15.9 / +13.5 / +9.6 ps
   * - core_clk insertion / skew at SS (checks/clocks.tcl)
     - 338.5 / 63.5 ps
     - 338.7 / 62.7 ps
   * - core_clk insertion / skew at TT and FF
     - 260.4 / 55.6, 218.5 / 52.4 ps
     - 254.7 / 46.7, 211.5 / 41.7 ps
   * - rx_fclk insertion / skew over the capture flops, SS
     - 215.7 to 224.1 / 6.8 to 10.2 ps
     - 192.8 to 233.4 / 5.0 to 10.3 ps
   * - clock slew at TT
     - 36.4 ps
     - 38.2 ps
   * - worst slew at SS
     - 269.9 ps
     - 270.4 ps
   * - static IR drop, worst rail
     - 1.72%
     - 2.14% (VSS), 1.73% (VDD)
   * - port skew, core_clk / worst receive clock
     - 30.0 of 47.1 / 52.9 of 64 ps
     - 29.6 of 47.05 / 47.7 of 64 ps (rx_fclk0)
   * - timing ECO: cells added, nets rerouted
     - 69, 122
     - 14, 26
   * - DRC
     - 0 in 91 of 451 windows
     - 0 in 91 of 451 windows
   * - hand-off views against flat, worst
     - 1.7 ps
     - 1.7 ps

Release 1.2's leakage was not recorded; the inventory gives 2.57 mW for release 2.0 in its own
vectorless estimate. The SS hold figure falls from +28.3 to +15.9 ps because a scan input path
(``scan_in[2]`` to a counter's SI) is now the closest at SS; it is over the 6 ps goal. The worst
endpoints at FF are two client capture inputs in shift (+9.6 ps) and port 2's SRAM input
``wd_in[92]`` in func (+10.0 ps), with the SRAM checks derated by 10%.

Own checks of the run, all passing: four-state run (``XPROP PASS``), scan shift through all 23
chains (``SCAN SHIFT PASS``), clock check at SS, TT and FF, per-lane table (doc/lane_table.rst),
pin orders (doc/pins/, unchanged), hand-off views (``VIEWS PASS``). The CI-side checks on the RTL
(lock, design, bench, coverage, mutants) passed in the same sign-off run.

What was not checked
--------------------

- Sign-off's DRC deck ran on 91 of the die's 451 windows.
- The plan's finer clock budgets (quarter means within 15 ps, 50 ps within a quarter) are missed as
  in every earlier release (specification, Known weaknesses).
- No flat chip run; the SRAM timing views are typical only.
- The flow stages ran at commit 20b1023 and the sign-off at 6b61cdc, in one build folder, rather
  than all in one clone from empty. The stage keys hash every stage input, and those inputs are
  byte-equal between the two commits.
