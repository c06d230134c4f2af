Scan chains at FIFO_DEPTH = 10
==============================

The scan stage stitches the placed scan flops into mux-D chains by location. Every SDFH flop is
traced from its clock pin back through clock gates and buffers to its clock port, and each chain
stays inside one clock domain. The synchroniser flops are plain flops and stay out of the chains.

The stage gives each domain the fewest chains that keep every chain at or below the shortest
length the ports allow, and chains left over go to the domain with the most flops. Each domain is
cut into slices of equal count from west to east, one slice a chain, and within a slice the flops
are taken in an even number of columns, up one and down the next, so that both ends of a chain
lie at its south edge. The ties on ``scan_out`` are removed and the buffer at each port now takes
the chain's tail. Note that SDFHx1 has only QN, so every flop inverts the shifted data.

Chains
------

On the placement at FIFO_DEPTH = 10 (23 scan ports) the domains need exactly 23 chains of at
most 700 flops, so every port is used and no chain is left over:

.. list-table::
   :header-rows: 1

   * - domain
     - scan flops
     - chains
     - flops per chain
   * - core_clk
     - 6,804
     - 10
     - 680 or 681
   * - rx_fclk0 to rx_fclk3
     - 1,483 each
     - 3 each
     - 494 or 495
   * - hclk
     - 109
     - 1
     - 109

The chain table (chain, domain, length, first and last flop) is written beside the database as
``scan_chains.txt``, with instance names as the netlist gives them, without escapes. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``, and its length is the number of inversions. A trace from each ``scan_in`` through SI and QN, across the repair buffers,
ended at the ``scan_out`` of the same index with the table's length, and met all 12,845 scan
flops once.

The run on the earlier placement (FIFO_DEPTH = 8, 24 ports) gave 15 core chains of 452 or 453,
two chains of 608 per lane and one of 109.

Repair
------

Chain heads and tails reach the test pins on the west edge across the strip, so the new port
nets are repaired as in placement, with the test inputs released from their cases:

::

    [INFO RSZ-0034] Found 31 slew violations.
    [INFO RSZ-0038] Inserted 65 buffers in 31 nets.
    max displacement           16.9 u
    worst slack max -24.8
    tns max -49.1
    Design area 20894 um^2 52% utilization.

The setup misses are the scan outputs of the eastern core chains. The functional constraints time
each scan port against its chain's clock with half the period, and about 350 um of wire from the
tail to the west edge does not fit in that with ideal clocks. Timing repair after the tree closes
them (see the clock tree record).

Open points
-----------

- The core chains are 19 flops short of the limit. About 190 more core flops need a 24th pair
  of scan ports.
- The chains are ordered before the clock tree exists, so neighbours in a chain often sit under
  different clock branches. Their shift paths then need hold buffers after the tree.
