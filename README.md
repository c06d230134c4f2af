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

**Not signed off.** The last whole `signoff run` with `--record` was on the ECO database 6_eco
(layout by the flow of commit 1dc4895, configuration of commit 02798e0) and ended in
**SIGNOFF FAIL with 25 checks passed**; failed: drc, electrical; open:
slack (runs/19_rebuilt_signoff.rst, build/signoff/eco). What remains:

- Hold at FF in shift: -0.8 ps on one capture-flop input (rx_data3[124]) after the
  ECO stage, which had repaired it to +10 ps at its input's parasitics before routing every net
  again (runs/17_eco_stage.rst). Func hold at FF is +5.8 ps, from -2.3 ps before the ECO.
- DRC: 4 markers of rule M6.W.3 (an M6 vertical width that is an even multiple of the minimum),
  where the ECO's full reroute ran clock nets with the doubled rule vertically on M6. The routed
  database before the ECO had none.
- Slew at SS on one net after the ECO's reroute: 4 pins at up to 325.4 ps against 320 ps. The ECO
  stage runs no repair_design after its route. Listed in signoff/pending after the run, as is the
  DRC rule above, so this run counts both as failed.
- core_clk insertion and skew at SS from the own clock check: 374.2 ps and 81.8 ps against 350 and
  80 ps (TT 292.5 and 67.4 ps, FF on 6_final 247.6 and 62.3 ps). Three trees have missed it
  (runs/13_clock_tree.rst): the router kept the top clock nets on M4 and M5, and the tree builder
  spreads arrivals below a tap.
- The ECO stage has margins for its own reroute since that run (a delay cell on capture inputs
  under 15 ps of shift hold, slew repair with a 15% margin, the SDC read after the parasitics).
  A try that kept the clock wires through the reroute stopped in detailed routing on DRT-0206, so
  the stage destroys every wire again as in the run above. The next try routed clean (0 markers)
  and met hold in both modes at FF (+3.0 ps func, +1.1 ps shift), but `repair_design` had used
  delay cells as repeaters, and two of them on a scan-in net left func setup at SS at -74.8 ps, so
  the stage rejected its result (runs/20_eco_margins.rst, commit 4f81441). The stage now bars the
  delay cells from that repair. It has not run since, and sign-off has not run on an ECO database
  with these margins, so none of the three failures above is known to be closed.
- The hand-off Liberty models are now fitted to the flat block at the ports, and
  `make check-views` passes on views of 6_final within 1.7 ps (runs/18_views.rst). It has not run
  on views of an ECO database with the fitted models.
- Release 1.0 has not been made. A clean-checkout build on the present machine (8 cores for the
  flow) reached 6_final in 3 h 10 min, of which the detailed route took 2 h 10 min, with the same
  figures as before (+26.1 ps setup at SS, -2.3 ps hold at FF, 0 markers). Its ECO stage is the
  pair of failed tries above, and the ECO stage takes about two hours on 14 threads here.

Closed in this layout: static IR drop (1.72% VDD against 3%, from 7.17%), port buffers on
every signal port, clock slew at TT (47.9 ps worst, from 97.5 ps), shift hold at SS and TT,
the flow's own timing equal to sign-off's (runs/12_flow_timing.rst), LVS, routing (0 router
markers), equivalence, gate-level simulation, bench, coverage and mutants. The project's own
checks on 6_eco: scan shift through all 23 chains, the per-lane table (every lane within budget at
SS and FF), pin orders and clock slew at TT pass; the four-state run and the floorplan and scan
targets in CI pass. Every own check fails on its bad input (`make check-selftest`).

The run before the ECO, on 6_final, read setup +33.1 ps and hold -2.3 ps at FF in both modes, and
one clock pin at 75.9 ps of slew at TT; its electrical, ir and record checks failed only on stale
pending rows (runs/19_rebuilt_signoff.rst).

Weaknesses (doc/specification.rst, Known weaknesses): mutants 7 and 18 survive with a derived
reason, and the write buffer's second entry is unreachable logic of 278 flops per port.

The RTL is frozen as of commit d484d68. The outline is a die of 401.76 x 102.60 um
(die_area_um2 = 41,221) around a core of 399.06 x 99.90 um, derived in doc/specification.rst and
fixed in the floorplan stage.

## Targets

Figures from the whole sign-off run on 6_eco (build/signoff/eco, recorded in runs/signoff.csv)
unless the source says otherwise. SS is 0.63 V and 100 C with 5% OCV derates; the SRAMs have a
typical view only, so figures through them are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 0.941 ns (1.0625 GHz) | 0.941 ns in both SDCs | signoff slack |
| setup slack, func / shift, SS | >= 0 | +26.6 / +27.3 ps | signoff slack |
| hold slack, func, SS / FF | >= 0 | +22.6 / +5.8 ps | signoff slack |
| hold slack, shift, SS / TT / FF | >= 0 | +16.6 / +7.0 / -0.8 ps | signoff slack |
| clock slew at TT | <= 60 ps | 47.9 ps | signoff clocks |
| port skew | 5% of the period or 30 ps | 52.5 ps | signoff clocks |
| core_clk insertion / skew, SS | <= 350 / 80 ps | 374.2 / 81.8 ps (missed) | checks/clocks.tcl, 6_eco.spef |
| core_clk insertion / skew, TT | | 292.5 / 67.4 ps | checks/clocks.tcl, 6_eco.spef |
| rx_fclk insertion per lane, SS | <= 350 ps | 217.4 to 225.1 ps | doc/lane_table.rst |
| rx_fclk skew over 133 capture flops | <= 80 ps | 8.0 to 9.3 ps | doc/lane_table.rst |
| static IR drop per rail, SS | <= 3% | 1.72% (worst rail) | signoff ir |
| power at SS, workload | for IR | 124.0 mW (SRAMs 108.0 mW) | signoff power |
| SLVT share of cells | <= 25% | 0% | checks/clocks.tcl |
| outline | 401.76 x 102.60 um | die_area_um2 = 41,220.6 | signoff goals |
| routing | M1 to M7, 0 markers | 0 markers, 462,527 um of signal wire | signoff routing, drc |
| throughput, bench_port_cycles_per_sb | <= 2.0 | 2.0 | signoff bench |
| hold buffers in the clock tree stage | (R18) | 834, from 7,686 | runs/14_hold.rst |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 passed | build/signoff/eco |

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
