# rate_transcoder

The rate transcoder is the hitless client-rate switch of a multirate OTN transponder. It takes four
client lanes of 64b/66b blocks from the client PCS, packs each lane's blocks into 257-bit
superblocks, stages them in two SRAM banks per port and answers the line framer's slot strobes under
GMP control. Each port runs at 10G, 25G or 100G and changes rate without losing a block, while the
Cm of its container steps within the ramp limit of a hitless resize. The block is one flat level in
ASAP7 with a 1.0625 GHz core clock, four forwarded receive clocks, a 400 MHz AHB-Lite clock, about
47,000 cells and 16 SRAM macros.

![routed layout](doc/routed_layout.png)

## Status

**Release 1.1 (doc/release.rst) is signed off.** Its figures come from one clean `make signoff` at
commit 76ccf63 (runs/27_release_run.rst): a fresh clone with an empty build folder, 3 h 57 min
here beside other work (release 1.0 took 1 h 44 min alone). The sign-off run in it ended in
`SIGNOFF PASS rate_transcoder: 28 passed`, every own check passed, and `make signoff` exited with
status 0. With the release bars (`signoff run --release`) the same build gave `SIGNOFF PASS rate_transcoder: 29 passed`.

Closed in this layout: core_clk insertion and skew at SS from the own clock check (338.5 / 63.8 ps
against 350 / 80 ps; the fifth tree, every core clock gate cloned per group of at most five leaf
buffers, runs/25_clock_tree_fifth_attempt.rst), setup and hold in both modes at SS, TT and FF,
slew and capacitance, static IR drop (1.72% VDD against 3%), port buffers on every signal port,
clock slew at TT (36.4 ps), port skew, the flow's own timing equal to sign-off's (+1.3 ps hold and
+25.9 ps setup in both), LVS, routing (0 router markers), DRC, equivalence, gate-level simulation,
bench, coverage and mutants. The own checks in the release run: the hand-off views (`make
check-views`, model against flat within 1.7 ps at every port), scan shift through all 23 chains,
the per-lane table (every lane within budget at SS and FF), pin orders, the four-state run and the
clock check at SS, FF and TT pass; the floorplan and scan targets pass in CI. Every own check fails
on its bad input (`make check-selftest`). signoff/pending has no row.

Weaknesses (doc/release.rst and doc/specification.rst, Known weaknesses): hold at FF has little
margin (+1.3 ps in both modes, on an SRAM write-data pin), the ECO stage's margins for its full
reroute are sized from this layout (runs/26_eco_reroute_margins.rst), two of the plan's finer clock
budgets are missed (quarter means spread 23.5 ps against 15, quarter 3 55.2 ps against 50),
mutants 7 and 18 survive with a derived reason, the write buffer's second entry is unreachable
logic of 278 flops per port, the SRAMs have a typical view only, and the north and south pin orders
are not yet accepted by the neighbours.

The RTL is frozen as of commit d484d68. The outline is a die of 401.76 x 102.60 um
(die_area_um2 = 41,221) around a core of 399.06 x 99.90 um, derived in doc/specification.rst and
fixed in the floorplan stage.

## Targets

Figures from the release run, runs/27_release_run.rst: `make signoff` at commit 76ccf63, its
sign-off run in build/signoff/release and recorded in runs/signoff.csv, unless the source says
otherwise. SS is 0.63 V and 100 C with 5% OCV derates;
the SRAMs have a typical view only, so figures through them are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 0.941 ns (1.0625 GHz) | 0.941 ns in both SDCs | signoff slack |
| setup slack, func / shift, SS | >= 0 | +25.9 / +30.8 ps | signoff slack |
| hold slack, func, SS / TT / FF | >= 0 | +28.3 / +16.7 / +1.3 ps | signoff slack |
| hold slack, shift, SS / TT / FF | >= 0 | +28.3 / +16.7 / +1.3 ps | signoff slack |
| slew at SS | <= 320 ps | met, worst 269.9 ps | signoff electrical |
| clock slew at TT | <= 60 ps | 36.4 ps | signoff clocks |
| port skew | 5% of the period | core_clk 30.0 of 47.1 ps, rx_fclk2 52.9 of 64 ps | signoff clocks |
| core_clk insertion / skew, SS | <= 350 / 80 ps | 338.5 / 63.8 ps | checks/clocks.tcl, 6_eco.spef |
| core_clk insertion / skew, TT / FF | | 260.5 / 55.8 ps, 218.5 / 52.5 ps | checks/clocks.tcl, 6_eco.spef |
| rx_fclk insertion per lane, SS | <= 350 ps | 215.7 to 224.1 ps | doc/lane_table.rst |
| rx_fclk skew over 133 capture flops | <= 80 ps | 6.8 to 10.2 ps | doc/lane_table.rst |
| static IR drop per rail, SS | <= 3% | 1.72% (worst rail) | signoff ir |
| power at SS, workload | for IR | 124.1 mW (SRAMs 108.0 mW) | signoff power |
| SLVT share of cells | <= 25% | 0% | checks/clocks.tcl |
| outline | 401.76 x 102.60 um | die_area_um2 = 41,220.6 | signoff goals |
| routing | M1 to M7, 0 markers | 0 router markers, 461,737 um of signal wire | signoff routing |
| DRC | 0 markers | 0 in the drawn windows (91 of 451) | signoff drc |
| hand-off views | model within a few ps of flat | 1.7 ps worst | make check-views |
| throughput, bench_port_cycles_per_sb | <= 2.0 | 2.0 | signoff bench |
| hold buffers in the clock tree stage | (R18) | 644 functional and 988 in the shift pass, from 7,686 | cts.log, shift_hold.log; runs/14_hold.rst |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | build/signoff/release |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command of every landing: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, the flow through placement and scan stitching, the flow gate in both modes, early sign-off on the placed database and the floorplan and scan check |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the whole sign-off run and the project's own checks (hours, outside CI) |
| `make synth floorplan place scan cts grid route final eco views` | one flow stage and the stages it needs; each restarts when the content of its inputs changes |
| `make picture` | the placed and routed layout pictures in doc/ |
| `make checks` | the project's own checks on the ECO database: scan shift, four-state run, clocks, per-lane table, pin orders, hand-off views |
| `make clock-table` | the mean clock arrivals at SS and FF for the integration notes' table |
| `make check-selftest` | each own check on a bad input from tests/cases, where it must fail |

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
