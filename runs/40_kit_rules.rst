Release 2.2: kit rules that sign-off's deck did not show
========================================================

Release 2.1's GDS (commit bdd3811) broke two kinds of the ASAP7 design rule manual's rules that
sign-off's drc did not report: M7.W.3 (width across M7 an even multiple of its 32 nm minimum) at
(339.152, 54.640) and (343.120, 54.640) um, found by sign-off's drc with another draw of its
windows (``--seed 72``), and spacing at short edges, which the flow's deck does not measure.

M7.W.3 and M6.W.3
-----------------

The clock trees' non-default rule gave the trunk, branch, quarter and tap nets a width of 0.064
um on M6 and M7, twice the minimum, which M6.W.3 and M7.W.3 forbid at any length. The flow's deck
measures these rules only on pieces shorter than 641 nm, which is why release 2.0 patched short M6
hops to run them out past 641 nm, and why the routed wires themselves were never reported. The
rule now takes 0.160 um, five times the minimum and the first wide width of the technology LEF's
width table on both layers (c934fc9), and the ECO stage's patch step is gone (beec08a).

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

Of the kit LEF's markers, 118 lie where a via's M1 pad on a cell pin sticks out of the pin (the
via sits on its M1 and M2 tracks, the pin's bar 9 nm off them) within 25 or 31 nm of another
shape of the cell, and 8 where an M3 via pad of 34 nm, too wide for the kit's end-of-line rule,
faces a wire at 21 nm. With the flow's LEF, the pads that remain form 20 nm notches between their
9 nm overhang and a 27 nm step of the pin (M1.S.5, a notch within one polygon, which no
end-of-line rule covers), face a tip of the cell at 18 nm, or two abutted cells' shapes meet at
18 nm.
