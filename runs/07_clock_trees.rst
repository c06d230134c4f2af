Clock trees and timing repair
=============================

The clock tree stage builds the core tree as placed buffers above four channel taps and leaves
the levels below each tap to the tree builder. The root buffer stands at the ``core_clk`` pin in
the middle of the south edge. The trunk runs east and west in the middle of the south band to
branch buffers in the gaps between port groups 0 and 1 and between 2 and 3, and each branch net
continues to the two channels on either side and north to a tap above the side macros, so every
tap is the same distance from the root. The pin net, trunk, branches and taps carry a rule of
double width and spacing. Each ``rx_fclkL`` pin buffer drives the capture bank's branch, the FIFO
branch (pointers and synchronisers) and the entries' clock gates, and ``hclk`` has a small tree at
the west end. Every tap net, lane branch and gated net is listed to the tree builder, and the
clock wires are estimated as M5.

Balancing
---------

The tree builder balances each listed net on its own. In the first tree the gated registers of the
core arrived up to 100 ps after the free ones, because the clock gates were put a level or two
below the taps:

::

    core_clk_tap_1 free    n  1017 min 238.2 mean 263.2 max 283.9
    core_clk_tap_1 gated   n  1332 min 248.3 mean 334.0 max 397.6
    rx_fclk0_fifo gated    n  1056 min 224.3 mean 227.0 max 230.1
    rx_fclk0_capture       n   133 min 124.6 mean 127.1 max 130.6

The clock gates of each quarter and of each lane now hang on a buffer of their own beside the tap.
After the tree, every tree that arrives early against the latest one of its clock gets BUFx2 delay
buffers ahead of its root driver, about one for each 16 ps, with the target fixed at the first
measurement. The macros' clock pins are disconnected before the tree and then driven by a BUFx8
each, fed from the branch beside their group's tap and delayed to the same target.

Three earlier forms of the balancing failed:

- Delay buffers ahead of every early leaf net (FIFO_DEPTH = 8) inserted 3,754 and then 5,914
  buffers in two passes without converging. The run was stopped.
- With the target taken afresh in each pass, overshoots raised it every time, and core insertion
  rose to 348 to 464 ps at SS with 116 ps of skew.
- With the macro buffers fed from the tap net, the tap's own delay buffers delayed the macros a
  second time, and they arrived at 413 to 453 ps.

Repair
------

The constraints are read again after the tree, so that the port budgets count from the mean
arrival. For repair the test inputs are released from their cases, so that the shift paths get
hold repair too. Setup is repaired first with a margin of 5 ps, then hold at both corners with
5 ps. A hold margin of 15 ps (FIFO_DEPTH = 8) took 10,199 hold buffers, and 5 ps took 7,095 there
and 7,686 at FIFO_DEPTH = 10.

Result at FIFO_DEPTH = 10
-------------------------

Placement parasitics, slow (SS) and fast (FF) corners loaded together. Insertion is measured from
the clock pin, midway between early and late, over every register clock pin and, for core_clk,
the 16 macro clock pins.

.. list-table::
   :header-rows: 1

   * - clock
     - pins
     - insertion at SS (ps)
     - skew at SS (ps)
     - insertion at FF (ps)
     - skew at FF (ps)
   * - core_clk
     - 7,010
     - 267.0 to 344.3
     - 77.3
     - 160.6 to 219.3
     - 58.7
   * - rx_fclk0 capture bank
     - 133
     - 218.3 to 225.5
     - 7.2
     - 126.3 to 131.7
     - 5.5
   * - rx_fclk1 capture bank
     - 133
     - 213.8 to 222.1
     - 8.3
     - 123.6 to 129.7
     - 6.1
   * - rx_fclk2 capture bank
     - 133
     - 214.3 to 221.4
     - 7.1
     - 123.7 to 129.3
     - 5.5
   * - rx_fclk3 capture bank
     - 133
     - 223.2 to 228.8
     - 5.5
     - 129.6 to 134.5
     - 4.9
   * - rx_fclk0 to rx_fclk3, whole lane
     - 1,497 each
     - 194.8 to 238.4
     - 25.4 to 32.0
     - 119.8 to 139.9
     - 9.5 to 17.3
   * - hclk
     - 115
     - 105.0 to 126.4
     - 21.5
     - 64.1 to 82.7
     - 18.6

.. list-table::
   :header-rows: 1

   * - check after repair
     - SS
     - FF
   * - setup WNS
     - +9.7 ps
     - +152.8 ps
   * - hold WNS
     - +8.7 ps
     - +4.6 ps
   * - capture bank input hold, worst lane
     - +73.9 ps
     - +174.5 ps

::

    CTS target core_clk 314.0 ps
    CTS balance pass 0, 302 delay buffers
    [INFO RSZ-0046] Found 8848 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7686 hold buffers.
    Design area 22252 um^2 56% utilization.

The tree builder added 2,265 buffers and the balancing 353.

The chains traced from every ``scan_in`` to its ``scan_out`` with the table's lengths after hold
repair.

Open points
-----------

- Core skew is 77.3 ps against 80, and insertion 344 ps against 350. The balancing can only
  add delay, so every tree is brought to the latest one. In the FIFO_DEPTH = 8 runs those were
  the staging write registers (278 flops behind one ICGx1). The plan's 275 ps of insertion is
  not met.
- Of the 7,686 hold buffers, 6,739 drive SI pins alone. Neighbours in a chain often hang on
  different branches, and 5% OCV on about 200 ps of uncommon clock path, with 8 ps of
  uncertainty, takes up the flop's clock-to-output at FF. Reordering the chains by clock leaf after the tree would remove most of
  them.
- Only placement parasitics were used. The trunk and branches are not yet held to M6 and M7 by
  the router, and the figures are to be repeated on the routed database.
- The earlier runs' setup and hold figures were taken from the first path group only and are not
  given.
