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

**Not signed off.** The whole `signoff run` with `--record` on the routed database 6_final
(layout built by the flow of commit e8ddefa, configuration of commit 707321e) ended in
**SIGNOFF FAIL with 24 checks passed**. Three checks failed only on rows of signoff/pending that
nothing failed under any more (ir, electrical, record), which are now removed; run alone afterwards,
electrical and ir pass (runs/19_rebuilt_signoff.rst). What remains open:

- Hold at FF, func and shift: -2.3 ps on 18 SRAM write-data pins (setup +33.1 ps at SS in func).
- Clock slew at TT: 75.9 ps against 60 ps on one register clock pin.
- Both are repaired by the ECO stage, whose route on this layout was clean but left 125 nets open,
  and whose completion step did not converge (runs/17_eco_stage.rst). Sign-off reads 6_final until
  the ECO database routes clean.
- core_clk insertion and skew at SS from the own clock check: 374.9 ps and 84.8 ps against 350 and
  80 ps (FF 247.6 and 62.3 ps pass). Three trees have missed it (runs/13_clock_tree.rst): the
  router kept the top clock nets on M4 and M5, and the tree builder spreads arrivals below a tap.
- The hand-off Liberty models are optimistic at the ports against flat timing, and
  `make check-views` fails on it (runs/18_views.rst).
- Release 1.0 has not been made: it needs one clean `make signoff` run (about five hours).

Closed in this layout: static IR drop (1.72% VDD, 1.41% VSS against 3%, from 7.17% and 6.81%),
port buffers on every signal port, shift hold at SS and TT (+0.8 and +1.4 ps, from -69.0 ps), the
flow's own timing now equal to sign-off's (runs/12_flow_timing.rst), DRC, LVS, routing (0
markers), equivalence, gate-level simulation, bench, coverage and mutants. The project's own
checks on 6_final: scan shift through all 23 chains, the four-state run, the per-lane table (every
lane within budget at SS and FF), pin orders, and the floorplan and scan targets in CI all pass.
Every own check fails on its bad input (`make check-selftest`).

Weaknesses (doc/specification.rst, Known weaknesses): mutants 7 and 18 survive with a derived
reason, and the write buffer's second entry is unreachable logic of 278 flops per port.

The RTL is frozen as of commit d484d68. The outline is a die of 401.76 x 102.60 um
(die_area_um2 = 41,221) around a core of 399.06 x 99.90 um, derived in doc/specification.rst and
fixed in the floorplan stage.

## Targets

Figures from the whole sign-off run of this status (build/signoff/release, recorded in
runs/signoff.csv) unless the source says otherwise. SS is 0.63 V and 100 C with 5% OCV derates; the
SRAMs have a typical view only, so figures through them are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 0.941 ns (1.0625 GHz) | 0.941 ns in both SDCs | signoff slack |
| setup slack, func / shift, SS | >= 0 | +33.1 / +55.6 ps | signoff slack |
| hold slack, func, SS / FF | >= 0 | +16.1 / -2.3 ps (missed at FF) | signoff slack |
| hold slack, shift, SS / TT / FF | >= 0 | +0.8 / +1.4 / -2.3 ps (missed at FF) | signoff slack |
| clock slew at TT | <= 60 ps | 75.9 ps on 1 of 13,097 pins (missed) | signoff clocks |
| port skew | 5% of the period or 30 ps | 27.5 ps | signoff clocks |
| core_clk insertion / skew, SS | <= 350 / 80 ps | 374.9 / 84.8 ps (missed) | checks/clocks.tcl, 6_final.spef |
| core_clk insertion / skew, FF | <= 350 / 80 ps | 247.6 / 62.3 ps | checks/clocks.tcl, 6_final.spef |
| rx_fclk insertion per lane, SS | <= 350 ps | 213.3 to 223.4 ps | doc/lane_table.rst |
| rx_fclk skew over 133 capture flops | <= 80 ps | 7.4 to 9.2 ps | doc/lane_table.rst |
| static IR drop per rail, SS | <= 3% | 1.72% VDD, 1.41% VSS | signoff ir |
| power at SS, workload | for IR | 124.0 mW (SRAMs 108.0 mW) | signoff power |
| SLVT share of cells | <= 25% | 0% | checks/clocks.tcl |
| outline | 401.76 x 102.60 um | die_area_um2 = 41,220.6 | signoff goals |
| routing | M1 to M7, 0 markers | 0 markers, 462,329 um of signal wire | signoff routing, drc |
| throughput, bench_port_cycles_per_sb | <= 2.0 | 2.0 | signoff bench |
| hold buffers in the clock tree stage | (R18) | 834, from 7,686 | runs/14_hold.rst |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 passed (3 only on stale pending rows) | build/signoff/release |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command of every landing: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, the flow through placement and scan stitching, the flow gate in both modes, early sign-off on the placed database and the floorplan and scan check |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then the whole sign-off run and the project's own checks (hours, outside CI) |
| `make synth floorplan place scan cts grid route final eco views` | one flow stage and the stages it needs; each restarts when the content of its inputs changes |
| `make picture` | the placed and routed layout pictures in doc/ |
| `make checks` | the project's own checks on the ECO database: scan shift, four-state run, clocks, per-lane table, pin orders, hand-off views |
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
