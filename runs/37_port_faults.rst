Four faults at the ports and in the SRAM constraints
====================================================

Three faults of the RTL and one of the constraints were found at the ports and in a timing report.
Each is mended at its cause, and each has a test that fails before the mend and passes after it.
The RTL changes are in commits beaea40, 73eb03e and 20b1023, the tests in c61e5a2, 20b1023 and
011181d. The layout built from this RTL is in runs/38_release_run.rst.

Superblock layout
-----------------

With a control block among the four, ``sb_transcoder`` put the upper nibble of the first control
block's type (``payload[7:4]``) in ``sb[8:5]`` and the payloads below that block from ``sb[9]`` up.
IEEE 802.3, 91.5.2.5 keeps the four payloads in order in ``sb[256:5]`` and leaves out only that
nibble, so the lower nibble stays in place after the payloads of the data blocks before it. The
interface and the specification described the RTL's layout, and the model in the testbench built
the same, so no run could see it. Every superblock with a control block was wrong for a far end that
reverse-transcodes by the standard.

The mend builds each output bit as a 2:1 mux between ``payloads[i]`` and ``payloads[i+4]``, selected
by the first control block's position, so the logic is the same size as before. The model's
``build_superblock`` and ``decode_entry`` now follow the standard, and the errors run adds 60
superblocks, the first control block at each position and of each valid type, checked against the
standard's layout built a second way in the testbench:

::

    old RTL: layout superblock 0, first control block 0 of type 0x1e: sb[8:1] 0x12, expected 0xe2,
             first wrong bit sb[5]
    new RTL: port 0: 60 of 60 layout superblocks checked

Lane handshake after a core reset
---------------------------------

The lane request (``clear_request``) was not lowered by a core reset, and the read side left reset in
the first cycle after the core reset whenever the request and the report were both high. After a
lane reset whose report rose just before a core reset, with the forwarded clock stopping right after
the report, the lane came out of the core reset ready (``STATUS.lane_ready`` = 1) on the earlier
round's report. At power-up, request and report at 1 did the same, and a write pointer outside its
window let the lane deliver an entry in every cycle.

The mend makes the request the inverse of the report while a reset is in effect, so a report that is
high at the start of a reset, or rises during it, takes the request down, and the request rises
again only on a report seen low. The lane reset now reaches ``rx_fifo`` apart from the core reset.

A directed power-up test (``make check-power-up``, tb/lane_power_up_tb.sv) starts the handshake
flops at 1 with the write pointer at several codes and keeps the forwarded clocks stopped through a
core reset with a command and strobes running. On random power-up values it found a second hole:
the request's synchroniser in ``rx_fclkL`` can hold 1 in its first stage and 0 in its second until
the clock first runs, and the write side then answers a request that the core never raised with a
report pulse. The core, which had just raised its request on the report's fall, released the read
side on that pulse, and the write pointer was cleared behind the read pointer. The read side now
waits for the report to stay high for four core cycles (20b1023); power-up garbage lasts at most two
write cycles, three core samples. ``+stale_request_sync`` sets that synchroniser state by hand:

::

    73eb03e:  POWER-UP FAIL: port 0: superblock 0x078f1e3c...e3dc0 is not four data blocks
    20b1023:  POWER-UP PASS: stopped lanes stayed empty through the core reset and started through
              the handshake
    tests/cases/lane_request_kept.sed (request kept high in reset):
              POWER-UP FAIL: lane 0: lane_ready rose while rx_fclk0 was stopped
    f6a9542:  POWER-UP FAIL: lane 0: lane_ready rose while rx_fclk0 was stopped

Ten runs from random power-up values (``+verilator+rand+reset+2``, seeds 1 to 10) pass on 20b1023
but for seed 9, where the write buffer's assertion fires before the core reset has acted (listed
in the specification's Known weaknesses). On 73eb03e seeds 3, 5, 6 and 7 failed.

The stopped_clock run adds 16 rounds on lane 1 with the core reset falling from 1.5 ns before to
0.6 ns after the report's edge:

::

    old RTL: STATUS.lane_ready read 1 with rx_fclk1 stopped 0.05 ns before the core reset fell
             (report edge 0.70 ns before a core edge)                  4 of 4 late falls
    new RTL: lane_ready read 0 in all 16 rounds, no data answer, 50 superblocks checked after restart

The guard adds three core cycles to every release. The first accepted entry after a lane reset
moves from the fifth or sixth ``rx_fclkL`` edge after the release edge to the seventh or eighth
(third or fourth to fifth or sixth in test mode), still inside the 16 cycles of Leaving reset; the
specification derives it and the resets and test_mode runs check both edges:

::

    lane 0 resets: 2 resumed 7 edges after the release edge, 4 resumed 8 edges after
    lane 0 resets (test mode): 2 resumed 5 edges after the release edge, 4 resumed 6 edges after

The register handshake was checked for the same fault and does not have it: both its levels are
reset by both of the resets that reach it, and each half waits for the other's level to fall after
its own reset.

DROPS at a lane reset
---------------------

``port_counters`` stopped adding drops when ``lane_ready`` fell, two to three core cycles after
``rx_rst_nL``, while a drop at the last edges before the reset acted at the write side reached the
counter only after the drop count's two synchroniser stages and two registers. DROPS read at least
one too few in every run tried.

The write side's drop count now restarts to 0 two write cycles after the report has risen, while the
request still holds it, and the core stops counting when it sees that report with its request high,
after a core reset, and not when the lane stops being ready. It resumes seven core cycles after the
read side leaves reset. ``rx_fifo`` gives the qualifier (``drop_counting``) to the port counters.
The specification derives the margins (Resets, Drop count). The drop_reset run adds 10 rounds with
the pin swept over one ``rx_fclk0`` period:

::

    old RTL: DROPS read 34 ... expected 36 to 40 (177 entries sampled before the pin fell, 130 came
             out, 3 sampled at the three edges after)                   10 of 10 rounds
    new RTL: DROPS reads 37 in every round

The receive lane's unit bench (tests/fifo_depths/run.sh) now counts drops by ``drop_counting``; it
passes at FIFO_DEPTH 6 to 10, and a copy whose counting ignores the report fails at every depth
(``drop_count stepped from 1440 to 0 while counted``).

SRAM check derates
------------------

The documents state that the SRAMs' typical-only timing is derated by 10% for setup and hold, but the
SDCs derated only the macros' arcs (``-cell_delay``), which move no check. Both SDCs now add
``-cell_check`` derates of 1.10, late for setup and early for hold. ``runs/probes/sram_check_derate.tcl``
times a flop into ``we_in`` of a ``fakeram7_64x256`` at FF with the derate lines of a mode's SDC:

::

    f6a9542 func.sdc:  SRAM hold time at we_in: 50.0 ps
                       SRAM setup time at we_in: 50.0 ps
                       SRAM CHECK FAIL: setup and hold times are not 10% over the library's 50.0 ps
    func.sdc, shift.sdc now:
                       SRAM hold time at we_in: 55.0 ps
                       SRAM setup time at we_in: 55.0 ps
                       SRAM CHECK PASS: setup and hold derated by 10% (library 50.0 ps)

Every SRAM input now needs 5 ps more hold and 5 ps more setup. The layout's figures are in
runs/38_release_run.rst.

Function checks
---------------

Sign-off on the RTL at c61e5a2 (``--only lock,design,bench,coverage,mutants``):

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     lines 100 %, 484 of 484 covered; branches 100 %, 234 of 234 covered
    PASS  bench        20 of 20 items passed        bench_port_cycles_per_sb=2
    PASS  mutants      all: 100 %, 30 of 30 caught (1 others proved equivalent, 1 set aside)
                       control: 100 %, 20 of 20 caught (1 others proved equivalent)

The 12 bench runs take about 10 s together (7 s before). The mutant proved equivalent in control
logic is ``report_cycles != 2'd3`` stuck at 1: the counter stops at 3 either way.

``make compare-rtl`` compares the ports with release 1.2's RTL (790e86a) and passed for the
one-entry buffer alone at 1decd06 (runs/35_one_entry_buffer.rst). The mends change the superblock's
bits and the lane's resume edge at the ports on purpose, and on c61e5a2 it reported a difference in
each of the 21 runs and starts that it compared before the 20-minute limit of that session stopped
it, for example::

    DIFF  workload from 1: first difference < TRACE 226 ports f80000011f7a0ce4ba...

It is kept for the record of the one-entry buffer and no longer judges later RTL.

Synthesis
---------

The flow's synthesis of 20b1023 gives 43,423 cells and 18,805 um2 (43,417 and 18,796 at 1decd06),
with 24 flops more: per lane one for the report's second cycle, three for the resume count, two
for the report guard and one for ``drop_counting``, less the counters' ``lane_ready_previous``.
