Release 1.3 sign-off
====================

Release 1.3 is commit 414ebb9. It adds the 85 MHz speed grade of revision A:
revision A's RTL, netlist, pins, outline and SRAMs laid out and signed off at
11.765 ns with its own locked limits (runs/speed_grade_85mhz.rst). Revisions
A and B at 80 MHz are release 1.2's layouts, rebuilt unchanged. The RTL and
the testbench are those of release 1.2.

Run
---

A fresh clone of 414ebb9, with an empty build folder linked in, beside the
locked files so that the lock check compares them, ran once::

  make signoff SIGNOFF_OPTIONS=--release

It ended without a make error after 8,576 s (143 minutes on 15 cores):
three layouts, three sign-offs and the project's checks on each. Revision A's
and revision B's DEFs came out byte for byte as release 1.2's (MD5
5a2468a8... and 23452683...), and the grade's as the DEF that its record run
read (c4a68d7e...). DRC took 2,324 s of revision A's run, 2,722 s of revision
B's and 2,255 s of the grade's. It printed::

  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tile_engine-revb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tile_engine-85mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

runs/signoff_release_13_excerpt.txt holds every check line and the project's
checks. The lock check passed 3 of 3 items on each configuration, each with
its own locked limits, and the record check found every main figure within
2% of runs/signoff.csv on each (16 items on revision A, 17 on revision B and
17 on the grade, whose rows come from its record run).

==================================  ============  ============  ============
Figure (sign-off's, or own check)   Revision A    Revision B    85 MHz grade
==================================  ============  ============  ============
Period, func and capture            12.5 ns       12.5 ns       11.765 ns
Setup slack at ss, every mode       +0.676 ns     +0.374 ns     +0.247 ns
Hold slack at ff                    +0.100 ns     +0.100 ns     +0.091 ns
Power at the workload's activity    140.3 mW      140.8 mW      146.0 mW
- SRAM (Liberty and 8 x 6 mW)       76.3 mW       76.3 mW       78.1 mW
- registers                         29.7 mW       29.7 mW       31.6 mW
- clock network                     20.7 mW       20.7 mW       22.1 mW
- combinational                     13.5 mW       14.0 mW       14.3 mW
Clock insertion at ss (own check)   3.346 ns      3.346 ns      3.331 ns
Clock skew at ss (own check)        0.388 ns      0.388 ns      0.428 ns
Clock pin slew at tt                122.2 ps      122.2 ps      118.4 ps
SRAM input slew at ss (own check)   0.174 ns      0.174 ns      0.167 ns
Port skew                           0.210 ns      0.211 ns      0.234 ns
Cell area                           620,763 um2   623,531 um2   618,892 um2
Placed cells                        48,707        48,892        47,980
Wire length                         2,883,146 um  2,991,137 um  2,875,785 um
IR drop, worst rail                 0.072%        0.072%        0.094%
Throughput                          308.3         308.3         327.6 at 85
                                    Mpixel/s      Mpixel/s      MHz (goal
                                                                320)
ECO cells added and moved           n/a           277           n/a
DRC markers, LVS                    0, clean      0, clean      0, clean
==================================  ============  ============  ============

The grade's power comes from the bench's workload run at 11.765 ns; its
bench, gate-level and mutant runs use the design's stated 12.5 ns, as the
other two configurations' do. The project's checks passed on all three: the
floorplan and SRAM antenna gate area checks on revision A and the grade, and
clock (insertion at most 3.40 ns, skew at most 0.6 ns), SRAM input slew,
scan shift (8 chains through all 13,543 flops, every planted fault caught)
and four-state reset on each. The frozen check found no change to revision
A's clock tree, logic, outline or pins but the ``out_*`` pins.

``make ci`` (``.ci/run`` with an empty home folder) passed 9 of 9 steps on a
fresh clone of 414ebb9 in 446 s, with the grade's lock check and its flow
through global placement checked early (``signoff run --early``) as two new
steps; CI stays well under 20 minutes with them.

Open
----

- The grade's worst path, the statistics SRAM read into P2, rests on SRAM
  read pins that face away from the lane logic and an SRAM clock about
  0.26 ns after the capturing flops (runs/speed_grade_85mhz.rst).
- The tree's balance trim of 0.10 ns is no longer backed by a measurement on
  either final layout.
- The lanes' context seen flags, the rotator's block buffers and the
  parser's base and stride registers are not gated (runs/power_recovery.rst).
- Sign-off's rtl check rests 16 of its 41,270 compare points on random runs,
  as in earlier releases.
