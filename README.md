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

**Not signed off.** The full-size design is placed, clocked and routed with 0 router markers by
the flow of commit e8ddefa (routed database 6_final). The ECO stage of commit 08870bd repairs it,
and the whole `signoff run` on the ECO database has not yet been made. The last whole run
(runs/11_eco_and_first_signoff.rst) was on the previous layout and ended in SIGNOFF FAIL.

A partial sign-off run (electrical, clocks, slack, ir) on this layout's routed database before the
ECO stage (6_final) read:

- IR drop 1.72% on VDD and 1.41% on VSS against 3%, with the bump field over the whole die
  (runs/16_power_grid.rst). Closed.
- Every signal port buffered, electrical passed. Closed.
- Setup +33.1 ps (func, SS) and +55.6 ps (shift, SS). Hold +16.1 ps (func, SS) and +0.8 ps (shift,
  SS), but -2.3 ps at FF in both modes on 18 SRAM write-data pins, which the ECO stage repairs.
- Clock slew 75.9 ps at TT on one register pin against 60 ps, whose net the ECO stage splits.

Open (each in signoff/pending with its figure and cause):

- core_clk insertion and skew at SS from the own check: 374.9 ps and 84.8 ps against 350 and 80 ps
  on the routed database (FF 247.6 and 62.3 ps). Three trees have missed it
  (runs/13_clock_tree.rst); the router kept the top clock nets on M4 and M5.
- The hand-off Liberty models are optimistic at the ports against flat timing, and
  `make check-views` fails on it (runs/18_views.rst).
- Release 1.0 has not been made: it needs a clean `make signoff` run, which takes about five hours.

Weaknesses listed in doc/specification.rst (Known weaknesses): mutants 7 and 18 survive, and the
write buffer's second entry is unreachable logic of 278 flops per port.

The RTL is frozen as of commit d484d68. The outline is a die of 401.76 x 102.60 um
(die_area_um2 = 41,221) around a core of 399.06 x 99.90 um, derived in doc/specification.rst and
fixed in the floorplan stage.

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
