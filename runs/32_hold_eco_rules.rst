Timing ECO: rules between routed and held wiring
================================================

The release run of runs/30_release_run.rst failed sign-off's routing, lvs and drc checks on the
timing ECO's held-net route: 18 markers between new and held wiring (corner spacing on M2 and
M3, end-of-line spacing and keep-out on M4, shorts on M1), two of them shorts that lvs also
reported, and one M3.S.6 marker in the GDS. The held session's router had reported none. This
record covers the fix: what was tried, in which order, and what each attempt gave. All runs are
in the development build (release 1.1's base flow, rebuilt in this session, at 14 threads unless
said otherwise).

Causes
------

- Two of the shorts are M1 wires of nets that the stage did not edit (``_34195_``, ``net6121``)
  running through the gap where legalization put a delay cell; legalization does not see wires,
  and the held session treats such a wire as a fixed shape and routes around it.
- The other markers lie between a new wire and a held one. In the held session every unedited
  net is a special net with special wires, and the router keeps fewer rules against special
  wires than against routed ones: corner spacing and end-of-line rules were broken against them
  with 0 markers reported.

The rule check
--------------

The finish step now reads the spliced DEF back and runs the router's own checker
(``drt::check_drc``) over boxes around every routed net and changed cell, 1 um wider and merged
where they meet (18 to 20 boxes, about 1.5 minutes). A marker counts where one of its sources is
a routed net or a changed cell and it names a second object. Markers that name one net alone are
listed and not counted: a whole-block check of the signed-off 6_eco (7 threads, 2 min 48 s,
33.6 GB) found 568 markers, 514 of them on one net alone (362 end-of-line keep-out, 96 metal
spacing, 40 end-of-line spacing, 15 minimum width, 1 corner spacing) and 54 between two nets (38
corner spacing, 16 keep-out), and release 1.1's routing passed sign-off. A second whole-block
check of 7_hold started beside it was stopped by the kernel for memory, which is why the stage
checks boxes and not the block.

Seen to fail on a bad input: the finish step run on the failed release run's round-2 DEF, with
both rounds' 116 edited nets and 69 added cells, counted exactly sign-off's 18 markers (``20
boxes, 18 markers on routed nets or changed cells, 57 on untouched wiring only``) and named the
7 held nets in them.

Wires under changed cells
-------------------------

The route step now releases every net with an M1 shape or a via from M1 that overlaps a changed
cell, and routes it with the edited nets. A first version also took wires within two M1
spacings of a cell; it released 24 nets, two of them clock nets
(``clknet_4_8__leaf_g_lane[3].u_lane.u_fifo.g_entry[5].entry_clk`` and
``clknet_4_4__leaf_rx_fclk1_capture``), and was narrowed to overlap. With overlap it releases the
two nets of the shorts, ``_34195_`` and ``net6121``, and the first route of round 1 has no short.

Attempts at the markers
-----------------------

Every attempt starts from the same round 1 (61 delay cells, 108 nets to route) and its first
held route, whose check counted 17 markers at 7 places (4 end-of-line places at SRAM pins on M4
and M5, 3 corner spacing places on M2 and M3).

.. list-table::
   :header-rows: 1

   * - attempt
     - method
     - counted markers per held route
     - result
   * - 1 (runs/30)
     - held route, no rule check
     - sign-off found 18
     - release run failed routing, lvs, drc
   * - 2
     - the held nets named by a marker lose their wires and are routed with the edited nets in
       the next route
     - 17, 10, 3, 10, 5, 22 (a first run with the two-spacing margin and one-net markers
       counted: 23, 7, 3, then stopped to change both)
     - not converging: each released net, routed again from scratch, broke rules against its
       own held neighbours, along rows of SRAM pins (``_08032_``, ``_07987_``, ``_07995_`` and
       others) and on two clock nets (``g_lane[1].u_port.u_transcoder.low_gclk_clone_2``,
       ``core_clk_macro_7``); the stage stopped after six routes
   * - 3
     - each marker becomes a routing blockage on its layer, grown by the layer's minimum spacing,
       for the next route; held nets keep their wires
     - 17, then none checked
     - the second held route itself ended with 3 router markers after 65 iterations (9 min 26 s):
       metal spacing on M2 and M3 between ``hold_eco_net9284`` and the macro
       ``g_lane[1].u_port.u_staging.g_bank[0].u_payload.u_macro``, and a short on M5 between
       ``hold_eco_net9310`` and ``net2741``; the blockages at SRAM pins left the new wires no legal
       way in. The stage stopped.
   * - 4
     - the held nets named by a marker stay regular nets with their wires in the next route, so
       the router keeps every rule between them and the edited nets and may move them
     - 17, 0 (trial on round 1's placed DEF at 10 threads)
     - the router went from 181 violations after its first pass to 0 after 19 iterations; the
       finish step's check counted none (174 markers on untouched wiring only); wire length
       -188.5 um

Attempt 4 is the stage's method from commit be7a8af (3c67fb7 corrects a figure in a comment).

Stage run with attempt 4
------------------------

``make hold`` at commit be7a8af's stage (14 threads, 16:01 to 16:20 beside the release run's
first stages) gave, from build/flow/hold.log:

- Round 1: 61 delay cells (func), none in shift; 2 nets released under changed cells
  (``_34195_``, ``net6121``); 108 nets to route. First held route: 17 counted markers, 8 held
  nets to keep (``_04787_``, ``_30190_``, ``g_lane[0].u_port.sb_data[154]``,
  ``g_lane[3].u_port.sb_data[83]``, ``net2604``, ``net2640``, ``net3522``, ``net8616``). Second
  held route: 0 router markers after 19 iterations, and the check counted 0 (``18 boxes, 0
  markers between a routed net or changed cell and another object, 0 on one routed net alone,
  174 on untouched wiring only``). The router moved 4 of the 8 kept nets (``net2604``,
  ``net2640``, ``net3522``, ``net8616``) and left the other 4 as they were. Wire length -188.5 um.
  DEF comparison: ``nets whose wiring differ: 112, edited 112, not edited 0``.
- Round 2: 8 delay cells, no net under a changed cell, 14 nets; the first held route and the
  check counted 0 markers (3 boxes, 44 on untouched wiring only). Wire length +2.6 um.
- Stage: ``nets whose wiring differ: 122, edited 122, not edited 0`` of 56,040 signal nets before
  and 56,109 after; no endpoint without room. Its own timing after round 2: hold +9.58 ps at FF
  and +28.29 ps at SS in both modes; setup at SS +26.34 ps (func) and +30.83 ps (shift), the
  figures of runs/29_hold_eco_stage.rst, with 69 delay cells in the same places.

Sign-off on this database, ``signoff run signoff/rate_transcoder.toml --only
routing,lvs,drc,frozen,goals -j 2 --out build/signoff/dev_rules`` (the pending list still held
the rows for routing, lvs and drc): frozen 6 of 6; routing, lvs and drc each passed every item
but the pending one, on which sign-off reported ``nothing fails under the pending row ...: remove
the row`` (routing 624 s, lvs 181 s, drc 1,618 s on 91 of 451 windows). Goals failed only because
this partial run measured no slack or outline figure. The rows were removed (commit b2bd18c),
before the release run of runs/33_release_run.rst.

Not checked
-----------

- The rule check uses the router's checker; sign-off's routing, lvs and drc checks are sign-off's
  own. They passed on the development build's result above and are run again in the release run
  (runs/33_release_run.rst). The drc check drew 91 of the die's 451 windows.
- The one-net markers are left out of the count on the evidence above (6_eco), not on a
  statement of which markers sign-off judges.
- Two commit messages of this work give figures that the logs do not: e75cb14's comment in
  flow/hold_eco.sh read "22 to 7 and 3" for attempt 2's first run (the logs read 23, 7 and 3
  counted markers), and 0422aa6's message reads "22, 10, 3, 10, 5, 22" for its second run (the
  logs read 17, 10, 3, 10, 5, 22). This record gives the logs' figures; the comment is gone.
