Hold in both modes and chains ordered by clock leaf
===================================================

The first tree needed 7,686 hold buffers in the clock tree stage, 6,739 of them on scan inputs.
Chain neighbours had been stitched by location before the tree, so they often hung on different
branches, and 5% OCV on the uncommon part of their clock paths took up the flop's clock-to-output
at FF. Shift hold was not repaired at all: the flow repaired hold with the functional constraints
only, and the flow did not time registers behind clock gates with ``scan_en`` held high (record
12), so sign-off found -69.0 ps at SS on 531 capture-flop inputs in shift.

Fixes
-----

- ``flow/scan_order.tcl`` orders the chains again once the tree is built. It walks each domain's
  tree depth first, so that neighbours share a leaf driver, cuts the order into chains of the same
  lengths as before, matches them to the scan ports by distance and removes the hold buffers of
  the old order. One core chain must still cross from one branch to the other, because the west
  branch holds 3,511 scan flops and the east 3,293, which no split into chains of 680 and 681
  divides.
- ``flow/shift_hold.tcl`` repairs hold in a session of its own with ``constraints/shift.sdc``,
  after the functional repair of the clock tree stage. With ``scan_en`` held high there, the
  functional data pins are not timed, so its buffers land on scan inputs and on the receive
  ports, where functional setup has over 400 ps to spare.
- The ECO stage repeats both passes on the routed database (record 17).

Result
------

Hold buffer counts by stage, from the clock tree stage's logs and a count of the ``hold*`` cells in
each database. The first row is record 10's tree; the others are the tree of record 13.

.. list-table::
   :header-rows: 1

   * - stage
     - hold buffers added
     - of them driving a scan input
   * - first tree, functional repair (record 10)
     - 7,686
     - 6,739
   * - ordered chains, functional repair
     - 834
     - 54
   * - shift pass
     - 1,017
     - 77
   * - repair at global route
     - 271
     - 19

On the same database, a scratch run of the order before and after showed the effect alone: hold
repair at placement parasitics needed 7,704 buffers with the old order and 457 with the new one,
hops between tap regions fell from 89 to 3, and hops that share a leaf driver rose from 2,829 to
11,167 of 12,822. The scan shift simulation passed on every chain of the reordered database. The
price is wire: hops are about twice as long in total (46.1 mm against 24.4 mm), because the
registers under one leaf are spread out.

Hold after the shift pass, at placement parasitics: shift -47.3 ps at SS and -25.0 ps at FF before,
+12.2 ps and +10.0 ps after. Setup in shift stayed at +17.7 ps at SS.
