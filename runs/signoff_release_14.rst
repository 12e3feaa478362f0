Release 1.4 sign-off
====================

Release 1.4 is commit e45639f. It puts spare cells into the base layers of
revision A, revision B and the 85 MHz grade, and gives all three one set of
hold margins, 0.05 ns before routing and 0.06 ns on the routed design
(runs/spare_cells.rst). Revision B is rebuilt on the new revision A by its
unchanged ECO script. The RTL and the testbench are those of release 1.2.

Run
---

A fresh clone of e45639f, with an empty build folder linked in, beside the
locked files so that the lock check compares them, ran once::

  make signoff SIGNOFF_OPTIONS=--release

It ended without a make error after 10,119 s (169 minutes on 15
cores): three layouts, three sign-offs and the project's checks on each. The
three DEFs came out byte for byte as those of the record runs (MD5
0004dfd8..., 2ce7a0c8... and 7ef928c6...). DRC took 2,752 s of revision A's
run, 2,980 s of revision B's and 2,914 s of the grade's. It printed::

  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tile_engine-revb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tile_engine-85mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults

runs/signoff_release_14_excerpt.txt holds every check line and the project's
checks. The lock check passed 3 of 3 items on each configuration, each with
its own locked limits, and the record check found every main figure within
2% of runs/signoff.csv on each.

==================================  ============  ============  ============
Figure (sign-off's, or own check)   Revision A    Revision B    85 MHz grade
==================================  ============  ============  ============
Period, func and capture            12.5 ns       12.5 ns       11.765 ns
Setup slack at ss, every mode       +0.623 ns     +0.321 ns     +0.190 ns
Hold slack at ff                    +0.055 ns     +0.055 ns     +0.042 ns
Power at the workload's activity    140.05 mW     140.53 mW     146.20 mW
- SRAM (Liberty and 8 x 6 mW)       76.3 mW       76.3 mW       78.1 mW
- registers                         29.7 mW       29.7 mW       31.6 mW
- clock network                     20.6 mW       20.6 mW       22.2 mW
- combinational                     13.5 mW       13.9 mW       14.4 mW
Clock insertion at ss (own check)   3.275 ns      3.275 ns      3.322 ns
Clock skew at ss (own check)        0.449 ns      0.436 ns      0.404 ns
Clock pin slew at tt                114.9 ps      114.9 ps      113.5 ps
SRAM input slew at ss (own check)   0.172 ns      0.172 ns      0.164 ns
Port skew                           0.192 ns      0.191 ns      0.208 ns
Cell area, spares included          624,660 um2   627,423 um2   627,861 um2
Placed cells, spares included       49,261        49,445        49,401
Spare cells                         975           975           954
Hold buffers                        679           679           843
Wire length                         2,885,637 um  2,993,596 um  2,871,232 um
IR drop, worst rail                 0.072%        0.072%        0.074%
Throughput                          308.3         308.3         327.6 at 85
                                    Mpixel/s      Mpixel/s      MHz (goal
                                                                320)
ECO cells added and moved           n/a           276           n/a
DRC markers, LVS                    0, clean      0, clean      0, clean
==================================  ============  ============  ============

The grade's power comes from the bench's workload run at 11.765 ns; its
bench, gate-level and mutant runs use the design's stated 12.5 ns, as the
other two configurations' do. The project's checks passed on all three: the
floorplan check with the spare cells on the placed design and the SRAM
antenna gate area check on revision A and the grade, and the spare cells on
the routed layout, clock (insertion at most 3.40 ns, skew at most 0.6 ns),
SRAM input slew, scan shift (8 chains through all 13,543 flops, every
planted fault caught) and four-state reset on each. The frozen check found
no change to revision A's clock tree, logic, outline or pins but the
``out_*`` pins.

``make ci`` (``.ci/run`` with an empty home folder) passed 9 of 9 steps on a
fresh clone of e45639f in 560 s. Its floorplan step now measures the spare
cells on the placed design.

Open
----

- Revisions A1 and B1 (the metal-only change of ``flag_error``) are not
  built and not signed off in this release (runs/eco_metal_fix.rst).
- The tree's balance trim of 0.10 ns is not backed by a measurement on a
  final layout.
- The lanes' context seen flags, the rotator's block buffers and the
  parser's base and stride registers are not gated (runs/power_recovery.rst).
- Sign-off's rtl check rests 16 of its 41,267 compare points (41,270 on the grade) on random runs,
  as in earlier releases.
