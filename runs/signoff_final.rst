Sign-off of the final revision A layout
=======================================

The layout of commit 5e7ca68 (``make handoff`` from a fresh synthesis, clock
tree slew bound 0.20 ns, and2_0 barred) was signed off whole as
``build/signoff/final2`` with ``--record``. Every check of the command passed.
The verdict read FAIL only because the rows ``tile_engine:drc`` and
``tile_engine:record`` of ``signoff/pending`` had nothing left to cover::

  FAIL  drc          3 of 4 items passed, 3525 s
          fail pending/*: nothing fails under the pending row tile_engine:drc: remove the row
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row tile_engine:record: remove the row
  SIGNOFF FAIL tile_engine (not signed off): 28 passed; failed: drc, record

Both rows were removed in d55e10f and the whole sign-off was run again as
``build/signoff/final3`` on the same layout, with the figures of the first run
in runs/signoff.csv. It ended::

  PASS  drc          3 of 3 items passed, 3261 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The excerpt of every check's line is in runs/signoff_final_excerpt.txt.

Before and after
----------------

======================================  ====================  ====================
Figure                                  First snapshot        Final layout
======================================  ====================  ====================
Setup slack, func ss                    -0.752 ns (rst_n)     +0.783 ns
Hold slack, ff                          +0.082 ns             +0.072 ns
Clock insertion, ss (own check)         4.144 ns              3.212 ns
Clock skew, ss (own check)              1.402 ns              0.322 ns
Clock pin slew, tt                      166.6 ps              126.4 ps
Port-register skew                      0.855 ns              0.191 ns
Pins over the slew limit                71                    0
Unbuffered ports                        65                    0
DRC markers                             67 npc.2 (later GDS)  0
LVS                                     GDS older than DEF    clean
Placed cells                            58,438                59,007
Utilization                             46.1%                 46.3%
Power, workload                         not read              164.9 mW
Static IR drop                          under 0.1%            0.072%
======================================  ====================  ====================

DRC took 54 to 59 minutes of each whole run, single-threaded in KLayout.

Not run or not judged
---------------------

- SRAM paths rest on the typical-only view, with the command's 10% derate.
- The IR drop is fed over the block's own met5 pins; the top level's grid is
  not part of it.
- Density rules were not checked (the command's note).
