# rate_transcoder

The rate transcoder is the hitless client-rate switch of a multirate OTN transponder. It takes four
client lanes of 64b/66b blocks from the client PCS, packs each lane's blocks into 257-bit
superblocks, stages them in two SRAM banks per port and answers the line framer's slot strobes under
GMP control. Each port runs at 10G, 25G or 100G and changes rate without losing a block, while the
Cm of its container steps within the ramp limit of a hitless resize. The block is one flat level in
ASAP7 with a 1.0625 GHz core clock, four forwarded receive clocks, a 400 MHz AHB-Lite clock, about
43,400 cells and 16 SRAM macros.

![routed layout](doc/routed_layout.png)

## Status

**Release 2.0 is not signed off yet.** It takes the write buffer's second entry, which never
loads, out of the RTL (commit 1decd06, runs/35_one_entry_buffer.rst): every port and every taken
superblock equal release 1.2's in every core cycle of every bench run (`make compare-rtl`), and the
block synthesizes to 43,417 cells instead of 47,101, with 1,116 flops and four clock gates fewer.
The clock tree stage was mended for the new placement (commit 19c8e2e). The clean `make signoff`
at 19c8e2e (runs/36_release_run.rst) routed the new layout with 0 violations but stopped in the
timing ECO stage: after the base ECO's reroute, shift setup at SS reads -17.1 ps and func setup
+9.6 ps, both on the core reset network, against the +15 ps target. Commit b67faaf repairs setup
in the base ECO with margins taken from that reroute (first attempt). On a development build it
brought shift setup after the reroute to +9.7 ps and func setup to +27.5 ps: positive, but shift
still misses the 15 ps target, because the reroute took 45.9 ps this time. Sign-off of that
development build failed equiv (16 registers) and gate-level simulation of the final netlist: the
scan stage's stitching and repair left the inverter of lane 2's `capture_data[123]` driven from
another register (runs/36_release_run.rst). The cause is the tree stage's chain reordering, which
moved a buffer that also drove functional loads; flow/scan_order.tcl is mended, and the tree stage
run again with the fix changes no functional connection, but no layout with the fix has been
signed off. Until a clean run passes with every target met, release 1.2
below is the signed-off layout.

**Release 1.2 (doc/release.rst, tag v1.2) is the signed-off layout.** Its figures come from one
clean `make signoff` at commit b2bd18c (runs/33_release_run.rst), which ended in `SIGNOFF PASS rate_transcoder: 29 passed`
with every own check passing. It adds a timing ECO stage after the base flow (flow/hold.mk): from
release 1.1's database 6_eco, which the base flow rebuilt byte for byte, it adds 69 delay cells
where hold at FF was under 10 ps and routes only their nets, with every other net held as special
wires, and with the held nets that the router's checker finds beside the new wiring routed again
(runs/28_hold_eco_trial.rst, runs/29_hold_eco_stage.rst, runs/32_hold_eco_rules.rst). Hold at FF
rises from +1.3 ps to +9.6 ps in both modes; the figures below are release 1.2's.

After the release, commit fe33ff4 (runs/34_hold_eco_stops.rst) tests every stop of the timing
ECO stage on a bad copy of its own results (`make selftest-hold`) and gives endpoints without
room at their own pin a delay cell on a branch of their data path (`make selftest-hold-branch`).
No endpoint of the design lacks room, and on this session's build the stage rebuilt 7_hold byte
for byte as release 1.2's; the sign-off run and own checks on it are in runs/34. No clean `make
signoff` in a fresh clone has been run at fe33ff4 or later: release 1.2's figures below stay
those of runs/33 at b2bd18c.

Release 1.1 (tag v1.1, runs/27_release_run.rst, commit 76ccf63) stays buildable at its tag. An
earlier 1.2 candidate at commit 58cce43 failed sign-off on two faults of the held-net route, both
mended since (runs/30_release_run.rst, runs/31_hold_eco_supplies.rst, runs/32_hold_eco_rules.rst).

Weaknesses (doc/release.rst and doc/specification.rst, Known weaknesses): the worst hold endpoints
are SRAM inputs whose timing view is typical only, the timing ECO's route relies on the router's
checker for the rules between new and held wiring, the base flow's ECO stage sizes its reroute margins from this layout
(runs/26_eco_reroute_margins.rst), two of the plan's finer clock budgets are missed (quarter means
spread 23.5 ps against 15, quarter 3 55.2 ps against 50), mutants 7 and 18 survive with a derived
reason, and the north and south pin orders are not yet accepted by the neighbours.

The RTL was frozen at commit d484d68 and changed once after freeze, at 1decd06 for release 2.0,
to take out the write buffer's second entry that the coverage check and the specification show to
be unreachable (doc/specification.rst, Staging and memories). The outline is a die of 401.76 x 102.60 um
(die_area_um2 = 41,221) around a core of 399.06 x 99.90 um, derived in doc/specification.rst and
fixed in the floorplan stage.

## Targets

Figures of the signed-off release 1.2, from its release run, runs/33_release_run.rst: `make
signoff` at commit b2bd18c, its sign-off run in build/signoff/release and its own checks on the
timing ECO's database 7_hold, unless the source says otherwise; runs/signoff.csv is that run's
record. Release 1.1's figures are in runs/27_release_run.rst. SS is 0.63 V and 100 C with 5% OCV derates;
the SRAMs have a typical view only, so figures through them are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 0.941 ns (1.0625 GHz) | 0.941 ns in both SDCs | signoff slack |
| setup slack, func / shift, SS | >= +15 ps (release 1.2) | +26.3 / +30.8 ps | signoff slack |
| hold slack, func, SS / TT / FF | >= +6 ps (goal) | +28.3 / +17.2 / +9.6 ps | signoff slack and goals |
| hold slack, shift, SS / TT / FF | >= +6 ps (goal) | +28.3 / +17.2 / +9.6 ps | signoff slack and goals |
| slew at SS | <= 320 ps | met, worst 269.9 ps | signoff electrical |
| clock slew at TT | <= 60 ps | 36.4 ps | signoff clocks |
| port skew | 5% of the period | core_clk 30.0 of 47.1 ps, rx_fclk2 52.9 of 64 ps | signoff clocks |
| core_clk insertion / skew, SS | <= 350 / 80 ps | 338.5 / 63.5 ps | checks/clocks.tcl, 7_hold.spef |
| core_clk insertion / skew, TT / FF | | 260.4 / 55.6 ps, 218.5 / 52.4 ps | checks/clocks.tcl, 7_hold.spef |
| rx_fclk insertion per lane, SS | <= 350 ps | 215.7 to 224.1 ps | doc/lane_table.rst |
| rx_fclk skew over 133 capture flops | <= 80 ps | 6.8 to 10.2 ps | doc/lane_table.rst |
| static IR drop per rail, SS | <= 3% | 1.72% (worst rail) | signoff ir |
| power at SS, workload | for IR | 124.1 mW (SRAMs 108.0 mW) | signoff power |
| SLVT share of cells | <= 25% | 0% | checks/clocks.tcl |
| outline | 401.76 x 102.60 um | die_area_um2 = 41,220.6 | signoff goals |
| routing | M1 to M7, 0 markers | 0 router markers, 461,540 um of signal wire | signoff routing |
| DRC | 0 markers | 0 in the drawn windows (91 of 451) | signoff drc |
| hand-off views | model within a few ps of flat | 1.7 ps worst | make check-views |
| throughput, bench_port_cycles_per_sb | <= 2.0 | 2.0 | signoff bench |
| hold buffers in the clock tree stage | (R18) | 644 functional and 988 in the shift pass, from 7,686 | cts.log, shift_hold.log; runs/14_hold.rst |
| frozen against release 1.1 | logic, clock tree, placement, pins, pin order, outline | 6 of 6; 69 cells added, 0 moved, resized or removed; 122 nets rerouted | signoff frozen |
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
| `make checks` | the project's own checks on the timing ECO's database 7_hold: scan shift, four-state run, clocks, per-lane table, pin orders, hand-off views |
| `make clock-table` | the mean clock arrivals at SS and FF for the integration notes' table |
| `make check-selftest` | each own check on a bad input from tests/cases, where it must fail |
| `make selftest-hold` | each stop of the timing ECO stage (negative slack, a new slew violation, a miss with room, an open net, a short between routed and held wiring) on a bad copy of the stage's results, where it must stop; unedited copies and a miss without room must pass |
| `make compare-rtl` | the locked bench on release 1.2's RTL (790e86a) and on this RTL, with every port and each port's taken superblocks compared in every core cycle |
| `make check-buffer` | a directed run of one port with a strobe in every cycle, for the write buffer's assertion; `make selftest-buffer` and `make selftest-compare` run both checks on bad RTL copies from tests/cases |
| `make inventory` | cells, flops, clock gates, clock tree buffers per clock and power at SS of the final database |
| `make selftest-hold-branch` | the timing ECO's data-path fix for endpoints without room, on the base database with the setup floor raised to 450 ps |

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
| signoff/ | the sign-off configuration, the locked limits and the list of open items |
| doc/ | specification, interface, design review, integration notes, pin orders |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | tests/cases (inputs we write) and the FIFO unit bench |
