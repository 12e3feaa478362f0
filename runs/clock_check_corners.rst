Clock check on each corner's parasitics
=======================================

The specification limits the clock's insertion delay to 3.5 ns and its skew to
0.6 ns at ss_100C_1v60, which the neighbour's budgets assume. Sign-off's clocks
check measures neither, so the project's clock check (``make check-clock``) is
the only one that does. Up to release 1.5 it read one SPEF for all three
corners: the flow's own extraction with the platform's nominal rules. The
hand-off's ss SPEF comes from the kit's maximum rules, whose met3 resistance is
0.00166 against 0.00122 and whose met1 is about a third higher, and the ff SPEF
from the minimum rules. The slow corner's tree therefore read about 0.13 ns
short, and the check's 3.40 ns bound let through a tree of about 3.53 ns on
slow wires.

Fix
---

- ``scripts/check_clock.py`` takes a SPEF with each corner, as the SRAM slew
  check does, and ``make check-clock`` gives it the hand-off's SPEF of that
  corner. It now also reports the worst slew at the sinks alone, next to the
  worst over every tree pin.
- The bound is the specification's 3.5 ns. Release 1.2 had set 3.40 ns, 100 ps
  under the limit, on the nominal-wire figure. On slow wires that bound stood
  for about 3.53 ns, so 3.5 ns on the hand-off's ss parasitics is the tighter
  check of the two. The skew bound stays at 0.6 ns.

Seen failing
------------

Release 1.2's revision A (c90540e), built again by ``make handoff`` on a clone,
timed with the old and the new check against the 3.40 ns bound:

==============================  ============  ==========  =========  =========
Check                           ss insertion  ss skew     ff insert  Result
==============================  ============  ==========  =========  =========
Release 1.2's, nominal SPEF     3.346 ns      0.388 ns    1.332 ns   passed
New, hand-off SPEF per corner   3.476 ns      0.411 ns    1.294 ns   failed
==============================  ============  ==========  =========  =========

The new check printed ``FAIL func ss_100C_1v60: insertion 3.476 ns over 3.4 at
gen_lane[2].u_lane.u_chunk_fifo.entry[4][55]$_DFFE_PP_/CLK``, and the same for
shift and capture. The old check's 3.346 ns equals release 1.2's record, and
the new check's 3.476 ns the 3.475 ns that the clock-roots report read on the
same hand-off parasitics (runs/signoff_release_12.rst). A missing SPEF fails
with ``FAIL missing input``.

The released layouts
--------------------

The five layouts of release 1.5, rebuilt by ``make`` from this change's sources
with DEFs equal to release 1.5's byte for byte, measured by the new check (ns,
every mode alike):

==========================  =========  =========  =========  =========  =========
Figure                      A          B          85 MHz     A1         B1
==========================  =========  =========  =========  =========  =========
Insertion at ss             3.407      3.407      3.456      3.408      3.408
Skew at ss                  0.474      0.460      0.418      0.474      0.459
Insertion on nominal wires  3.275      3.275      3.322      3.275      3.275
(release 1.5's record)
Skew on nominal wires       0.449      0.436      0.404      0.448      0.435
Worst tree pin slew at ss   0.620      0.620      0.622      0.620      0.620
Worst sink slew at ss       0.188      0.188      0.187      0.188      0.188
Worst sink slew at tt       0.118      0.118      0.121      0.118      0.118
Insertion at ff             1.268      1.269      1.287      1.268      1.269
==========================  =========  =========  =========  =========  =========

Every configuration meets 3.5 ns and 0.6 ns at ss. Revision A keeps 93 ps of
insertion and the 85 MHz grade 44 ps. The worst tree pin is a delay cell's
input on lane 1's branch net, which one clkbuf_16 drives
(``clock_delay_157/A`` behind ``clock_branch_lane_1_0`` on revision A).
Sign-off's clocks check holds the register clock pins to 150 ps at tt. Since
no configuration is over a limit, the trees stay as they are. Their base layers
have been fixed since release 1.4.
