Release 2.0: clean make signoff at 19c8e2e
==========================================

One ``make signoff`` at commit 19c8e2e in a fresh clone, with ``build/`` a link to a new empty
folder on the scratch disk. It started at 02:11:41 and rebuilt the one-entry buffer's layout through
the base ECO stage, then stopped in the timing ECO stage on negative shift setup at SS. No sign-off
run was made, so release 2.0 is not signed off by this run.

Stages
------

Finish times are the modification times of each stage's output.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - synthesis
     - 02:13:04
   * - floorplan, placement, scan
     - 02:21:11
   * - clock tree and shift hold
     - 02:32:50
   * - power grid, global route
     - 02:47:16
   * - detailed route (0 violations after 13 iterations)
     - 03:44:16
   * - final stage
     - 03:47:35
   * - base ECO (func and shift passes, reroute, completion, M6 step), SPEF and GDS
     - 05:01:04
   * - timing ECO
     - stopped after round 1

The tree stage and global route repeated the development build's lines exactly
(runs/35_one_entry_buffer.rst).

The base ECO stage
------------------

From build/flow/eco.log, against release 1.2's release run (runs/33_release_run.rst):

::

    BEFORE ECO func slow setup 23.4 ps, hold 10.2 ps          (release 1.2: 21.6 ps, 7.8 ps)
    BEFORE ECO shift slow setup -21.3 ps, hold 10.2 ps        (release 1.2: 47.8 ps, 2.8 ps)
    BEFORE SHIFT PASS shift slow setup 18.2 ps, hold 10.2 ps
    ECO 507 capture inputs under 30 ps took a delay cell      (release 1.2: 524)
    ECO 723 cells changed, 1435 nets touched, 51869 wires destroyed
    ECO route markers 0
    ECO 1 short M6 pieces patched
    AFTER ECO shift slow setup -17.1 ps, hold 15.8 ps         (release 1.2: 30.8 ps, 28.3 ps)
    AFTER ECO func slow setup 9.6 ps, hold 24.0 ps            (release 1.2: 25.9 ps, 28.3 ps)
    AFTER ECO func fast setup 197.0 ps, hold 4.9 ps

The stage checks only that func setup at SS stays above zero, so it completed. The timing ECO stage
measured the same figures before its first round (``HOLD ECO before: HOLD shift SS worst setup
-17.13 ps``), placed 16 delay cells in round 1 and stopped on its verdict of negative slack, and
``make signoff`` ended with status 2 at 05:25:

::

    HOLD func SS worst setup 9.58 ps, worst hold 26.44 ps
    HOLD func FF worst setup 197.48 ps, worst hold 10.02 ps
    HOLD shift SS worst setup -17.14 ps, worst hold 26.44 ps
    HOLD shift FF worst setup 357.43 ps, worst hold 9.55 ps
    HOLD ECO: negative slack after round 1
    make: *** [Makefile:135: signoff] Error 2

Cause
-----

Both misses lie on the core reset network, timed on 6_eco with its SPEF, one mode a session. The
shift constraints bound the reset pins to one core period through the test bypass (``set_max_delay
941 -ignore_clock_latency -from $resets``), and that bound now reaches every synchronously reset
core register through the same buffer tree:

::

    Startpoint: core_rst_n (input port)
    Endpoint: g_lane[1].u_port.u_staging.last_seq[4]$_SDFFE_PP0P_
         1    5.2   30.0   32.2   33.3 v input4313/Y (BUFx2_ASAP7_75t_L)
         2   27.0   15.2   30.9   64.2 v wire6201/Y (BUFx12f_ASAP7_75t_L)
         2    1.4   15.3   90.3  154.5 v _37977_/Y (AND2x4_ASAP7_75t_L)
         3    3.1   39.8   50.3  239.2 v _37978_/Y (AO21x1_ASAP7_75t_R)
        12   19.1   36.7   52.5  291.7 v place3887/Y (BUFx10_ASAP7_75t_R)
        24   36.4   51.5   73.4  365.2 v wire8822/Y (BUFx10_ASAP7_75t_R)
         2    3.7   30.6   96.9  462.1 v place3870/Y (BUFx2_ASAP7_75t_R)
        20   28.2   79.2   59.5  521.6 v place3869/Y (BUFx5_ASAP7_75t_R)
        44   33.7   75.7  111.7  633.3 v place3868/Y (BUFx5_ASAP7_75t_L)
         7    8.7   42.5   65.5  698.8 v place3867/Y (BUFx3_ASAP7_75t_R)
         7   19.9   49.0   49.6  748.5 v load_slew5982/Y (BUFx6f_ASAP7_75t_R)
        31   29.6   68.4   67.6  816.1 v wire5981/Y (BUFx6f_ASAP7_75t_R)
         1    0.7   22.2  123.6  939.6 v _57947_/Y (OA211x2_ASAP7_75t_R)
                             -17.1   slack (VIOLATED)

In func the worst path runs from the reset synchroniser ``u_core_reset.u_sync.q`` through the
same mux ``_37978_`` and buffers ``place3887`` and ``wire8822`` to a counter clock gate's enable, at
+9.6 ps. The tree that the placement stage's design repair built has long wires between its levels:
a BUFx5 whose output wire adds 148 ps, and OA211 and OA21 stages of 123 and 134 ps behind nets of 31
and 51 loads. The flow repairs setup in func with the test inputs held, so only the tree stage
(placement parasitics, +12.7 ps in shift) saw the bypass path. The base ECO repairs hold alone, with
a setup margin of 5 ps, and its reroute took 13.8 ps in func and 35.3 ps in shift from this
network. Release 1.2's layout had 30.8 ps of shift setup after the same stage.

Fix, first attempt
------------------

flow/eco.tcl repairs setup before it repairs hold: in the func pass with a margin of 30 ps (the
15 ps target and the func loss measured here), and in the shift pass with a margin of 50 ps (the
target and the shift loss). It is run on the development build from this run's 6_final, as a new
base ECO stage and then the timing ECO and sign-off.

The base ECO stage of the first attempt (development build, commit b67faaf, 05:09 to 06:31):

::

    AFTER FUNC PASS func slow setup 25.3 ps, hold 10.2 ps
    final |       0 |       7 |        0 |      0 |     0 |    +0.0% |   55.637 | ... | g_lane\[1\].u_port.u_staging.last_seq\[6\]$_SDFFE_PP0P_/D
    [INFO RSZ-0051] Resized 7 instances: 2 up, 0 up match, 0 down, 5 VT
    ECO 734 cells changed, 1468 nets touched, 51869 wires destroyed
    BEFORE SHIFT PASS shift slow setup 55.6 ps, hold 28.0 ps
    ECO route markers 0
    AFTER ECO shift slow setup 9.7 ps, hold 13.5 ps
    AFTER ECO func slow setup 27.5 ps, hold 20.0 ps

The func repair could not reach its margin (``RSZ-0062``, 25.3 ps left on a counter input), and the
shift repair reached 55.6 ps by resizing seven cells of the reset network. The reroute then took
45.9 ps of shift setup, 10.6 ps more than the first time, and left +9.7 ps, positive but under the
15 ps target. Func setup rose to +27.5 ps. The loss is not a fixed amount that a margin can cover:
it comes from rerouting the long nets of a reset network whose levels are far apart. The next
attempt must make the network itself robust before the route, at the tree stage where the bypass
path is first timed, or keep its wires through the ECO's reroute.

The timing ECO stage then ran on that base without a stop: round 1 placed 37 delay cells and routed
65 nets, and no endpoint was left under 10 ps at FF:

::

    HOLD ECO round1: HOLD func SS worst setup 27.42 ps, worst hold 26.94 ps
    HOLD ECO round1: HOLD func FF worst setup 208.10 ps, worst hold 10.04 ps
    HOLD ECO round1: HOLD shift SS worst setup 9.71 ps, worst hold 26.94 ps
    HOLD ECO round1: HOLD shift FF worst setup 369.84 ps, worst hold 10.04 ps
    HOLD ECO misses after round 1: 0 under 7 ps at FF, 0 without room
    HOLD ECO stage DEF: nets whose wiring differ: 65, edited 65, not edited 0

Sign-off of the development build: the scan stage corrupts the netlist
----------------------------------------------------------------------

``make signoff`` on the first attempt's development build (06:31, commit b67faaf with the same
stages as the clean run before the base ECO) ran sign-off on its 7_hold. Timing, routing, lvs,
clocks, ir and the other physical checks passed, with setup at SS +27.4 / +9.7 ps (func / shift).
Two function checks failed:

::

    FAIL  equiv        5 of 6 items passed
        fail registers: 16 of 11981 registers' next states differ from the synthesised netlist:
             g_lane[1].u_port.u_staging.head_side[14], g_lane[2].u_lane.u_fifo.g_entry[0..9].value[123],
             u_reg_file.g_port[0].u_counters.drops[17..20], u_reg_file.read_word[17]
    FAIL  gatesim      13 of 24 items passed
        fail final/test=full_rate: ... ERROR port 1: LAST.seq read 672, model holds 2720
        fail final/test=ppm: ... ERROR port 2: wrong superblock, got a superblock from no entry pair

The rtl check failed on the same 16 registers, and the run ended in ``SIGNOFF FAIL rate_transcoder
(not signed off): 26 passed; failed: gatesim, equiv, rtl``. Mutants, coverage, drc and the hold goal
passed. The project's own checks of that build were stopped before they ran, when the fix below
changed a stage input. The synthesized netlist passes every bench run, and the final netlist does
not. We traced one of
the registers. In the final netlist the inverter ``_49721_`` that drives
``g_lane[2].u_lane.capture_data[123]`` (the D input of all ten FIFO entries' bit 123) takes its
input from the repair buffer ``wire6273``, which is driven by ``_04444_``, the QN output of
``g_lane[2].u_lane.u_fifo.g_entry[7].value[50]``, instead of the capture register
``g_lane[2].u_lane.u_capture.data[123]``. Reading the inverter's input net in each stage's database
of the clean run:

::

    3_place: CONN _03958_ driver g_lane\[2\].u_lane.u_capture.data\[123\]$_DFF_P_/QN
    3_scan:  CONN net6273 driver wire6273/Y
    (4_cts, 4_grid, 5_1_grt, 5_route: the same as 3_scan)

So the fault enters in the scan stage (flow/scan.tcl), which stitches the chains by reconnecting
each SI pin to the previous flop's QN net and then runs ``repair_design`` on the new long nets
(``Inserted 78 buffers in 33 nets``). The clean run at 19c8e2e carries the same connection in its
6_final, so its layout is corrupt as well, whatever its timing. Release 1.2's scan stage, with the
same script, passed equiv and gatesim. Whether the stitching or the repair makes the wrong
connection is not yet known, and no other net has been checked.

The probe runs/probes/functional_roots.tcl lists, for every input pin of every logic cell but SI,
SE and CLK, the driver found through buffers. Between the clean run's 3_place and 3_scan no such
pin changed. Between 3_place and 4_cts_func six pins on three nets took another register's output,
all others being commutative pins that the repair swapped:

::

    _49721_  data[123] of lane 2's capture bank  ->  g_lane[2].u_lane.u_fifo.g_entry[7].value[50]
    _38226_  g_lane[1].u_port.u_transcoder.seq[11]  ->  g_lane[2].u_port.u_staging.head_payload[238]
    _62891_, _62896_, _62899_, _64569_  u_reg_file.g_port[0].u_counters.drops[17]
                                        ->  g_lane[0].u_port.u_transcoder.event_errors[0]

The tree stage orders the chains again along the clock tree (flow/scan_order.tcl). Each chain's new
tail is connected to the first buffer on the old tail's way to scan_out, by moving that buffer's
input. Where the scan stage's design repair had put functional loads of the old last flop behind
that buffer, they moved with it to the new last flop. Each of the three is a chain's old last flop.
Release 1.2's netlist had no functional load behind such a buffer, so its flow passed.

Fix (commit after this record): the new tail takes the first buffer towards scan_out, not a hold
buffer, from which every buffer to the port drives the path alone. The tree stage run again with
the fix from the clean run's 3_scan.odb, in a build of its own, gave the same CTS, LATENCY and
TIMING lines, and the probe found no functional pin changed between 3_place and its 4_cts_func.
Sign-off's equiv and gate-level simulation have not been run on a layout with the fix.

Not checked
-----------

- No sign-off run and none of the own checks ran on the clean build, because the timing ECO
  stopped. The development build's sign-off is summarized above; its own checks were not read.
- Both margins come from single reroutes, and the second reroute lost more than the first.

Timing ECO scripts without their headers
----------------------------------------

The six scripts of the timing ECO stage (flow/hold.mk, hold_eco.sh, hold_eco.tcl,
hold_held_route.tcl, hold_table.tcl, hold_verdict.sh) as of commit 1decd06 were copied into a
checkout of 31df5e2 (release 1.2's RTL and flow) whose build held release 1.2's base database
6_eco, and ``make hold`` ran the stage alone. It ended with ``rc=0`` and wrote:

::

    7_hold.odb  588883ddf58b...   (release 1.2: 588883dd...)
    7_hold.def  980ff7dd9296...   (release 1.2: 980ff7dd...)
    7_hold.v    73bff64c951a...   (release 1.2: 73bff64c...)
    7_hold.spef differs from the earlier build's only in its *DATE line

flow/eco_pieces.tcl belongs to the base ECO stage. Its change was checked to touch comment lines
only (the diff without comment lines is empty), and the base ECO stage was not run again on
release 1.2's database with it.
