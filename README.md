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

**Release 2.1 (tag v2.1) is the last release that passed sign-off, but its GDS breaks rules of the
ASAP7 design rule manual that sign-off did not report**: M6.W.3 and M7.W.3 on the clock trees'
wide wires, which were 0.064 um, an even multiple of the 32 nm minimum width, and, to judge by
the flow scripts' test design routed with the same technology LEF (runs/40_kit_rules.rst), spacing
at short edges on M1 and M3; the own decks have not been run on release 2.1's GDS. Sign-off's drc runs the flow's deck on 91 of the die's 451 windows, and that
deck measures neither a gap between a tip and a long edge nor the width of a long wire (over 481
nm on M4 and M5, 641 nm on M6 and M7). No release after it has been signed off.

Since release 2.1 (runs/40_kit_rules.rst):

- The clock trees' rule takes 0.160 um on M6 and M7, five times the minimum width.
- The flow's technology LEF (flow/tech_lef.py, written into the build folder) is the kit's with
  the manual's end-of-line spacing on M1 to M3; sign-off reads it as the platform's LEF.
- Two decks of the project (signoff/decks) measure, over the whole die, the manual's spacing
  rules at short edges (M1 to M3, M8, M9) and the width across the routing direction of every M4
  to M7 shape. Sign-off's drc runs them as its own decks, and `make check-rules` runs them with
  the kinds of shape at each marker.
- The whole flow ran again from an empty build folder at these commits (c934fc9 to 244c41b)
  through the base ECO (database 6_eco). On 6_eco the own decks find no marker on M2, M3, M8 or M9
  and no M5.W.3 to M7.W.3 marker. On the routed database before the ECO (6_final) sign-off's
  routing check passes with the flow's LEF, and its drc fails only on the own decks' items below,
  which the pending list holds (OPEN). The own decks find
  1,919 M1 markers (M1.S.2, M1.S.4, M1.S.5), each at a via's M1 pad, nearly all on cell pins,
  and 6,280 M4.W.3 markers where the grid's vias land on the 64x256 macros' 96 nm supply rails.
  Both stand open in signoff/pending, with one attempt made on the M1 markers.
- The timing ECO stage has not finished on this layout. Its held routes, under the new end-of-line
  rules, ended with 8, 14, 22, 12, 13 and 10 markers in tries 1 to 6 of round 1, each try naming
  other nets to route afresh; the stage was stopped in its seventh try. So there is no 7_hold, no whole
  sign-off run and no release of the new layout, and hold at FF reads -3.6 ps on 6_eco.

Open and weak points, listed in doc/specification.rst (Known weaknesses):

- The timing ECO stage's held route does not converge under the flow's end-of-line rules (above).
- The own decks' M1 and M4.W.3 markers (above).
- Release 2.1's hold at FF is +9.5 ps in both modes, inside the 6 ps goal, but the SRAM figures
  rest on a typical-only view, and no flat chip run has been made.
- Release 2.1's quarter budgets are met with 2.8 ps to spare on the means (12.2 of 15 ps at SS),
  balanced on placement parasitics; another placement can miss them. The new layout's clock trees
  have not been measured.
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

Figures of release 2.1 from runs/39_core_reset_release.rst: its sign-off run in
build/signoff/release and its own checks on the timing ECO's database 7_hold; runs/signoff.csv is
that run's record. That GDS breaks M6.W.3 and M7.W.3, and likely the short-edge spacing rules (Status),
which the DRC row does not show; the last row gives the own decks on the new layout's base ECO database. SS is 0.63 V and
100 C with 5% OCV derates; the SRAMs have a typical view only, so figures through them are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 0.941 ns (1.0625 GHz) | 0.941 ns in both SDCs | signoff slack |
| setup slack, func / shift, SS | >= +15 ps | +21.6 / +78.3 ps | signoff slack |
| hold slack, func, SS / TT / FF | >= +6 ps (goal) | +26.4 / +16.4 / +9.5 ps | signoff slack and goals |
| hold slack, shift, SS / TT / FF | >= +6 ps (goal) | +26.4 / +16.4 / +9.5 ps | signoff slack and goals |
| SRAM setup and hold checks | derated by 10% | 55.0 ps for the library's 50.0 at `we_in` | runs/probes/sram_check_derate.tcl |
| slew at SS | <= 320 ps | met, worst 299.6 ps | signoff electrical |
| clock slew at TT | <= 60 ps | 31.3 ps | signoff clocks |
| port skew | 5% of the period | core_clk 20.9 of 47.05 ps, rx_fclk3 46.3 of 64 ps | signoff clocks |
| core_clk insertion / skew, SS | <= 350 / 80 ps | 330.6 / 45.9 ps | checks/clocks.tcl, 7_hold.spef |
| core_clk insertion / skew, TT / FF | | 255.5 / 37.0 ps, 213.1 / 32.3 ps | checks/clocks.tcl, 7_hold.spef |
| quarters' means / spread within a quarter, SS | <= 15 / 50 ps (plan) | 12.2 / 23.3 to 45.9 ps | checks/clocks.tcl |
| rx_fclk insertion per lane, SS | <= 350 ps | 177.6 to 234.0 ps | doc/lane_table.rst |
| rx_fclk skew over 133 capture flops | <= 80 ps | 5.6 to 9.2 ps | doc/lane_table.rst |
| static IR drop per rail, SS | <= 3% | 1.85% (VSS), 1.73% (VDD) | signoff ir |
| power at SS, workload | for IR | 123.9 mW (SRAMs 108.0 mW) | signoff power |
| SLVT share of cells | <= 25% | 0% | checks/clocks.tcl |
| utilization | 52% (floorplan check's tolerance) | 51.2% | checks/clocks.tcl |
| outline | 401.76 x 102.60 um | die_area_um2 = 41,220.6 | signoff goals |
| routing | M1 to M7, 0 markers | 0 router markers, 448,648 um of signal wire | signoff routing |
| DRC | 0 markers | 0 in the drawn windows (91 of 451) | signoff drc |
| hand-off views | model within a few ps of flat | 1.4 ps worst | make check-views |
| throughput, bench_port_cycles_per_sb | <= 2.0 | 2.0 | signoff bench |
| coverage, mutants | 90% / 26 of 30 and 14 of 20 | 100% of lines and branches / 30 of 30 and 20 of 20 | signoff coverage, mutants |
| lane release after a core reset | <= 16 rx_fclk cycles | 4.11 cycles (5.26 ns) simulated; T + 16.15 ns derived | bench resets, specification |
| hold buffers in the clock tree stage | (R18) | 963 functional and 920 in the shift pass | cts.log, shift_hold.log |
| frozen against the base ECO's 6_eco | logic, clock tree, placement, pins, pin order, outline | 6 of 6; 27 cells added, 2 resized (RVT to LVT), 0 moved or removed; 53 nets rerouted | signoff frozen |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | build/signoff/release |
| own layout rule decks, new layout after the base ECO (6_eco, commit beec08a) | 0 markers | M2, M3, M8, M9 and M5.W.3 to M7.W.3: 0; M1.S.2 / S.4 / S.5: 1,113 / 111 / 695; M4.W.3: 6,280 | checks/layout_rules.sh, runs/40_kit_rules.rst |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command of every landing: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, the flow through placement and scan stitching, the flow gate in both modes, early sign-off on the placed database and the floorplan and scan check |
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
| `make selftest-hold-branch` | the timing ECO's data-path fix for endpoints without room, on the base database with the setup floor raised to 450 ps |

Scripts and patches that release 2.1 no longer needs stay in runs/, outside the build and CI, and
run at the commit named: runs/patches/25_clock_gate_clones.patch (the fifth clock tree attempt,
applies to the flow of commit 881822c; the flow has carried it since 76ccf63) and
runs/probes/hold_eco_trial.sh with hold_eco_trial.tcl (the timing ECO's trial route on release
1.1's database, at commit a53cd40). runs/probes/hold_resume.sh is the timing ECO stage of commit
cf11984 resumed at round 1's eighth held route, which finished release 2.1's 7_hold from the stage's
work folder; it runs at cf11984. The other probes in runs/probes/ name their record.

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
