Hand-off views and their readers
================================

The chip receives the block as a set of views. They are now made by ``make views`` from the
database named by ``VIEWS_ODB`` (the routed 6_final by default, the ECO database later) and the
SPEF and GDS beside it, into ``build/flow/views``. ``make check-views`` reads every view once with
the tool that consumes it and times the Liberty model against the flat block at its ports. This
record covers both targets on 6_final, the database of the first sign-off run (record 11). The
stages before it were held with ``make -o``, so nothing upstream ran again.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - before
     - now
   * - layout
     - ``rate_transcoder.gds``
     - not a view
     - copy of the GDS beside the database
   * - abstract
     - ``rate_transcoder.lef``
     - written in the final step, M1 to M9 obstructed up to x = 400.41 um
     - written from ``VIEWS_ODB``, M1 to M8 obstructed over the whole outline, no obstruction on M9
   * - netlist
     - ``rate_transcoder.v``
     - copy of 6_final.v
     - written from ``VIEWS_ODB`` without fill, tap and decap cells, with the scan chains
   * - parasitics
     - ``rate_transcoder_SS.spef``, ``_FF.spef``
     - copies of 6_final.spef
     - copies of the SPEF beside the database, one extraction for both corners
   * - constraints
     - ``rate_transcoder_func.sdc``, ``_shift.sdc``
     - periods written as 940.9999
     - written with 3 digits after the block's session resolved the mean clock arrivals
   * - timing models
     - ``rate_transcoder_MODE_CORNER.lib``
     - func at SS, TT and FF
     - func and shift at SS and FF, one session each, from an SDC copy without ``set_driving_cell``

The abstract writer stops its obstructions at x = 400.41 um on a 401.76 um die, and it also
obstructs M9 across the straps that are the VDD and VSS pins. A scratch session on 6_final found
all 926 M9 shapes (straps and via tops) inside the 80 pin rectangles, so the view leaves M9 open
and obstructs M1 to M8 over the full outline. ``make views`` took 2 min on four sessions of four
threads.

Readers
-------

``make check-views`` ran in 3 min, with the four flat sessions side by side. What each reader
showed:

::

    netlist    58384 cells, 1718 port bits, hierarchy -check ran
    abstract   VDD 40 shapes on M9
    abstract   VSS 40 shapes on M9
    abstract   outline obstructed on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 RVTN RVTP
    abstract   west_bus_and_test.csv: 136 pins compared
    layout     top cell rate_transcoder, 401.760 x 102.600 um
    ports      1718 in the netlist and the abstract alike
    sdc        func  SS: setup 25.7 hold 3.6, 18 findings on the reset pins and their synchronisers
    sdc        func  FF: setup 197.9 hold -1.6, 18 findings on the reset pins and their synchronisers
    sdc        shift SS: setup 86.2 hold -69.0, 19 findings on the reset pins and their synchronisers
    sdc        shift FF: setup 422.7 hold -39.3, 19 findings on the reset pins and their synchronisers

- Yosys read the netlist against blackboxes from the slow Liberty files, and ``hierarchy -check``
  found every cell.
- OpenROAD read the kit's technology LEF, the abstract and each model, built a wrapper with one
  port per pin and linked it. Every pin of the three pin tables sits in the abstract on its layer
  and at its place.
- OpenSTA read the netlist, the SPEF and each SDC as written. Setup at SS (+25.7 ps), shift hold
  at SS (-69.0 ps) and func hold at FF (-1.6 ps) agree with the first sign-off run. The check_setup
  findings are the six reset pins, which carry ``set_max_delay`` instead of an input delay, and
  the endpoints reached from them alone (the first stages of the reset synchronisers, and in shift
  also ``u_slave.reset_seen``).
- KLayout read the GDS, which has one top cell with the abstract's outline.

Liberty model against the flat block
------------------------------------

Each figure is counted from the clock edge at the clock pin: setup and hold at an input, and the
latest and earliest clock to output. Both sides take the SDC's drivers, loads and derates, and the
model is derated as any cell. The table gives model minus flat for func, with positive values
where the model is optimistic. A model may be optimistic by no more than the SDC's uncertainty for
the check, 30 ps for setup and the latest output and 8 ps for hold and the earliest output. Shift
gives the same worst figures.

.. list-table::
   :header-rows: 1

   * - check
     - edge
     - ports
     - SS, ps
     - FF, ps
     - misses SS / FF
   * - input setup
     - north / south / west / test
     - 532 / 4 / 51 / 23
     - +7.9 to +13.9 / +13.3 to +32.5 / +5.8 to +17.5 / +2.9 to +30.6
     - +4.1 to +6.8 / +7.8 to +17.0 / +3.2 to +10.9 / +2.0 to +16.6
     - 2 / 0
   * - input hold
     - north / south / west / test
     - 532 / 4 / 51 / 23
     - +11.6 to +16.6 / +19.2 to +28.7 / +6.6 to +16.4 / +10.1 to +29.7
     - +4.9 to +11.7 / +12.7 to +19.0 / +2.1 to +6.7 / +4.7 to +18.8
     - 609 / 40
   * - latest clock to output
     - south / west / test
     - 1036 / 34 / 23
     - -47.3 to -2.2 / -31.8 to -9.6 / -11.7 to -7.5
     - -22.8 to -0.8 / -15.8 to -7.0 / -6.8 to -4.6
     - 0 / 0
   * - earliest clock to output
     - south / west / test
     - 1036 / 34 / 23
     - +27.2 to +64.9 / +220.4 to +329.4 / +19.3 to +36.0
     - +15.1 to +30.6 / +105.9 to +160.0 / +11.3 to +19.4
     - 1093 / 1093

::

    func  SS     west  clock_to_output_min    34   +329.4   +220.4     34  hresp
    func  SS     north hold                  532    +16.6    +11.6    532  rx_data3[131]
    VIEWS FAIL (5674)

Two properties of ``write_timing_model`` account for the optimistic side:

- It leaves the derates out. The func SS model written from a copy of the SDC without its
  ``set_timing_derate`` lines was identical to the file above, byte for byte. Setup and hold
  constraints are check arcs, which the chip's derates do not reach, so both lose 5% of data delay
  plus insertion, about 12 ps at the north edge at SS.
- It writes one clock-to-output table for each output, from the late path. The earliest output
  is then the latest one, up to 329 ps late at ``hresp``, which hides hold at the receiver.

The latest clock to output comes out pessimistic at every port, by up to 47.3 ps at
``tx_stuff3``, whose output net carries 63.5 ps of wire delay in the flat block. The cause of the
spread was not traced.

Open
----

- ``make check-views`` fails on the model's accuracy (5,674 figures in the four mode and corner
  pairs), and stays failing until the model carries the derates and an earliest clock to output,
  or the chip times the block's ports from the flat netlist, SPEF and SDC.
- The models give VDD and VSS as plain input pins without arcs. The shift models have
  combinational arcs from the reset pins to ``hreadyout``, ``hresp`` and ``hrdata[0]``, which the
  shift SDC declares false, and a Liberty file can't carry that exception.
- The reset pins have setup arcs in the models but no input delay in the SDC, so they are not in
  the comparison.
- Views from the ECO database (``VIEWS_ODB=build/flow/6_eco.odb``) were not made, because no ECO
  database was built in this run.
- ``make selftest-views`` fails the check on an abstract with the supply pins moved to M8, as it
  must (``FAIL abstract: VDD pin on M8, M9 expected``). No bad input was run for the west pin table.

Fitted models
-------------

``flow/fit_model.tcl`` now corrects the model that ``write_timing_model`` writes (kept as
``views_MODE_CORNER_raw.lib`` in the work folder) in the same session, against the flat block:

- Setup and hold at each input are taken from the flat block with the SDC's derates, as the worst
  over the registers of each clock, for a rising and a falling input apart, counted from the
  clock pin. The chip's derates do not reach a check arc, so the derate must be inside the figure.
- Each output gets two clock-to-output arcs, the latest and the earliest (``mode`` values
  ``latest`` and ``earliest`` of a ``clock_to_output`` mode definition), without derates, because
  the chip derates the model's delay arcs as any cell. Each table is moved so that it gives the
  flat block's arrival at the SDC's load, and keeps the writer's dependence on load. A timer
  without modes sees both arcs and takes the later for setup and the earlier for hold.
- The clock port's driver is read back for the fit and its delay taken out, so that every figure
  counts from the clock pin, where the chip adds its own driver.

``make views`` and ``make check-views`` ran from main on the release build's 6_final (commit
b241077, copied with a GDS streamed beside it to ``/var/cache/fit_test/db``), with views in a
scratch folder. Each model session took about 8 minutes on three threads, against under two
before, because every output and input is timed once more. From the check:

::

    FIT 2440 setup and hold figures, 2440 check values replaced
    FIT 4372 clock-to-output figures, 1093 outputs with a latest and an earliest arc
    func  SS     north hold                  532     +0.4     +0.2      0  rx_data0[10]
    func  SS     west  clock_to_output_min    34     +1.7     +1.7      0  hrdata[15]
    shift FF     west  hold                   51     -1.5     -1.6      0  hwdata[16]
    VIEWS PASS

Every figure of the four mode and corner pairs now lies within 1.7 ps of the flat block, against up
to 329.4 ps before. Note that the comparison is made at the SDC's driver and load, where the fit
places each table, so it shows that the fit holds at the operating point and says nothing about
the model at other loads. There the slope of each table is still the writer's, which was not
compared with the flat block. The other open points above (supply pins without arcs, the reset
pins' false paths in shift, the reset pins without an input delay) stand.
