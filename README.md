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
stitched, clocked and routed by `make route`. It is **not signed off**: no whole `signoff run` has
passed. What is closed and what is open, with the figures of the runs named in the targets table
below, as of commit FIGURES_COMMIT:

- Closed: specification, interface and review table (doc/), reference model and self-checking
  bench (12 runs, 5.8 s of simulation), coverage (98.3% of lines, 99.6% of branches), mutants
  (28 of 30 drawn and 20 of 20 control mutants caught), gate-level simulation of the synthesised and
  clocked netlists from random starts, equivalence and RTL match, structure, crossings, early
  sign-off in both modes, the floorplan and scan targets, the scan shift simulation through all
  23 chains, and the four-state run.
- Open: see signoff/pending for every item with its figure and cause.

## Targets

TARGETS_PLACEHOLDER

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
