Regions and channels
====================

The first placement of the floorplan as planned (lane SRAMs at the edges,
banks in a 2x2 cluster with a 60 um gap between the columns, no regions) spread
the lanes. 37% of lane 0's cells, its chunk FIFO and unpacker among them, sat
under the lower banks, 1 mm from its SRAM, because the strips beside the SRAMs
were taken by the tile writer and the other lanes. A global route then
overflowed in the 60 um gap between the bank columns and where it meets the
bank channel. SRAMs block met1 to met4, so every wire between the bank channel
and the north band goes through that gap or round the cluster, and the bank
channel has only met1 and met3 for horizontal wires.

We tried the changes below on one netlist (526,810 um2 of cells with scan),
each through detailed placement and a global route without the clock nets.
Overflow counts gcells over capacity. The bank gap and the channel blockages
are those of the fix below.

===========================================  ========  =======  ========
Floorplan                                    WNS (ns)  HPWL     Overflow
===========================================  ========  =======  ========
As planned, no regions                       +0.74     2.20 m   714
Lane regions                                 -0.42     2.45 m   3,699
Lane regions, bank gap, blockages            +0.60     2.71 m   2,509
Same, with the tile writer region            0.00      2.47 m   256
Same, placement seed 2                       +0.49     2.48 m   574
Tile writer region, bank gap, blockages      +0.57     2.32 m   10
===========================================  ========  =======  ========

On a later netlist (559,389 um2 with scan) the last two gave the same picture:
lane regions +0.09 ns and 907 overflowing gcells, no lane regions +0.60 ns and
7. Lane regions reaching the core's top and bottom gave +0.48 ns and 1,230.
Regions that held a lane's cells without its FIFO and unpacker registers left
those registers far from their own logic (HPWL 3.84 m, 15,042 overflowing
gcells) and were dropped at once. An earlier try that held only the lanes'
registers did the same (HPWL 5.4 m, WNS -1.11 ns).

Fix
---

- The gap between the bank columns is 120 um (``BANK_GAP``), and soft
  blockages keep cells out of both bank gaps and both lane channels.
- The tile writer is held in a region under the lower banks. The bank write
  ports face out of the cluster, so its paths to them are registered either
  way, and the bank channel is left to the rotator's 128 read bits.
- The lane regions are off (``LANE_REGIONS 0``). They packed each strip to
  about 60% and raised the overflow by two orders of magnitude, and placement
  without them met timing by more.

Open
----

Without regions the lanes' FIFOs and parts of their pipelines spread into the
bank channel and under the lane SRAMs, about 1 mm from their SRAM at worst.
This is the condition under which the specification's Floorplan section asks
for lane regions, and it widens each lane's gated clock domain. We keep the
regions off until the clock tree shows what the spread costs in insertion delay
and skew. ``LANE_REGIONS 1`` restores them.
