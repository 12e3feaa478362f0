Clock trunk of inverters and tap balancing
==========================================

We rebuilt the clock tree of the routed layout on the same placement
(``build/pnr/3_1_place_detail.odb``, commit b15e185 with the work tree's RTL
changes of the time, synthesized before the later edits in ``rtl/``) and
routed each try in ``build/pnr_clock``. Figures marked as estimates come from
placement parasitics at ss_100C_1v60 in the func mode, 5% derate included.
Every SRAM clock pin rests on the typical-only view.

Cause
-----

The old trunk was one clkbuf_16 at the pin for 1.8 mm, with 0.58 ns of slew at
the branch inputs. Adding clock buffers to the trunk made the slew good but the
insertion worse, since at ss a clkbuf_16 spends about 0.25 ns in its first
stage whatever it drives. With two buffers on the trunk and two on each branch
every tap came out 0.45 ns later (estimate 3.25 to 4.86 ns).

Fix
---

- The trunk is three clkinv_16 from the pin to the centre, about 600 um apart.
  Each branch starts with a clkbuf_16 at the centre, which keeps the load on the
  last trunk inverter small, and has one clkinv_16 halfway to its tap, so every
  tap sees the same five stages and an even number of inversions.
- The tree builder may use clkinv_4, 8 and 16 besides the clock buffers. The
  lane trees lost one to two levels of delay (lane 0's gated tree 4.42 to
  3.56 ns, estimate).
- Taps whose latest sink is early get clkbuf_2 cells in front of them, up to
  three rounds against the latest tap as first measured.

Lane regions were tried again as the lane strip plus free rows beside it (lane
0 reaching into the north band, lanes 1 and 3 under their SRAMs, 0.25 to
0.39 mm2 for about 110,000 um2 of cells each). Placement then missed P2 of
lane 1 by 4.46 ns and lane 0's gated tree reached 4.56 ns (estimate), so the
regions stay off.

Results
-------

Clock check of the routed design (func, the same in shift and capture):

===========================  ========  ========  ======  ======  ==========
Tree                         Corner    Latest    Early   Skew    Tree slew
===========================  ========  ========  ======  ======  ==========
Buffer trunk (before)        ss        4.144     2.742   1.402   0.588
Buffer trunk (before)        tt        2.383     1.557   0.826   0.400
Buffer trunk (before)        ff        1.645     1.063   0.582   0.316
Inverter trunk and tree      ss        3.540     2.757   0.783   0.389
Inverter trunk and tree      tt        2.054     1.631   0.423   0.258
Inverter trunk and tree      ff        1.453     1.155   0.298   0.201
===========================  ========  ========  ======  ======  ==========

With the taps balanced the estimate at ss is 3.431 to 3.666 ns (0.235 ns of
skew), against 2.904 to 3.642 ns (0.738 ns) before balancing. The routed
figures ran about 0.1 ns below the estimate in the first try. Hold and setup
after routing, router's estimate:

=============================  ==========  ==========  ==========
Figure                         Before      Inverters   Balanced
=============================  ==========  ==========  ==========
Setup WNS, ss                  +0.87 ns    +0.75 ns    +0.74 ns
Hold WNS, ff                   +0.10 ns    +0.06 ns    +0.09 ns
Edges over adjusted capacity   170         not read    166
Router markers, antennas       0, 0        0, 0        0, 0
=============================  ==========  ==========  ==========

Not met or not run
------------------

- Insertion at ss (3.540 ns) still misses 3.5 ns without balancing, and the
  balanced tree's estimate (3.666 ns) leaves no margin. The latest sinks are
  the lanes' gated registers.
- The clock check did not run on the balanced layout. Every session stopped at
  ``[ERROR STA-2204] get_property NULL is not an object`` in the walk of the
  clock network, so the check fails. The cause is not found yet.
- Sign-off (slack, clocks, electrical) was not run.
- The layout in ``build/pnr`` is unchanged. ``make check-clock`` was not run
  on the new tree.
