Release 2.0: the one-entry write buffer, first synthesis and placement
=====================================================================

Commit 1decd06 takes the write buffer's second entry out of ``staging``. The RTL is release 1.2's
with ``tail_valid`` replaced by its proven value 0: ``sb_ready = !fill[wbank][6]``, ``head_load =
push``, the head loaded straight from the transcoder's output behind its own clock gate, and an
assertion that fails when a superblock is taken while a read holds the head. No other RTL file
changed. This record gives the checks of the change on the RTL, the first synthesis against release
1.2's, and the placement and clock trees of the release run's build (runs/36_release_run.rst),
judged before detailed routing. The first clock tree on the new placement came out 14 ps late, and
the cause and fix are below.

Function
--------

Sign-off's function checks on the new RTL, each run with its own ``--out``:

::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        20 of 20 items passed        bench_port_cycles_per_sb=2
    PASS  coverage     lines: 100 %, 469 of 469 covered; branches: 100 %, 228 of 228 covered
    PASS  mutants      all: 29 of 30 caught (1 others proved equivalent, 1 set aside)
                       control: 100 %, 20 of 20 caught
            note: survivor 7 (all): rtl/port_counters.sv:29:
                  u_reg_file.g_port[0].u_counters.lane_ready_previous stuck at 1

The bench is release 1.2's, byte for byte (the lock check). Coverage has no unreached line, in the
write buffer or elsewhere. The one survivor is release 1.2's mutant 7, with the reason given in the
specification (Known weaknesses). Release 1.2's other survivor, ``seq[16]`` in the second entry,
went with the entry.

Comparison with release 1.2's RTL
---------------------------------

``make compare-rtl`` (checks/compare_rtl.sh) builds the locked bench twice, on the RTL of 790e86a
and on the new RTL, with probes bound into ``rate_transcoder`` and ``staging``. Every non-clock
port and each port's taken superblocks (``sb_valid && sb_ready``) are written in every core cycle
where they change, and the two traces must be equal. Each of the 12 runs starts from all zeros and
from all ones, so that release 1.2's extra registers draw no random start values that would shift
the bench's stimulus. Result:

::

    same  workload from 0: 7403 cycles, 7864 superblocks taken, new RTL BENCH PASS
    same  full_rate from 0: 9417 cycles, 10836 superblocks taken, new RTL BENCH PASS
    same  ppm from 0: 20748 cycles, 27496 superblocks taken, new RTL BENCH PASS
    ...   (24 lines, all "same")
    COMPARE PASS: ports and taken superblocks equal to 790e86a in every core cycle

The cycle figure is that of the last change in the trace. ``make selftest-compare`` runs the same
comparison on a copy with the stalling ready term of design review R24
(tests/cases/staging_ready_stall.sed, ``sb_ready = !head_valid && !fill[wbank][6]``). It fails in
every run, first on a taken superblock:

::

    DIFF  workload from 0: first difference < TRACE 229 taken rate_transcoder_tb.dut.g_lane[0].u_port.u_staging.u_compare_taken

The assertion
-------------

``make check-buffer`` runs one ``port_path`` with Cm = P = 20 and a strobe in every cycle
(checks/buffer_assertion_tb.sv). On the RTL the mapper takes every second strobe and the run ends
without an assertion (``RUN END after 2027 cycles, 998 data answers``). ``make selftest-buffer``
removes the mapper's strobe spacing (tests/cases/mapper_strobe_spacing.sed) and the assertion fires
by its own message:

::

    [34000] %Error: staging.sv:88: Assertion failed in buffer_assertion_tb.dut.u_staging: staging: superblock taken while a read holds the write buffer's head

The locked bench does not reach that case. On the same patched copy its errors run fails on 17,087
output mismatches of port 1 but never fires the assertion, and neither did 24 more seeds of that
run nor the workload, mixed_rates, full_rate and ppm runs. Its only adjacent strobes are the spacing
violations of the errors run, on port 1, whose slots are then mostly stuff (359 data answers).
This is listed in the specification's Known weaknesses.

First synthesis
---------------

The flow's synthesis (build/flow/synth_stat.txt) of release 1.2 and of the new RTL, and the same
flow with ``SYNTH_HIERARCHICAL=1`` for each version, run once outside the build to count cells by
unit. The hierarchical run maps each module alone, so its totals exceed the flat ones.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
     - change
   * - cells, flat (16 macros included)
     - 47,101
     - 43,417
     - -3,684
   * - flops, flat
     - 13,097
     - 11,981
     - -1,116
   * - clock gates, flat
     - 80
     - 76
     - -4
   * - synthesized area, flat (um2)
     - 19,348
     - 18,796
     - -2.9%
   * - ``staging``, hierarchical, four ports
     - 14,597
     - 10,963
     - -3,634
   * - ``clock_gate``, hierarchical
     - 80
     - 76
     - -4
   * - every other unit, hierarchical
     - 36,315
     - 36,315
     - 0

Every other unit (FIFOs, transcoders, mappers, sequencers, counters, register file, bus slave,
bridges, synchronisers) has the same count in both versions. The 1,116 flops are the 278 of each
second entry and its valid flag. The rest of the saving is each head's 278-bit input mux and the
buffers that fed both entries from the transcoder, some 630 cells a port besides the flops, against
about 300 in the plan's estimate of 44,800. The specification's planned size is corrected
to 43,400.

Placement and scan
------------------

From build/flow/place.log and scan.log of the release run's build against release 1.2's (same
scripts and settings):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - design area after placement (um2), utilization
     - 20,965, 53%
     - 20,342, 51%
   * - legalized HPWL (um)
     - 315,628
     - 310,376
   * - core_clk setup WNS at placement, ideal clocks (ps)
     - +45.6
     - +37.7
   * - core_clk chains, length
     - 10, 680 to 681
     - 10, 568 to 569
   * - rx_fclk and hclk chains, length
     - 12 of 494 to 495, 1 of 109
     - same

The 23 chains stay, rebalanced by flow/scan.tcl; the core chains are 112 flops shorter. Utilization
falls by 2 points. The floorplan check on the release run's 3_scan.odb reads ``pass utilization
51.1% (cells 7412 um2, macros 12942 um2)`` and ``FLOORPLAN CHECK PASS``, inside its tolerance of
52 +- 1.5%, so the outline stays (design review R26).

Clock trees
-----------

The first clean run at 1decd06 built the tree with release 1.2's scripts. From build/flow/cts.log,
at SS with placement parasitics:

::

    CTS core quarter 3: 89 registers north, 261 south, 2 clock gates on 1 feeds
    CTS core quarter 3: 8 clock gates on 2 feeds
    CTS target core_clk 331.0 ps
    LATENCY core_clk           slow  5894 pins, insertion 321.1 to 361.7 ps (mean 339.4), skew  40.6 ps
    [INFO RSZ-0032] Inserted 1104 hold buffers.

Release 1.2 read a target of 316.8 ps and an insertion of 298.7 to 338.8 ps there, and its routed
insertion was 21.7 ps above the target, so 331.0 ps would have missed the 350 ps limit after
routing. The balance pads every core tree to the latest tree's mean, so we timed the clock pins of
4_cts.odb of both builds grouped by the clock gate above them (a probe, not committed). In release
1.2 the latest trees were port 1's staging gates (421.0 ps on the probe's scale). Here they were port
3's head gate clones and transcoder entry gate clones (443.1 ps and 439.2 ps), and the clones'
clock inputs arrived 20 to 50 ps later than in release 1.2:

::

    release 1.2  g_lane[3].u_port.u_staging.u_head_gate.u_icg_clone_4 at 395.0 47.2 clk arrival 306.7
    first run    g_lane[3].u_port.u_staging.u_head_gate.u_icg_clone_4 at 395.0 43.2 clk arrival 363.2

flow/cts.tcl assigns each clock gate to the quarter of the nearest channel (x = 51.2, 151.0, 250.8
and 350.5 um) from its placed position, then clones it near its leaf buffers, and each clone kept
its gate's quarter. Port 3's head gate was placed at x = 299.9 um, 1.5 um west of the midpoint
between channels 2 and 3 (it stood at 301.3 um in release 1.2), so the gate and its four clones in
the east, up to x = 395 um, hung on quarter 2's gate feeds. Quarter 3 had 8 gates on 2 feeds
against 21 on 4 in release 1.2. The port's transcoder entry gate went the same way.

Fix (commit 19c8e2e): when the gates are fed again after cloning, each gate and clone joins the
quarter of its own nearest channel. The tree stage of the development build, from the same
3_scan.odb:

.. list-table::
   :header-rows: 1

   * - figure, SS, placement parasitics
     - release 1.2
     - first run
     - with the fix
   * - gates per quarter after cloning
     - 20, 30, 30, 21
     - 20, 22, 35, 8
     - 18, 26, 26, 15
   * - core_clk target (ps)
     - 316.8
     - 331.0
     - 314.7
   * - core_clk insertion (ps)
     - 298.7 to 338.8
     - 321.1 to 361.7
     - 300.9 to 339.9
   * - core_clk skew (ps)
     - 40.1
     - 40.6
     - 38.9
   * - setup WNS after the tree stage (ps)
     - +7.4
     - +3.4
     - +7.9
   * - hold WNS, slow / fast (ps)
     - +20.6 / +4.7
     - +15.9 / +4.9
     - +15.9 / +4.8
   * - hold buffers of the tree stage
     - 644
     - 1,104
     - 872

The stage still inserts 228 more hold buffers than in release 1.2, most of them ahead of AOI21
inputs (155 against 13 buffer chains ending on an AOI21 A1 pin), which we did not trace further.
The first run reached global route before it was stopped. That global route had no overflow,
555,242 um of wire against 570,860 um in release 1.2, and setup at SS of +5.1 ps after repair
against +6.6 ps. The release run restarted from an empty build at 19c8e2e.

Global route
------------

The release run at 19c8e2e rebuilt the tree stage exactly as the development build did (the same
CTS, LATENCY and TIMING lines). Its global route, from build/flow/global_route.log and
shift_hold.log, against release 1.2's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - overflow
     - 0
     - 0
   * - usage of routing resources
     - 17.37%
     - 16.97%
   * - global route wire (um)
     - 570,860
     - 553,505
   * - setup at SS before / after repair (ps)
     - -25.3 / +6.6
     - -36.7 / +4.6
   * - hold at SS / FF after repair (ps)
     - +21.0 / +10.0
     - +25.8 / +10.0
   * - hold buffers of the shift pass
     - 988
     - 981

Setup at global route is 2 ps under release 1.2's and, as there, repaired from a negative figure
before repair. Congestion is lower everywhere, with no layer over 34%. We judged the layout close
enough to release 1.2's to route it in detail without changing a setting.
