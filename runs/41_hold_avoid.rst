Timing ECO stage under the flow's end-of-line rules, and M4 landings
====================================================================

On the layout of runs/40_kit_rules.rst (flow LEF with end-of-line rules on M1 to M3, clock rule of
0.160 um) the timing ECO stage did not finish: the held routes of round 1 ended with 8, 14, 22,
12, 13 and 10 markers in six tries, each naming other nets to keep routed or route afresh, and the
stage was stopped in its seventh. The own width deck found 6,280 M4.W.3 markers at the grid's vias
on the 64x256 macros' M4 rails. This record covers both. Every run below starts from the build of
runs/40 (base flow from an empty folder at c934fc9 to 244c41b; databases 6_eco and its round 1
placement, which the stage rebuilds equal from 6_eco at the same thread count).

What the held route's markers were
----------------------------------

runs/probes/held_try.sh runs one held route and the finish step outside the stage, with the
router's DEF written even where it left markers, so that the finish step's rule check, which reads
the spliced wiring with every net regular, judges them. With the conditions of the stage's try 2
(round 1's 63 edited nets, the 8 held nets that try 1's check had named kept routed; 14 threads):

- the router: 14 markers after its ten iterations, as in the stage;
- the check: 7 counted markers (end-of-line spacing and keep-out on M2 and M3) between the kept
  nets ``net3844``, ``net6022`` and ``net6067`` and held nets (``net2391``, ``_23049_``,
  ``net6086``, ``clknet_leaf_22_core_clk_tap_1``, ``clknet_leaf_7_core_clk_tap_2``), and 7 on
  ``net3844`` alone.

So the router's markers were real: it rerouted the kept nets and broke end-of-line rules against
their held neighbours, whose wires it cannot move. It keeps fewer rules against special wires
than against routed ones, and the flow's end-of-line rule (25 nm in front of every edge under
37 nm) is met far more often than the kit's (18 nm, only with a parallel edge within 20 nm).

Nearby nets kept regular (not taken)
------------------------------------

The first attempt left every routed net near the edits a regular net with its wires, so that the
router keeps every rule there and may move a neighbour (runs/patches/41_nearby_nets.patch, on the
flow of commit e27b6d7; round 1's placement, 14 threads unless said):

.. list-table::
   :header-rows: 1

   * - nearby means
     - nearby nets
     - end
   * - a shape within 1.5 um of the box around an edited net's cells (7 threads)
     - 8,522
     - stopped in the first iteration, at 10% after about 8 minutes
   * - the same within 3.0 um (7 threads, beside the one above)
     - 13,332
     - stopped with it
   * - a shape within 1.0 um of an edited net's pin
     - 1,849
     - pin access 3 min 48 s (40 s with no nearby net); the first iteration ended with 1,215
       markers (979 end-of-line on M2), and the run was stopped

The nearby nets were rerouted against the held wires around them and broke the same rules, only
in larger numbers.

Places to avoid (taken)
-----------------------

Each marker between new and held wiring becomes, in the next try, an obstruction on the marker's
layer, grown by the layer's pitch (36 to 45 nm on M2 and M3), which only the held route's session
holds, so that the edited nets are routed clear of it and the held wire stays where it is. A
marker that the router reports against such an obstruction is not real wiring and is not counted;
the finish step's check, which reads the spliced DEF without obstructions, judges the place. A
marker at or within 0.1 um of a place already avoided keeps the held nets that it names routed in
the next try (the earlier rule), and a try that gives neither a new place nor a net stops the
stage (flow/hold_avoid.py, flow/hold_held_route.tcl, flow/hold_eco.sh; commit 4ba2b25).

This differs from attempt 3 of runs/32_hold_eco_rules.rst, which grew a blockage by the minimum
spacing and counted the router's markers against blockages: its second route ended with 3 markers
between new wires and an SRAM and was stopped.

With held_try.sh on round 1's placement:

- 8 places (try 1's check markers), 14 threads: the router left 2 markers, both against an
  obstruction (a short and an end-of-line keep-out on M2 at the held net ``_04671_``), not
  counted; the check counted 1 (corner spacing on M2 between ``_09297_`` and ``_09298_``, beside
  an avoided place on M3);
- 9 places (that marker added), 10 threads: the check counted 0; wire length -37.3 um.

``make selftest-hold-avoid`` (also in ``make ci``) runs hold_avoid.py on three small inputs: a new
marker becomes a place, the same marker again takes its held net, and a marker at that place that
names only an edited net stops it with ``the markers give no new place and no net to take``.

The stage (``make signoff`` at 5b71a59 in a fresh clone, 14 threads, 06:18 to 06:46), from
build/flow/hold.log:

::

    try 1: router 0 markers; check 8 (corner spacing on M2 and M3)  -> 7 new places
    try 2: router 2, both at an obstruction, not counted; check 1     -> 1 new place
    try 3: router 2, both at an obstruction, not counted; check 0
    HOLD ECO round 1 DEF: nets whose wiring differ: 63, edited 63, not edited 0
    HOLD ECO round1: HOLD func SS worst setup 26.62 ps, worst hold 26.10 ps
    HOLD ECO round1: HOLD func FF worst setup 197.45 ps, worst hold 9.35 ps
    HOLD ECO round1: HOLD shift SS worst setup 45.97 ps, worst hold 26.10 ps
    HOLD ECO round1: HOLD shift FF worst setup 434.33 ps, worst hold 9.35 ps
    HOLD ECO round 1: 6 endpoint figures under 10 ps at FF, 0 under 7 ps
    HOLD ECO M4 LANDING: 6280 vias from 96 to 120 dbu
    HOLD ECO done after 1 round(s), 0 endpoints without room

Round 1 placed 36 delay cells (29 in func, 7 in shift) and routed 63 nets; a try took about 6.5
minutes. That run's stage also drew the M4 landings below. At 3d88b14, without them, the stage ran
again from the same 6_eco (07:38 to 08:13) and took the same three tries to the same figures and
the same 63 nets. Two of try 1's markers lay 77 nm apart on M2 and became one place, grown around the first
alone; the second place cleared in try 2 all the same. hold_avoid.py merges a marker into a new place
within 0.1 um without growing that place over it, which another layout may meet as a marker at a
place "already avoided" that was never obstructed; the stage then keeps its held nets routed.

M4 landings (tried and taken back)
----------------------------------

runs/probes/m4_vias.tcl on 6_eco counts the grid's vias by the size of their M4 shape: 2,888 (VDD)
and 3,392 (VSS) vias from M4 to M5 (``VIA45_1_5_58_58``) have an M4 shape of 312 by 96 nm, the
height of the macros' M4 rails in the kit's abstracts, 5,368 of them over the 64x256 macros and 912
over the 64x21; every other via's M4 shape is 24 nm tall. runs/probes/m4_landing.tcl adds an M4
shape of 120 nm (the next width of M4's width table, five times the minimum) over each such via's
length, centred on it. On 6_eco:

- the own width deck (signoff/decks/wire_widths.drc) on 6_eco's GDS: 6,662 M4.W.3 items (6,280
  markers once tile-border duplicates are merged); on the GDS of 6_eco with the landings: 0 items,
  with 6,280 more M4 shapes and the same number of merged M4 polygons;
- the router's checker (``drt::check_drc``) over one 64x256 macro and 2 um around it: the same 10
  markers with and without the landings (all on untouched signal wiring).

The timing ECO stage drew them as its last step at 4ba2b25, and the pending row for M4.W.3 was
removed (5b71a59). ``make signoff`` at 5b71a59 (in a fresh clone on this build, 06:18 to 07:38)
then ended::

    SIGNOFF FAIL rate_transcoder (not signed off): 27 passed; failed: routing, drc

- routing: 6 M4 spacing markers between VSS and a signal net, at (40.133, 13.350) um and at y
  25.014 um near x 48.8 and 248.3 to 252.5 um. The macros' bottom rails lie on the macro's edge,
  and a landing centred on such a rail reaches 12 nm out of the macro, to within 72 nm (M4's
  spacing to wide metal) of a signal wire running along the edge.
- drc: 21 ``M4.AUX.3: M4 may not bend`` markers in its 91 windows, at the landings' corners. Sign-off
  reads each macro as its LEF pins, so a 120 nm landing and the 96 nm rail under it make one
  polygon with steps. The own decks, which read the GDS alone, found no M4.W.3 marker; the
  items M1.S.2, M1.S.4 and M1.S.5 failed as pending (1,111, 111 and 695 markers).

Every other check of that run passed, sign-off's 27 (frozen 6 of 6, goals 4 of 4, hold
+9.37 ps, setup +26.6 ps at SS) and the project's own checks but the layout rule decks.

So the step was taken back (3d88b14): a landing that meets the rails' steps would have to cover
each rail over its whole length, and then lie beside the signal pins between the rails at the
macros' edges, as the edge rails' landings already did. A via whose M4 pad lies inside the rail
would leave this GDS no marker, but in silicon the pad merges with the rail's own 96 nm metal, so it
would hide the marker, not meet the rule. M4.W.3 returns to signoff/pending as a property of the
kit's macro abstracts.

Sign-off
--------

``make signoff`` at 3d88b14, in the same clone on the same build folder (07:38 to 09:03): every
stage before the timing ECO found its inputs unchanged and kept its result; the stage ran again
(above), then the whole sign-off run, the hand-off views and the project's own checks::

    SIGNOFF OPEN rate_transcoder (not signed off): 28 passed; open: drc; not applicable: antenna,
    rebuilt, levels, faults, record
    OPEN  drc          5 of 9 items passed, 2211 s
            fail own/wire_widths/M4.W.3: 6280 of 'M4.W.3: ...'   [open]
            fail own/short_edges/M1.S.2: 1111 of 'M1.S.2: ...'   [open]
            fail own/short_edges/M1.S.4: 111 of 'M1.S.4: ...'    [open]
            fail own/short_edges/M1.S.5: 695 of 'M1.S.5: ...'    [open]
    PASS  routing      7 of 7 items passed, 1537 s
    PASS  frozen       6 of 6 items passed, 442 s
    PASS  goals        4 of 4 items passed

The flow's deck found nothing beyond the 16 rules that stock blocks break too (116,272 markers, not
judged) in its 91 windows. Figures: setup +26.6 ps (func) and +46.0 ps (shift) at SS; hold +26.1,
+16.7 and +9.3 ps at SS, TT and FF in both modes; worst slew 290.4 ps at SS; clock slew 37.4 ps at
TT; IR drop 1.73% (VDD) and 1.88% (VSS); 123.9 mW at SS; 445,748 um of signal wire; frozen: 36
cells added, none moved, resized or removed, 63 nets rerouted. runs/signoff.csv, which the run
rewrote, stays release 2.1's in the repository.

The project's own checks: xprop, scan shift (23 chains), views (1.4 ps worst), clocks at SS, FF
and TT, pin order and lane table passed; the layout rule decks failed on the same four rules
(RULES FAIL, 8,197 markers: M1.S.2 1,111, M1.S.4 111, M1.S.5 695, M4.W.3 6,280; every other rule
0). At SS core_clk's insertion is 329.1 ps and its skew 45.6 ps; the quarters' means lie 14.4 ps
apart (plan 15) and spread at most 45.5 ps within a quarter (plan 50).

M1 short edges: a trial on the test design
------------------------------------------

The M1 markers sit where a via's M1 pad lies on the router's track, 9 nm off the cell pin's bar
(runs/40_kit_rules.rst). A minimum step rule on M1 might have made the router take such a pad for a
step of the pin and choose another access. The flow scripts' test design, gcd, was routed with the
flow's LEF plus ``MINSTEP 0.010 ;`` on M1 (as runs/probes/short_edges_gcd.sh routes it, 4 threads):
0 router markers, and the own decks found M1.S.2 10 and M1.S.5 10 markers, the same as with the
flow's LEF alone. The rule was not taken into the flow, and no other M1 attempt was made here.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of 3d88b14: rc 0 in 25.5 minutes (lock, design,
bench, coverage and mutants; the lane power-up run; the self-tests of the layout rule decks and of
the places to avoid; the flow through scan stitching and the grid; the flow gate; early sign-off;
the floorplan and scan check). Again on bb26d75, whose changes since are documents and the pending
list's text: rc 0 in 24.7 minutes.

Not checked
-----------

- The stage's held route was judged on one layout's round 1 (63 nets). The nearby-net attempt was
  stopped in its first iteration each time, not run to its end.
- The landings' spacing to shapes inside the macros is not known: the macros have no layout here.
