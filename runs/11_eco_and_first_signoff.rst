First ECO and the first sign-off run on the routed database
===========================================================

ECO stage
---------

``make eco`` read the routed database (6_final) with its extracted parasitics at SS and FF. A first
try released both test inputs from their cases, which timed the reset bypass of ``test_mode`` as a
functional path (-701.4 ps at ``hreadyout``) and stopped in ``repair_timing`` with RSZ-0074. The
stage now releases ``scan_en`` alone:

::

    BEFORE ECO slow setup 25.7 ps, hold 4.3 ps
    BEFORE ECO fast setup 195.1 ps, hold -1.6 ps
    [INFO RSZ-0046] Found 339 endpoints with hold violations.
    ECO 1211 nets rerouted

Detailed routing then went from 2,234 markers to 702 and stopped in its third iteration:

::

    [ERROR DRT-1231] Pin g_lane\[2\].u_port.u_transcoder.high_payload\[16\]$_DFF_P_/D does not have access point

The pin belongs to a net that the ECO did not touch, as the closing notes describe for this
router. The next ECO round destroys the wires of such nets too and routes again. Until it passes,
sign-off and the own checks read 6_final.

Sign-off on 6_final
-------------------

``signoff run`` on a copy of the configuration that differs only in ``[files]`` (6_final.odb and
6_final.gds), with 2 cores beside the ECO. What had finished when this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, placement, crossings, equiv, parasitics, corners
     - pass
   * - lvs
     - pass, 7 of 7
   * - electrical
     - fail: 576 ports meet logic with no buffer between (``core_rst_n``, ``haddr[0]``, ``hrdata[0]`` and more)
   * - slack, func
     - hold at FF -1.6 ps on 3 SRAM write-data pins; setup and the other corners pass
   * - slack, shift
     - hold -69.0 ps at SS, -51.4 ps at TT, -40.6 ps at FF, 531 endpoints: the rx capture flops, whose inputs have a minimum delay of 0 in shift against about 230 ps of clock insertion

Causes and the fixes that follow:

- Port buffers. The flow never runs ``buffer_ports``, so every input pin drives its first gate
  directly and every output comes straight from its register. Placement needs an input and an
  output buffer on each signal port.
- Shift hold at the capture banks. Timing repair after the tree sees func alone, with ``scan_en``
  released. The rx ports' minimum input delay is 330 ps in func and 0 in shift, so the capture
  flops need hold repair in shift, best with the shift constraints loaded as a second mode.
- The three func hold misses at FF are what the ECO stage repairs.

Later in the same run: grid, power and coverage passed, and the static drop failed:

::

    FAIL  ir           0 of 2 items passed, 1717 s
            fail drop/VDD: 7.1695 % (at most 3), 45.2 mV at g_lane[0].u_port.u_staging.g_bank[0].u_side.u_macro (51.233, 42.72)
            fail drop/VSS: 6.8122 % (at most 3), 42.9 mV at g_lane[1].u_port.u_staging.g_bank[1].u_side.u_macro (150.997, 30.48)

The worst points are the side macros in the channels, fed from one bump row per rail. The grid
joins the macros' M4 rails from M5 straps alone, and the channels carry no M8 strap of their own.

Verdict
-------

The run ended after 66 minutes on 2 cores:

::

    SIGNOFF FAIL rate_transcoder (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Besides the failures above, the clock check found 46 of 13,097 clock pins over the kit's 60 ps
slew at TT (97.5 ps on the pair registers of port 1's transcoder), and ``record`` failed because
runs/signoff.csv has no row yet. DRC (3 of 3), LVS, routing, macros, grid, power, gatesim,
bench, coverage and mutants passed. Figures from report.json:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +25.7 / +141.1 / +195.1 ps
   * - hold slack, func, SS / TT / FF
     - +3.6 / +8.3 / -1.6 ps
   * - setup slack, shift, SS
     - +86.2 ps
   * - hold slack, shift, SS / TT / FF
     - -69.0 / -51.4 / -40.6 ps
   * - clock_latency_ns, clock_skew_ns, port_skew_ns
     - 0.317, 0.092, 0.034
   * - clock_slew_ps
     - 97.5
   * - power_mw (macros 108.0)
     - 124.5
   * - ir_drop_pct
     - 7.17
   * - placed_cells, utilisation_pct (final, with repair buffers)
     - 58,368, 56.1
   * - wire_length_um
     - 450,590
