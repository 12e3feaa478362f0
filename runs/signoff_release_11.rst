Release 1.1 sign-off from a clean checkout
==========================================

Release 1.1 is commit 61e2bbf: the layout flow of area recovery on revision
A (runs/area_recovery.rst), with revision B rebuilt on the new revision A by
its unchanged ECO script. The RTL, the testbench and revision B's pins,
budgets, frozen table and cell goal are as in release 1.0.1.

The run
-------

A fresh clone of 61e2bbf, with an empty build folder linked in, beside the
locked files so that the lock check compares them, ran once::

  make signoff SIGNOFF_OPTIONS=--release

It exited 0 after 6,844 s (114 minutes on 15 cores). Both revisions' DEFs
came out byte for byte as those of the build at 0df3f31 that the record runs
read. DRC took 2,823 s of revision A's run and 2,988 s of revision B's. It
printed::

  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tile_engine-revb: 31 passed; not applicable: rebuilt, levels, faults

runs/signoff_release_11_excerpt.txt holds every check line and the project's
checks. The lock check found the locked files equal, and the record check
found every main figure within 2% of runs/signoff.csv as the record runs of
release 1.1 wrote it.

==================================  ==========  ==========
Figure (sign-off's, or own check)   Revision A  Revision B
==================================  ==========  ==========
Setup slack at ss, every mode       +0.514 ns   +0.514 ns
Hold slack at ff                    +0.034 ns   +0.038 ns
Clock insertion at ss (own check)   3.338 ns    3.338 ns
Clock skew at ss (own check)        0.425 ns    0.425 ns
Clock pin slew at tt                131.5 ps    131.5 ps
SRAM input slew at ss (own check)   0.157 ns    0.157 ns
Power at the workload's activity    162.7 mW    163.1 mW
Cell area                           654,474     657,237
                                    um2         um2
Placed cells                        53,975      54,159
ECO cells added and moved           n/a         276
DRC markers, LVS                    0, clean    0, clean
==================================  ==========  ==========

The project's checks passed on both revisions: clock, SRAM input slew, scan
shift (8 chains, every planted fault caught) and four-state reset, the
floorplan and SRAM antenna gate area checks on revision A, and the wide-bus
budget check on revision B. The frozen check found no change to revision
A's clock tree, logic, outline or pins but the ``out_*`` pins.

Open
----

- Revision A holds 53,884 standard cells against the target of 53,000
  (``reva_cells`` in ``signoff/pending``, a row of the project's own, which
  does not change the verdict).
- Revision B is not signed off on its 6.5 ns wide-bus budgets
  (``revb_port_budgets``, runs/revb_port_budgets.rst).
