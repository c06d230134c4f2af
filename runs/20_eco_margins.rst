ECO stage with margins for its own reroute
==========================================

The whole sign-off run on the ECO database of record 17 (record 19) left three failures that the
ECO's reroute of every signal net had made: shift hold at FF of -0.8 ps on ``rx_data3[124]``, four
pins at up to 325.4 ps of slew at SS on one net, and four M6.W.3 markers where clock nets of the
doubled rule were rerouted vertically on M6. The stage had repaired the first to +10 ps at its
input's parasitics, and runs no slew repair after the route. This record covers the changes to
``flow/eco.tcl`` and ``flow/report.tcl`` that followed, and the run of the stage in the release
build.

Changes
-------

- The ECO session and the route report read the SDC after the SPEF. The constraints place each
  port's input and output delay on the mean clock arrival of the registers behind it, and
  ``at_mean_arrival`` picks its reference pins from the arrivals at the time the SDC is read. Read
  before the parasitics, it picked them from estimated wires. Sign-off reads its SDC once per
  corner after the extraction, and its ``effective.sdc`` names other reference pins at SS than at
  FF. With the order changed, the stage reads func setup at SS of +33.1 ps on 6_final, equal to
  sign-off's figure on the same database, where it read +26.1 ps before.
- Clock nets that the ECO does not touch keep their wires through the reroute (2,406 nets), so
  that the doubled rule's wires stay where the main route put them and the M6.W.3 markers of
  record 19 cannot come back. This change failed in the route and was taken out again (below).
- The shift pass repairs hold with a margin of 10 ps, as before. A margin of 20 ps was tried in a
  scratch session and put 10,867 scan endpoints under it, with 2,944 buffers inserted before the
  repair stopped at its 5% cap on added cells, so it was dropped.
- Instead, every capture-flop D pin whose shift hold slack is under 15 ps and whose setup slack is
  at least 50 ps takes an ``HB1xp67`` delay cell ahead of the route (``insert_buffer`` with the
  name prefix ``eco_port_hold``). These are the endpoints behind north input ports, where the
  route of a long port net moves hold by several picoseconds.
- ``repair_design`` runs after the hold passes with a slew margin of 15% and a capacitance margin
  of 10%, so that the reroute cannot push a net over the 320 ps limit again.
- The capture inputs are found from the D pins' slack properties. A first version walked the
  paths of ``find_timing_paths`` and read properties inside the loop, and OpenROAD stopped with
  signal 11 in ``sta::Path::vertex``. The flop names are matched with the database's escaped
  brackets (``g_lane\[3\].u_lane.u_capture``). A scratch session on 6_final in shift found 532
  capture D pins and one under 15 ps (lane 0's ``rx_valid`` capture at +0.15 ps).
- The route report lists the slew and capacitance violators after the route.

Result
------

The release build (``make eco`` in a clean clone at commit b241077, 8 threads) rebuilt 6_final
from synthesis on. Its route reads the same figures as the layout of records 13 to 19 (func setup
at SS +26.1 ps, hold at FF -2.3 ps, 0 markers), so the flow repeats exactly. From
``build/flow/eco.log``:

::

    BEFORE ECO func slow setup 33.1 ps, hold 15.5 ps
    BEFORE ECO func fast setup 209.2 ps, hold -2.3 ps
    [INFO RSZ-0032] Inserted 286 hold buffers.
    AFTER FUNC PASS func slow setup 33.1 ps, hold 19.8 ps
    AFTER FUNC PASS func fast setup 209.2 ps, hold 10.0 ps
    BEFORE SHIFT PASS shift slow setup 55.6 ps, hold -5.6 ps
    BEFORE SHIFT PASS shift fast setup 412.0 ps, hold -1.5 ps
    [INFO RSZ-0032] Inserted 8 hold buffers.
    ECO 4 capture inputs under 15 ps took a delay cell
    [INFO RSZ-0034] Found 13 slew violations.
    [INFO RSZ-0038] Inserted 18 buffers in 12 nets.
    max displacement           18.1 u
    ECO 329 cells changed, 645 nets touched, 53132 wires destroyed, 2406 clock wires kept

The func figures before the ECO now equal sign-off's on 6_final (+33.1 ps setup at SS, -2.3 ps hold
at FF). The shift pass starts from -5.6 ps at SS where the route report read +0.1 ps, because the
func pass's hold buffers sit on shared scan and data nets and their own nets have no parasitics in
that session (record 17). The worst endpoint before the shift pass is lane 0's ``rx_valid``
capture flop, which also took one of the four delay cells.

Route with the clock wires kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route of this run (8 threads) reached the end of its 0th iteration after 53 minutes
with 169,178 markers, ten times the 17,752 of the main route's 0th iteration, and stopped:

::

    Completing 100% with 169178 violations.
    elapsed time = 00:52:40, memory = 26929.16 (MB).
    Error: core_clk_gates_0_0 6 pin not visited #guides = 44
    Error: clknet_4_5__leaf_g_lane\[0\].u_lane.u_fifo.g_entry\[0\].entry_clk 5 pin not visited #guides = 50
    [ERROR DRT-0206] checkConnectivity error.
    Error: eco.tcl, 322 DRT-0206

All 178 nets in the connectivity report are clock nets, and the report lists 1,154 instance
terminals. The stage runs a full global route after destroying the signal wires, so that every
net gets a guide (record 17). That route also gave the kept clock nets new guides, and the
detailed router laid a route of its own along them on top of the kept wires. The kept wires and
the new ones then shorted, and the check at the end found pins of those nets that the new route
did not reach. The fix is to destroy the clock wires with the rest, as in record 19, which routed
with 0 markers. The M6.W.3 markers of record 19 may then come back, which only sign-off's DRC
shows.

The stage also takes its own thread count now (``ECO_THREADS``, 14 by default), because it runs
alone and its route is the longest step of ``make signoff``. On this machine the main route took
2 h 10 min on 8 threads, against 43 minutes on the previous machine (record 17).

Route with every wire destroyed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran again at commit 4f81441 on the same 6_final, with 14 threads, in 1 h 53 min (13:05
to 14:58). The func and shift passes gave the same figures as above. The route went through eight
iterations (18,576 and 2,269 markers after the first two, 0 at the end), about 1.7 times as fast as
on 8 threads, and left no open net. The report after the route then stopped the stage, because
func setup at SS was below zero, and the results were renamed 6_eco_failed:

::

    ECO route markers 0
    ECO 0 open nets completed, route markers 0
    AFTER ECO shift slow setup 43.2 ps, hold 7.3 ps
    AFTER ECO shift fast setup 398.5 ps, hold -6.6 ps
    AFTER ECO func slow setup -74.8 ps, hold 21.8 ps
    AFTER ECO func fast setup 209.8 ps, hold 3.0 ps

The setup miss is one path from ``scan_in[3]`` to the SI pin of lane 2's
``u_staging.head_payload[152]``, which func times as well:

::

     1    7.9   53.6   38.2  863.4 ^ scan_in_buf_3/Y (BUFx2_ASAP7_75t_L)
     1   15.5  358.0  190.2 1053.6 ^ wire9084/Y (HB1xp67_ASAP7_75t_R)
     1    9.9  231.9  195.0 1248.7 ^ wire9083/Y (HB1xp67_ASAP7_75t_R)
               232.4    7.0 1255.7 ^ g_lane[2].u_port.u_staging.head_payload[152]$_DFF_P_/SI
                             -74.8   slack (VIOLATED)

``repair_design`` treats the delay cells as buffers. With the 15% slew margin it found 13 nets
over 272 ps, and 12 of the 18 repeaters that it put on them are ``HB1xp67`` (``wireNNNN`` and
``load_slewNNNN`` cells). Two of them on the scan-in hop cost 385 ps where the net alone had met
setup. They also took 12.4 ps of shift setup at SS (55.6 to 43.2 ps).

The shift figures of the report came from a session that read the SDC on the input's parasitics
and the ECO's SPEF only afterwards, so the input and output delays kept their reference pins from
before the route. A scratch session on 6_eco_failed that read the SDC after the ECO's SPEF, as
sign-off does, read shift hold of +1.1 ps at FF and +16.1 ps at SS, where the report read -6.6 ps
at FF.

Fixes, not yet run
~~~~~~~~~~~~~~~~~~

- The delay cells are ``set_dont_use`` during ``repair_design`` in the ECO, and free again
  afterwards for the hold repair.
- The route completion step no longer reports timing. ``make eco`` runs the report step in shift
  as well as in func on 6_eco, so both read the SDC after the ECO's SPEF.

Both are in ``flow/eco.tcl`` and ``flow/route.mk`` after this run. A scratch copy of the shift
pass with the first fix, stopped right after ``repair_design`` (6 threads, on this run's
6_eco_func.odb and input SPEF), inserted the same 18 buffers in 12 nets, none of them a delay
cell, and read shift setup at SS of +55.6 ps there. The stage as a whole has not run with the
fixes. The next run needs about two hours on this machine. The other figures of 6_eco_failed (0
router markers, shift hold at FF +1.1 ps, func hold at FF +3.0 ps) suggest that the stage's
margins serve, but sign-off was not run on it, so neither slew nor M6.W.3 is known.
