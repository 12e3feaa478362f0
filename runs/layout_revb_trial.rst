Revision B pin trial
====================

Revision B moves every ``out_*`` pin to the east third of the north edge in the
same order, and the east third of the north band carries a soft placement
blockage in revision A to leave room there. ``make revb-trial`` checks that the
moved pins can be reached. It places the revision B pins from
``pins/north_rev_b.txt`` twice:

- on a copy of the revision A floorplan, which is then placed and stitched as
  revision A and routed globally,
- on the placed revision A design, as the ECO will find it, and routed
  globally.

The clock nets are left out of both routes, since they have no tree yet. With
the revision A die of 3643.66 um, the output span runs from ``out_data[0]`` at
x = 2701.35 um to ``out_addr[23]`` at x = 3371.11 um, at the 7.36 um pitch of
revision A. The input pins keep their revision A places.

=====================================  =====  ======  =====  ============
Overflowing gcells                     West   Middle  East   North band
=====================================  =====  ======  =====  ============
Revision A, placed                     17     11      18     3 (middle)
Revision B, placed from the floorplan  3      6       6      1 (middle)
Revision B pins on placed revision A   13     11      15     1 (middle)
=====================================  =====  ======  =====  ============

No gcell in the east third of the north band overflows in either trial. The
few in the middle of the band overflow in revision A as well. The trial placed
from the floorplan reached a setup WNS of -0.72 ns before the clock tree, on
P2 of lane 2, not on an output path. Revision A's own placement meets P2 by
+0.34 ns, so the figure shows how far two placements of one netlist can differ. The budgets of revision B
(6.5 ns outside) were not applied here, and the ECO itself was not run.
