Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, each
finding with a failing case worked through step by step. Findings R1 to R13 come from that review.
The revised plan was read again in the same way, which gave S1 to S5. R14 to R18 came from reading
the plan's revised clock tree and power sections against the first routed database. R19 to R23 came
from reading the plan for the timing ECO after release 1.1 against release 1.1's database and the
two incremental routes that had been stopped on this design. R24 to R26 came from working cases
through the plan for release 2.0, the write buffer without its second entry. Every fix is in
the specification or the flow, and no requirement was eased. The last column names the testbench run or flow item
that shows the case is closed, or the figure that keeps it open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A Cm cap of P/2 needs a container twice the client rate (201 Gb/s of slots for a 100G client).
       Removing the cap alone lets consecutive strobes at Cm/P = 24/25 make 24 adjacent bank reads
       against a two-entry write buffer.
     - serious
     - Cap removed. The framer strobes a port at most once every two cycles, an interface rule, so
       reads stay two cycles apart for any Cm up to P.
     - full_rate (Cm = P, strobes every second cycle), errors (spacing violations)
   * - R2
     - With Cm ramping per frame, 25G to 100G overflows the new bank before Cm catches up, and
       100G to 10G leaves data slots with nothing to read. A Cm that tracked the bank contents fell
       to 0 after a stopped clock and lost 260 superblocks on recovery.
     - serious
     - The host orders a change (increase: command, wait at_target, switch the PCS. Decrease: switch
       the PCS, then command). P is limited to 81 so one frame of 100G arrivals fits a bank. The
       Cm rule was revised by S1.
     - rate_change, full_rate
   * - R3
     - At 100G the output equals the input in steady state, so the throughput figure reads 2.72
       against the goal of 2.0.
     - serious
     - The workload holds strobes off until every bank has a backlog, then strobes each port every
       second cycle and measures the drain. The sustained part checks 2.72.
     - workload
   * - R4
     - A core reset clears the acknowledge toggle while a command is held, and the core executes the
       command again after release. An ``hresetn`` alone lets a held clear-on-read access execute
       while the slave is in reset.
     - serious
     - Each half of the handshake is reset by either reset and leaves reset only after it sees the
       other half's level at 0. An access answered with ERROR is never executed.
     - resets
   * - R5
     - A core reset with ``rx_fclk2`` stopped and the write pointer at 4 leaves four stale entries,
       and real blocks are discarded when the clock restarts.
     - serious
     - The read side stays in reset until the write side reports, through a synchroniser, that it
       has cleared its pointer.
     - stopped_clock, fifo_depths
   * - R6
     - A second command during a 10G to 25G change sends new superblocks behind old ones in the old
       bank, and the new bank's entries are read late or never.
     - serious
     - A command while busy is refused with ERROR, including one in the cycle in which the change
       ends.
     - command_busy, rate_change
   * - R7
     - Capture-bank hold is checked at FF, but with 350 ps insertion the slack at SS is -22 ps.
     - serious
     - The capture bank gets its own branch after the pin buffer with at most 280 ps of insertion
       at SS (about 52 ps of slack). The margin is derived for SS and FF.
     - per-lane table (doc/lane_table.rst, ECO database of release 1.1: hold at least +37.7 ps at FF
       and +94.7 ps at SS)
   * - R8
     - A straight core trunk puts the channel taps 45 to 144 um from the root (about 35 ps apart),
       and unbalanced gated branches add 84 ps, about 120 ps in all.
     - serious
     - H-tree with first branch points in the gaps between port groups, every tap equidistant from
       the root, gated nets listed to the tree builder and balanced afterwards.
     - clock check (checks/clocks.tcl) on the ECO database of release 1.1: 338.5 ps and 63.8 ps at SS
       against 350 and 80 ps, closed (runs/27_release_run.rst; the H-tree of runs/10 read 379.6 and
       98.4 ps)
   * - R9
     - With one feed point per bump at 40 um, static IR drop over the macro row is about 4.3% at SS.
     - serious
     - VDD and VSS bump rows over the macro row, each bump given as source points on the M9 straps
       under its pad footprint (estimate 1.7%).
     - sign-off IR drop check on the ECO database of release 1.1: 1.72% (VDD), closed
       (runs/16_power_grid.rst, runs/27_release_run.rst; 7.17% before the revised grid)
   * - R10
     - With registered flags a depth-6 FIFO drops 14% of entries at 100G, and a binary-to-Gray
       pointer at depth 6 changes three bits on its wrap.
     - minor
     - Pointers in a Gray window of length 2 x FIFO_DEPTH that changes one bit per step, flags from
       the synchronised pointers, smallest depth derived (6). The full check was added by S4.
     - fifo_depths, workload, ppm
   * - R11
     - Write buffers in the south band send about 850 write wires through a 20 um channel mouth,
       two thirds of its vertical tracks.
     - minor
     - Write buffers and the address mux sit at the north mouth. Only the read enable and read
       address run north.
     - trial global route of the placed design, no overflow (placement at FIFO_DEPTH = 10)
   * - R12
     - The planned 16 scan ports are fewer than the 17 chains that the register counts need.
     - minor
     - The chain count is set from every domain's registers at FIFO_DEPTH = 10 in the first
       synthesis (23 ports: 10 core chains, 3 per lane, 1 for ``hclk``).
     - floorplan check (chains), scan shift simulation
   * - R13
     - The east-west core trunk was planned on M7, which is vertical in the technology.
     - minor
     - Trunk on M6, branches on M7, their tracks kept free of straps.
     - floorplan check (routing layers), clock tree stage (trunk on M6, branches on M7)
   * - S1
     - Under the rule Cm = min(P, ceiling, superblocks present), Cm followed the client and could
       jump by far more than the ramp limit between frames, which breaks the hitless resize.
     - serious
     - Cm is the ramped value itself, bounded by P. A data slot that finds the read bank empty is
       answered as stuff and counted.
     - rate_change, mixed_rates
   * - S2
     - A superblock still in the write buffer for the old bank was stranded when the mapper moved to
       the new bank.
     - serious
     - The mapper leaves the old bank only when it holds no stored superblock and the write buffer
       holds none for it.
     - rate_change
   * - S3
     - An asynchronous reset assertion reached synchronous-reset logic of a running domain at an
       arbitrary phase.
     - serious
     - Every reset is synchronised for assertion as well as release in each domain that uses it.
     - resets, test_mode
   * - S4
     - With no full check, an overflowing FIFO overwrote unread entries, which duplicated and
       reordered blocks.
     - serious
     - The write side checks full against the synchronised read pointer, drops the entry and
       counts it in DROPS.
     - errors, fifo_depths
   * - S5
     - The first AHB access after ``hresetn`` could be missed while the slave's synchronised reset
       was still asserted.
     - serious
     - The address-phase capture flops have no reset. A transfer captured during the reset is held
       with ``hreadyout`` low and executed once the slave is out of reset.
     - resets, bus_corners, test_mode
   * - R14
     - An RVT ICGx1 takes about 80 ps at SS into a gated tree's 10 fF, with a slow edge, against
       about 21 ps for the LVT buffer of free registers at the same depth, so gated registers
       arrive late and balancing drags every other register to them.
     - serious
     - Every clock gate is an LVT ICGx4, and the gates hang on feed buffers of their own beside
       the tap, at the depth of the free registers' first level. Each core gate is cloned once
       for every group of at most five of its leaf buffers, so that one buffer level lies below
       each gate.
     - checks/clocks.tcl (gated against free arrival per tap at SS and FF), sign-off's clocks and
       slack checks; runs/13_clock_tree.rst, runs/25_clock_tree_fifth_attempt.rst
   * - R15
     - With one bump row a rail, half the strip lies 20 um or more from a bump, and M9 and M8 alone
       spend the 18.9 mV budget before the lower layers are counted.
     - serious
     - A bump field of VDD and VSS on a 40 um grid over the whole die, M9 of 2 um straps over the
       macros, M7 over the macro row, wider M5 joined to every macro rail, and a drop budget by
       layer.
     - sign-off's ir check with the drop by layer from its per-segment files;
       runs/16_power_grid.rst
   * - R16
     - One planned branch point sat on a macro, and the path from the root to a channel tap is
       about 200 um, not 140.
     - minor
     - Branch buffers stand in the middle of the gaps between port groups, and the lengths are
       taken from the floorplan.
     - flow/cts.tcl places the branch buffers from the macro edges; routed insertion in
       runs/13_clock_tree.rst
   * - R17
     - Skew at FF is about three quarters of skew at SS, not two thirds, so FF hold gets less room
       than planned.
     - minor
     - FF hold is budgeted on 0.76 of the SS skew plus 10 ps.
     - checks/clocks.tcl at FF, sign-off's hold at FF in both modes
   * - R18
     - With 6,990 core registers in ten chains and up to 2,349 under one tap, chains ordered by
       clock leaf must still cross from one tap region to another.
     - minor
     - Chains are ordered along the tree after it is built, and cross only where the counts force
       it.
     - the scan shift simulation on the final netlist, sign-off's hold in shift, and the hold
       buffer count before and after the order in runs/14_hold.rst
   * - R19
     - The route stage's database fails clock slew without the base ECO's edits: 30 of 13,254 clock
       pins are over 60 ps at TT (75.9 ps at a receive lane's FIFO entry gate), which release 1.1
       meets only because its ECO splits those gate feeds; starting there also loses the base
       ECO's setup gain (+21.6 against +25.9 ps at SS).
     - serious
     - The timing ECO is a stage of its own (flow/hold.mk) on release 1.1's signed-off database
       6_eco, and the sign-off configuration carries a [frozen] table against it; the base flow
       rebuilds release 1.1 unchanged.
     - sign-off's frozen check (logic, clock tree, placement, pins, pin order, outline) and clocks
       check on 7_hold, both passed; the base databases of the release run equal to release 1.1's
       byte for byte (runs/30_release_run.rst)
   * - R20
     - Incremental routes on this design were stopped twice (736 markers after three iterations;
       1,015,625 markers within the first iteration), and DRT-1231 and DRT-0206 stopped others on
       nets that were never edited.
     - serious
     - A trial on a scratch copy with 100 delay cells first, by the method of sign-off's notes on
       ECO rounds. The incremental detailed route was stopped three times by DRT-1231 on an
       unedited scan-enable pin, so the stage routes the edited nets alone with every other net
       held as special wires. The router keeps fewer rules against special wires, so nets with
       M1 wiring under a changed cell are routed with the edited ones, the router's checker runs
       over the routed nets after the route, and the held nets that its markers name stay
       regular routed nets in another route of the round.
     - runs/28_hold_eco_trial.rst (markers per iteration, time, DEF comparison of every net);
       the stage's DEF comparison and sign-off's nets_rerouted in runs/29_hold_eco_stage.rst;
       sign-off's routing, lvs and drc checks failed on the first stage's result
       (runs/30_release_run.rst); the rule check, its test on that result and four attempts in
       runs/32_hold_eco_rules.rst; routing, lvs and drc in the release run
       (runs/33_release_run.rst)
   * - R21
     - Repairs aimed at the acceptance figure land under it: new nets read 0 fF when the repair is
       decided, and the stage's report differs from sign-off's at FF.
     - serious
     - Delay cells aim at 10 ps of hold at FF, slew on new nets is held 30% under its limit, and
       6 ps is accepted from sign-off's own figures.
     - the goal of at least 0.006 ns on hold_slack_ns in signoff/rate_transcoder.toml; the round
       figures in runs/29_hold_eco_stage.rst
   * - R22
     - The shift pass cannot see func setup, since every endpoint has about 9 ns of setup in shift,
       so it would place a cell that func refused for lack of room.
     - serious
     - The func session writes func setup at SS for every register data pin and SRAM input; the
       shift pass honours it and never places a cell that func refused. Scan inputs are not
       restricted.
     - func setup at SS after the route and at sign-off; the refusal lists in
       runs/29_hold_eco_stage.rst, and the stage's refusal path run on a small design
   * - R23
     - An accepted miss stopped the build, and the locked limits ask only for hold at least 0, so
       a result at +2 ps would pass.
     - serious
     - The stage stops only on negative slack, new electrical violations, markers, open nets or a
       miss that had room; an endpoint without room at its own pin takes its cell on a branch of
       its data path that the setup-critical path does not share, where there is one, and the
       rest go to 7_hold_no_room.txt with both slacks and the build goes on; the hold goal makes a
       miss visible in sign-off.
     - build/flow/7_hold_no_room.txt and the goals check in the release run; ``make
       selftest-hold``, which makes each stop fail on a bad copy of the stage's own results, and
       ``make selftest-hold-branch`` for the data-path fix (runs/34_hold_eco_stops.rst)
   * - R24
     - A ready term added for the one-entry buffer and written as ``!head_valid`` (instead of
       ``!head_valid || head_write``) takes a superblock one cycle late at 100G with Cm = P. SRAM
       writes and every port stay the same, so the bench, a comparison of the ports and coverage
       all pass, while the bank's fill and the transcoder's timing differ.
     - minor
     - No term is added (R25). The comparison of release 1.2's RTL with the new RTL covers each
       port's taken superblocks (``sb_valid && sb_ready``) in every core cycle as well as the
       pins.
     - ``make compare-rtl`` against 790e86a under all 12 bench runs (runs/35_one_entry_buffer.rst);
       ``make selftest-compare``, where the stalling term leaves the pins alone and the comparison
       fails on the first late superblock
   * - R25
     - An added ready term is never 0 while a superblock is offered in legal traffic, so a mutant
       that forces it to 1 can never be caught, and an assertion on it fires alike on a correct and
       on a lossy term once the strobe spacing is broken.
     - minor
     - The new RTL is release 1.2's with the second entry's constant substituted (``sb_ready =
       !fill[wbank][6]``, ``head_load = push``). The specification names the two spacings that keep
       one entry lossless as its conditions, and an assertion fails when a superblock is taken
       while a read holds the head.
     - the bench runs with the assertion live; ``make check-buffer`` (directed run, strobes in every
       cycle) and ``make selftest-buffer``, where the assertion fires by its message once the
       mapper's strobe spacing is removed (runs/35_one_entry_buffer.rst)
   * - R26
     - At 50.4% utilization, deriving the outline again from 52% takes the core height from 99.9 to
       about 96.8 um and the die outside the locked area goal, and moves the west and north pins.
     - minor
     - The outline is not derived again in release 2.0. A utilization outside the floorplan
       check's tolerance would stand in the pending list with its figure.
     - the floorplan check, the clock check's utilization figure and sign-off's die area goal in
       the release run
