ECO stage run with its margins, and sign-off on it
==================================================

Record 20 left the ECO stage with two fixes that had not run through its route: the delay cells
barred from ``repair_design``, and the shift figures after the ECO read with the SDC after the
ECO's SPEF. This record covers the run of the stage with both, on a main route that now takes 14
threads, the whole sign-off run on its database (SIGNOFF OPEN, M6.W.3 open), the cause and fix of
M6.W.3, and the whole run after the fix (SIGNOFF PASS).

Main route on 14 threads
------------------------

The detailed route runs alone in ``make signoff``, so it now takes 14 threads like the ECO stage
(``ROUTE_THREADS``, commit a79631e). The global route keeps the flow's 8 threads, so every stage
up to it is the same as in the build of record 20. The detailed route then ran in the release
build (``make final``, 16:20 to 17:39):

.. list-table::
   :header-rows: 1

   * - figure
     - 8 threads (record 20)
     - 14 threads
   * - elapsed time of the detailed route
     - 2 h 10 min
     - 1 h 13 min
   * - markers at the end
     - 0
     - 0
   * - func setup at SS / hold at FF
     - +26.1 / -2.3 ps
     - +26.1 / -2.3 ps
   * - signal wire
     - 462,329 um (sign-off, record 19)
     - 462,329 um

``make clock-table`` on the new 6_final gives every figure of the integration notes' clock table
unchanged, and the ECO stage's figures before its route are those of record 20 to the last digit
(below).

ECO stage
---------

``make eco`` then ran the stage at commit a79631e on the new 6_final with 14 threads, in 1 h 29 min
(17:48 to 19:17), of which its detailed route took 1 h 3 min. From ``build/flow/eco.log``:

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
    ECO 329 cells changed, 645 nets touched, 55538 wires destroyed
    ECO route markers 0
    ECO 0 open nets completed, route markers 0
    AFTER ECO shift slow setup 41.4 ps, hold 15.8 ps
    AFTER ECO shift fast setup 397.5 ps, hold 0.7 ps
    AFTER ECO func slow setup 27.3 ps, hold 22.1 ps
    AFTER ECO func fast setup 212.3 ps, hold 5.6 ps

The route went from 18,305 markers after its 0th iteration to 0, with no open net. None of the 18
repeaters of ``repair_design`` is a delay cell now, and the only ``HB1xp67`` cells in 6_eco are the
four ``eco_port_hold`` cells on capture inputs. Func setup at SS is +27.3 ps, where the try of
record 20 read -74.8 ps with two delay cells on the ``scan_in[3]`` hop.

.. list-table:: The stage's own report, SDC read after the SPEF
   :header-rows: 1

   * - figure
     - 6_final
     - 6_eco_failed (record 20)
     - 6_eco
   * - func setup at SS
     - +33.1 ps
     - -74.8 ps
     - +27.3 ps
   * - func hold at SS / FF
     - +15.5 / -2.3 ps
     - +21.8 / +3.0 ps
     - +22.1 / +5.6 ps
   * - shift setup at SS
     - +55.6 ps
     - +43.2 ps
     - +41.4 ps
   * - shift hold at SS / FF
     - +0.1 / -2.3 ps
     - +16.1 / +1.1 ps (scratch session)
     - +15.8 / +0.7 ps
   * - router markers
     - 0
     - 0
     - 0

Sign-off
--------

A probe of drc, electrical and slack (``--only``, ``build/signoff/probe``, 16 minutes) showed that
two rows of signoff/pending now had nothing under them (slew and shift hold at FF) and that
M6.W.3 came back. The rows were updated at commit a9fcc81, and the whole run with ``--record``
then ran on 6_eco in the same build (``--out build/signoff/eco``, -j 8, 19:49 to 20:25):

::

    PASS  electrical   13 of 13 items passed, 883 s
    PASS  slack        36 of 36 items passed, 888 s
    PASS  ir           2 of 2 items passed, 1524 s
    OPEN  drc          3 of 4 items passed
            fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its
            minimum width' at (144.51, 70.42) in rate_transcoder, (144.72, 70.42) in rate_transcoder
            note: the deck ran on 91 of the die's 451 windows; --seed draws others
    SIGNOFF OPEN rate_transcoder (not signed off): 27 passed; open: drc; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table:: Whole sign-off runs on the two ECO databases
   :header-rows: 1

   * - figure
     - 6_eco of record 19
     - 6_eco of this record
   * - verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF OPEN, 27 passed
   * - setup at SS, func / shift
     - +26.6 / +27.3 ps
     - +27.3 / +41.4 ps
   * - hold func, SS / FF
     - +22.6 / +5.8 ps
     - +23.2 / +5.6 ps
   * - hold shift, SS / TT / FF
     - +16.6 / +7.0 / -0.8 ps
     - +15.8 / +6.3 / +0.04 ps
   * - worst slew at SS against 320 ps
     - 325.4 ps on 4 pins
     - met (electrical passes)
   * - M6.W.3 markers in the drawn windows
     - 4
     - 2
   * - clock slew at TT
     - 47.9 ps
     - 37.8 ps
   * - port skew, worst clock
     - 52.5 ps
     - 51.9 ps on rx_fclk2 (limit 64 ps), 29.8 ps on core_clk (limit 47.1 ps)
   * - IR drop VDD / VSS
     - 1.72 / 1.41%
     - 1.72 / 1.41%
   * - signal wire
     - 462,527 um
     - 462,953 um, 566,998 vias

The worst shift hold at FF, +0.04 ps, is lane 0's capture flop of ``rx_data0[12]``. The stage's own
report read +0.7 ps there. It is met with almost no margin, and any later change on that net can
take it below zero. The delay cells of the shift pass went to capture inputs under 15 ps before the
route, and this input was above that then.

The two markers are the ends of one short M6 piece of ``core_clk_quarter_1``, a net of the doubled
rule (``NEW M6 ( 144540 70416 32 ) ( 144684 * 32 )`` in 6_eco.def, an M5 to M6 to M5 hop between
two vias, 0.208 um long with its extensions and 0.064 um wide). The deck codes M6.W.3 as
``m6.width(641.nm, projection).edges.with_angle(90)`` kept where the edge is 64, 128, ... 640 nm
long: any M6 shape whose vertical edges are an even multiple of the minimum width long and less than
641 nm apart is flagged. A horizontal M6 wire of the doubled rule (0.064 um) is therefore legal
only when it is at least 641 nm long. The doubled rule puts 5 M6 pieces in the design, and two of
them are short: the piece above and one of ``core_clk_branch_1`` at (350.38, 54.19) to
(350.58, 54.26) um, which is also in 6_final. The deck draws 91 of the die's 451 windows, and that
window was drawn in neither run, so "6_final had none" in record 19 was a matter of the windows.

The fix is a step at the end of the ECO stage (``flow/eco_pieces.tcl``, sourced before the results
are written, commit bc6f33b). It finds every M6 shape of a doubled-rule net that is an even multiple
of 64 nm wide and shorter than 641 nm, and adds a patch of the same width, 704 nm long and centred
on it, to the net's own wire (a ``RECT`` in the DEF). Nothing else on M6 lies within 130 nm of
either patch (a scan of every wire, via and special wire); the nearest is ``net2210`` 80 nm below
the first, as beside the piece before. Extraction drops such patches, so the SPEF does not change.

To judge the step before a second ECO run of 1.5 hours, its code was first applied by hand to this
6_eco in the release build (read 6_eco.odb, source the step, write the database, DEF, netlist and
SPEF as the stage does, stream the GDS):

::

    ECO M6 piece of core_clk_quarter_1 from (144508 70384) to (144716 70448) patched
    ECO M6 piece of core_clk_branch_1 from (350380 54192) to (350576 54256) patched
    ECO 2 short M6 pieces patched

The netlist and the SPEF came out byte for byte equal to the unpatched ones. The GDS holds one
M6 shape of 704 x 64 nm at each site. The kit's deck was then run in a scratch session on
6 x 4 um clips of the GDS around both sites, before and after. The only difference is M6.W.3,
2 markers at each site before and none after. Every other rule reads the same count in both
clips, and those markers come from cutting the clip.

The project's own checks on the same 6_eco:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-views`` (views of 6_eco, fitted models)
     - VIEWS PASS, model against flat within 1.7 ps at every port, both modes, SS and FF
   * - ``make check-clocks``, core_clk at SS
     - FAIL, 381.3 ps insertion and 84.3 ps skew against 350 and 80 ps (374.9 and 84.8 ps on 6_final)
   * - ``make check-clocks``, FF and TT
     - PASS (core_clk 254.3 / 63.0 ps at FF, 300.3 / 70.9 ps at TT, clock slew 37.8 ps at TT)
   * - ``make lane-table``
     - every lane met at SS and FF, rx_fclk insertion 216.5 to 224.7 ps, skew 7.5 to 9.9 ps at SS
   * - ``make pin-order``, ``make check-scan``, ``make check-xprop``
     - pass, pin tables unchanged

The ECO's reroute moved core_clk insertion from 374.9 to 381.3 ps, and it split the gate nets of
the four ``rx_fclkL`` trees, which brought their mean register arrival at SS from about 186 ps to
about 162 ps. The integration notes' clock table is now taken from this 6_eco.

A clean ``make signoff`` with these settings needs about four and a half hours here: 48 minutes to
the global route, 1 h 15 min for the detailed route and the final stage, 1 h 29 min for the ECO
stage, 36 minutes for the sign-off run beside the views, and about 20 minutes of own checks.

Sign-off with the M6 step
-------------------------

With the M6.W.3 row out of signoff/pending (commit bffa8d6), the whole run with ``--record`` was
repeated on the patched 6_eco in the same build (``--out build/signoff/patched``, -j 8, 20:51 to
21:23):

::

    PASS  slack        36 of 36 items passed, 504 s
    PASS  clocks       40 of 40 items passed, 1561 s
    PASS  routing      6 of 6 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 1726 s
    PASS  mutants      2 of 2 items passed, 1772 s
    SIGNOFF PASS rate_transcoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Every figure of runs/signoff.csv is the same as in the run before, and the deck's markers in the
rules that stock blocks also break are unchanged (116,800). The views were built again from the
patched database, and ``make check-views`` passed again (VIEWS PASS, within 1.7 ps). The pin
tables came out unchanged.

The stage's completion step (``ECO_STEP=complete``, the command of ``flow/route.mk`` through
make, with the build folder pointed at a scratch copy of this run's 6_eco_routed.odb, input SPEF
and libraries, 4 threads) was then rerun with the step inside it. It found no open net, patched the
same two pieces, and wrote a 6_eco.odb, 6_eco.def and 6_eco.v byte for byte equal to the
hand-patched ones, and the same SPEF.

``make eco`` then ran the whole stage again at commit 3aa7567 with the step inside it, on the same
6_final with 14 threads (21:29 to 22:40). It gave the same figures as above (0 markers, func setup
at SS +27.3 ps, shift hold at FF +0.7 ps in its own report), patched the same two pieces, and wrote
a 6_eco.odb, 6_eco.def and 6_eco.v byte for byte equal to the hand-patched ones and the same SPEF.
Its GDS differs only in the date records of the stream (KLayout's layout comparison finds the two
equal). The database that the passing run judged is therefore the stage's own result.

What this run does not show: the build's stages up to the global route date from an earlier commit
in the same clone, so this is not a clean ``make signoff``. The
project's own clock check still fails on core_clk at SS (381.3 and 84.3 ps against 350 and 80 ps),
which signoff/pending carries. A clean ``make signoff`` is the next run, and it is release 1.0's
run.
