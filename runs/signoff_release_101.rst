Release 1.0.1 sign-off from a clean checkout
============================================

Release 1.0.1 is commit 8561653. It changes no input of a layout: both
revisions' DEFs came out of the build byte for byte as those of release 1.0.
It adds the shift and capture timing views, has sign-off read the kit's SRAM
timing view as shipped, derives and checks the SRAM antenna gate area, and
records a third attempt at revision B's wide-bus budgets in sign-off.

The run
-------

A fresh clone of 8561653, with an empty build folder linked in, beside the
locked files so that the lock check compares them, ran once::

  make signoff SIGNOFF_OPTIONS=--release

It exited 0 after 6,910 s (115 minutes on 15 cores): about 6 minutes to build
both revisions, the hand-off views and both equivalence checks, then each
revision's sign-off and the project's checks. DRC took 2,746 s of revision
A's run and 3,096 s of revision B's. It printed::

  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tile_engine-revb: 31 passed; not applicable: rebuilt, levels, faults

runs/signoff_release_101_excerpt.txt holds every check line and the project's
checks. The lock check compared the locked limits, the testbench, the test
cases and design.json and found them equal. The record check found every
main figure within 2% of runs/signoff.csv, which this release does not
renew, since no figure moved.

=========================================  ==========  ==========
Figure (sign-off's, or own check)          Revision A  Revision B
=========================================  ==========  ==========
Setup slack at ss, every mode              +0.627 ns   +0.627 ns
Hold slack at ff                           +0.051 ns   +0.052 ns
Clock insertion at ss (own check)          3.443 ns    3.443 ns
Clock skew at ss (own check)               0.386 ns    0.386 ns
Clock pin slew at tt                       142.3 ps    142.3 ps
Power at the workload's activity           163.2 mW    163.7 mW
Placed cells                               57,356      57,540
=========================================  ==========  ==========

Both revisions' electrical, slack and clocks checks read the kit's SRAM view
now, with the three 0.04 ns pin limits held to the SDC's 0.75 ns by
``[[timing.macro_pin]]``, and passed. The project's checks passed on both
revisions: clock, SRAM input slew, scan shift (8 chains, every fault caught)
and four-state reset, the floorplan and SRAM antenna gate area checks on
revision A, and the wide-bus budget check on revision B.

Open
----

Revision B is not signed off on its 6.5 ns wide-bus budgets. Sign-off binds
the locked 5.0 ns entry whatever form revision B's entry takes
(runs/revb_port_budgets.rst), and the row ``revb_port_budgets`` of
``signoff/pending`` says so. A project row does not change the verdict, and
the project's budget check stands in.
