Release 1.5 sign-off
====================

Release 1.5 is commit 1e8e9ed. It adds revisions A1 and B1, revisions A and B
of release 1.4 with the error report of the specification's section Error
report made in metal alone on their spare cells (runs/eco_metal_fix.rst).
Revisions A and B and the 85 MHz grade are those of release 1.4, rebuilt by
the same scripts.

Run
---

A fresh clone of 1e8e9ed, with an empty build folder linked in, beside the
locked files so that the lock check compares them, ran ``make all`` and then,
for each configuration in turn, the whole sign-off with the release bars
(``signoff run signoff/NAME.toml --release``) followed by the project's own
checks, as ``make signoff SIGNOFF_OPTIONS=--release`` runs them but with
revisions A1 and B1 first. One sign-off ran at a time. The grade's sign-off,
the last, was ended with the machine's session before it finished; it was
started again on the same clone and build folder, with nothing rebuilt or
changed, and ran to its end with its own checks after it.

``make all`` took 820 s, with no make error. Its five DEFs came out byte for
byte as those of the record runs (MD5 0004dfd8... for A, 2ce7a0c8... for B,
7ef928c6... for the grade, as in release 1.4, and 232d206c... for A1 and
5877b26d... for B1). The five sign-offs printed::

  SIGNOFF PASS tile_engine-reva1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tile_engine-revb1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tile_engine-revb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tile_engine-85mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

==================  ==========  ==========  ==========  ==========  ==========
Run                 A1          B1          A           B           85 MHz
                                                                    grade
==================  ==========  ==========  ==========  ==========  ==========
Sign-off            3,120 s     3,094 s     3,360 s     3,180 s     2,950 s
DRC within it       3,062 s     3,041 s     3,309 s     3,131 s     2,903 s
Own checks          pass        pass        pass        pass        pass
==================  ==========  ==========  ==========  ==========  ==========

runs/signoff_release_15_excerpt.txt holds every check line and the project's
checks. The lock check passed 3 of 3 items on each configuration, each with
its own locked limits, and the record check found every main figure within
2% of runs/signoff.csv on each.

=================================  ============  ============  ============  =============  ============
Figure (sign-off's, or own check)  A1            B1            A             B              85 MHz grade
=================================  ============  ============  ============  =============  ============
Setup slack at ss, every mode      +0.623 ns     +0.283 ns     +0.623 ns     +0.321 ns      +0.190 ns
Hold slack at ff                   +0.055 ns     +0.055 ns     +0.055 ns     +0.055 ns      +0.042 ns
Power at the workload's activity   140.05 mW     140.53 mW     140.05 mW     140.53 mW      146.20 mW
Cells added, removed, resized,     0             0             n/a           184 added, 92  n/a
moved (sign-off's frozen figures)                                            moved
Nets rerouted (frozen)             41            35            n/a           n/a            n/a
Wire length                        2,888,231 um  2,996,350 um  2,885,637 um  2,993,596 um   2,871,232 um
Port skew                          0.191 ns      0.191 ns      0.192 ns      0.191 ns       0.208 ns
IR drop, worst rail                0.072%        0.072%        0.072%        0.072%         0.074%
Coverage, lines and branches       100%, 100%    100%, 100%    99.5%, 99.1%  99.5%, 99.1%   99.5%, 99.1%
Mutants, all and control           28/30, 18/20  28/30, 18/20  28/30, 18/20  28/30, 18/20   28/30, 18/20
DRC markers, LVS                   0, clean      0, clean      0, clean      0, clean       0, clean
=================================  ============  ============  ============  =============  ============

A1's and B1's coverage and mutants are those of the patched RTL under the
patched bench. Their frozen check found no change to the base layers, clock
tree, ports, pins, pin order or outline of release 1.4's revision A and B
databases. The project's checks passed on A1 and B1: the spare check with the
change's list of taken spares (14 taken, 975 in 73 groups, 2.02%, farthest
register 203.7 um), clock, SRAM input slew, scan shift through all 8 chains,
the four-state reset check on the patched RTL and the changed netlist, and
the GDS layer compare against the base (only li1, mcon, met1 to met4 and
via to via3 differ). On revision A and on the grade the floorplan, spare,
clock, SRAM input slew, SRAM antenna gate area, scan shift and reset checks
passed, as in release 1.4, and revision B's checks passed on revision B. The
grade's spare check found 954 spares in 70 groups, 1.97% of its function
cells, farthest register 206.6 um, as in release 1.4. Its power, 146.20 mW,
is at 85 MHz.

Further figures of the same run, read from each sign-off's report
(``build/signoff/NAME/report.json``) and from the logs of the project's
checks that ran after it:

=================================  ============  ============  ============  =============  ============
Figure (sign-off's, or own check)  A1            B1            A             B              85 MHz grade
=================================  ============  ============  ============  =============  ============
Clock insertion at ss (own check)  3.275 ns      3.275 ns      3.275 ns      3.275 ns       3.322 ns
Clock skew at ss (own check)       0.448 ns      0.435 ns      0.449 ns      0.436 ns       0.404 ns
Clock pin slew at tt               114.9 ps      114.9 ps      114.9 ps      114.9 ps       113.5 ps
SRAM input slew at ss (own check)  0.172 ns      0.172 ns      0.172 ns      0.172 ns       0.164 ns
Throughput (bench)                 308.3         308.3         308.3         308.3          327.6 at 85
                                   Mpixel/s      Mpixel/s      Mpixel/s      Mpixel/s       MHz
Die area                           6,732,217     6,732,217     6,732,217     6,732,217      6,732,217
                                   um2           um2           um2           um2            um2
Placed cells (spares, diodes in)   49,261        49,445        49,261        49,445         49,401
Cell area, spares included         624,660 um2   627,423 um2   624,660 um2   627,423 um2    627,861 um2
=================================  ============  ============  ============  =============  ============

The own check's clock figures are those of func at ss (shift and capture
read the same). Revision A's DEF of this run holds 48,243 standard cells
besides 55,591 taps, the fill and decap cells, 43 diodes, 975 spare cells and
8 SRAMs (counted from its COMPONENTS section); with the diodes and spares
that is sign-off's 49,261 placed cells.

``make ci`` (``.ci/run`` with an empty home folder) passed 11 of 11 steps on a
fresh clone of 8f3658c in 707 s, with the patched bench, its coverage and
mutants and both lock checks of A1 and B1 among them.

Open
----

- The grade's hold slack at ff, +0.042 ns, is 12 ps over its bar, as in
  release 1.4 (runs/spare_cells.rst).
- The four surviving mutants stand on the patched RTL as on the released RTL
  (runs/eco_metal_fix.rst).
- Sign-off's rtl check rests 16 of its 41,267 compare points on random runs,
  on A1 and B1 as on A and B.
- The tree's balance trim of 0.10 ns is not backed by a measurement on a
  final layout, and the lanes' context seen flags, the rotator's block
  buffers and the parser's base and stride registers are not gated
  (runs/power_recovery.rst).
