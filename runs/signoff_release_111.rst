Release 1.1.1 sign-off
======================

Release 1.1.1 is commit d3a80c7. It signs revision B off on its own locked
limits, ``signoff/tile_engine_revb.limits.toml``, whose wide-bus entry gives
6.5 ns of input and output delay in func and capture; the RTL, revision A's
layout and revision B's ECO script are those of release 1.1.

Run
---

A fresh clone of d3a80c7, with an empty build folder linked in, beside the
locked files so that the lock check compares them, ran once::

  make signoff SIGNOFF_OPTIONS=--release

It exited 0 after 6,062 s (101 minutes on 15 cores). Both revisions' DEFs
came out byte for byte as those of release 1.1. DRC took 2,784 s of revision
A's run and 2,305 s of revision B's. It printed::

  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tile_engine-revb: 31 passed; not applicable: rebuilt, levels, faults

runs/signoff_release_111_excerpt.txt holds every check line and the project's
checks. The lock check passed 3 of 3 items on each revision, revision B's now
with its own limits file, and the record check found every main figure within
2% of runs/signoff.csv. ``make ci`` passed 7 of 7 steps on a fresh clone of
d3a80c7 in 448 s.

==================================  ==========  ==========
Figure (sign-off's, or own check)   Revision A  Revision B
==================================  ==========  ==========
Setup slack at ss, every mode       +0.514 ns   +0.514 ns
Hold slack at ff                    +0.034 ns   +0.038 ns
Clock insertion at ss (own check)   3.338 ns    3.338 ns
Clock skew at ss (own check)        0.425 ns    0.425 ns
Clock pin slew at tt                131.5 ps    131.5 ps
Power at the workload's activity    162.7 mW    163.1 mW
Cell area                           654,474     657,237
                                    um2         um2
Placed cells                        53,975      54,159
ECO cells added and moved           n/a         276
DRC markers, LVS                    0, clean    0, clean
==================================  ==========  ==========

The project's checks passed on both revisions: clock, SRAM input slew, scan
shift (8 chains, every planted fault caught) and four-state reset, and the
floorplan and SRAM antenna gate area checks on revision A. The port budget
check is no longer among them, since sign-off's sdc check holds revision B's
buses to 6.5 ns (runs/revb_port_budgets.rst, fourth attempt).

Open
----

- Revision A holds 53,884 standard cells against release 1.1's target of
  53,000 (``reva_cells`` in ``signoff/pending``, a row of the project's own,
  which does not change the verdict).
