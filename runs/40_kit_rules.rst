Release 2.2: kit rules that sign-off's deck did not show
========================================================

Release 2.1's GDS (commit bdd3811) breaks rules of the ASAP7 design rule manual that sign-off's drc
did not report: M7.W.3 (width across M7 an even multiple of its 32 nm minimum), reported at
(339.152, 54.640) and (343.120, 54.640) um in the windows that sign-off's drc draws with
``--seed 72``, and gaps at short edges, which the flow's deck does not measure. Release 2.1's GDS
was not rebuilt on this machine, so neither was measured on it here.

M7.W.3 and M6.W.3
-----------------

The clock trees' non-default rule gave the trunk, branch, quarter and tap nets a width of 0.064
um on M6 and M7, twice the minimum, which M6.W.3 and M7.W.3 forbid at any length. The flow's deck
measures these rules only on pieces shorter than 641 nm, so it reported only short pieces, and the
ECO stage ran short M6 pieces out past 641 nm, which hid them from the deck without meeting the
rule. The rule now takes 0.160 um, five times the minimum and the first wide width of the
technology LEF's width table on both layers (c934fc9), and the ECO stage's lengthening step is gone
(beec08a).

Spacing at short edges
----------------------

The manual's M1-M3 design rules (which hold on M1, M2 and M3) ask 25 nm from a tip of up to 36 nm
to any edge (M1.S.2), 27 nm between tips of 24 to 36 nm (M1.S.3) and 31 nm between tips where one
is under 24 nm (M1.S.4, M1.S.5); the M8-M9 rules ask 43 nm from a tip under 80 nm to a longer edge
and 46 nm between two such tips (M8.S.2, M8.S.3). The flow's deck drops every gap at which one edge
is long, so it measures no tip-to-side gap, and it drops M1.S.5's pairs. The kit's technology LEF
gives the router 18 nm at M2 and M3 tips under 25 nm, and only where a parallel edge lies within
20 nm, and no end-of-line rule on M1.

Two own decks (signoff/decks/short_edges.drc, wire_widths.drc) measure these rules, and M4.W.3 to
M7.W.3 at any length, over the whole GDS; sign-off's drc runs them as the project's own decks, and
``make check-rules`` runs them with a count of the kinds of shape at each marker (c80c273).
``make selftest-rules`` writes a GDS that breaks each rule once beside shapes that keep them, and
the decks find exactly its ten markers.

The flow's technology LEF (flow/tech_lef.py, c80c273) is the kit's with one end-of-line rule on
each of M1, M2 and M3: 25 nm in front of every edge under 37 nm, 31 nm between two such edges.
Sign-off reads it as the platform's LEF (5b6abb9). On the flow scripts' stock test design, gcd,
routed with the kit's LEF and with this one (runs/probes/short_edges_gcd.sh; both routes end with
0 router markers), the own decks read::

    kit LEF:   M1.S.2 84, M1.S.4 19, M1.S.5 10, M3.S.2 8          121 markers
    flow LEF:  M1.S.2 10, M1.S.5 10                                20 markers

Every M1 marker of both runs lies on a polygon that holds a via's M1 pad (checks/layout_rules.py
classes each edge by the shapes of the merged polygon it lies on); the kit LEF's 8 M3 markers are
M3 via pads of 34 nm, too wide for the kit's end-of-line rule, 21 nm from a wire. In the markers
looked at by hand (three to four of each run), the via sits on the router's M1 or M2 track while the
cell's pin bar lies 9 nm off it, and its 18 by 22 nm pad sticks out of the bar: with the flow's
LEF the pad forms a 20 nm notch against a 27 nm step of the pin (M1.S.5, a notch within one
polygon, which no end-of-line rule covers) or splits the bar's edge into a piece of 28 nm that
lies 18 nm from a neighbouring shape of the cell (M1.S.2). Library cells alone, each placed
apart, give no marker.

The run
-------

The whole flow ran again, with the flow's LEF from the floorplan on: synthesis at c934fc9 (its
inputs are those of release 2.1), floorplan at c80c273, placement to the base ECO at beec08a, the
timing ECO stage at 244c41b. Finish times are the outputs' modification times, on 14 threads for
routing and the ECO stages and 8 elsewhere.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - synthesis
     - 22:57:13
   * - floorplan
     - 23:10:14
   * - placement, scan
     - 23:20:10
   * - clock tree and shift hold (963 and 920 hold buffers, as in release 2.1)
     - 23:28:44
   * - global route (0 overflow, 551,240 um; setup -47.0 ps before repair, +5.1 ps after)
     - 23:39:24
   * - detailed route (0 violations after 7 iterations; 18,674 after the first; 445,818 um)
     - 00:46:44
   * - final stage (setup -7.3 ps at SS)
     - 00:50:48
   * - base ECO (func and shift passes, reroute with 0 markers, completion)
     - 02:18:17

The detailed route took 62 minutes, against 30 for release 2.1's on another machine; its first
iteration left 18,674 violations, of which 4,179 were end-of-line markers, 2,993 of them on M3
and 824 on M2.
From the base ECO's log::

    BEFORE ECO func slow setup -7.3 ps, hold 22.2 ps
    ECO 384 capture inputs under 30 ps took a delay cell
    ECO 591 cells changed, 1169 nets touched, 52167 wires destroyed
    ECO route markers 0
    AFTER ECO shift slow setup 46.0 ps, hold 20.0 ps
    AFTER ECO func slow setup 26.6 ps, hold 20.0 ps
    AFTER ECO func fast setup 198.3 ps, hold -3.6 ps

Own decks on the routed database
--------------------------------

``checks/layout_rules.sh`` on 6_final, streamed as the flow streams it (the whole die, 3.5
minutes on 4 threads)::

    RULE M1.S.2     1143 markers  [642 cell+via | cell+via; 479 cell | cell+via; 21 via+wire | via+wire; 1 cell+via | via+wire]
    RULE M1.S.4      109 markers  [108 cell+via | cell+via; 1 via+wire | via+wire]
    RULE M1.S.5      715 markers  [690 cell+via | cell+via; 25 via+wire | via+wire]
    RULE M4.W.3     6280 markers  [6280 via | via]
    every other rule (M1.S.3, M2 and M3, M8 and M9, M5.W.3 to M7.W.3): 0 markers

The gaps: M1.S.2 18 nm (1,060), 19, 21 or 23 nm; M1.S.4 25 or 29 nm; M1.S.5 20 nm (682), 18, 25
or 27 nm. Every M4.W.3 marker is a VIA45 array of the grid over a 64x256 macro, whose M4 shape is
312 by 96 nm: the macro's LEF draws its M4 supply rails 96 nm tall, and the via takes the rail's
height. Release 2.1's sign-off reported no M4.W.3 in its windows, though its grid had the same
vias; this record does not establish why.

On the base ECO's database 6_eco, streamed the same way::

    RULE M1.S.2     1113 markers  [618 cell+via | cell+via; 478 cell | cell+via; 17 via+wire | via+wire]
    RULE M1.S.4      111 markers  [109 cell+via | cell+via; 2 via+wire | via+wire]
    RULE M1.S.5      695 markers  [675 cell+via | cell+via; 20 via+wire | via+wire]
    RULE M4.W.3     6280 markers  [6280 via | via]
    every other rule: 0 markers

A first run of the decks, hierarchical, had not ended after 20 minutes on this die; they now run
flat in tiles of 40 um (e4c63bb).

Timing ECO stage
----------------

The stage started at 02:22 on the base ECO's database (7 delay cells in shift, 36 cells added,
63 nets edited in round 1, as in both starts below). Its held route routes the edited nets with
every other net held as special wiring; under the flow's end-of-line rules it did not converge::

    first start (beec08a)
      try 1: router 0 markers after 4 iterations; rule check 8 markers (corner spacing on M2
             and M3 among them), 8 nets kept routed in the next try
      try 2: router 14 markers from its 3rd iteration to its 21st (EOL 12 on M2 and 1 on M3,
             metal spacing 1 on M3), stopped by hand to bound the try
    second start (244c41b: a held route ends after ten router iterations)
      try 1: as before, 8 rule-check markers
      try 2: 14 router markers (EOL on M2), 17 nets named, clock leaf nets among them
      try 3: 22 router markers (EOL 19 on M2, eolKeepOut 3 on M4), 27 nets named
      try 4: 12 router markers
      try 5: 13 router markers
      try 6: 10 router markers
      try 7: stopped by hand at the end of the session

The base flow's routes converge under the same rules (0 markers after 7 iterations, and the ECO's
reroute likewise), so the held route's markers likely come from its wiring held as special nets,
which the router cannot move; this was not traced marker by marker. This layout therefore has no 7_hold and no sign-off run; hold at FF reads
-3.6 ps on 6_eco, and the timing ECO stage is what would mend it. runs/41_hold_avoid.rst traces
the markers (the kept nets, rerouted, broke the rules against their held neighbours) and changes
the held route, after which the stage finished on this layout.

Sign-off's drc and routing on the new layout
--------------------------------------------

Sign-off ran its drc and routing checks alone (``--only drc,routing``) on 6_final and its GDS, with
a copy of the configuration that pointed there, while the timing ECO stage ran beside it::

    PASS  routing      7 of 7 items passed, 1499 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    OPEN  drc          5 of 9 items passed, 4166 s
            fail own/wire_widths/M4.W.3: 6280 of 'M4.W.3: ...'     [open]
            fail own/short_edges/M1.S.2: 1143 of 'M1.S.2: ...'     [open]
            fail own/short_edges/M1.S.4: 109 of 'M1.S.4: ...'      [open]
            fail own/short_edges/M1.S.5: 715 of 'M1.S.5: ...'      [open]
            note: the deck ran on 91 of the die's 451 windows; --seed draws others
            note: 116358 markers lie in 16 rules that stock blocks break too, and are not judged

The routing check read the flow's LEF as the platform's. The flow's deck found no marker outside
the rules that stock blocks break, in its default draw of windows; the own decks' items are those
of the pending list.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of commit 24ec5df ended with status 0 in 29
minutes (with the timing ECO stage and the sign-off checks above running beside it): function
checks, the power-up test, the layout rule decks' self-test (10 markers, as it must), the flow
through placement with the flow's LEF, the gate in both modes, early sign-off and the floorplan
check.
