Core clock tree, fifth attempt: clock gates cloned by region
===========================================================

The own clock check read core_clk at SS with 381.3 ps of insertion and 84.3 ps of skew on the
ECO database of release 1.0 (runs/24_release_run.rst), against 350 and 80 ps. Record 23 found
the skew in eight registers that the tree builder left on inner tree nets, and the insertion in
the tree stage's padding and the gated trees of port 1. This record traces the insertion back to
the clock gates, changes the tree stage, judges the change at placement and global route, and
then routes it through the ECO and sign-off.

Every figure below comes from the flow of release 1.0 rebuilt on this machine (synthesis to
scan stitching in one build, identical stage keys) or from the branch's stages on top of it,
at 8 threads up to global route and 14 in the detailed route and the ECO, as in ``make
signoff``.

Where the insertion comes from
------------------------------

The tree stage of release 1.0 balances 64 core trees (four north taps, four south taps, 16
macro buffers and 40 clock gates) to the latest of them, as estimated at placement. The
``CTS balance`` lines of its log show which trees were not padded in the first pass: the
staging gates of ports 1, 2 and 3 (``head_gclk`` and ``tail_gclk``, 278 registers each). Their
target, 349.7 ps, is what every other tree was padded to, and the latest pins lie 30 ps above
it.

The clock path to port 1's ``tail_payload[0]`` at placement (``report_checks -format
full_clock_expanded`` on 4_cts_func.odb, SS, placement parasitics, M5 for clock wires), each
delay the wire into the cell and the cell:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - this attempt
   * - port, root, branch and quarter buffers
     - 163.9 ps (quarter drives 8 loads, 30.3 fF)
     - 165.1 ps (10 loads, 40.9 fF)
   * - gate feed
     - 38.9 ps (5 gates)
     - 58.4 ps (6 gates)
   * - delay buffers of the balance
     - 1, 39.7 ps
     - 2, 46.9 ps
   * - clock gate
     - 25.1 ps, 1 load
     - 32.9 ps, 4 leaf buffers over 7.9 fF
   * - tree builder's root buffer
     - 23.6 ps, 2 loads
     - removed
   * - tree builder's middle level
     - 32.0 ps, 11 leaf buffers over 36.0 fF
     - removed
   * - leaf buffer to the register
     - 72.6 ps (16 registers)
     - 40.1 ps (16 registers)
   * - clock pin
     - 396.4 ps
     - 343.9 ps

Below each core clock gate the tree builder had put a root buffer, a middle level of two to
eight buffers and the leaf buffers: three buffer levels where the plan allows two, over wires
that spread each gate's registers across its quarter. From the gate's clock input to the
register, port 1's staging tree took 153.8 ps, of which 104.6 ps were the middle level's long
net and the leaf buffers at the end of it.

Two changes to the levels below the gates were tried first, each judged by the tree stage's
``LATENCY core_clk`` line at placement:

.. list-table::
   :header-rows: 1

   * - tree stage
     - core_clk at SS, placement
     - target
   * - release 1.0
     - 297.2 to 379.5 ps, skew 82.3 ps
     - 349.7 ps
   * - registers off inner tree nets (record 23's change)
     - 328.8 to 375.3 ps, skew 46.5 ps
     - 349.7 ps
   * - and, below each gate, one ``BUFx16f`` for each group of at most five leaf buffers in
       place of the root and middle levels
     - 348.6 to 390.1 ps, skew 41.6 ps
     - 367.5 ps
   * - and, in place of that, the gate cloned once for each group of at most five leaf buffers
     - 298.7 to 338.8 ps, skew 40.1 ps (FF 181.6 to 219.5, skew 37.9)
     - 316.8 ps

With group buffers the gate drove four ``BUFx16f`` spread over its quarter, 32.7 fF with a 110 ps
edge, and took 60.0 ps; the group buffer after that edge took 57.3 ps, so the path was as long as
before. Cloning the gate moves the long wire in front of the gates, where a ``BUFx16f`` feed drives
it, and leaves each gate a short net to four or five leaf buffers.

The change
----------

flow/cts.tcl, after the tree builder and the move of leaf buffers to their registers:

- Every register on a net that also drives tree buffers moves to the nearest leaf buffer below
  that net (8 registers, as in record 23).
- For each of the 40 core clock gates, the tree buffers between the gate and its leaf buffers
  go (132 buffers), the leaf buffers are grouped by place into groups of at most five, and the
  gate is cloned once for every group but the first (61 clones, 101 gates in all). A clone takes
  the gate's clock feed, enable and test enable nets, so every register keeps its gating, and
  stands at its group's centre. The counters' gates, whose trees had a root buffer over four
  leaves, keep one gate each and lose the root buffer.
- Each quarter's gates are fed again in groups of at most six nearby gates from a ``BUFx16f`` at
  the group's centre: 4, 5, 5 and 4 feeds for 20, 30, 30 and 21 gates (1, 3, 3 and 1 feeds
  before).
- The balance passes legalise the placement before each new measurement, so that added delay
  buffers are measured where they will stand and not stacked at their driver's input.

The tree stage then placed 434 delay buffers in three passes (367 before). The five trees left
unpadded in the first pass, the latest, are single clones of the staging gates of ports 0, 1 and
3; the north taps of quarters 0 to 2 were within 29 ps of them.

The clone count and the netlist were checked with sign-off's logic checks on the clocked
database (a scratch configuration naming 4_cts_func.odb, ``--only equiv,structure,rtl``):
structure and equiv passed (7 of 7 and 6 of 6 items).

Global route
------------

.. list-table::
   :header-rows: 1

   * - figure at global route
     - release 1.0 flow (runs/23)
     - fourth attempt (runs/23)
     - this attempt
   * - core_clk latest / skew, SS, global-route parasitics (``runs/probes/clock_layers.tcl``,
       clock layers M4 to M7)
     - 438.2 / 103.3 ps
     - 388.0 / 62.8 ps
     - 387.5 / 62.0 ps
   * - setup at SS / hold at FF after repair (stage report)
     - +6.5 / +9.9 ps
     - +5.3 / +10.0 ps
     - +6.6 / +10.0 ps
   * - hold buffers of the stage
     - 123
     -
     - 63
   * - overflow
     - 0
     - 0
     - 0

The clock layers stay M4 to M7, as in release 1.0, so the router makes none of the short
doubled-rule M6 and M7 hops of the fourth attempt.

Routed
------

``make final`` routed it (14 threads, 0 markers after the last iteration; 17,971 / 2,313 / 1,432
/ 58 / 2 / 0 markers at the ends of its iterations, against 17,752 / 2,188 / 1,292 / 52 / 1 / 1 /
0 in runs/21). The own clock check on its 6_final with its SPEF (checks/clocks.tcl, one corner per
session):

.. list-table::
   :header-rows: 1

   * - figure, routed 6_final
     - release 1.0 (runs/24)
     - this attempt
   * - core_clk insertion / skew, SS
     - 374.9 / 84.8 ps
     - 338.8 / 63.6 ps (earliest 275.2 ps)
   * - core_clk insertion / skew, FF
     - 247.6 / 62.3 ps
     - 216.7 / 50.8 ps
   * - core_clk insertion / skew, TT
     -
     - 259.8 / 55.1 ps
   * - capture banks, insertion / skew at SS
     - up to 223.4 / 9.2 ps
     - 214.0 to 222.6 / 7.1 to 9.1 ps
   * - clock pins over 60 ps of slew at TT
     - 34 of 13,193
     - 30 of 13,254 (worst 75.9 ps, a FIFO entry gate's clock input)
   * - route stage's report, func setup at SS / hold at FF
     - +26.1 / -2.3 ps
     - +21.6 / -0.9 ps
   * - top clock nets by layer (root to taps)
     - 627 um M4, 335 um M5, 110 um M6 and M7
     - 636 um M4, 395 um M5, 208 um M6 and M7, 17 um M2 and M3

Per tap at SS, the free registers arrive at a mean of 322.4 to 329.4 ps, the gated ones at 306.8
to 316.5 ps and the macros at 305.9 to 316.2 ps. The slew misses at TT lie on the receive lanes'
gate feeds, as in release 1.0, which the ECO stage splits.

ECO
---

The ECO stage ran three times on this 6_final. Each stop is a finding of the stage's own checks or
of sign-off, fixed at its cause:

1. The full stage (func pass, shift pass, reroute of every wire, completion, fill, M6 step) ran
   from 6_final and stopped in the M6 step: the reroute left a doubled-rule M6 hop of
   ``core_clk_branch_1`` of 576 nm at (350.000, 8.560) um, between the branch's two M7 wires, and
   every patch of 704 nm met a neighbour: ``g_lane[3].u_port.u_staging.g_bank[1].u_payload.rdata[77]``
   runs on the next track with vias 93 nm west and 101 nm east of the hop. The free stretch of the
   hop's track, 64 nm from those vias, is 642 nm. The M6 step now fits the longest patch of 642 to
   704 nm into that stretch when the fixed patches meet another net, and the completion, fill and
   M6 step became a make stage of their own after the saved routed database (flow/route.mk), so
   that the fix reran only them. Run on its routed database, the step patched three hops: one
   centred, the fitted one (642 nm) and one to the west.
2. The whole sign-off run on that ECO database failed one check, electrical, with 24 pins over
   the 320 ps slew limit at SS (11 at TT, 7 at FF), all test enable (``SE``) pins: seven of the
   gate clones of port 3's staging gates (up to 426 ps) and the scan flops beside them on the same
   ``scan_en`` nets, and a few of port 2. The clones hang on their gates' test enable nets, far
   from where those nets were buffered, and the flow's ``repair_design`` leaves nets that case
   analysis holds constant alone, though sign-off judges their slew. Checks that had passed before
   it was stopped: lock, size, structure, design, bench, coverage, crossings, equiv, lvs,
   parasitics, corners and slack (36 of 36 items). In a scratch session on 6_final with the
   stage's SPEF, ``repair_design`` with ``scan_en`` and ``test_mode`` released placed 19 buffers in
   15 nets and left no slew violation; the shift pass's own ``repair_design``, run with them held,
   had left these pins as they were. The
   ECO's func pass now repairs design rules once with the test inputs released.
3. The stage then ran again from 6_final with both fixes.

ECO3_PLACEHOLDER
