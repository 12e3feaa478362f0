Release 1.2 sign-off
====================

Release 1.2 is commit c90540e. It recovers power on revision A: synthesis
clock-gates the five largest groups of storage that load in under 5% of the
workload's cycles, and the clock tree is rebuilt around the 444 new gates
(runs/power_recovery.rst). Revision B is rebuilt on it by its unchanged ECO
script. The RTL and the testbench are those of release 1.1.1.

Run
---

A fresh clone of c90540e, with an empty build folder linked in, beside the
locked files so that the lock check compares them, ran once::

  make signoff SIGNOFF_OPTIONS=--release

It exited 0 after 5,254 s (88 minutes on 15 cores). Both revisions' DEFs
came out byte for byte as those of the build that the record runs read. DRC
took 2,238 s of revision A's run and 2,208 s of revision B's. It printed::

  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tile_engine-revb: 31 passed; not applicable: rebuilt, levels, faults

runs/signoff_release_12_excerpt.txt holds every check line and the project's
checks. The lock check passed 3 of 3 items on each revision, and the record
check found every main figure within 2% of runs/signoff.csv as the record
runs of release 1.2 wrote it. ``make ci`` passed 7 of 7 steps on a fresh
clone of c90540e in 356 s.

==================================  ==========  ==========  ============
Figure (sign-off's, or own check)   Revision A  Revision B  Release 1.1
                                                            (A)
==================================  ==========  ==========  ============
Power at the workload's activity    140.3 mW    140.8 mW    162.7 mW
- SRAM (Liberty and 8 x 6 mW)       76.3 mW     76.3 mW     76.3 mW
- registers                         29.7 mW     29.7 mW     47.4 mW
- clock network                     20.7 mW     20.7 mW     24.8 mW
- combinational                     13.5 mW     14.0 mW     14.1 mW
Setup slack at ss, every mode       +0.676 ns   +0.374 ns   +0.514 ns
Hold slack at ff                    +0.100 ns   +0.100 ns   +0.034 ns
Clock insertion at ss (own check)   3.346 ns    3.346 ns    3.338 ns
Clock skew at ss (own check)        0.388 ns    0.388 ns    0.425 ns
Clock pin slew at tt                122.2 ps    122.2 ps    131.5 ps
SRAM input slew at ss (own check)   0.174 ns    0.174 ns    0.157 ns
Cell area                           620,763     623,531     654,474
                                    um2         um2         um2
Placed cells                        48,707      48,892      53,975
ECO cells added and moved           n/a         277         n/a
DRC markers, LVS                    0, clean    0, clean    0, clean
==================================  ==========  ==========  ============

Revision B's worst setup path is the input ``out_ready`` into the output
skid buffer, at its 6.5 ns budget. The project's checks passed on both
revisions: clock (insertion held at 3.40 ns), SRAM input slew, scan shift
(8 chains through all 13,543 flops, every planted fault caught) and
four-state reset, and the floorplan and SRAM antenna gate area checks on
revision A. The frozen check found no change to revision A's clock tree,
logic, outline or pins but the ``out_*`` pins.

Open
----

- The lanes' context seen flags (4.5 mW) stay behind the lane gates alone,
  and the rotator's block buffers and the parser's base and stride registers
  are not gated (runs/power_recovery.rst).
- Sign-off's rtl check rests 16 of its 41,270 compare points on random runs,
  as in earlier releases.
