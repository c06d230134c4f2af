Whole sign-off run on the rebuilt layout
========================================

``signoff run signoff/rate_transcoder.toml -j 8 --record --out build/signoff/release`` at commit
707321e, on the routed database 6_final built by the flow of commit e8ddefa (records 12 to 16).
It took 30 minutes, and wrote runs/signoff.csv.

::

    FAIL  electrical   13 of 14 items passed
    OPEN  slack        34 of 36 items passed
    OPEN  clocks       38 of 40 items passed
    FAIL  ir           2 of 3 items passed
    FAIL  record       0 of 1 items passed
    SIGNOFF FAIL rate_transcoder (not signed off): 24 passed; failed: ir, electrical, record;
        open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The three failed checks failed on rows of signoff/pending that nothing fails under any more: port
buffers, IR drop and the missing record. The file was updated while the run went on, but the run
had read it at its start. The rows are removed. Run alone afterwards (build/signoff/stale), electrical
passed 13 of 13 items and ir 2 of 2. The record check, run alone, had no figures to compare and
failed on that; the whole run had written runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (record 11)
     - this run
   * - setup, func, SS
     - +25.7 ps
     - +33.1 ps
   * - hold, func, SS / FF
     - +3.6 / -1.6 ps
     - +16.1 / -2.3 ps
   * - hold, shift, SS / TT / FF
     - -69.0 / -51.4 / -40.6 ps
     - +0.8 / +1.4 / -2.3 ps
   * - clock slew at TT, pins over 60 ps
     - 46, worst 97.5 ps
     - 1, 75.9 ps
   * - IR drop, VDD / VSS
     - 7.17% / 6.81%
     - 1.72% / 1.41%
   * - ports without a buffer
     - 576
     - 0
   * - port skew
     - not recorded
     - 27.5 ps
   * - power at SS, workload
     - 124.5 mW
     - 124.0 mW
   * - signal wire
     - not recorded
     - 462,329 um

The hold misses are 18 SRAM write-data pins of lane 2's payload bank, 21.1 ps in all, and the slew
miss is one register on a leaf of lane 2's staging head gate. The ECO stage repairs both but does
not yet end in a clean route (record 17).

On the ECO database
-------------------

Once the ECO stage routed clean (record 17), the whole run was repeated on 6_eco at commit 02798e0
(``--out build/signoff/eco``, 27 minutes), and it rewrote runs/signoff.csv:

::

    FAIL  drc          3 of 4 items passed
        fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its
        minimum width'
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst _71180_/A1 0.3254 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
        fail hold/shift/FF: -0.000762 ns, rx_data3[124] to g_lane[3].u_lane.u_capture.data[124]
    PASS  clocks       40 of 40 items passed
    SIGNOFF FAIL rate_transcoder (not signed off): 25 passed; failed: drc, electrical; open: slack

The ECO closed func hold at FF (+5.8 ps) and clock slew (47.9 ps at TT), and left setup at +26.6 ps
in func at SS. Its route of every net brought three new misses: the DRC rule and the slew above,
and shift hold at FF moved from its repaired +10 ps to -0.8 ps. Both failures are in
signoff/pending now, added after the run had read the file.
