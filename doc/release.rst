Release 1.0
===========

Release 1.0 of the rate transcoder is the layout that ``make signoff`` builds from commit 5c66a2b.
Its figures come from one such run in a fresh clone with an empty build folder, recorded in
runs/24_release_run.rst: 1 h 44 min on this machine, ending in ``SIGNOFF PASS rate_transcoder: 28
passed`` and in the project's own clock check failing at SS. The release is therefore not signed
off. Everything else that the project measures is met.

Later commits change documents, run records and the list of open items only. The RTL has been
frozen since commit d484d68.

Contents
--------

The repository at commit 5c66a2b holds the RTL, the testbench with its reference model, both
modes' constraints, the flow scripts, the sign-off configuration and the project's own checks.
``make signoff`` builds from it:

.. list-table::
   :header-rows: 1

   * - item
     - where (under ``build/``)
     - read back by
   * - GDS of the ECO database
     - flow/views/rate_transcoder.gds
     - sign-off's lvs and drc, the project's view check (top cell and size)
   * - LEF abstract, signal pins on M5 (north and south) and M4 (west), M1 to M8 obstructed, VDD and
       VSS on M9
     - flow/views/rate_transcoder.lef
     - OpenROAD, in the project's view check (pins against doc/pins)
   * - Liberty timing models, func and shift, SS and FF, each written in a session of its own
     - flow/views/rate_transcoder_{func,shift}_{SS,FF}.lib
     - OpenSTA, compared with flat timing at every port (within 1.7 ps)
   * - netlist with scan, 53,036 cells
     - flow/views/rate_transcoder.v
     - Yosys (``hierarchy -check``)
   * - SPEF of the ECO database, one extraction for both corners
     - flow/views/rate_transcoder_{SS,FF}.spef
     - OpenSTA, with the netlist and each mode's SDC
   * - SDC of both modes as the chip reads them
     - flow/views/rate_transcoder_{func,shift}.sdc
     - OpenSTA, against the netlist and SPEF
   * - pin orders of the north, south and west edges
     - doc/pins/ (committed, regenerated equal)
     - the project's view check, against the LEF
   * - per-lane table at SS and FF
     - doc/lane_table.rst (committed, regenerated equal)
     - LANE TABLE PASS

None of the views is committed. The views were read in the release run by ``make check-views``.
The chip team's notes are in doc/integration.rst, and the ports and registers in
doc/interface.rst.

Signed off
----------

The whole ``signoff`` run on the ECO database passed all 28 checks that apply: lock, size,
structure, design, bench, crossings, coverage, equiv, placement, grid, lvs, power, electrical,
parasitics, corners, slack, macros, ir, gatesim, routing, rtl, clocks, constrained, exceptions,
sdc, drc, mutants and goals. Its main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func / shift
     - +27.3 / +41.4 ps
   * - hold slack, func at SS / TT / FF
     - +23.2 / +14.1 / +5.6 ps
   * - hold slack, shift at SS / TT / FF
     - +15.8 / +6.3 / +0.04 ps
   * - clock slew at TT
     - 37.8 ps, against 60 ps
   * - static IR drop at SS, VDD / VSS
     - 1.72% / 1.41%, against 3%
   * - power at SS, workload
     - 124.0 mW, of which 108.0 mW in the SRAMs
   * - signal wire
     - 462,953 um, 0 router markers
   * - die
     - 401.76 x 102.60 um

The same build, run again with the release bars (``signoff run --release``), gave ``SIGNOFF PASS
rate_transcoder: 29 passed``, with every recorded figure equal.

The project's own checks that passed in the same run: the four-state run, scan shift through all
23 chains, the hand-off views, the pin orders, the per-lane table at SS and FF, and the clock check
at FF and TT. The floorplan and scan targets pass in CI.

Not signed off
--------------

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - release 1.0
     - record
   * - core_clk insertion at SS
     - 350 ps
     - 381.3 ps
     - runs/13_clock_tree.rst, runs/23_clock_tree_fourth_attempt.rst,
       runs/25_clock_tree_fifth_attempt.rst
   * - core_clk skew at SS
     - 80 ps
     - 84.3 ps
     - the same

Both are measured by checks/clocks.tcl over the 7,010 register and macro clock pins, with the ECO
database's SPEF. Four trees have missed them. The insertion is set by the tree stage's padding
chains to the south taps and the macros and by port 1's gated trees, and the ECO's reroute of every
clock net adds about 6 ps. A fifth tree, with every core clock gate cloned by region, meets both
on its ECO database (336.6 and 59.5 ps), but its sign-off run failed electrical and slack by small
amounts (runs/25_clock_tree_fifth_attempt.rst), so it is not in this release. Both items stay in
signoff/pending. Sign-off's own clock checks (clock
slew, port skew) pass.

Known weaknesses
----------------

- Hold at FF has +5.6 ps of margin in func and +0.04 ps in shift (lane 0's capture flop of
  ``rx_data0[12]``). Timing of the block read flat inside the chip can come out a few ps worse, so
  those endpoints must be read again there.
- The ECO stage destroys and reroutes every wire, clock nets included, and then patches short
  doubled-rule M6 hops. A later ECO reruns the whole stage.
- Sign-off's DRC deck ran on 91 of the die's 451 windows. A scan of the whole DEF for the one rule
  class that the ECO can break (short doubled-rule hops on M6 and M7) found none left.
- The SRAMs have a typical timing view only, derated by 10%. Every timing figure through them is an
  estimate.
- One extraction serves both corners, so the FF SPEF is a copy of the SS one.
- Two mutants survive with a derived reason (specification, Known weaknesses), and the second write
  buffer entry of each port (278 flops) never loads.
- No simulation applies delays on the clock-domain crossings.
- The pin orders of the north and south edges are issued for the neighbours' acceptance and have
  not been accepted.
