Power grid and bump field
=========================

The first sign-off run read 7.17% of static drop on VDD and 6.81% on VSS against 3% (record 11),
with 124.5 mW of load, 108.0 mW of it in the macros. That load already holds the specification's
6 mW per 64x256 and 1.5 mW per 64x21, which the limits file adds in its ``[power]`` table, so the
configuration adds nothing of its own. This record covers the new grid in ``flow/pdn.tcl``, the
bump field in ``flow/bumps.tcl`` and its source points in the configuration.

Cause
-----

We split the drop at the worst point by segment. Sign-off's per-segment currents under the full
load are multiplied by each segment's resistance and by its current when the worst macro alone
draws 1 A. Summed, this gives the drop at that macro (45.2 against 45.2 mV), and summed by layer
it shows where the drop accrues. On both rails M6 took 20 to 22 mV. The M7 straps stood 25 um
apart, away from the channel centres, so a side macro's current ran sideways along 0.288 um M6
straps from the nearest M7 strap. One bump row per rail cost another 8 to 10 mV in M9 and M8.

Fix
---

- M6, M7 and M8 share one pitch of 6.234 um, an eighth of the clock branch pitch. Every branch
  track lies midway between two M7 pairs, and M6 lies under M8, so each M7 crossing stacks its
  vias from M6 to M8. The south band's M6 trunk lies midway between two M6 straps.
- M8 and M9 carry 2 um straps, M9 on the tightest legal pitch of 6 um (a third of the layer per
  rail), M8 on the mesh pitch.
- Over each 64x256, M5 straps 0.312 um wide (the core's are 0.12 um) on 5.4 um join every M4 rail,
  with an M7 strap over each. The solver feeds a macro at the middle of each M4 rail, so a strap
  of each net lies 0.675 um either side of it.
- Each 64x21 has eight M5 straps on 0.7 um and M6 straps of its own on 2.4 um. Two more M7 pairs
  at each channel centre stand over its M5 straps and leave 1.5 um free for the clock branch.
- ``flow/bumps.tcl`` writes the chip's bump field. VDD and VSS alternate on a 40 um grid in both
  directions, centred on the die, which gives three rows of ten and one bump per 3,200 um2 for
  each rail. Every bump feeds its rail's M9 straps under its 16 um pad at points 4 um apart (156
  points for VDD, 180 for VSS). The table now leaves OpenROAD in one write, because a first run
  printed a garbled line in the middle of the longer table.

Not adopted: M6 side straps on 1.5 um gave 8.8 mV on VDD but overlapped 277 routed M6 wires in the
channels, where signals take 40% of the M6 tracks over the side macros. With the core's M6 alone
over the side macros, VDD read 11.9 mV, because a side macro can then meet a single M6 row of its
rail.

Estimate and check
------------------

The grid was tried on the routed database. A scratch script removed the supply wires and pins of
``6_final.odb`` and sourced ``flow/pdn.tcl`` with the variables that the grid stage gives it. The
routed signal wires stayed in place. The script then ran ``analyze_power_grid`` per rail, with the
instance powers of record 11's sign-off run and the macro additions, fed at the bump points. It
used the resistances that sign-off takes (M8 and M9 at M7's 0.401 ohm per square, not the 8.4 and
8.9 mohm per square of the extraction rules). On the old grid and bump rows it read 45.2 and
42.9 mV, sign-off's figures. On the new grid it read 10.9 mV on VDD and 9.0 mV on VSS, and 10.9
and 8.8 mV with the field shifted by one bump.

Sign-off then ran ``--only grid,power,ir`` on that database, with a copy of the configuration that
differs only in ``[files] odb``:

::

    PASS  grid         7 of 7 items passed, 227 s
    PASS  power        8 of 8 items passed, 276 s
    FAIL  ir           2 of 3 items passed, 511 s
            fail pending/drop/*: nothing fails under the pending row rate_transcoder:ir:drop/*: remove the row
    drop/VDD: 1.7273 % (at most 3), 10.9 mV at g_lane[2].u_port.u_staging.g_bank[0].u_side.u_macro (250.763, 42.72)
    drop/VSS: 1.411 % (at most 3), 8.89 mV at g_lane[0].u_port.u_staging.g_bank[0].u_side.u_macro (51.233, 42.72)
    figures: power_mw=124.47

Drop by layer at the worst point, in mV, from sign-off's per-segment files of record 11 and of this
run. A via layer counts with the metal below it, and the layers add up to sign-off's worst drop
within 0.1 mV.

.. list-table::
   :header-rows: 1

   * - layers
     - budget
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - M9, M8 and their vias
     - 9
     - 9.6
     - 4.1
     - 7.7
     - 3.6
   * - M7 to M5 and their vias
     - 6
     - 29.4 (M6 20.2)
     - 5.1 (V6 1.8, M7 1.5)
     - 29.5 (M6 22.4)
     - 3.7 (V6 1.3, M7 1.0)
   * - M4 to M1 and their vias
     - 3.5
     - 6.2
     - 1.7
     - 5.8
     - 1.7
   * - worst drop (sign-off)
     - 18.9
     - 45.2
     - 10.9
     - 42.9
     - 8.9

Routing cost
------------

The routed database stays as it was, so we counted the routed wires on M5 to M7 that the new
supply shapes cover or come within 0.072 um of. Against the old grid the count is 1.

.. list-table::
   :header-rows: 1

   * - layer
     - wires hit
     - of
     - nets
     - where
   * - M5
     - 192 (2 clock)
     - 12,285
     - 182
     - 103 over the 64x256 straps, 85 over the 64x21 straps
   * - M6
     - 200 (2 clock)
     - 4,434
     - 186
     - 196 over the 64x21 straps
   * - M7
     - 145 (2 clock)
     - 717
     - 138
     - 93 in the north and south bands, 28 in the channels, 24 over the 64x256

Tracks over the macro row (y 13.4 to 60.2 um) that no supply shape blocks along the whole row,
against the distinct tracks that the routed database uses there:

.. list-table::
   :header-rows: 1

   * - layer
     - region
     - tracks
     - free, old grid
     - free, new grid
     - used
   * - M5
     - over the 64x256
     - 5,536
     - 4,511
     - 4,656
     - 506
   * - M5
     - channels
     - 1,664
     - 1,443
     - 1,225
     - 1,139
   * - M5
     - gaps between groups
     - 828
     - 769
     - 769
     - 376
   * - M6
     - over the 64x256
     - 5,848
     - 4,888
     - 4,984
     - 1,612
   * - M6
     - channels
     - 2,924
     - 2,444
     - 2,252
     - 1,655
   * - M6
     - gaps between groups
     - 2,193
     - 1,833
     - 1,869
     - 465
   * - M7
     - over the 64x256
     - 4,152
     - 3,796
     - 3,512
     - 157
   * - M7
     - channels
     - 1,248
     - 1,248
     - 894
     - 263
   * - M7
     - gaps between groups
     - 621
     - 621
     - 488
     - 3

M5 in the channels is the tightest, with 86 tracks to spare. A track counts as blocked there even
where the side macros' straps cover only their own 25 um of the row, so the channel mouths keep
more.

Open
----

- Nothing was routed against the new grid. The next full rebuild draws it in the grid stage, and
  detailed routing, timing and DRC must be judged there.
- The sign-off run used the GDS of record 11, because no GDS was written for the test database.
  DRC of the new via arrays is unchecked.
- The pending row ``rate_transcoder:ir:drop/*`` holds until sign-off passes on the rebuilt
  database.
- The integration notes still describe one bump row per rail.
