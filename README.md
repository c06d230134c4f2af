# rate_transcoder

The rate transcoder is the hitless client-rate switch of a multirate OTN transponder. It takes four
client lanes of 64b/66b blocks from the client PCS, packs each lane's blocks into 257-bit
superblocks, stages them in two SRAM banks per port and answers the line framer's slot strobes under
GMP control. Each port runs at 10G, 25G or 100G and changes rate without losing a block, while the
Cm of its container steps within the ramp limit of a hitless resize. The block is one flat level in
ASAP7 with a 1.0625 GHz core clock, four forwarded receive clocks, a 400 MHz AHB-Lite clock, about
47,000 cells and 16 SRAM macros.

![placed layout](doc/placed_layout.png)

## Status

The RTL, testbench, constraints and flow are complete at full size, and the design is placed,
stitched, clocked and routed with no router markers. It is **not signed off**: the first whole
`signoff run` on the routed database (6_final, commit a8ffb96 for the design and flow) ended in
SIGNOFF FAIL, with 24 checks passed and ir, slack, clocks, electrical and record failed
(runs/11_eco_and_first_signoff.rst). Every failure stands in signoff/pending with its figure.

- Closed: lock, size, structure, design, placement, crossings, LVS, DRC, equivalence and RTL match,
  parasitics, corners, grid, power, macros, routing, bench (12 runs), coverage (98.3% of lines,
  99.6% of branches), mutants (28 of 30 drawn and 20 of 20 control mutants caught), gate-level
  simulation, constraints, exceptions, sdc and the throughput goal. Of the project's own checks:
  the flow gate, the floorplan and scan targets, the scan shift simulation through all 23 chains,
  the four-state run and the per-lane table (doc/lane_table.rst, every lane within budget at SS
  and FF).
- Open: static IR drop (7.17% on VDD, 6.81% on VSS, against 3%), core_clk insertion and skew at SS
  from the own clock check (379.6 ps and 98.4 ps against 350 and 80), clock slew at TT on 46 pins
  (97.5 ps against 60), port buffers at 576 signal ports, hold at FF (-1.6 ps on three SRAM
  inputs; the ECO stage that repairs it stopped on DRT-1231), shift hold at the rx capture flops
  (-69.0 ps at SS), and the sign-off record file.

The RTL is frozen as of commit d484d68. The outline set from the frozen netlist at 52% and 4:1 is
a die of 401.76 x 102.60 um (die_area_um2 = 41,221) around a core of 399.06 x 99.90 um, derived in
doc/specification.rst. Later RTL changes need a reason from a report, a review or a failing test.

## Targets

Figures from the routed database (6_final, commit a8ffb96), from the first whole sign-off run
unless the source says otherwise. SS is 0.63 V and
100 C with 5% OCV derates; the SRAMs have a typical view only, so figures through them are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 0.941 ns (1.0625 GHz) | 0.941 ns in both SDCs | constraints/func.sdc |
| setup slack, func, SS | >= 0 | +25.7 ps | signoff slack |
| hold slack, func, SS / FF | >= 0 | +3.6 / -1.6 ps (missed at FF) | signoff slack |
| hold slack, shift, SS / FF | >= 0 | -69.0 / -40.6 ps (missed) | signoff slack |
| clock slew at TT | <= 60 ps | 97.5 ps on 46 of 13,097 pins (missed) | signoff clocks |
| core_clk insertion, SS | <= 350 ps | 379.6 ps (missed) | checks/clocks.tcl, 6_final.spef |
| core_clk skew, SS | <= 80 ps | 98.4 ps (missed) | checks/clocks.tcl, 6_final.spef |
| core_clk insertion and skew, FF | 350 / 80 ps | 250.3 / 74.7 ps | checks/clocks.tcl, 6_final.spef |
| rx_fclk insertion per lane, SS | <= 350 ps | 231.3 to 239.6 ps | doc/lane_table.rst |
| rx_fclk skew over 133 capture flops | <= 80 ps | 6.2 to 9.3 ps | doc/lane_table.rst |
| capture-flop setup / hold, SS and FF | >= 0 | >= +658.3 / >= +29.0 ps | doc/lane_table.rst |
| SLVT share of cells | <= 25% | 0% (LVT and RVT only) | checks/clocks.tcl |
| utilization after global placement | 52% | 52.2% (52.4% with scan repair buffers) | runs/05_fifo_depth_10.rst, checks/floorplan.tcl |
| outline | about 4:1 | core 399.06 x 99.90 um (3.99:1), die 401.76 x 102.60 um | doc/specification.rst |
| routing layers | M1 to M7, M8 and M9 power | M1 to M7 signals, detailed route 0 markers | runs/10_clean_route.rst |
| cells | <= 96,000 | 47,132 synthesised (FIFO_DEPTH = 10), 58,368 placed with taps, scan and repair | runs/05_fifo_depth_10.rst |
| throughput, bench_port_cycles_per_sb | <= 2.0 | 2.0 | signoff bench, workload run |
| static IR drop per rail | <= 3% | 7.17% VDD, 6.81% VSS (missed) | signoff ir |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed | runs/11_eco_and_first_signoff.rst |
| power at SS, workload | for IR | 124.5 mW (SRAMs 108.0 mW) | signoff power |


## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command of every landing: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, the flow through placement and scan stitching, the flow gate in both modes, early sign-off on the placed database and the floorplan and scan check |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the whole sign-off run and the project's own checks (hours, outside CI) |
| `make synth floorplan place scan cts route final views eco` | one flow stage and the stages it needs; each restarts when the content of its inputs changes |
| `make checks` | the project's own checks on the newest databases |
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
