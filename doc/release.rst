Releases
========

Release 2.1
-----------

Release 2.1 is the layout that the flow builds at commit cf11984, signed off at commit cf11984
(runs/39_core_reset_release.rst): ``SIGNOFF PASS rate_transcoder: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, with every one of the project's own checks
passing. It is tagged v2.1.

Against release 2.0 (commit 462e9ee, tag v2.0) it changes the RTL of the lane handshake and the
flow's clock tree and timing ECO stages, and the whole flow runs again from an empty build folder
with the outline, pin positions and pin orders kept:

- After a core reset of any length a lane accepts blocks again within the interface's 16
  ``rx_fclkL`` cycles. In release 2.0 a core reset of about one handshake round could take the
  first accepted entry to 16.2 cycles at 100G in simulation. The write side's beat tells the core
  that it is live, so the request stays high through the reset, and a report left by a stopped
  clock or by power-up is still taken back. A lane reset's timing is unchanged.
- The clock tree's balance takes back the delay buffers of a tree that ends late and measures each
  tree's own delay per buffer. The plan's quarter budgets are met for the first time: the
  quarters' means spread 12.2 ps against 15 and each quarter at most 45.9 ps against 50, at SS.
- The timing ECO stage swaps RVT cells for their LVT twins on paths under 15 ps of setup before its
  hold rounds, and its held route keeps or reroutes the held nets that its own markers name.
  Its first round took nine held routes; the last two, and the rest of the stage, ran by
  runs/probes/hold_resume.sh from the stage's work folder after the stage had stopped on the
  seventh (runs/39_core_reset_release.rst).

The resets run checks C after 41 core resets of 19.0 to 23.0 ns and 71 just after a lane reset,
and fails on release 2.0's RTL. doc/interface.rst states the storage bound of a superblock only
while ``rx_fclkL`` runs on for one more cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - cells synthesized / placed
     - 43,407 / 49,830
     - 43,748 / 49,966
   * - flops
     - 12,005
     - 12,049
   * - setup at SS, func / shift
     - +25.2 / +95.6 ps
     - +21.6 / +78.3 ps
   * - hold at FF, func / shift
     - +10.0 / +9.6 ps
     - +9.5 / +9.5 ps
   * - core_clk insertion / skew at SS
     - 338.7 / 62.7 ps
     - 330.6 / 45.9 ps
   * - quarters' means, spread within a quarter, at SS
     - 29.2 ps, 49.5 to 59.5 ps
     - 12.2 ps, 23.3 to 45.9 ps
   * - power at SS, workload
     - 123.8 mW
     - 123.9 mW
   * - IR drop, worst rail
     - 2.14%
     - 1.85%
   * - timing ECO: cells added, nets rerouted
     - 14, 26
     - 27 (and 2 swapped to LVT), 53

The hand-off items are those listed under release 1.1's Contents below, built by the same targets
from the release 2.1 build. Its weaknesses are listed in the specification (Known weaknesses).

Release 2.0
-----------

Release 2.0 is the layout that the flow builds from commit 20b1023, signed off at commit 6b61cdc
(runs/38_release_run.rst): ``SIGNOFF PASS rate_transcoder: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, with every one of the project's own checks passing. It is
tagged v2.0.

Against release 1.2 (commit 790e86a, tag v1.2) it changes the RTL, the constraints and the flow,
and the whole flow runs again with the outline, pin positions and pin orders kept:

- The write buffer's second entry, which never loads, is gone (runs/35_one_entry_buffer.rst). The
  coverage check listed its load as the only RTL that no bench run reached, and the specification
  shows that it never loads. With only that change, every port and each port's taken superblocks
  were equal to release 1.2's in every core cycle of every bench run (``make compare-rtl`` at
  1decd06).
- Superblocks with a control block follow IEEE 802.3, 91.5.2.5: the four payloads in order in
  ``sb[256:5]`` without the upper nibble of the first control block's type. Release 1.2 put that
  nibble in ``sb[8:5]`` and moved the blocks below it, and a far end that reverse-transcodes by the
  standard recovered wrong types and misplaced payloads.
- The lane handshake takes back a report that is high at the start of a reset or rises during it,
  and trusts a report only after four core cycles. A lane whose forwarded clock stopped before a
  core reset, or that powers up with the handshake's levels high, now stays empty until its clock
  runs. The first accepted entry after a lane reset moves two ``rx_fclkL`` edges later, inside the
  16 cycles of the interface.
- DROPS counts every drop made before a lane reset acts at the write side; release 1.2 lost the
  last ones.
- The SRAMs' setup and hold checks are derated by 10%, as the documents stated; release 1.2 derated
  only their arcs.
- The flow's clock tree stage puts each clock gate clone on its own nearest quarter (19c8e2e), the
  base ECO repairs setup with margins for its reroute (b67faaf), and the tree stage's scan reorder
  no longer moves a buffer that also drives functional loads (2065f67).

The testbench is no longer release 1.2's: its model builds superblocks by the standard, and the
errors, stopped_clock, drop_reset, resets and test_mode runs carry the new checks
(runs/37_port_faults.rst). ``make check-power-up`` adds a directed power-up run of the lane
handshake. doc/interface.rst changes in the superblock layout, the block numbering against IEEE
802.3, the resets, counters, responses and the storage latency of a superblock.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - cells synthesized / placed
     - 47,085 / 53,246
     - 43,407 / 49,830
   * - flops, clock gates
     - 13,097, 141
     - 12,005, 125
   * - setup at SS, func / shift
     - +26.3 / +30.8 ps
     - +25.2 / +95.6 ps
   * - hold at FF, func / shift
     - +9.6 / +9.6 ps
     - +10.0 / +9.6 ps
   * - core_clk insertion / skew at SS
     - 338.5 / 63.5 ps
     - 338.7 / 62.7 ps
   * - power at SS, workload
     - 124.1 mW
     - 123.8 mW
   * - IR drop, worst rail
     - 1.72%
     - 2.14%

The hand-off items are those listed under release 1.1's Contents below, built by the same targets
from the release 2.0 build. Its weaknesses are listed in the specification (Known weaknesses): the
SRAMs' typical-only views, the DRC deck on 91 of 451 windows, the plan's finer clock budgets
missed, no flat chip run, and no simulation with crossing delays.

Release 1.2
-----------

Release 1.2 leaves the chip 6 ps of hold at FF by a timing ECO on release 1.1's signed-off
database. It is the layout that ``make signoff`` builds from commit b2bd18c; its figures come from
one such run in a fresh clone with an empty build folder (runs/33_release_run.rst), ending in
``SIGNOFF PASS rate_transcoder: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` and in every one of the project's own checks passing. The release is signed off and
tagged v1.2.

Against release 1.1 (commit 76ccf63, tag v1.1) it adds one stage after the base flow, the timing
ECO of flow/hold.mk, and changes nothing before it: the base flow rebuilt release 1.1's database
6_eco byte for byte in the release run. The stage adds 69 HB1xp67 delay cells where hold at FF was
under 10 ps (47 SRAM inputs, 10 scan inputs, 12 register data inputs) in two rounds, and routes
only the nets whose pins changed, with every other net held as special wires
(runs/28_hold_eco_trial.rst, runs/29_hold_eco_stage.rst). Nets with M1 wiring under a new cell are
routed with them, and the router's checker runs after each route; the held nets that it finds
against the new wiring stay regular routed nets in another route of the round
(runs/32_hold_eco_rules.rst). The sign-off configuration reads the stage's database 7_hold, holds
it to 6_eco by a [frozen] table (logic, clock tree, placement, pins, pin order, outline) and asks
for at least 0.006 ns of hold_slack_ns.

An earlier candidate (commit 58cce43, runs/30_release_run.rst) failed sign-off's grid, ir, lvs,
routing and drc checks on two faults of the stage's held-net route: no supply connections in the
database read back from DEF (runs/31_hold_eco_supplies.rst), and 18 markers between new and held
wiring that the held session did not report (runs/32_hold_eco_rules.rst). Both are mended in this
release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - hold slack, func and shift alike, SS / TT / FF
     - +28.3 / +16.7 / +1.3 ps
     - +28.3 / +17.2 / +9.6 ps
   * - setup slack at SS, func / shift
     - +25.9 / +30.8 ps
     - +26.3 / +30.8 ps
   * - core_clk insertion / skew at SS (own clock check)
     - 338.5 / 63.8 ps
     - 338.5 / 63.5 ps
   * - cells added / moved / resized / removed (sign-off's frozen figures)
     - n/a
     - 69 / 0 / 0 / 0
   * - nets rerouted (sign-off's frozen figure)
     - n/a
     - 122
   * - sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed

The hand-off items are those listed under release 1.1's Contents below, built by the same targets
from the timing ECO's database 7_hold. What remains open is listed in doc/specification.rst, Known
weaknesses; signoff/pending is empty.

After release 1.2
~~~~~~~~~~~~~~~~~

Commit fe33ff4 changes the timing ECO stage without changing its result on this design
(runs/34_hold_eco_stops.rst): its verdicts after each round move into flow/hold_verdict.sh,
``make selftest-hold`` makes each of its stops (negative slack, a new slew violation, a miss with
room, an open net, a short between routed and held wiring) fail on a bad copy of its own
results, and an endpoint without room at its own pin takes its cell on a branch of its data path
that its setup-critical path does not share (``make selftest-hold-branch``). On a build of the
base flow from an empty folder, the stage at fe33ff4 wrote 7_hold.odb, .def and .v equal byte
for byte to release 1.2's. This is not a new release: no clean ``make signoff`` in a fresh clone
has been run at that commit.

Release 1.1
-----------

Release 1.1 of the rate transcoder is the layout that ``make signoff`` builds from commit 76ccf63.
Its figures come from one such run in a fresh clone with an empty build folder, recorded in
runs/27_release_run.rst, ending in ``SIGNOFF PASS rate_transcoder: 28 passed`` and in every one of
the project's own checks passing; ``make signoff`` exited with status 0. The release is signed off.

Against release 1.0 (commit 5c66a2b, runs/24_release_run.rst) it changes the core clock tree and
the ECO stage: every core clock gate is cloned once per group of at most five leaf buffers, which
brings core_clk insertion and skew at SS within 350 and 80 ps
(runs/25_clock_tree_fifth_attempt.rst), and the ECO stage carries margins for its reroute
(runs/26_eco_reroute_margins.rst). Later commits change documents, run records and the list of
open items only. The RTL has been frozen since commit d484d68.

Contents
~~~~~~~~

The repository at commit 76ccf63 holds the RTL, the testbench with its reference model, both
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
   * - netlist with scan, 53,193 cells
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
~~~~~~~~~~

The whole ``signoff`` run on the ECO database passed all 28 checks that apply: lock, size,
structure, design, bench, crossings, coverage, equiv, placement, grid, lvs, power, electrical,
parasitics, corners, slack, macros, ir, gatesim, routing, rtl, clocks, constrained, exceptions,
sdc, drc, mutants and goals. Its main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, func / shift
     - +25.9 / +30.8 ps
   * - hold slack, func and shift alike, at SS / TT / FF
     - +28.3 / +16.7 / +1.3 ps
   * - clock slew at TT
     - 36.4 ps, against 60 ps
   * - static IR drop at SS, VDD / VSS
     - 1.72% / 1.55%, against 3%
   * - power at SS, workload
     - 124.1 mW, of which 108.0 mW in the SRAMs
   * - signal wire
     - 461,737 um, 0 router markers
   * - die
     - 401.76 x 102.60 um

The same build, run again with the release bars (``signoff run --release``), gave ``SIGNOFF PASS
rate_transcoder: 29 passed``, with every recorded figure equal.

The project's own checks that passed in the same run: the four-state run, scan shift through all
23 chains, the hand-off views, the pin orders, the per-lane table at SS and FF, and the clock check
at SS, FF and TT. At SS the clock check reads core_clk insertion 338.5 ps and skew 63.8 ps over the
7,010 register and macro clock pins (limits 350 and 80 ps); at FF 218.5 and 52.5 ps, at TT 260.5
and 55.8 ps with at most 36.4 ps of clock slew. The floorplan and scan targets pass in CI.

Not signed off
~~~~~~~~~~~~~~

Nothing that the project measures is open; signoff/pending has no row.

Known weaknesses
~~~~~~~~~~~~~~~~

- Hold at FF has +1.3 ps of margin in both modes, on port 1's SRAM write-data pin
  ``g_lane[1].u_port.u_staging.g_bank[0].u_payload.u_macro/wd_in[59]``. Timing of the block read
  flat inside the chip can come out a few ps worse, so that endpoint must be read again there.
- The ECO stage destroys and reroutes every wire, clock nets included, and decides its repairs
  before the reroute, with margins sized from this layout (runs/26_eco_reroute_margins.rst). A
  later ECO reruns the whole stage and must be read again at sign-off.
- The plan's finer clock budgets are missed: the quarters' mean arrivals spread by 23.5 ps against
  15, and quarter 3's spread is 55.2 ps against 50 (specification, Clock figures).
- Sign-off's DRC deck ran on 91 of the die's 451 windows. A scan of the whole DEF for the one rule
  class that the ECO can break (short doubled-rule hops on M6 and M7) finds only the four hops that
  the stage patched.
- The SRAMs have a typical timing view only, derated by 10%. Every timing figure through them is an
  estimate.
- One extraction serves both corners, so the FF SPEF is a copy of the SS one.
- Two mutants survive with a derived reason (specification, Known weaknesses), and the second write
  buffer entry of each port (278 flops) never loads.
- No simulation applies delays on the clock-domain crossings.
- The pin orders of the north and south edges are issued for the neighbours' acceptance and have
  not been accepted.
