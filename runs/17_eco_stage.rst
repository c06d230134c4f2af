ECO stage with hold repair in both modes
========================================

The ECO stage (``make eco``, ``flow/eco.tcl``) repairs hold on the routed and filled database
``6_final.odb`` and routes it again. The first try (record 11) stopped in detailed routing on
DRT-1231 for a pin of a net that the ECO had not touched. This record traces that stop and runs
the rebuilt stage on the same database as far as its route.

Cause of DRT-1231
-----------------

The stop named ``g_lane[2].u_port.u_transcoder.high_payload[16]$_DFF_P_/D`` in the second
optimization iteration. We repeated the first try's repair on a copy of ``6_final.odb`` in a scratch
session (same libraries, constraints and commands, 339 endpoints and the same 46 reported hold
buffer moves) and compared the result with the input, without routing:

- The flop kept its place and master. The repair added 297 cells (295 ``HB4xp67``, 2 ``BUFx2``) and
  detailed placement moved 299 more, but none within 2.97 um of the flop. The nearest changes were
  a new hold buffer 11 rows below and a group of moved cells and new buffers 4 to 6 um above.
- ``pin_access`` on the repaired placement gave the D pin the same access point as the clean route
  had stored, on M1 at (204.741, 50.067). The pin had not lost its access.
- The net's route from the clean route (``checked_payload[16]``) does not end at that point. It runs
  on M2 along y = 50.067 and stops at x = 204.633, where it overlaps the left end of the pin's M2
  shape.

So the stop does not come from a cell beside the pin, from fill or from pin access. Our reading is
that the router, while it repaired markers around the ECO's changes, ripped up the untouched net in
a worker that held the end of its old wire on the pin but not the pin's access point, and found no
way to connect the pin there. We did not route that repair again, so this last step is inferred
and not observed. Because the flop was about 3 um from the nearest change, a rule that rips up
only the nets of adjacent cells would not have covered it.

Fix
---

- The stage destroys every signal wire after the repair and routes all nets from their guides. The
  guides of the other nets are kept as they were, and the incremental global route gives guides to
  the nets of new and moved cells. The router then starts from the same kind of input as the main
  route, where no pin carries an old wire.
- Unchanged cells are LOCKED around ``detailed_placement`` and set PLACED again after it, so that
  only new and resized cells move and every kept guide still fits its net.
- Hold is repaired in func at SS and FF, then in shift in a session of its own with
  ``constraints/shift.sdc``. This OpenROAD has ``define_scene`` and ``read_sdc -mode``, but in our
  tries only the last mode read was ever timed and ``set_mode`` did not switch, so each mode has its
  own session. Cells added by the func pass are moved by one site inside the shift session's
  incremental window, so that the global router gives their nets guides.
- Each session reads the parasitics from a written SPEF, once for each corner. The func pass
  extracts the input and writes ``6_eco_input.spef``, and the shift pass reads it as well, so the
  func pass's new nets have no parasitics there.
- Endpoints that ``repair_timing`` leaves (RSZ-0064) take an ``HB1xp67`` delay cell with
  ``insert_buffer -load_pins``, up to three rounds. None were left in this run.
- The stage stops with 6_eco_failed.odb and no 6_eco.odb on any marker or open net, and renames its
  results to 6_eco_failed when setup at SS in func falls below zero.

Result
------

``make eco ROUTE_THREADS=4 ECO_INPUT=build/he_eco/6_final.odb``, where the input is a byte-identical
copy of ``build/flow/6_final.odb`` taken before the main flow was started again. The log is
``build/flow/eco.log``. Both passes and the report of the input ran through; the route did not
finish (see below).

::

    BEFORE ECO func slow setup 25.7 ps, hold 4.3 ps
    BEFORE ECO func fast setup 195.1 ps, hold -1.6 ps
    AFTER FUNC PASS func slow setup 25.7 ps, hold 16.1 ps
    AFTER FUNC PASS func fast setup 195.1 ps, hold 10.0 ps
    BEFORE ECO shift slow setup 86.2 ps, hold -69.4 ps
    BEFORE ECO shift fast setup 422.7 ps, hold -39.5 ps
    [INFO RSZ-0046] Found 545 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 740 hold buffers.
    ECO 1037 cells changed, 1874 nets touched, 60902 wires destroyed

The func figures before the ECO equal sign-off's on this database (+25.667 ps and -1.640 ps).
Shift hold reads -69.4 ps at SS against sign-off's -69.0 ps, and -39.5 ps at FF against -40.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - before ECO
     - after func pass
     - after shift pass
   * - func, SS, setup / hold (ps)
     - +25.7 / +4.3
     - +25.7 / +16.1
     - not timed before the route
   * - func, FF, setup / hold (ps)
     - +195.1 / -1.6
     - +195.1 / +10.0
     - not timed before the route
   * - shift, SS, setup / hold (ps)
     - +86.2 / -69.4
     - +86.2 / -69.4
     - hold +10.0 (repair's own figure)
   * - shift, FF, setup / hold (ps)
     - +422.7 / -39.5
     - +422.7 / -39.5
     - as above
   * - cells added
     -
     - 297 (295 HB4xp67, 2 BUFx2)
     - 740
   * - signal nets routed again
     -
     -
     - 60,902 (all), 1,874 of them touched

``repair_timing`` reported 46 hold buffers and 3 resized cells in the func pass, while the database
gained 297 cells and no cell changed master. The shift pass found 545 endpoints below its 10 ps
margin, led by the capture flops' D pins, and ended at +10.0 ps. No endpoint was left for the delay
cells. With the unchanged cells locked, legalizing moved the 1,037 new cells by 536.6 um in total
and 15.9 um at most. A check in a scratch session that stopped before the route found a guide on
every signal net, the new ones included.

The detailed route started at about 00:16 with more than 30 GB available (42 GB at 00:16, 38 GB
at 00:18). Pin access took 9 minutes on 4 threads, and the 0th optimization iteration had reached
70% with 6,308 markers after 21 minutes, with no error, when the run was ended from outside
(``make: *** ... Terminated``) at 00:49, as the main flow's own route began. The route was not
started again, because the main route then held the memory until too late in the session. The
stage reaches the route in about 7 minutes. The main route took 43 minutes on 8 threads, so we
expect about 90 minutes for the ECO route on 4 threads.

On the rebuilt layout
---------------------

The stage then ran on the routed database of records 13 and 16 (``make eco`` with 8 threads,
input ``build/flow/6_final.odb``), with a step added first that splits clock nets whose pins see
more than 55 ps of slew at SS (six nets, four of them the receive lanes' gate feeds). From
``build/flow/eco.log``:

::

    BEFORE ECO func slow setup 26.1 ps, hold 13.3 ps
    BEFORE ECO func fast setup 196.7 ps, hold -2.3 ps
    [INFO RSZ-0032] Inserted 292 hold buffers.
    AFTER FUNC PASS func fast setup 196.7 ps, hold 10.0 ps
    BEFORE ECO shift slow setup 55.6 ps, hold 1.9 ps
    BEFORE ECO shift fast setup 412.0 ps, hold -2.3 ps
    [INFO RSZ-0032] Inserted 7 hold buffers.
    ECO 311 cells changed, 612 nets touched, 55538 wires destroyed
    ECO route markers 0

The route of every net from its guides went through without DRT-1231 and ended with 0 markers
after eight iterations (17,903, 2,182, 1,356, 36, 14, 1, 1, 0) in about an hour. It left 125
nets open, each the output net of a hold buffer from the func pass, with no guide and no wire. The
func pass creates those nets in its own session, and the shift session's incremental global route
gave them no guide, so the router never saw them.

A completion step now takes such nets: it moves each one's driver by one site in a new incremental
window with every other cell locked, removes the wires of the moved cells' nets and routes again.
Run on the routed result, its route did not converge: 781, 736 and 736 markers after three
iterations, against 0 before the step. We stopped it. Our reading is that the second full
detailed route over the whole design, started from the wires of the first and not from guides,
is what fails, and the next try should give the func pass's nets their guides in the shift
session's own window instead.

The sign-off run of this session therefore reads the routed database before the ECO stage, with
its hold miss of -2.3 ps at FF on 18 SRAM write-data pins and the one clock pin at 75.9 ps of
slew at TT, both of which this stage repairs once it routes clean.

A full global route
-------------------

The shift pass now runs a full global route with the route stage's settings once every wire is
gone, so that every net has a guide. ``make eco`` with 8 threads on the same input:

::

    ECO 311 cells changed, 612 nets touched, 55538 wires destroyed
    Number of violations = 18297, 2115, 1335, 17, 1, 1, 0
    ECO route markers 0
    ECO 0 open nets completed, route markers 0
    AFTER ECO shift slow setup 27.3 ps, hold 12.7 ps
    AFTER ECO shift fast setup 387.0 ps, hold -2.0 ps
    AFTER ECO func slow setup 12.3 ps, hold 12.7 ps
    AFTER ECO func fast setup 198.5 ps, hold 5.8 ps

The stage now ends in a clean route with no open net, in about 70 minutes from the input. Func
hold at FF went from -2.3 to +5.8 ps, at the cost of 13.8 ps of setup at SS (+26.1 to +12.3 ps),
because the whole design was routed again. Shift hold at FF is still -2.0 ps: the shift pass
repaired it to +10.0 ps at the input's parasitics, and the new route took that margin back.

Stage key
---------

``eco.key`` hashes ``flow/eco.tcl``, both SDC files, the input database's content, the router's
thread count and the library list. Checked on the key alone: ``touch flow/eco.tcl`` and naming
``build/flow/6_final.odb`` instead of its copy left the key unchanged, and another database
(the repaired placement of the reproduction) changed it.

Open points
-----------

- Shift hold at FF stays -2.0 ps after the stage, because its repair is judged at the input's
  parasitics and the new route moves them. A margin above 10 ps in the shift pass, or a second
  round on the routed result, is the next step.
- The last step of the DRT-1231 cause is inferred, not seen.
- The shift pass times the func pass's new nets without parasitics, and setup in func is checked
  only after the route, by the closing report.
