ECO margins for the reroute
===========================

The sign-off run on the fifth tree attempt's ECO database (runs/25_clock_tree_fifth_attempt.rst)
failed two items: electrical (two pins of net ``_36375_`` at 339 ps of slew at SS against 320)
and slack (shift hold at FF -0.36 ps at lane 2's capture flop of ``rx_data2[7]``, where the ECO's
own report read +0.1 ps). Both were traced on that attempt's databases (6_final with its SPEF,
the func pass's 6_eco_func with the stage's input SPEF, and 6_eco with its SPEF) in scratch
sessions that read the project's SDCs after the parasitics, as the stage does.

Slew of ``_36375_``
-------------------

``_36375_`` is a functional net, not one that case analysis holds: a ``NOR2x1_ASAP7_75t_R`` of
``u_bridge_core.access_addr[6]`` and ``[7]`` drives a ``NAND2x1`` and a ``BUFx2`` 75 and 58 um to
its east, on a setup path of the register file's read word (102.9 ps of slack at SS). The ECO
never touched it, but its reroute, which routes every signal net again from its guide, made its
wire longer:

.. list-table::
   :header-rows: 1

   * - database
     - wire capacitance
     - total capacitance
     - slew at the far load, SS
   * - 6_final (route stage)
     - 14.7 fF
     - 16.2 fF
     - 263.4 ps
   * - 6_eco (after the reroute)
     - not read
     - 21.1 fF
     - 339.0 ps

The func pass had repaired slew with a 15% margin (272 ps), which 263.4 ps met. Over the 869 nets
with more than 150 ps of slew at SS on 6_final, the reroute raised the worst slew by up to 40%
(``g_lane[2].u_port.u_staging.g_bank[0].u_payload.wdata[51]``, 206.2 to 288.0 ps), 35% on one
more net and 29% on ``_36375_``; 5 nets of the func pass's input lie over 272 ps, 63 over 240 ps
and 124 over 224 ps.

Shift hold at the capture inputs
--------------------------------

The client ports' input delays follow the mean clock arrival of their receive clock, which
sign-off's SDC helper fixes as the latency of one reference register, picked from the arrivals
when the SDC is read. For ``rx_fclk2`` that register is a FIFO entry register
(``g_lane[2].u_lane.u_fifo.g_entry[2].value[54]``), whose gate feed the ECO's func pass splits to
bring the clock slew at TT under 60 ps. The shift pass reads the input's SPEF, in which the split
net has no parasitics (0 fF of wire) and the net it came from keeps the wire of all ten loads. The
budget of ``rx_data2`` at FF, and the hold of the capture input that failed:

.. list-table::
   :header-rows: 1

   * - state
     - input delay, rx_data2, FF
     - hold of ``g_lane[2].u_lane.u_capture.data[7]``, shift, FF
   * - 6_final with its SPEF
     - 102.9 ps
     - +15.3 ps
   * - func pass output with the input SPEF (what the shift pass sees)
     - 102.9 ps (107.0 ps in a session without the routing layers set)
     - +15.3 ps (+19.4 ps)
   * - 6_eco with its SPEF
     - 88.7 ps
     - +0.1 ps (sign-off: -0.36 ps)

Over the 531 capture inputs, the shift hold at FF on 6_eco was 5.8 to 24.3 ps below what the
pass's state gave (22.0 ps median) for all but one, which had taken a delay cell, and 387 of them
stood under 30 ps in the pass's state. The pass gives a capture input a delay cell only under 15 ps, so 6 did and
the rest lost their margin in the reroute. Reading placement estimates before the SPEF does not
help: the SPEF reader replaces every net's parasitics, and the split net still reads 0 fF.

A completion-step repair, stopped
---------------------------------

The first fix measured both again in the ECO's completion step, on the rerouted design's extracted
parasitics: 99 capture inputs under 5 ps took a delay cell and ``repair_design`` with a 5% margin
put one buffer on ``_36375_``; the 100 changed cells were legalised with every other cell locked,
their nets' wires destroyed, and the global and detailed router run in an incremental window.
The detailed router's first iteration over the routed design went from 0 markers at 20% to 643,668
at 30% and 1,015,625 at 60%, and the run was stopped at 70%. The repair after the reroute would
need a route of its own that has not been made to work, so the stage goes back to deciding before
its one reroute, with margins that cover what the reroute does.

Fix
---

In flow/eco.tcl (commit 493fc22):

- the shift pass gives a delay cell to every capture input under 30 ps of hold (above the 24.3 ps
  the reroute took at most), whose func setup slack on 6_eco was at least 588 ps at SS;
- both passes repair slew with a 30% margin (224 ps), above the 40% rise of the worst net.

ECO run
-------

The stage ran again from the fifth attempt's 6_final with these margins (``make eco``, 14
threads). From ``build/flow/eco.log``:

::

    [INFO RSZ-0034] Found 128 slew violations.      (func pass, test inputs released)
    [INFO RSZ-0038] Inserted 153 buffers in 119 nets.
    [INFO RSZ-0032] Inserted 96 hold buffers.
    AFTER FUNC PASS func slow setup 21.6 ps, hold 25.6 ps
    AFTER FUNC PASS func fast setup 183.6 ps, hold 10.0 ps
    ECO 524 capture inputs under 30 ps took a delay cell
    ECO 797 cells changed, 1576 nets touched, 55233 wires destroyed
    ECO route markers 0
    ECO 4 short M6 pieces patched
    AFTER ECO shift slow setup 30.8 ps, hold 28.3 ps
    AFTER ECO shift fast setup 390.4 ps, hold 1.3 ps
    AFTER ECO func slow setup 25.9 ps, hold 28.3 ps
    AFTER ECO func fast setup 184.5 ps, hold 1.3 ps

The ECO session counted 524 capture inputs under 30 ps where a scratch session of the FF corner
alone had counted 387; the stage loads both corners in one session, which the per-lane check
avoids because it mixes the corners' clock latencies. After the reroute the worst hold of every
receive clock group at FF is a FIFO entry's scan input (9.1 to 9.7 ps), so the capture inputs
keep more than that. The worst hold in both modes at FF is now an SRAM write-data pin,
``g_lane[1].u_port.u_staging.g_bank[0].u_payload.u_macro/wd_in[59]``, at +1.3 ps (the func pass
had left it over its 10 ps hold margin). The slew report after the ECO lists no violator. The
reroute left four short doubled-rule M6 hops, all patched.

Sign-off of the two items
-------------------------

Sign-off's slack and electrical checks alone on that ECO database (``signoff run
signoff/rate_transcoder.toml --only slack,electrical -j 1``, beside the release clone's detailed
route):

::

    PASS  electrical   13 of 13 items passed, 1557 s
    PASS  slack        36 of 36 items passed, 1558 s
    figures: period_ns=0.941 setup_slack_ns=0.025915 hold_slack_ns=0.001343
    SIGNOFF PARTIAL rate_transcoder (not signed off): 2 passed; not run: ...

Sign-off's hold of +1.343 ps agrees with the stage's +1.3 ps. The own clock check on the same
database with its SPEF at SS: ``core_clk insertion 338.5 ps, skew 63.8 ps (earliest 274.8 ps)
over 7010 clock pins, limits 350 and 80 ps PASS``, the capture banks within 350 and 80 ps.

The flow at commit 76ccf63 carries the fifth tree and these margins (runs/patches/25_clock_gate_clones.patch
stays as the record of the attempt), and the release run (runs/27_release_run.rst) builds it from
a clean checkout.
