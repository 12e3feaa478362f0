Release 1.6 sign-off
====================

Release 1.6 is commit 6235f01. It bounds how far one lane may run ahead of
another lane's open group on the input bus and adds the tests of that bound
(runs/lane_ahead.rst), and the project's clock check times each corner on the
hand-off's parasitics of that corner (runs/clock_check_corners.rst). No RTL,
constraint or layout script changes, so the five layouts are release 1.5's.
The bench changes: the protocol run adds case ``lane_ahead``, on the released
RTL and, through the renewed patches, on A1's and B1's patched RTL.

Run
---

The sign-offs ran in the development checkout on its build folder, not on a
fresh clone as the release history describes, so that they could start while
the documents were finished. Their inputs are those of 6235f01: the commits
after a36e685 change documents, records, the clock check and its make target,
none of which sign-off reads. The build's five DEFs are release 1.5's byte for
byte, and a fresh clone of 6235f01 rebuilt the same five with ``make all`` in
1,666 s, with no make error (MD5 0004dfd8... for A, 2ce7a0c8... for B,
7ef928c6... for the grade, 232d206c... for A1 and 5877b26d... for B1).

Revision A, revision B and the 85 MHz grade ran the whole sign-off with the
release bars (``signoff run signoff/NAME.toml --release``), one at a time.
Revisions A1 and B1 ran only the checks that the new bench case reaches:
lock, design, bench, coverage, mutants and gate-level simulation
(``--only lock,design,bench,coverage,mutants,gatesim``, which sign-off does
not allow with ``--release``). Their other checks read layouts, netlists and
constraints that are byte for byte those of release 1.5, whose whole
sign-offs with the release bars passed (runs/signoff_release_15.rst). A1 and
B1 were not signed off whole in this release, for lack of time in the session.

::

  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tile_engine-revb: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS tile_engine-85mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PARTIAL tile_engine-reva1 (not signed off): 6 passed; not run: size, equiv, rtl, ...
  SIGNOFF PARTIAL tile_engine-revb1 (not signed off): 6 passed; not run: size, equiv, rtl, ...

==================  ==========  ==========  ==========  ==========  ==========
Run                 A           B           85 MHz      A1          B1
                                            grade       (partial)   (partial)
==================  ==========  ==========  ==========  ==========  ==========
Sign-off            5,535 s     5,110 s     4,889 s     322 s       312 s
DRC within it       5,466 s     5,108 s     4,824 s     not run     not run
Own checks          pass        pass        pass        pass        pass
==================  ==========  ==========  ==========  ==========  ==========

Revision A's sign-off shared the machine with the fresh clone's ``make all``,
CI and the project's checks for its first hour, and took 92 minutes against
56 in release 1.5. runs/signoff_release_16_excerpt.txt holds every check line
and the project's checks.

=================================  ============  ============  ============  ============  ============
Figure (sign-off's, or own check)  A             B             85 MHz grade  A1            B1
=================================  ============  ============  ============  ============  ============
Setup slack at ss, every mode      +0.623 ns     +0.321 ns     +0.190 ns     (1.5) +0.623  (1.5) +0.283
Hold slack at ff                   +0.055 ns     +0.055 ns     +0.042 ns     (1.5) +0.055  (1.5) +0.055
Power at the workload's activity   140.05 mW     140.53 mW     146.20 mW     (1.5) 140.05  (1.5) 140.53
Port skew                          0.192 ns      0.191 ns      0.208 ns      (1.5) 0.191   (1.5) 0.191
Clock pin slew at tt               114.9 ps      114.9 ps      113.5 ps      (1.5) 114.9   (1.5) 114.9
IR drop, worst rail                0.072%        0.072%        0.074%        (1.5) 0.072%  (1.5) 0.072%
Coverage, lines and branches       99.5%, 99.1%  99.5%, 99.1%  99.5%, 99.1%  100%, 100%    100%, 100%
Mutants, all and control           28/30, 18/20  28/30, 18/20  28/30, 18/20  28/30, 18/20  28/30, 18/20
Throughput (bench)                 308.3         308.3         327.6 at 85   308.3         308.3
DRC markers, LVS                   0, clean      0, clean      0, clean      (1.5) 0,      (1.5) 0,
                                                                             clean         clean
Clock insertion at ss (own check)  3.407 ns      3.407 ns      3.456 ns      3.408 ns      3.408 ns
Clock skew at ss (own check)       0.474 ns      0.460 ns      0.418 ns      0.474 ns      0.459 ns
SRAM input slew at ss (own check)  0.172 ns      0.172 ns      0.164 ns      0.172 ns      0.172 ns
=================================  ============  ============  ============  ============  ============

"(1.5)" marks a figure of release 1.5's whole sign-off on the same layout.
The grade's throughput is the bench's 308.3 Mpixel/s figure at 80 MHz scaled
to 85 MHz, and its power is at 85 MHz. Revision B's sign-off counted 276 ECO
cells, as in release 1.5.
A1's and B1's coverage and mutants are those of the patched bench on the
patched RTL. The clock figures are the new clock check's, func at ss (shift
and capture read the same).

The project's checks passed on all five, run on the same build before the
sign-offs (revision A's clock check failed to read its script, which was
being edited while it ran, and passed when run again): floorplan (A and the grade), spares, clock, SRAM input slew, SRAM
antenna gate area (A and the grade), scan shift through all 8 chains, the
four-state reset check, and on A1 and B1 the GDS layer compare against their
base (only metal, contact and via layers differ). ``make ci`` (``.ci/run``
with an empty home folder) passed 12 of 12 steps on a second fresh clone of
6235f01 in 1,328 s, with the machine shared with a sign-off and the other
clone's ``make all``.

Open
----

- A1 and B1 were not signed off whole in this release (above).
- The sign-offs ran in the development checkout, not on a fresh clone.
- The lead bound is sufficient, not exact, and the model's own tests are run
  by hand (doc/integration.rst, Known limits).
- Release 1.5's open items stand: the grade's hold slack 12 ps over its bar,
  B1's and the grade's setup under release 1.2's +0.30 ns margin, four
  surviving mutants, 16 compare points of the rtl check on random runs, the
  balance trim as a skew allowance, and the ungated registers.
