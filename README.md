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

**SIGNOFF PASS on the ECO database of runs/21_eco_run_and_signoff.rst, with 28 checks passed, but
release 1.0 is not made and the project's own core_clk check still misses.** The whole
`signoff run` with `--record` ran on 6_eco (layout by the flow of commit a79631e with the M6 step
of commit bc6f33b, open items of commit bffa8d6, `--out build/signoff/patched`).
What remains:

- Release 1.0 has not been made. The first clean `make signoff` (runs/22_clean_signoff_run.rst,
  commit 33a5a1b, empty build folder) rebuilt this layout in 2 h 50 min: every database up to
  6_final byte for byte, and the ECO stage's SPEF equal. Its second sub-make then restarted the
  ECO stage beside the sign-off run, because the ECO key had been hashed before 6_final existed,
  and the run was stopped. Commit 0547af2 fixes the key. The release run is the next clean
  `make signoff`, about four hours here.
- core_clk insertion and skew at SS from the own clock check: 381.3 ps and 84.3 ps against 350 and
  80 ps (374.9 and 84.8 ps before the ECO; TT 300.3 / 70.9 ps, FF 254.3 / 63.0 ps). Three trees
  missed it (runs/13_clock_tree.rst). A fourth attempt (runs/23_clock_tree_fourth_attempt.rst, on
  the branch `exp-clock-layers`, not in this flow) moved eight registers off inner tree nets and
  held clock nets to M6 and M7: after its ECO, skew is 60.3 ps but insertion 374.9 ps, and its
  ECO left one SRAM write-data pin at -2.4 ps of hold at FF.
  Insertion is set by the tree stage's padding chains and port 1's gated trees, not by the top
  wires. Carried in signoff/pending as project rows.
- The M6 step at the end of the ECO stage (flow/eco_pieces.tcl) cleared M6.W.3 (two doubled-rule
  M6 hops shorter than the 641 nm that the rule needs). A whole `make eco` with the step (commit
  3aa7567) wrote a database, DEF and netlist byte for byte equal to the signed-off ones. The step
  now keeps each patch 64 nm from other nets and stops the stage where none fits, after blind
  patches shorted two nets on the fourth attempt's layout (runs/23); on this layout it places the
  same two patches.

Closed in this layout: setup and hold in both modes at SS, TT and FF (shift hold at FF with only
+0.04 ps, on lane 0's `rx_data0[12]` capture flop), slew and capacitance, static IR drop (1.72% VDD
against 3%), port buffers on every signal port, clock slew at TT (37.8 ps), port skew, the flow's own
timing equal to sign-off's within 0.7 ps, LVS, routing (0 router markers), DRC (M6.W.3 cleared by the M6 step), equivalence, gate-level
simulation, bench, coverage and mutants. The project's own checks on this 6_eco: the hand-off views
(`make check-views`, model against flat within 1.7 ps at every port), scan shift through all 23
chains, the per-lane table (every lane within budget at SS and FF), pin orders, the four-state run
and the clock check at FF and TT pass; the floorplan and scan targets pass in CI. Every own check
fails on its bad input (`make check-selftest`).

Weaknesses (doc/specification.rst, Known weaknesses): mutants 7 and 18 survive with a derived
reason, the write buffer's second entry is unreachable logic of 278 flops per port, and shift hold
at FF has no margin left on one capture input.

The RTL is frozen as of commit d484d68. The outline is a die of 401.76 x 102.60 um
(die_area_um2 = 41,221) around a core of 399.06 x 99.90 um, derived in doc/specification.rst and
fixed in the floorplan stage.

## Targets

Figures from the whole sign-off run on the patched 6_eco of record 21 (build/signoff/patched,
recorded in runs/signoff.csv) unless the source says otherwise. SS is 0.63 V and 100 C with 5% OCV derates;
the SRAMs have a typical view only, so figures through them are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core_clk period | 0.941 ns (1.0625 GHz) | 0.941 ns in both SDCs | signoff slack |
| setup slack, func / shift, SS | >= 0 | +27.3 / +41.4 ps | signoff slack |
| hold slack, func, SS / FF | >= 0 | +23.2 / +5.6 ps | signoff slack |
| hold slack, shift, SS / TT / FF | >= 0 | +15.8 / +6.3 / +0.04 ps | signoff slack |
| slew at SS | <= 320 ps | met | signoff electrical |
| clock slew at TT | <= 60 ps | 37.8 ps | signoff clocks |
| port skew | 5% of the period | core_clk 29.8 of 47.1 ps, rx_fclk2 51.9 of 64 ps | signoff clocks |
| core_clk insertion / skew, SS | <= 350 / 80 ps | 381.3 / 84.3 ps (missed) | checks/clocks.tcl, 6_eco.spef |
| core_clk insertion / skew, TT | | 300.3 / 70.9 ps | checks/clocks.tcl, 6_eco.spef |
| rx_fclk insertion per lane, SS | <= 350 ps | 216.5 to 224.7 ps | doc/lane_table.rst |
| rx_fclk skew over 133 capture flops | <= 80 ps | 7.5 to 9.9 ps | doc/lane_table.rst |
| static IR drop per rail, SS | <= 3% | 1.72% (worst rail) | signoff ir |
| power at SS, workload | for IR | 124.0 mW (SRAMs 108.0 mW) | signoff power |
| SLVT share of cells | <= 25% | 0% | checks/clocks.tcl |
| outline | 401.76 x 102.60 um | die_area_um2 = 41,220.6 | signoff goals |
| routing | M1 to M7, 0 markers | 0 router markers, 462,953 um of signal wire | signoff routing |
| DRC | 0 markers | 0 in the drawn windows (91 of 451) | signoff drc |
| hand-off views | model within a few ps of flat | 1.7 ps worst | make check-views |
| throughput, bench_port_cycles_per_sb | <= 2.0 | 2.0 | signoff bench |
| hold buffers in the clock tree stage | (R18) | 834, from 7,686 | runs/14_hold.rst |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | build/signoff/patched |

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
