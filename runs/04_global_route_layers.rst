Global-route layer adjustments
==============================

The routing stage was developed on a private clock tree built by the stock
``clock_tree_synthesis`` on a copy of the placed database (48,513 cells after
1,631 hold buffers at SS), before the project's own tree existed. Both runs below
route signals on M1 to M7 and clocks on M4 to M7 with the same database, and
differ only in the layer adjustments.

To see where the demand lies, the guides of every signal net were summed per
5.4 um tile and layer, as wire length along the layer's direction over the
tile's raw track length (no adjustment), and the tiles were grouped by band.
The table gives the fullest tile of each group.

.. list-table:: Fullest tile, percent of raw tracks, stock adjustment of 0.25
   :header-rows: 1

   * - band
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - south band
     - 83
     - 79
     - 77
     - 52
     - 57
     - 20
   * - north band
     - 78
     - 66
     - 63
     - 37
     - 37
     - 5
   * - over the macros
     - 19
     - 34
     - 37
     - 49
     - 44
     - 36
   * - channels and gaps of the macro row
     - 63
     - 77
     - 65
     - 67
     - 47
     - 25

The south band (12 um between the core edge and the macro row, with the bank
muxes, mappers and 1,036 output pins) is the fullest, on M2 to M4. The buses
that cross the macro row do so in the channels and gaps on M3 to M5, and over
the macros on M5 to M7, where M7 was nearly idle. M1 carried 7,826 gcell edges
of wire, which in this kit's cell rows compete with pin access.

We therefore kept M1 and M2 mostly for pin access and gave the upper layers
more of their tracks: 0.8 on M1, 0.5 on M2, 0.3 on M3, 0.25 on M4 and 0.15 on
M5 to M7.

.. list-table:: Global route, both settings
   :header-rows: 1

   * - item
     - 0.25 on every layer
     - chosen adjustments
   * - overflow
     - 0
     - 0
   * - wire length
     - 454,610 um
     - 455,335 um
   * - vias
     - 436,499
     - 450,096
   * - M1 demand (gcell edges)
     - 7,826
     - 2,421
   * - M2 demand
     - 163,741
     - 134,260
   * - M4 to M6 demand
     - 238,390
     - 277,047
   * - fullest south tile, M2 / M3
     - 83 / 79%
     - 73 / 75%
   * - fullest macro tile, M5 / M6 / M7
     - 49 / 44 / 36%
     - 56 / 54 / 43%
   * - setup at SS, global-route parasitics
     - -20.8 ps
     - -19.0 ps

Wire moved off M1 (by 69%) and M2 (by 18%) onto M4 to M6, at the same length
and 3% more vias, and the hottest south-band tiles lost about 10 points on M2.
Timing did not change. The negative setup slack is on clock-gate enables of the
counters under the stand-in tree, and the stage's repair cleared it (7.4 ps).

Not checked: detailed routing was run with the chosen setting only, so its run
time and marker count have no baseline. Pin access took 5 to 11 minutes in each
run on a loaded machine, more than global routing itself (30 s).
