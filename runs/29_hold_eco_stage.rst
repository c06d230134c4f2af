Timing ECO stage
================

The stage of flow/hold.mk (flow/hold_eco.sh with flow/hold_eco.tcl, flow/hold_held_route.tcl,
flow/hold_table.tcl, flow/def_nets.py and flow/def_splice.py) takes release 1.1's signed-off
database 6_eco and its SPEF, adds delay cells where hold at FF is under 10 ps, and writes 7_hold
(odb, DEF, netlist, SPEF and GDS). It routes with the held-net method chosen in
runs/28_hold_eco_trial.rst, at 14 threads, and reruns only when the content of its inputs changes.
This record covers its runs in the development build (the base flow of release 1.1, rebuilt in
this session) and the sign-off runs on their results; the release run of
runs/30_release_run.rst repeats it from a clean checkout.

A round
-------

Each round is five sessions:

1. func: SS and FF libraries, the round's input database and SPEF, the func SDC. Up to three
   passes over the hold endpoints under 10 ps at FF (a cell changes its driver's load and so its
   siblings' timing, hence the repeat). Each gets an HB1xp67 delay cell before the pin, longer
   ones (HB2 to HB4) while hold stays under 10 ps, and the cell is taken out again where func setup
   at SS would fall under 15 ps. The slew on the cell's nets, read on pin loads alone, must stay
   under 224 ps (30% under the 320 ps limit, for the routed wire). The session writes func setup
   at SS for every register data pin and SRAM input (43,759 pins) and the database with its cells.
2. shift: the same on the func session's database with the shift SDC; every endpoint but a scan
   input is tested against the func table, and an endpoint that func refused gets no cell.
3. route: on the round's input, the fillers go, the incremental global route opens, both lists'
   cells are placed by ``insert_buffer``, legalized with every other cell locked, the wires of
   the edited nets go, and the placed DEF is written.
4. held: flow/hold_held_route.tcl routes the edited nets with every other net held as special
   wires, and flow/def_splice.py takes their wiring into the placed DEF.
5. finish: the spliced DEF is read with the libraries and the platform's via resistances, filled,
   connected to the supplies, written and extracted.

Then flow/hold_table.tcl times the result in four sessions (func and shift, SS and FF, one corner
a session). The stage stops on negative slack, a new slew or capacitance violation, router
markers, an open net, or an endpoint under 7 ps at FF that had room for a cell, and runs a second
round only where the first left an endpoint under 7 ps.

First run: vias at 0 ohm
------------------------

The first run (commit a53cd40's stage) placed 61 cells in round 1 and 22 in round 2 and ended at
+7.49 ps at FF in its own report. Sign-off on that database (``--only
slack,electrical,clocks,parasitics,corners,frozen,goals``) read hold at +9.97 ps at FF, setup at
+25.38 ps at SS, passed slack (36 of 36), electrical, parasitics, corners and clocks (40 of 40),
and counted cells_added 83, cells_moved 0, cells_removed 0, cells_resized 0 and nets_rerouted
138. Frozen failed only on its own configuration: the exception ``FILLER*`` matched no change,
because sign-off's placement item did not count the fillers that the stage removes and places
again; the exception was dropped (commit 60dbe1e).

The 2.5 ps between the stage's figure and sign-off's, and a lane table whose ``rx_fclk``
insertion read 3.6 ps under release 1.1's although no clock net had changed, had one cause: the
finish session reads the database from DEF and LEF, and the platform's via resistances
(setRC.tcl, 17.2 ohm on V1 to V3) were never set, so its SPEF read every via at 0 ohm. Every
other extracting session of the flow sources setRC.tcl, and sign-off sets the same values. The
finish step now reads the libraries and sources it (commit 58cce43), and the stage was run again.

Run with the via resistances
----------------------------

From build/flow/hold.log:

.. list-table::
   :header-rows: 1

   * - round
     - delay cells (func, shift)
     - endpoints
     - nets edited
     - wire length
     - worst hold at FF after, func / shift
   * - 1
     - 61, 0
     - 39 SRAM inputs, 10 scan inputs, 12 others; 49 in the first pass, 12 in the second
     - 106
     - -190.0 um
     - +3.44 / +3.44 ps
   * - 2
     - 8, 0
     - 8 SRAM write-data inputs
     - 14
     - +1.3 um
     - +9.58 / +9.58 ps

Every cell is an HB1xp67; each brought its endpoint to between +19.8 and +32.4 ps at FF in the
session, for 25.8 to 75.9 ps of delay at SS. No endpoint was refused: the least func setup at SS
before a cell was 276.5 ps (an ``other`` endpoint), 399.3 ps on an SRAM input and 791.0 ps on a
scan input, so 7_hold_no_room.txt lists none. The shift pass found no endpoint under 10 ps, since
func and shift share every endpoint under 10 ps and the func cells had repaired them. The worst
slew on new nets was 139.8 ps in round 1 (the input net of a delay cell, the same driver and wire
as before) and 84.0 ps in round 2.

Round 1's worst endpoints after the route, ``g_lane[2]...g_bank[1].u_payload.u_macro/wd_in[166]``
(+3.44 ps) and ``g_lane[1]...g_bank[1].u_payload.u_macro/wd_in[168]`` (+3.76 ps), had no cell and
were over 10 ps before: each shares a driver with an endpoint that got one, and the driver's net,
routed again to the new cell, reached them on a shorter wire. Round 2 repaired them.

The stage's DEF comparison of 7_hold.def with 6_eco.def:

::

    signal nets before 56040, after 56109
    nets whose wiring differ: 116, edited 116, not edited 0
    nets whose connections alone differ: 2, edited 0, not edited 2
      SPECIALNETS VDD SPECIALNETS VSS

116 of 56,040 signal nets have new wiring, all of them edited (69 new, 47 whose loads moved to
a cell); VDD and VSS list the new cells' supply pins. The signal wire changed by -188.7 um of
470,122 um (the stage's measure: the long side of every segment).

Hold distribution at FF
-----------------------

From the stage's own timing (flow/hold_table.tcl on 6_eco and on 7_hold, each with its SPEF), the
same in func and in shift:

.. list-table::
   :header-rows: 1

   * - class
     - under 6 ps, before
     - under 10 ps, before
     - under 6 ps, after
     - under 10 ps, after
   * - SRAM inputs
     - 4
     - 27
     - 0
     - 1
   * - client capture inputs
     - 0
     - 0
     - 0
     - 0
   * - scan inputs
     - 0
     - 10
     - 0
     - 0
   * - others
     - 0
     - 12
     - 0
     - 0

The one endpoint left under 10 ps is ``g_lane[1].u_port.u_staging.g_bank[1].u_side.u_macro/wd_in[18]``
at +9.58 ps, above the stage's miss bound of 7 ps, so no third round ran.

Sign-off on the result
----------------------

``signoff run signoff/rate_transcoder.toml --only slack,electrical,frozen,goals -j 2 --out
build/signoff/dev_hold2`` on this 7_hold: frozen 6 of 6 (logic, clock tree, placement, pins, pin
order, outline against 6_eco), electrical 13 of 13, slack 36 of 36; the hold goal passed, and
the goals check failed only on the two goals whose figures a partial run does not measure
(bench_port_cycles_per_sb, die_area_um2). Figures from its report.json:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +26.3 / +135.8 / +184.8
     - +28.3 / +17.2 / +9.6
   * - shift
     - +30.8 / +260.4 / +390.4
     - +28.3 / +17.2 / +9.6

against release 1.1's +25.9 and +30.8 ps of setup at SS and +28.3 / +16.7 / +1.3 ps of hold.
cells_added 69, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 116. Sign-off's
hold at FF equals the stage's own figure (+9.582 ps), now that both read the same via
resistances. The own clock check on 7_hold passed at SS (core_clk and every receive clock within
350 and 80 ps: core_clk 338.5 ps of insertion and 63.5 ps of skew, rx_fclk3 224.1 ps and 6.8 ps,
against 338.5, 63.8, 224.1 and 6.8 ps in release 1.1).

Seen to fail
------------

- The stage's stop on negative slack, on a small design (runs/28_hold_eco_trial.rst).
- Sign-off's frozen check, on the configuration with an exception that matched nothing (above).

Not checked
-----------

- Sign-off's grid, ir, routing, lvs and drc checks were not run in this record. The clean run of
  runs/30_release_run.rst ran them on the same database (byte for byte) and all five failed: no
  supply connections after the DEF read-back, and 2 shorts and 18 spacing markers between new and
  held wires.

- The stops on a new electrical violation and on a miss with room did not fire on any input
  here: no run produced either.
- An endpoint without room would only be listed; the data-path fix (a cell on a branch the setup
  path does not share, or the setup side sized at SS) is not scripted, since no endpoint lacked
  room.
