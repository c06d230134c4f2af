Trial route of the timing ECO
=============================

Release 1.1 meets hold at FF by +1.3 ps in both modes. Release 1.2 adds delay cells to the signed-off
database 6_eco in a stage of its own (flow/hold.mk), and routes only what the cells change. Two
incremental routes on this design had been stopped before: the completion step of
runs/17_eco_stage.rst stayed at 781, 736 and 736 markers, and the repair after the reroute in
runs/26_eco_reroute_margins.rst reached 1,015,625 markers within its first iteration. So the route
was tried on a scratch copy of the signed-off database before the stage's first run, following
sign-off's notes on ECO rounds (``signoff help closing``, ECOs).

Set-up
------

runs/probes/hold_eco_trial.sh runs both routes below on one placement, from the project's root,
on build/flow/6_eco.odb and its SPEF as release 1.1's base flow rebuilds them (the build of this
session at commit 9aa322a's base flow, 14 threads):

1. runs/probes/hold_eco_trial.tcl reads the database with SS and FF libraries and the func SDC,
   takes the 100 worst hold endpoints at FF that are cell pins with at least 50 ps of setup (hold
   from +1.34 to +10.98 ps), removes the fillers, opens the incremental global route
   (``global_route -start_incremental``), puts an HB1xp67 delay cell before each endpoint
   (``insert_buffer -load_pins``), locks every unchanged cell around ``detailed_placement``,
   destroys the wires of the nets whose pins changed or moved, closes the window
   (``-end_incremental``) and runs ``detailed_route``. After a stop on DRT-1231 the nets that it
   names lose their wires, and the route runs again, at most twice. It writes the placed DEF
   before the route.
2. flow/hold_held_route.tcl reads that placed DEF in a session of its own, turns every routed
   signal net that was not edited into a special net whose shapes are special wires (the
   special-net method of the same notes), routes the edited nets alone, globally and in detail,
   and writes a DEF; flow/def_splice.py takes the edited nets' wiring from it into the placed DEF.

flow/def_nets.py compares each result's NETS and SPECIALNETS sections with the signed-off
6_eco.def, net by net, wiring apart from connections.

Incremental route, first attempt
--------------------------------

From trial.log: read in 55 s, window opened at 69 s, 100 cells placed with every other cell
locked (0 moved), 192 nets edited of which 92 had wires to destroy, window closed at 71 s.

.. list-table::
   :header-rows: 1

   * - try
     - pin access, track assignment
     - markers in the first iteration (at 10, 20, 30 ... 70%)
     - end
   * - 1
     - 1 min 28 s, 15 s
     - 0, 0, 342, 342, 342, 574, 574
     - ``[ERROR DRT-1231] Pin g_lane\[1\].u_port.u_transcoder.high_payload\[49\]$_DFF_P_/SE does
       not have access point`` at 478 s
   * - 2
     - 1 min 32 s, 17 s
     - 574, 574, 916, 916, 916, 1148, 1148
     - the same DRT-1231 at 900 s
   * - 3
     - 1 min 30 s, 16 s
     - 1148, 1148, 1490, 1490, 1490, 1722, 1722
     - the same DRT-1231 at 1303 s; the trial stopped

Wall time 21 min 48 s, peak resident memory 32.3 GB. The pin is the scan enable of a flop that the
trial never touched (net ``net6015``). The router's first iteration rips up and reroutes nets
around the new cells' nets, here that scan-enable net, and then finds no access point for its
pin. Each try started from the markers that the one before had left, so the count grew by 342 to
574 a try.

The release of the named nets did not take place: ``catch`` returns only the message's ID
(``DRT-1231``) to Tcl, and the trial looked for the pin in that text, so it released nothing and
routed the same database three times. That is a fault of the trial script, found here; the script
and the stage (flow/hold_eco.tcl) now read the pins from the session's log (commit a53cd40).

Held-net route of the same placement
------------------------------------

From held.log, 14 threads:

- 55,925 routed signal nets held as special wires (1,015,307 shapes); 192 edited nets to route;
- pin access 33 s, track assignment 3 s;
- markers after each iteration: 191, 11, 16, 7, 7, 0;
- detailed route 3 min 43 s, the whole session 4 min 36 s, peak resident memory 13.8 GB;
- 0 markers and 0 open edited nets at the end.

The DEF comparison of the spliced result with 6_eco.def (def_nets_held.txt):

::

    signal nets before 56040, after 56140
    nets whose wiring differ: 192, edited 192, not edited 0
    nets whose connections alone differ: 0, edited 0, not edited 0

Every net that the trial did not edit keeps its wiring byte for byte; the 100 new nets and the 92
edited ones are the only changes.

Decision
--------

The incremental detailed route rips up nets that were never edited, as sign-off's notes warn, and
was stopped three times on such a net; the held-net route of the same 100 cells routed clean in
under 5 minutes at 14 GB, against 22 minutes and 32 GB for three stopped tries, and changed no
other net's wiring. (Its router then reported 0 markers; the rules between new and held wires were
not checked, see below.) The stage routes with the held-net method (``HOLD_METHOD = held`` in flow/hold.mk,
part of the stage key). The incremental method stays in flow/hold_eco.tcl as
``HOLD_METHOD = incremental``.

Also checked here
-----------------

- Before the trial, flow/hold_eco.sh ran end to end on a small routed design of the flow scripts'
  own examples (gcd, asap7, 441 signal nets): 11 delay cells on endpoints under 10 ps, 22 edited
  nets routed by the held-net method, 0 markers, and the DEF comparison found no other net whose
  wiring changed; the incremental method on the same cells changed the wiring of four nets it had
  not edited (``_009_``, ``clk``, ``clknet_0_clk``, ``net84``).
- flow/def_nets.py exits 1 on a file without a NETS section (seen on a one-line file), and
  flow/hold_eco.sh stopped with ``HOLD ECO: negative slack after round 1`` on the small design
  timed at a corner where its hold was -11.55 ps.

Not checked
-----------

- The trial's databases were not timed and did not go to sign-off; they served the route only.
- The incremental route with the nets of DRT-1231 released was not run to its end: a second
  attempt with the fixed release started at 4 threads beside the release run and was stopped after
  50 minutes in its first iteration, to leave the cores to that run.
- The held-net route's result was compared net by net, not checked against the routing rules:
  whether new wires keep their spacing to held ones, and whether a new cell sits on held wiring,
  was not looked at here. The release run (runs/30_release_run.rst) found that they do not.
