Core clock tree, fourth attempt: clock layers and inner-net registers
=====================================================================

The own clock check reads core_clk at SS with 381.3 ps of insertion and 84.3 ps of skew on the
signed-off ECO database of runs/21_eco_run_and_signoff.rst, against 350 and 80 ps. Record 13 named two causes: the
router took the top clock nets onto M4 and M5, and the arrivals spread below the taps. This record
traces both further on that database, judges a change at global route, and says what of it has
run.

Where the skew comes from
-------------------------

Every core clock pin's late arrival at SS was read from that 6_eco with its SPEF, one corner, with
the net and driver of each pin (``runs/probes/clock_pins_routed.tcl``, which gives the check's
381.3 and 84.3 ps). The
eight earliest pins are all registers on a net that also drives the next level's buffers:

.. list-table::
   :header-rows: 1

   * - register clock pin
     - net
     - arrival at SS
   * - ``g_lane[2].u_port.u_staging.tail_payload[65]``
     - ``clknet_1_1__leaf_...tail_gclk`` (10 buffers, 1 register)
     - 297.0 ps
   * - ``g_lane[0].u_port.u_staging.head_payload[241]``
     - ``clknet_1_1__leaf_...head_gclk`` (10 buffers, 1 register)
     - 298.1 ps
   * - ``g_lane[2].u_port.u_staging.head_payload[76]``
     - ``eco_clock_split_net_1`` (5 buffers, 1 register)
     - 308.8 ps
   * - ``g_lane[1].u_port.u_staging.last_seq[12]``, ``[13]``
     - ``clknet_2_0_0_core_clk_tap_1``, ``clknet_2_2_0_core_clk_tap_1``
     - 313.4, 315.7 ps
   * - ``g_lane[1].u_port.u_staging.tx_data[230]``, ``g_lane[3].u_port.u_staging.hold``
     - ``clknet_2_0_0_core_clk_tap_2``, ``clknet_2_2_0_core_clk_tap_2``
     - 324.1, 325.1 ps
   * - ``g_lane[2].u_port.u_staging.tx_data[25]``
     - ``clknet_1_0__leaf_core_clk_tap_2_south``
     - 339.7 ps

The tree builder left them one buffer level above their neighbours. Without these eight pins the
routed skew is 60.8 ps (320.6 to 381.3 ps). Each of them launches paths with 260 to 717 ps of setup
slack at SS, so a later clock costs them nothing.

Where the insertion comes from
------------------------------

The global route was run again on that build's 5_1_grt.odb with clock nets allowed on M4 to M7
(the flow's setting), M5 to M7, and M6 to M7, each followed by ``estimate_parasitics
-global_routing`` and the core clock arrivals at SS (``runs/probes/clock_layers.tcl``):

.. list-table::
   :header-rows: 1

   * - clock layers
     - latest
     - earliest
     - skew
     - overflow
   * - M4 to M7
     - 438.2 ps
     - 334.8 ps
     - 103.3 ps
     - 0
   * - M5 to M7
     - 407.8 ps
     - 301.4 ps
     - 106.4 ps
     - 0
   * - M6 to M7
     - 390.0 ps
     - 288.6 ps
     - 101.4 ps
     - 0

On M6 and M7 every pin arrived 27 to 62 ps earlier (43 ps on average). Global-route parasitics
read 63 ps above the routed ones at the latest pin (438.2 against 374.9 ps on 6_final), so these
figures compare layer settings and are not routed figures; the routed result below shows how
little of the difference survived extraction.

The change
----------

- flow/cts.tcl: after the tree builder, every register or macro clock pin on a net that also
  drives tree buffers moves to the output of the nearest of those buffers that drives registers
  (8 pins in this design). flow/eco.tcl does the same after its own clock splits.
- flow/route.tcl and flow/eco.tcl: ``set_routing_layers -clock M6-M7``.

A first try put both only into the ECO stage, on record 21's 6_final, and stopped its shift pass
after the full global route (a scratch copy of the stage with one added exit). With the probe's
global route on that database it gave 389.4 / 64.3 ps, but hold at FF fell to -13.0 ps on SRAM write data (lane 2's
``wd_in[61]``), against +1.4 ps for the ECO stage as it is: the ECO's hold repair runs before its
reroute, so it saw the old clock wires. The clock layers therefore have to be set before the route
stage's repair.

The whole change from the tree stage on (commit fceaf1e on the branch ``exp-clock-layers``, with the key fix of
runs/22_clean_signoff_run.rst; stages up to scan stitching taken from record 21's build, whose
databases the clean run of record 22 reproduced byte for byte) ran through global route:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - flow of record 21
     - fourth attempt
   * - core_clk latest / skew, SS (probe above)
     - 438.2 / 103.3 ps
     - 388.0 / 62.8 ps
   * - setup at SS after repair (stage report)
     - +6.5 ps
     - +5.3 ps
   * - hold at FF after repair (stage report)
     - +9.9 ps
     - +10.0 ps
   * - hold buffers of the stage
     - 123
     - 277
   * - overflow
     - 0
     - 0
   * - M7 / M5 usage
     - 0.94% / 6.54%
     - 2.16% / 5.47%

Routed
------

``make final`` then routed it (14 threads, 02:04 to 03:08, 0 markers after the 6th iteration; the
route of record 21 went 17,752 / 2,188 / 1,292 / 52 / 1 / 1 / 0 markers, this one 18,366 /
2,070 / 1,433 / ... / 5 / 5 / 0). The probe on its 6_final and SPEF:

.. list-table::
   :header-rows: 1

   * - figure, routed, SS
     - record 21, 6_final
     - record 21, 6_eco
     - fourth attempt, 6_final
   * - core_clk insertion
     - 374.9 ps
     - 381.3 ps
     - 376.8 ps
   * - core_clk skew
     - 84.8 ps
     - 84.3 ps
     - 60.8 ps (earliest 316.0 ps)
   * - median clock pin
     -
     - 356.2 ps
     - 347.4 ps
   * - top clock nets by layer
     - 626 um M4, 333 um M5, 110 um M6 and M7
     -
     - 11 um M4, 52 um M5, 1,027 um M6 and M7
   * - other clock nets, M4 / M5 / M6 / M7
     - 18,562 / 4,463 / 1,066 / 44 um
     -
     - 10,913 / 865 / 8,976 / 4,002 um
   * - route stage's own report, func setup at SS / hold at FF
     - +26.1 / -2.3 ps
     -
     - +24.7 / +1.3 ps
   * - signal wire
     - 464,050 um
     -
     - 466,247 um

The layer counts are summed from the DEF's clock nets. Skew now meets 80 ps: moving the eight
registers off inner nets worked as traced. Insertion does not: the clock wire moved to M6 and M7
as asked, but the median pin came only 9 ps earlier and the latest 2 ps later. The global-route
estimate had overstated what M4 and M5 cost.

Where the insertion comes from now. Grouped by the tree each pin hangs on, the latest pins are on
the south taps and the macros, and the gated trees of port 1 come next:

.. list-table::
   :header-rows: 1

   * - tree
     - pins
     - mean / latest at SS
     - padding at the tree stage
   * - ``core_clk_tap_1_south``, ``_0_south``
     - 265, 278
     - 371.2 / 376.8, 370.3 / 372.9 ps
     - 8 delay buffers each
   * - ``core_clk_tap_3_south``, ``_2_south``
     - 253, 273
     - 365.9 / 369.9, 365.9 / 368.0 ps
     - 8 delay buffers each
   * - SRAM clock pins
     - 16
     - up to 371.3 ps
     - 9 delay buffers each
   * - port 1's staging and transcoder gates
     - 948
     - 351.9 / 367.9 ps
     - none or 1
   * - ports 0, 2, 3's staging and transcoder gates
     - 948 each
     - 336.8 / 350.8, 339.5 / 358.9, 335.2 / 344.6 ps
     - none or 1

The tree stage levels every tree to one target, its latest tree at placement (349.7 ps here and in
record 21), by chains of delay buffers ahead of the early ones: 4 for the north taps, 8 for
the south taps and 9 for the macros. After routing the trees behind the long chains arrive 16 to 21 ps
after that target, and port 1's gated trees, behind a quarter of 577 north registers and
15 gates on three feeds, arrive about 15 ps after the same trees of the other ports. Insertion is
therefore set by the padding and by port 1's gated trees, not by the top wires.

The late clock paths (``report_checks -from`` the register, ``-format full_clock_expanded``, on
the same 6_final and SPEF at SS) show where the time goes, stage by stage (each figure is the wire
into the cell and the cell):

.. list-table::
   :header-rows: 1

   * - stage
     - port 1 ``tail_payload[0]``
     - port 0 ``tail_payload[0]``
     - port 1 ``tx_data[249]`` (south tap)
   * - port and root buffer
     - 32.3 ps
     - 32.3 ps
     - 32.3 ps
   * - branch buffer (4 loads)
     - 51.1 ps
     - 51.1 ps
     - 51.1 ps
   * - quarter buffer
     - 56.8 ps (8 loads)
     - 50.6 ps (6 loads)
     - none
   * - gate feed, padding, ICG
     - 38.1, 35.1, 24.6 ps
     - 32.8, 35.0, 24.5 ps
     - 8 padding buffers 182.0 ps, tap buffer 20.5 ps
   * - three levels of the tree builder
     - 23.2, 30.7, 73.7 ps
     - 22.1, 28.1, 58.2 ps
     - 21.0 ps and two more
   * - clock pin
     - 367.5 ps
     - 335.9 ps
     - 376.8 ps

Root to quarter takes 134 to 140 ps, against the plan's 120 ps to the tap. The branch and quarter
stages drive long doubled-rule nets with BUFx16f, and each costs about twice a buffer's own
delay. Below port 1's tail gate, the stage into the leaf buffers takes 73.7 ps, where the second
level drives 11 leaf buffers over 31.5 fF.

What follows from it, for a fifth tree: rebalance the padded trees on the routed parasitics in the
ECO stage instead of the placement estimate (one BUFx2 of the south chains is about 19 ps), and
make the slowest gated trees faster, since they set the target: shorter or stronger second levels
below port 1's gates, and quarter buffers with fewer loads. Insertion below 350 ps after the ECO's
reroute (+6 ps in record 21) needs the slowest gated tree near 340 ps, about 28 ps less than port
1's now.

ECO and sign-off
----------------

``make signoff`` then ran on the branch's build from 03:12: the ECO stage (14 threads, to 04:34),
then the whole sign-off run beside the views. The ECO's func pass moved no register (the tree stage
had), and its shift pass gave 49 capture inputs a delay cell, against 4 in record 21: the receive
trees moved to M6 and M7 as well, and the capture inputs' port budgets follow them. From
``build/flow/eco.log``:

::

    ECO 126 cells changed, 244 nets touched, 55651 wires destroyed
    ECO route markers 0
    ECO 41 short M6 pieces patched
    AFTER ECO shift slow setup 34.7 ps, hold 17.4 ps
    AFTER ECO shift fast setup 397.8 ps, hold -2.4 ps
    AFTER ECO func slow setup 20.3 ps, hold 17.4 ps
    AFTER ECO func fast setup 201.0 ps, hold -2.4 ps

The probe on its 6_eco reads core_clk at 374.9 ps with 60.3 ps of skew (earliest 314.6 ps). The
hold miss at FF, -2.4 ps in both modes, is the write data of one SRAM,
``g_lane[1].u_port.u_staging.g_bank[1].u_payload.u_macro/wd_in[60]``: the func pass repaired it to
its 10 ps margin on the routed 6_final, and the reroute took 12 ps from it. With clock nets on M6
and M7, the M6 step now patches 41 short doubled-rule hops instead of 2.

So the fourth attempt meets skew after the ECO as well, and misses insertion by 24.9 ps. As it
stands it would also take a hold miss at FF into sign-off, so it stays on its branch. The whole
sign-off run on its 6_eco (``--out build/signoff/release`` of the branch's build, -j 8) had
passed lock, size, structure, design, bench, placement, coverage, crossings, equiv, grid, power,
parasitics, electrical, corners, macros, ir and gatesim when this record was written, and failed
two:

::

    FAIL  lvs          6 of 7 items passed, 489 s
            fail shorts: 2 shorts: core_clk_quarter_1 to net2808, core_clk_quarter_2 to net2945
    FAIL  slack        34 of 36 items passed, 801 s
            fail hold/func/FF: -0.002426 ns (at least 0), g_lane[1].u_port.u_staging.head_payload[60]$_DFF_P_/QN
            to g_lane[1].u_port.u_staging.g_bank[1].u_payload.u_macro/wd_in[60]; 2 of 28240 endpoints miss

The hold miss is the one the ECO's report showed. The shorts come from the M6 step: it ran every
short hop out to 704 nm without looking at its neighbours, and with 41 hops some patches reached
another net's M6 wire. In record 21 its two patches happened to be clear (checked by hand there,
and LVS passed).

The M6 step now keeps a patch 64 nm (the doubled rule's spacing) from every M6 shape of another
net: wire segments, the M6 ends of vias, and special wires. It tries the centred patch first, then
one reaching east from the hop, then one reaching west, and stops the stage, naming the hop, when
none fits (flow/eco_pieces.tcl, commit 381f670). Run alone on the routed databases before
the step:

- record 21's ``6_eco_routed.odb``: the same two hops patched, both centred, so the geometry and
  the release flow's ECO database are as before (11 s);
- this branch's ``6_eco_routed.odb``: two hops of ``core_clk`` patched, then it stops at a hop of
  ``core_clk_trunk`` at (300.700, 6.832) um, whose every patch would run 16 nm above ``_10549_``,
  a net that the router had taken around the hop on M5 (13 s).

So on this branch the ECO stage would now stop, where before it wrote a layout with two shorts.

The sign-off run then ended (2,284 s):

::

    FAIL  drc          3 of 4 items passed, 2122 s
            fail rule/M7.W.3: 6 of 'M7 horizontal width may not be an even integer multiple of its
            minimum width' at (229.90, 67.57) in rate_transcoder, (229.90, 67.31) in rate_transcoder,
            (254.93, 9.20) in rate_transcoder and 3 more; stock blocks have none
    FAIL  routing      4 of 10 items passed, 2284 s
            fail rules/Metal_Spacing/M6: 11 ..., _10549_ and core_clk_trunk at 300.500 6.824 um, ...
            fail rules/Short/M6: 2 ..., core_clk_quarter_1 and net2808 at 151.690 42.704 um,
            core_clk_quarter_2 and net2945 at 255.070 36.368 um
    SIGNOFF FAIL rate_transcoder (not signed off): 24 passed; failed: routing, drc, lvs, slack

Clocks (40 of 40), electrical, IR and the rest passed. The M6 spacing and short markers are the
patches' (the trunk hop beside ``_10549_`` among them, where the new step stops). M7.W.3 is the
same kind of rule on M7 for short doubled-rule hops, which the M4 to M7 layers of the release flow
never made; the M6 step does not cover M7. A fifth attempt that keeps clock nets on M6 and M7 needs
the router to avoid short doubled-rule hops on both layers, not patches after it.

Since the deck draws only 91 windows, the DEFs were also scanned whole for doubled-rule pieces on
M6 and M7 shorter than 641 nm (``runs/probes/short_ndr_pieces.py``; it lists the wire segments, so
a patched hop still appears). Record 21's signed-off 6_eco.def has two, both on M6, the two hops
that the step patches, and none on M7. This branch's 6_eco.def has 47, 6 of them on M7.
