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

**Release 2.1 is signed off** (doc/release.rst, tag v2.1). The flow built it from an empty build
folder at commits 48a4905 to cf11984 (runs/39_core_reset_release.rst), and `make signoff` at commit
cf11984 ran the whole sign-off on it with `SIGNOFF PASS rate_transcoder: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record` and every one of the project's own checks passing. The
figures below come from that run. Against release 2.0 (tag v2.0, commit 462e9ee) a lane now
accepts blocks within 16 `rx_fclkL` cycles after a core reset of any length (release 2.0 took up
to 16.2 cycles after a reset of about one handshake round), and the core clock tree meets the
plan's quarter budgets, which every earlier release missed.

Open and weak points, listed in doc/specification.rst (Known weaknesses):

- The timing ECO stage's round 1 needed nine held routes. Tries 1 to 7 ran in the stage, and the
  stage stopped on a marker that its rule of the time could not place; after the rule was mended
  (cf11984), tries 8 and 9 and the rest of the stage ran by runs/probes/hold_resume.sh from the
  stage's own work folder. The committed stage has not been run from an empty folder on this
  layout.
- Hold at FF is +9.5 ps in both modes, inside the 6 ps goal, but the SRAM figures rest on a
  typical-only view, and no flat chip run has been made.
- The quarter budgets are met with 2.8 ps to spare on the means (12.2 of 15 ps at SS), balanced on
  placement parasitics; another placement can miss them.
- Sign-off's DRC deck runs on 91 of the die's 451 windows.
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
that run's record. SS is 0.63 V and 100 C with 5% OCV derates; the SRAMs have a typical view only,
so figures through them are estimates.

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
front end, Verilator, Icarus Verilog and KLayout. The build folder `build/` can be a link to a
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
