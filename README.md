# rate_transcoder

The rate transcoder is the hitless client-rate switch of a multirate OTN transponder. It takes four
client lanes of 64b/66b blocks from the client PCS, packs each lane's blocks into 257-bit
superblocks, stages them in two SRAM banks per port and answers the line framer's slot strobes under
GMP control. Each port runs at 10G, 25G or 100G and changes rate without losing a block, while the
Cm of its container steps within the ramp limit of a hitless resize. The block is one flat level in
ASAP7 with a 1.0625 GHz core clock, four forwarded receive clocks, a 400 MHz AHB-Lite clock, about
43,700 cells and 16 SRAM macros.

![routed layout](doc/routed_layout.png)

## Status

**The current layout is not signed off: `make signoff` at commit 3d88b14 ends SIGNOFF OPEN**
(runs/41_hold_avoid.rst). Sign-off's 28 other checks pass; its drc fails only on the four items
of signoff/pending, all from the project's own layout rule decks:

| item | markers on 7_hold | cause |
|---|---|---|
| M1.S.2 (tip to side, 25 nm) | 1,111 | a via's M1 pad on the router's track, 9 nm off the cell pin's bar, leaves an edge under 36 nm 18 to 23 nm from a long edge of the cell |
| M1.S.4 (tip to tip, 31 nm) | 111 | the same pads facing a tip of the cell, 25 or 29 nm away |
| M1.S.5 (tip to tip, 31 nm) | 695 | mostly 20 nm notches within one polygon, between such a pad and a step of the pin |
| M4.W.3 (no even multiple of 24 nm) | 6,280 | the grid's M4 to M5 vias take the 96 nm height of the macros' M4 supply rails, which the kit's abstracts draw that tall |

One attempt was made on the M1 markers (the flow's end-of-line rules, which cleared M2 and M3) and
one on M4.W.3 (120 nm M4 landings on the vias, which sign-off's view of the macros' LEF rails
turned into M4.AUX.3 bends and M4 spacing markers, and which were taken back).

**Release 2.1 (tag v2.1) is the last release that passed sign-off, but its GDS breaks rules of the
ASAP7 design rule manual that sign-off did not report**: M6.W.3 and M7.W.3 on the clock trees'
wide wires, which were 0.064 um, an even multiple of the 32 nm minimum width, and, to judge by
the flow scripts' test design routed with the same technology LEF (runs/40_kit_rules.rst), spacing
at short edges on M1 and M3; the own decks have not been run on release 2.1's GDS. Sign-off's drc
runs the flow's deck on 91 of the die's 451 windows, and that deck measures neither a gap between
a tip and a long edge nor the width of a long wire (over 481 nm on M4 and M5, 641 nm on M6 and
M7). No release after it has been signed off.

Since release 2.1 (runs/40_kit_rules.rst, runs/41_hold_avoid.rst):

- The clock trees' rule takes 0.160 um on M6 and M7, five times the minimum width.
- The flow's technology LEF (flow/tech_lef.py, written into the build folder) is the kit's with
  the manual's end-of-line spacing on M1 to M3; sign-off reads it as the platform's LEF.
- Two decks of the project (signoff/decks) measure, over the whole die, the manual's spacing
  rules at short edges (M1 to M3, M8, M9) and the width across the routing direction of every M4
  to M7 shape. Sign-off's drc runs them as its own decks, and `make check-rules` runs them with
  the kinds of shape at each marker. On 7_hold they find no marker on M2, M3, M8 or M9 and no
  M5.W.3 to M7.W.3 marker.
- The timing ECO stage's held route turns a marker between new and held wiring into a place to
  avoid in its next try (flow/hold_avoid.py), so that the held wire stays and the new wiring
  keeps clear of it. On this layout round 1 took three held routes (8, 1 and 0 markers by the
  check after the splice).
- The layout comes from one run of the whole flow from an empty build folder through the base ECO
  (at 244c41b; every stage before the timing ECO has the same inputs at 3d88b14, and `make
  signoff` kept their results), and the timing ECO stage and sign-off at 3d88b14 in a fresh clone.

Open and weak points, listed in doc/specification.rst (Known weaknesses):

- The four open items above.
- Hold at FF is +9.35 ps in both modes, inside the 6 ps goal, but the SRAM figures rest on a
  typical-only view, and no flat chip run has been made.
- The quarter budgets are met with 0.6 ps to spare on the means (14.4 of 15 ps at SS), balanced
  on placement parasitics; another placement can miss them.
- The timing ECO stage's places to avoid have converged on one round of one layout.
- Sign-off's run of the flow's deck covers 91 of the die's 451 windows; the own decks cover the
  whole die but only their own rules.
- No simulation applies crossing delays, so the lane's release after a reset and the order of the
  drop count's restart and the report on a real crossing rest on the specification's derivations.
- The north and south pin orders are not yet accepted by the neighbours.

The RTL was frozen at commit d484d68 and changed after freeze for release 2.0 (commits 1decd06,
beaea40, 73eb03e, 20b1023) and release 2.1 (08c5b9e, 48a4905). The outline is a die of 401.76 x
102.60 um (die_area_um2 = 41,221) around a core of 399.06 x 99.90 um, derived in
doc/specification.rst and fixed in the floorplan stage.

## Targets

Figures of the current layout from runs/41_hold_avoid.rst: `make signoff` at commit 3d88b14 in a
fresh clone, its sign-off run in build/signoff/release (SIGNOFF OPEN) and its own checks on the
timing ECO's database 7_hold. runs/signoff.csv stays release 2.1's record (runs/39), the last
signed-off run. SS is 0.63 V and 100 C with 5% OCV derates; the SRAMs have a typical view only, so
figures through them are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 0.941 ns (1.0625 GHz) | 0.941 ns in both SDCs | signoff slack |
| setup slack, func / shift, SS | >= +15 ps | +26.6 / +46.0 ps | signoff slack |
| hold slack, func, SS / TT / FF | >= +6 ps (goal) | +26.1 / +16.7 / +9.3 ps | signoff slack and goals |
| hold slack, shift, SS / TT / FF | >= +6 ps (goal) | +26.1 / +16.7 / +9.3 ps | signoff slack and goals |
| SRAM setup and hold checks | derated by 10% | 55.0 ps for the library's 50.0 at `we_in` | runs/probes/sram_check_derate.tcl |
| slew at SS | <= 320 ps | met, worst 290.4 ps | signoff electrical |
| clock slew at TT | <= 60 ps | 37.4 ps | signoff clocks |
| port skew | 5% of the period | core_clk 19.6 of 47.05 ps, rx_fclk3 47.6 of 64 ps | signoff clocks |
| core_clk insertion / skew, SS | <= 350 / 80 ps | 329.1 / 45.6 ps | checks/clocks.tcl, 7_hold.spef |
| core_clk insertion / skew, TT / FF | | 254.6 / 37.3 ps, 212.7 / 33.1 ps | checks/clocks.tcl, 7_hold.spef |
| quarters' means / spread within a quarter, SS | <= 15 / 50 ps (plan) | 14.4 / 25.3 to 45.5 ps | checks/clocks.tcl |
| rx_fclk insertion per lane, SS | <= 350 ps | 177.5 to 234.9 ps | doc/lane_table.rst |
| rx_fclk skew over 133 capture flops | <= 80 ps | 4.4 to 9.5 ps | doc/lane_table.rst |
| static IR drop per rail, SS | <= 3% | 1.88% (VSS), 1.73% (VDD) | signoff ir |
| power at SS, workload | for IR | 123.9 mW (SRAMs 108.0 mW) | signoff power |
| SLVT share of cells | <= 25% | 0% | checks/clocks.tcl |
| utilization | 52% (floorplan check's tolerance) | 51.2% | checks/clocks.tcl |
| outline | 401.76 x 102.60 um | die_area_um2 = 41,220.6 | signoff goals |
| routing | M1 to M7, 0 markers | 0 router markers, 445,748 um of signal wire | signoff routing |
| DRC, flow deck | 0 markers | 0 beyond the rules that stock blocks break, in the drawn windows (91 of 451) | signoff drc |
| DRC, own decks over the whole die | 0 markers | M1.S.2 / S.4 / S.5: 1,111 / 111 / 695; M4.W.3: 6,280; every other rule 0 | signoff drc, checks/layout_rules.sh |
| hand-off views | model within a few ps of flat | 1.4 ps worst | make check-views |
| throughput, bench_port_cycles_per_sb | <= 2.0 | 2.0 | signoff bench |
| coverage, mutants | 90% / 26 of 30 and 14 of 20 | 100% of lines and branches / 30 of 30 and 20 of 20 | signoff coverage, mutants |
| lane release after a core reset | <= 16 rx_fclk cycles | 4.11 cycles (5.26 ns) simulated; T + 16.15 ns derived | bench resets, specification |
| hold buffers in the clock tree stage | (R18) | 963 functional and 920 in the shift pass | cts.log, shift_hold.log |
| frozen against the base ECO's 6_eco | logic, clock tree, placement, pins, pin order, outline | 6 of 6; 36 cells added, 0 resized, moved or removed; 63 nets rerouted | signoff frozen |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed; drc open on the four pending items | build/signoff/release |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command of every landing: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, the lane power-up run, the self-tests of the layout rule decks and of the timing ECO's places to avoid, the flow through placement and scan stitching, the flow gate in both modes, early sign-off on the placed database and the floorplan and scan check |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the whole sign-off run and the project's own checks (hours, outside CI) |
| `make synth floorplan place scan cts grid route final eco hold views` | one flow stage and the stages it needs; each restarts when the content of its inputs changes (`hold` is the timing ECO after the base ECO) |
| `make hold-table` | hold endpoints under 6 and 10 ps at FF by mode and class, before and after the timing ECO, from its log |
| `make picture` | the placed and routed layout pictures in doc/ |
| `make checks` | the project's own checks on the timing ECO's database 7_hold: scan shift, four-state run, clocks, per-lane table, pin orders, hand-off views, layout rules |
| `make check-rules` | the project's own layout rule decks (signoff/decks: spacing at short edges on M1 to M3, M8 and M9, width across the routing direction on M4 to M7) over the whole of 7_hold.gds, with the kinds of shape at each marker; `make selftest-rules` runs them on a GDS that breaks each rule once |
| `make clock-table` | the mean clock arrivals at SS and FF for the integration notes' table |
| `make check-selftest` | each own check on a bad input from tests/cases, where it must fail |
| `make selftest-hold` | each stop of the timing ECO stage (negative slack, a new slew violation, a miss with room, an open net, a short between routed and held wiring) on a bad copy of the stage's results, where it must stop; unedited copies and a miss without room must pass |
| `make compare-rtl` | the bench on release 1.2's RTL (790e86a) and on this RTL, with every port and each port's taken superblocks compared in every core cycle; it passed for the one-entry buffer at 1decd06, and on later RTL it reports the superblock layout and resume edge that release 2.0 changes |
| `make check-power-up` | a directed run of the lane handshake from power-up levels at 1 with every forwarded clock stopped through a core reset, once with a request synchroniser state set by hand; `make selftest-power-up` runs it on a bad RTL copy |
| `tests/fifo_depths/run.sh` | the receive lane's unit bench at FIFO_DEPTH 6 to 10 |
| `make check-buffer` | a directed run of one port with a strobe in every cycle, for the write buffer's assertion; `make selftest-buffer` and `make selftest-compare` run both checks on bad RTL copies from tests/cases |
| `make inventory` | cells, flops, clock gates, clock tree buffers per clock and power at SS of the final database |
| `make selftest-hold-avoid` | the timing ECO's places to avoid (flow/hold_avoid.py) on three small inputs: a new marker is avoided, a repeated one takes its held net, one that gives neither stops it |
| `make selftest-hold-branch` | the timing ECO's data-path fix for endpoints without room, on the base database with the setup floor raised to 450 ps |

Scripts and patches that release 2.1 no longer needs stay in runs/, outside the build and CI, and
run at the commit named: runs/patches/25_clock_gate_clones.patch (the fifth clock tree attempt,
applies to the flow of commit 881822c; the flow has carried it since 76ccf63) and
runs/probes/hold_eco_trial.sh with hold_eco_trial.tcl (the timing ECO's trial route on release
1.1's database, at commit a53cd40). runs/probes/hold_resume.sh is the timing ECO stage of commit
cf11984 resumed at round 1's eighth held route, which finished release 2.1's 7_hold from the stage's
work folder; it runs at cf11984. runs/patches/41_nearby_nets.patch (the held route with the nets
near the edits kept regular, stopped in its first iteration) applies to the flow of commit e27b6d7,
and runs/probes/m4_landing.tcl is the M4 landing step that the timing ECO stage ran at 4ba2b25 and
no longer runs. The other probes in runs/probes/ name their record.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, with its ASAP7 platform), Yosys with the slang
front end, Verilator, Icarus Verilog and KLayout (with its Python module, which `make check-rules` and
`make selftest-rules` import, in `$PYTHON_EXE` or python3). The build folder `build/` can be a link to a
scratch disk.

## Layout

| folder | holds |
|---|---|
| rtl/ | the SystemVerilog, one module per file |
| tb/ | the self-checking testbench, the reference model and the SRAM models |
| constraints/ | func.sdc and shift.sdc |
| flow/ | synthesis settings and one script per flow stage |
| checks/ | the project's own checks, beside sign-off |
| signoff/ | the sign-off configuration, the locked limits, the project's own layout rule decks and the list of open items |
| doc/ | specification, interface, design review, integration notes, pin orders |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | tests/cases (inputs we write) and the FIFO unit bench |
