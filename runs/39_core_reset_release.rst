Release 2.1: the lane's release after a core reset, and the core tree's balance
===============================================================================

Release 2.0 had two faults against figures that the project stated before it. After a core reset
of about one handshake round, a lane could accept its first entry more than the interface's 16
``rx_fclkL`` cycles after ``core_rst_n`` rose. Its core clock tree missed two of the plan's finer
budgets by more than release 1.2's listed figures. Both are mended here, and the whole flow ran
again from an empty build folder.

Lane release after a core reset
-------------------------------

Release 2.0 made the request the inverse of the report while a reset lasts, so that a stale report
is taken back. With the clocks running, a core reset longer than one round repeated rounds: the
write side saw the request fall, resumed and dropped its report, and the request rose again. When
the reset ended just after the request had fallen, the read side waited for a whole round and the
four-cycle report guard.

The write side now toggles a beat in every cycle in which it sees the request, and the beat crosses
into the core like the report. The core takes the write side as live while the beat changed within
its last four samples. In reset the request is high while the write side is live, and the inverse
of the report otherwise, so a report left by a stopped clock, by power-up or by an earlier round
is still taken back, and a live write side keeps the request that it answers. No flop's power-up
value is trusted: liveness is a window of recent samples. The report counts towards the guard only
while the write side is live, and a request raised while the report was still high must be high
for ten cycles before the read side may leave reset, because the write side may have seen its
short fall (08c5b9e, 48a4905). The specification derives C after a core reset (Resets, Leaving a
core reset): at most T + 16.15 ns with the crossings at their bounds, and T + 7.26 ns once the reset
outlasts a round.

The first version counted the report whether the write side was live or not. Reading it through
again before layout, a frozen report seen high from power-up could meet the first beat of a
forwarded clock that starts as the core reset ends, before the report's fall at that clock's first
edges had crossed; 48a4905 counts only live cycles.

The resets run ends with two new sweeps (f8fd63c, folded into the run by f33096d and tightened by
8e98ca7):
41 core resets of 19.0 to 23.0 ns with every lane at 100G and room in every bank, and 71 core resets
just after a lane 0 reset, at offsets around its release. It was first a run of its own, which
sign-off's design check refused (at most 12 bench runs)::

    bd403bc (release 2.0's RTL): BENCH FAIL
      ERROR port 2: first entry carried after the reset sampled 16.15 rx_fclk cycles after the
            later pin rise, at most 16 allowed            (also 16.18 and 16.09)
      worst C 16.18 cycles after core_rst_n (reset 20.4 ns, lane 2)
    8e98ca7: BENCH PASS
      worst C 4.11 cycles after core_rst_n (reset 22.3 ns, lane 3), at most 5.26 ns
      worst C 4.04 cycles after the later release (lane reset, then a core reset)

Sign-off's mutants check on the new RTL first left one survivor in control logic: the report
counter's saturation stuck at 1, which lets the counter wrap and delays the release after a long
core reset by up to three core cycles, inside the 16-cycle bound. The sweep now also holds C to the
derived 7.26 ns for a reset that outlasts a round, and fails on that mutant at 7 of 41 widths
(worst 7.98 ns). Function checks at 8e98ca7: lock, design, bench 20 of 20, coverage 499 of 499
lines and 242 of 242 branches, mutants 30 of 30 and 20 of 20. ``make check-power-up`` and its stale
synchroniser variant pass; its selftest now removes the beat from the live condition and fails as
before (``lane_ready rose while rx_fclk0 was stopped``).

Core tree balance
-----------------

Release 2.0's layout read the quarters' means from 297.6 to 326.8 ps at SS and spreads within the
quarters of 53.7, 49.5, 51.3 and 59.5 ps. Per tree on its routed database (runs/probes/clock_trees.tcl),
the four south taps stood at 329 to 333 ps, against 281 to 316 ps for every other tree, and at the
tree stage's own estimate they were 15 to 25 ps later than the rest as well. The balance had given
each south tap six ``BUFx2`` for about 92 ps, at 16 ps a buffer, but a legalised buffer in a chain
adds about 19.3 ps, and no pass took a buffer back. The free registers' means and the top of every
quarter's spread came from the south taps.

The balance (b6b45ea) now fills four fifths of each gap in its first pass, divides a tree's gap by
the delay that its own buffers added in later passes, and takes buffers back through
``remove_buffers`` from a tree late by more than half a buffer (raw odb removal left the estimator
inconsistent, EST-0104). On release 2.0's placement, at the tree stage's estimate, skew fell from
46.1 to 31.4 ps and the south taps came to 332 to 336 ps beside the north taps' 323 to 337 ps.

The run
-------

The whole flow ran from an empty build folder at commits 48a4905 (synthesis to scan) and a5b7d11
(clock trees on; the tree stage first stopped on a quarter without clock gates, mended there), with
the timing ECO stage rerun at 023843e, 99f18cb, b2d3366 and a2308eb and finished as described
below. Finish times
are the outputs' modification times, on 14 threads for routing and the ECO stages and 8 elsewhere.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
   * - synthesis
     - 22:22:50
   * - floorplan, placement, scan
     - 22:28:32
   * - clock tree and shift hold (963 and 920 hold buffers)
     - 22:42:39
   * - global route (0 overflow, 550,909 um; setup -60.3 ps before repair, +5.2 ps after)
     - 22:51:04
   * - detailed route (0 violations)
     - 23:21:29
   * - final stage
     - 23:23:43
   * - base ECO (func and shift passes, reroute, completion, M6 step)
     - 00:04:13
   * - timing ECO (last try, see below)
     - 02:19:40

Before the base ECO's reroute, on 6_final, the core tree already met the plan's budgets: quarters'
means 304.3 to 316.6 ps, within quarters 26.2, 29.7, 47.5 and 25.4 ps at SS. From the base ECO's
log::

    BEFORE ECO func slow setup 18.5 ps, hold 18.8 ps
    ECO 386 capture inputs under 30 ps took a delay cell
    ECO 613 cells changed, 1204 nets touched, 52175 wires destroyed
    ECO route markers 0
    ECO 3 short M6 pieces patched
    AFTER ECO shift slow setup 74.9 ps, hold 26.4 ps
    AFTER ECO func slow setup 14.2 ps, hold 26.4 ps
    AFTER ECO func fast setup 160.7 ps, hold 4.7 ps

Timing ECO stage
----------------

The reroute left func setup at +13.3 ps at SS on chain 7's ``scan_out`` path, under the 15 ps that
the block keeps: the chain's last flop, in port 3's staging, reaches its pin through three wire
buffers, two of them RVT. The stage now first swaps each RVT cell on a path under 15 ps at SS for
its LVT twin (flow/setup_vt.tcl, 023843e)::

    HOLD ECO vt func before: worst setup 13.33 ps at SS
    HOLD ECO vt func wire6202 BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L
    HOLD ECO vt func wire6201 BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L
    HOLD ECO vt func after: worst setup 20.90 ps at SS, 2 cells swapped

Its hold round placed 27 delay cells on 48 nets. The held route, which routes those nets with every
other net held as special wires, then met a crowded spot of the south band near x 239 to 244 um.
Three rules were added, each after the stage had stopped on the one before:

- held nets named by the held route's own markers are kept routed in the next try, since the router
  cannot move a special wire (99f18cb);
- a kept net named again is routed afresh (b2d3366), and a round may take ten tries instead of six
  (a2308eb);
- a rule-check marker between routed nets alone sends their kept nets to the next route afresh
  (cf11984).

Markers over the tries of round 1 (router's own, then the rule check's)::

    try 1: 0, 4     try 2: 4      try 3: 0, 3     try 4: 8      try 5: 0, 8
    try 6: 0, 3     try 7: 0, 1   try 8: 0, 1     try 9: 0, 0

Tries 1 to 7 ran in the stage itself at a2308eb and stopped on the marker of try 7, which named no
held net. Tries 8 and 9 and the rest of the stage ran from the stage's own work folder with
runs/probes/hold_resume.sh, which is flow/hold_eco.sh of cf11984 with round 1 resumed at try 8, the
try-7 marker's two nets taken by cf11984's rule. Tries 1 to 6 came out equal in two runs of the
stage at the same thread count, so the committed stage should take the same path from an empty
folder, but that whole run was not made. From the stage's log::

    HOLD ECO round1: HOLD func SS worst setup 21.58 ps, worst hold 26.39 ps
    HOLD ECO round1: HOLD func FF worst setup 172.16 ps, worst hold 9.47 ps
    HOLD ECO round1: HOLD shift FF worst setup 447.40 ps, worst hold 9.47 ps
    HOLD ECO round 1: 5 endpoint figures under 10 ps at FF, 0 under 7 ps
    HOLD ECO stage DEF: nets whose wiring differ: 53, edited 53, not edited 0
    HOLD ECO done after 1 round(s), 0 endpoints without room

Sign-off
--------

``make signoff`` ran in a fresh clone of commit cf11984 on the same build folder. Every flow stage
found its inputs unchanged and kept its result, and the whole sign-off run, the hand-off views and
the project's own checks ran on 7_hold. It ended with status 0::

    SIGNOFF PASS rate_transcoder: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (runs/38_release_run.rst)
     - release 2.1
   * - cells synthesized (sign-off's count) / placed
     - 43,407 / 49,830
     - 43,748 / 49,966
   * - registers
     - 12,005
     - 12,049
   * - standard-cell area
     - 8,020.2 um2
     - 8,045.9 um2
   * - utilization (floorplan check)
     - 51.0%
     - 51.2%
   * - setup at SS, func / shift
     - +25.2 / +95.6 ps
     - +21.6 / +78.3 ps
   * - hold func and shift, SS / TT / FF
     - +15.9 / +13.5 / +10.0 and +9.6 ps
     - +26.4 / +16.4 / +9.5 ps
   * - core_clk insertion / skew at SS, TT, FF (checks/clocks.tcl)
     - 338.7 / 62.7, 254.7 / 46.7, 211.5 / 41.7 ps
     - 330.6 / 45.9, 255.5 / 37.0, 213.1 / 32.3 ps
   * - quarters' means at SS (spread), spread within quarters 0 to 3
     - 297.6 to 326.8 (29.2), 53.7, 49.5, 51.3, 59.5 ps
     - 304.2 to 316.5 (12.2), 32.6, 26.6, 45.9, 23.3 ps
   * - quarters at FF and TT
     - 183.8 to 199.6 ps at FF
     - means 13.1 ps apart at FF and 12.0 at TT, at most 32.3 and 37.0 ps within a quarter
   * - rx_fclk insertion / skew over the capture flops, SS
     - 192.8 to 233.4 / 5.0 to 10.3 ps
     - 177.6 to 234.0 / 5.6 to 9.2 ps
   * - clock slew at TT (sign-off)
     - 38.2 ps
     - 31.3 ps
   * - worst slew at SS
     - 270.4 ps
     - 299.6 ps
   * - port skew, core_clk / worst receive clock
     - 29.6 of 47.05 / 47.7 of 64 ps
     - 20.9 of 47.05 / 46.3 of 64 ps (rx_fclk3)
   * - static IR drop, VSS / VDD
     - 2.14% / 1.73%
     - 1.85% / 1.73%
   * - power at SS, workload (SRAMs), leakage
     - 123.8 mW (108.0), 2.55 mW
     - 123.9 mW (108.0), 2.55 mW
   * - signal wire
     - 445,275 um
     - 448,648 um
   * - timing ECO: cells added, resized, nets rerouted
     - 14, 0, 26
     - 27, 2, 53
   * - hand-off views against flat, worst
     - 1.7 ps
     - 1.4 ps

The SS setup figure is now a register path (``u_bridge_core.access_wdata[8]`` to
``u_reg_file.cmd_mode[1]``, +21.6 ps); sign-off reads chain 7's ``scan_out`` path at +44.9 ps. Own
checks of the run, all passing: four-state run, scan shift through all 23 chains, clock check at
SS, TT and FF, per-lane table (doc/lane_table.rst), pin orders (doc/pins/, unchanged), hand-off
views. Function checks in the same run: lock, design, bench 20 of 20, coverage 499 of 499 lines
and 242 of 242 branches, mutants 30 of 30 and 20 of 20.

What was not checked
--------------------

- The committed timing ECO stage was not run from an empty folder on this layout; its result came
  from tries 1 to 7 of a2308eb and the resume of cf11984's rule (above).
- The quarter budgets rest on the balance's placement estimate, with 2.8 ps of the means' 15 to
  spare; the three-attempt rule for these budgets did not arise, since the first attempt met them.
- C after a core reset with crossing delays rests on the specification's derivation; the bench
  runs without them.
- Sign-off's DRC deck ran on 91 of the die's 451 windows. No flat chip run; the SRAM timing views
  are typical only.
