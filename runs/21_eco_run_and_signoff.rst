ECO stage run with its margins, and sign-off on it
==================================================

Record 20 left the ECO stage with two fixes that had not run through its route: the delay cells
barred from ``repair_design``, and the shift figures after the ECO read with the SDC after the
ECO's SPEF. This record covers the run of the stage with both, on a main route that now takes 14
threads, and the whole sign-off run on its database.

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
