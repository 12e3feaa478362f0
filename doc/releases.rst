Release history
===============

Each release is named by its commit. A release is signed off on a fresh clone
of that commit with an empty build folder, beside the locked files so that
sign-off's lock check compares them: ``make all``, then each configuration's
whole sign-off with the release bars and the project's own checks, one
sign-off at a time (``make signoff SIGNOFF_OPTIONS=--release`` runs these
steps). The DEFs that the clone builds are compared byte for byte with those
of the record runs. ``make ci`` runs on a fresh clone with an empty home
folder. The commits after a release's commit change records, pictures and
documents only, unless a later release says otherwise.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 9 53 30

   * - Release
     - Commit
     - What changed
     - Run record
   * - 1.0
     - 20115b5
     - Revision A closed; revision B built by a scripted ECO on its routed
       database
     - runs/signoff_release.rst
   * - 1.0.1
     - 8561653
     - Shift and capture timing views; the kit's SRAM timing view in
       sign-off; SRAM antenna gate area checked; layouts unchanged
     - runs/signoff_release_101.rst
   * - 1.1
     - 61e2bbf
     - Area recovery on revision A; revision B rebuilt by its unchanged ECO
     - runs/signoff_release_11.rst
   * - 1.1.1
     - d3a80c7
     - Revision B signed off on its own locked limits (6.5 ns bus budgets)
     - runs/signoff_release_111.rst
   * - 1.2
     - c90540e
     - Power recovery: synthesis clock-gates five storage groups; clock tree
       rebuilt
     - runs/signoff_release_12.rst
   * - 1.3
     - 414ebb9
     - The 85 MHz grade of revision A laid out and signed off
     - runs/signoff_release_13.rst
   * - 1.4
     - e45639f
     - Spare cells in the base layers of all three layouts; one set of hold
       margins
     - runs/signoff_release_14.rst
   * - 1.5
     - 1e8e9ed
     - Revisions A1 and B1: ``flag_error`` in bit 12 of a status reply, in
       metal alone on 14 spares
     - runs/signoff_release_15.rst
   * - 1.5.1
     - 7928815
     - Documents and two comments: a short README, this history, the balance
       trim stated as measured
     - this section; release 1.5's run stands
   * - 1.6
     - 6235f01
     - The input bus's lead bound and its tests; the clock check on each
       corner's hand-off parasitics; documents; layouts unchanged
     - runs/signoff_release_16.rst

Revision A over the releases
----------------------------

Cells are revision A's standard cells without taps, fill, decaps, diodes and
spare cells (for 1.4 and 1.5 counted on release 1.5's DEF of revision A,
byte-equal to release 1.4's, in runs/signoff_release_15.rst). Area (cell area, spare cells included from release 1.4), power
on the workload's activity, setup at ss and hold at ff are sign-off's
figures for revision A, from the run records named in the table above; those
of 1.1, 1.2 and 1.4 are also in their record runs (runs/area_recovery.rst,
runs/power_recovery.rst, runs/spare_cells.rst).

=======  ========  ==========  =========  =========  =========
Release  Cells     Area um2    Power mW   Setup ns   Hold ns
=======  ========  ==========  =========  =========  =========
1.0      57,304    669,600     163.21     +0.627     +0.051
1.0.1    57,304    669,600     163.21     +0.627     +0.051
1.1      53,884    654,474     162.67     +0.514     +0.034
1.1.1    53,884    654,474     162.67     +0.514     +0.034
1.2      48,661    620,763     140.29     +0.676     +0.100
1.3      48,661    620,763     140.29     +0.676     +0.100
1.4      48,243    624,660     140.05     +0.623     +0.055
1.5      48,243    624,660     140.05     +0.623     +0.055
1.6      48,243    624,660     140.05     +0.623     +0.055
=======  ========  ==========  =========  =========  =========

Release 1.0 (20115b5)
---------------------

Revision A closed at 80 MHz and revision B built from its routed database by
a scripted ECO that moves the ``out_*`` pins to the east third of the north
edge. Both were signed off with ``--release`` on the layouts of 8712f4e:
``SIGNOFF PASS tile_engine: 30 passed`` and ``SIGNOFF PASS tile_engine-revb:
31 passed``. Clock insertion 3.443 ns and skew 0.386 ns at ss, SRAM input
slew 0.144 ns (own checks). Sign-off held revision B's buses to the locked
5.0 ns entry, not to its own 6.5 ns budgets, until release 1.1.1
(runs/revb_port_budgets.rst).
``make ci`` passed 7 of 7 steps on a clean clone of 8712f4e.
Record: runs/signoff_release.rst.

Release 1.0.1 (8561653)
-----------------------

No layout input changed: both DEFs came out byte for byte as release 1.0's.
It adds the shift and capture timing views, has sign-off read the kit's SRAM
timing view as shipped, and derives and checks the SRAM antenna gate area.
One ``make signoff SIGNOFF_OPTIONS=--release`` on a fresh clone took 6,910 s
(115 minutes on 15 cores) and passed both revisions. Revision B: setup
+0.627 ns, hold +0.052 ns, 163.7 mW.
Record: runs/signoff_release_101.rst.

Release 1.1 (61e2bbf)
---------------------

Area recovery on revision A at the causes (runs/area_recovery.rst), and
revision B rebuilt on it by its unchanged ECO (276 cells added and moved).
Revision A missed the area target of 53,000 standard cells by 884. The
release run took 6,844 s (114 minutes) and passed both revisions. Revision
B: +0.514 ns, +0.038 ns, 163.1 mW. Record: runs/signoff_release_11.rst.

Release 1.1.1 (d3a80c7)
-----------------------

Revision B signed off on its own locked limits, whose wide-bus entry gives
6.5 ns of input and output delay in func and capture
(runs/revb_port_budgets.rst). Layouts as in release 1.1. The release run took
6,062 s (101 minutes); ``make ci`` passed 7 of 7 in 448 s. Record:
runs/signoff_release_111.rst.

Release 1.2 (c90540e)
---------------------

Power recovery on revision A (runs/power_recovery.rst): synthesis clock-gates
the five largest groups of storage that load in under 5% of the workload's
cycles, with 444 new gates, and the clock tree is rebuilt for them, with the
insertion held at 3.40 ns. Power 162.7 to 140.3 mW; the standard cell count,
48,661, also meets release 1.1's target. Revision B: +0.374 ns (``out_ready``
at its 6.5 ns budget), +0.100 ns, 140.8 mW, 277 ECO cells. The release run
took 5,254 s (88 minutes); ``make ci`` passed 7 of 7 in 356 s. Record:
runs/signoff_release_12.rst.

Release 1.3 (414ebb9)
---------------------

The 85 MHz grade: revision A's RTL, netlist, pins, outline and SRAMs laid out
and signed off at 11.765 ns with 4.7 ns wide-bus and 5.3 ns flag budgets, on
its own locked limits (runs/speed_grade_85mhz.rst). Grade: setup +0.247 ns,
hold +0.091 ns, 146.05 mW at 85 MHz, 47,923 standard cells, 327.6 Mpixel/s
against 320. Revisions A and B rebuilt byte for byte as release 1.2's. One
``make signoff SIGNOFF_OPTIONS=--release`` took 8,576 s (143 minutes) for
three layouts and three sign-offs; ``make ci`` passed 9 of 9 in 446 s.
Record: runs/signoff_release_13.rst.

Release 1.4 (e45639f)
---------------------

Spare cells in the base layers of all three layouts (runs/spare_cells.rst):
975 in 73 groups on revisions A and B (2.02% of the function's cells,
farthest register 203.7 um) and 954 in 70 groups on the grade (1.97%,
206.6 um), against every register within 250 um and at most 3%. All three
take one set of hold margins, 0.05 ns before routing and 0.06 ns on the
routed design: revision A 679 hold buffers (1,131 before), the grade 843.
Revision B: +0.321 ns, +0.055 ns, 140.53 mW, 276 ECO cells. Grade: +0.190
ns, +0.042 ns, 146.20 mW. The release run took 10,119 s (169 minutes);
``make ci`` passed 9 of 9 in 560 s. Record: runs/signoff_release_14.rst.

Release 1.5 (1e8e9ed)
---------------------

Revisions A1 and B1 (runs/eco_metal_fix.rst): revisions A and B with
``flag_error`` reported in bit 12 of each status reply and cleared at the
reply's first offer, made in metal alone on 14 spare cells of each routed
database. Sign-off's frozen check finds 0 cells added, removed, resized or
moved and no change to the base layers, clock tree, ports, pins, pin order
or outline; 41 nets rerouted on A1 and 35 on B1. A1: setup +0.623 ns, hold
+0.055 ns, 140.05 mW. B1: +0.283 ns (``out_ready`` into the output register,
38 ps under revision B), +0.055 ns, 140.53 mW. The patched bench reaches
100% of lines and branches on the patched RTL, and 28 of 30 mutants. The
grade does not carry the change.

All five configurations printed SIGNOFF PASS with ``--release`` at 1e8e9ed:
``make all`` took 820 s and the five sign-offs 2,950 to 3,360 s each, one at
a time, 16,524 s (4.6 hours) in all without the project's checks. The grade's sign-off was
started again on the same clone after its first start ended with the
machine's session. ``make ci`` passed 11 of 11 on a fresh clone of 8f3658c
in 707 s. DEF MD5: A 0004dfd8..., B 2ce7a0c8..., grade 7ef928c6..., A1
232d206c..., B1 5877b26d.... Record: runs/signoff_release_15.rst.

Release 1.5.1 (7928815)
-----------------------

A short README for the hand-off, this release history, a Known limits
section in the integration notes, and the clock tree's balance trim stated
as measured in the comments of the layout settings and the clock tree
script; the setting itself is unchanged. Against release 1.5 it changes
documents, records, the layout pictures and their drawing script, and those
two comments. No other layout, bench or sign-off input changes, so release
1.5's sign-off figures stand. The comments are in stage inputs, so ``make``
reruns the stages; the check that nothing else changed is a rebuild of the
five DEFs, byte for byte, on a fresh clone.

A fresh clone of 7928815 with an empty build folder ran ``make all`` in
992 s with no make error, and its five DEFs came out byte for byte as
release 1.5's: A 0004dfd8..., B 2ce7a0c8..., grade 7ef928c6..., A1
232d206c..., B1 5877b26d.... A clone of e9afc0c, the comment change alone,
had given the same five in 1,030 s. ``make ci`` (``.ci/run`` with an empty
home folder) passed 11 of 11 steps on a second fresh clone of 7928815 in
825 s. No sign-off was run for this release. Runs: ``runs/runs.csv``, rows
``release_151_comment_all``, ``release_151_all`` and ``release_151_ci``.

Release 1.6 (6235f01)
---------------------

A lane could be sent so far ahead of another lane's open group that its chunk
words held the input bus in front of that group's chunks, and the block
stopped for good. The interface now bounds that lead, in group starts that a
controller counts, and the RTL drains every order within the bound at three,
four and five lanes without a change (runs/lane_ahead.rst). The protocol run
adds case ``lane_ahead`` at the furthest lead, and ``make lanes-bench`` runs
it on copies of the bench at three and five lanes, with a five-lane workload
held to 260 Mpixel/s. The error flag change's bench and generator patches are
renewed for the new case.

The project's clock check times each corner on the hand-off's parasitics of
that corner. On the slow corner's maximum wires the five layouts read 3.407 to
3.456 ns of insertion and 0.418 to 0.474 ns of skew, against the
specification's 3.5 and 0.6 ns, where nominal wires had read 3.275 to 3.322 ns
(runs/clock_check_corners.rst). The check's bound is now 3.5 ns.

Documents: the five-lane rate in the specification's Throughput section, and
the idle flag, the end of an outstanding status request, the output row order,
ignored payload bits, the reset values of ``out_status`` and ``out_last`` and
review row DR13 stated exactly. No RTL, constraint or layout script changes,
so the layouts are release 1.5's.

Revision A and revision B printed SIGNOFF PASS with ``--release`` (30 and 31
passed, 5,535 s and 5,110 s), and the 85 MHz grade (30 passed, 4,889 s). Revisions A1 and B1 ran only
the checks that the new bench case reaches (lock, design, bench, coverage,
mutants, gate-level simulation), which passed, so their whole sign-off is
release 1.5's on the same layouts. These sign-offs ran in the development
checkout on its build, whose inputs are those of 6235f01, not on a fresh
clone. A fresh clone of 6235f01 ran ``make all`` in 1,666 s with no make
error and rebuilt the five DEFs byte for byte as release 1.5's, and ``make
ci`` passed 12 of 12 on a second fresh clone in 1,328 s. Record:
runs/signoff_release_16.rst.
