Scan chain order
================

The first stitch cut the flip-flops into eight horizontal strips of equal
count and ran each chain east along the lower half of its strip and back west
along the upper half, so that both ends lay near the scan pins on the west
edge. Each half was sorted by x alone, so consecutive flops jumped across the
half's height, up to about 100 um a step. The chains added about 480 mm to the
wire length of the placed design (HPWL 2.12 m after global placement, 2.61 m
after stitching, repair and detailed placement).

The chains now follow a Hilbert curve over the die, which keeps neighbours in
a chain neighbours on the die, and the curve is cut into eight chains of equal
length. The chain whose ports lie lowest on the west edge takes the segment
whose flops lie lowest on average. Only the ends of a chain now run to the
west edge.

=====================================  ========  =========
Order                                  HPWL      Setup WNS
=====================================  ========  =========
Strips, east and back                  2.61 m    +0.42 ns
Hilbert curve                          2.45 m    +0.46 ns
=====================================  ========  =========

Both rows are on the first synthesized netlist (12,281 flip-flops) with the
lane regions of that time, after detailed placement. Chains stay balanced
(1,535 or 1,536 flops then, 1,671 or 1,672 now), and no chain ends on the
first stage of the reset synchronizer. A shift simulation through the chains
has not been run. ``build/pnr/scan_chains.txt`` lists each chain in order for
it.
