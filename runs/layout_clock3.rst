Lane gate copies and a west split of the trunk
==============================================

We rebuilt the clock tree a third time on the placement of the two earlier
clock runs (``3_1_place_detail.odb`` of ``build/pnr_clock``, the same as in
``build/pnr``) and routed the best try in ``build/pnr_clock3``. Figures marked
as estimates come from placement parasitics at ss_100C_1v60 in the func mode,
5% derate included. Every SRAM clock pin rests on the typical-only view.

Clock check
-----------

The check stopped in every session of the balanced layout with::

  [ERROR STA-2204] get_property NULL is not an object.
  Error: check_clock.tcl, 68 STA-2204

The walk of the clock network asked for the net on every output of a clock
cell. Antenna repair had hung ``antload62`` (a buf_1 with no net on its output)
on a clock net, so the lookup gave NULL and the next pass failed on it. A
clock cell without an output net now ends its branch. Its input stays among
the tree pins for the slew figure, and the check prints a note for it. Every
sink is still found (13,394 in each session, as before) and the limits are
unchanged.

The check now runs on the balanced layout of the second run and fails it,
with an exit status of 1::

  FAIL func ss_100C_1v60: insertion 3.605 ns over 3.5 at u_token_queue.read_ptr[2]$_DFFE_PP_/CLK
  clock check: 3 failed

Cause
-----

Each lane has one clock gate for 1,408 sinks (its gated registers and both
clock pins of its statistics SRAM), spread over about 1 mm by 0.5 mm. The tree
builder needed five or six levels below such a gate, 1.31 to 1.64 ns at ss.
The west lanes also got the clock the long way round, from the centre of the
core back west by up to 1.1 mm.

Fix
---

- Each lane gate is copied once for each cluster of its sinks (five clusters,
  found by k-means on the pin positions). A cluster with under a quarter of the
  mean count is merged into its neighbours, which left lane 0 with four. Every
  copy stands at its cluster's centre, hangs on the lane's branch net and
  shares the enable and test enable of the original. The trees below the
  copies take 0.66 to 1.11 ns at ss (estimate).
- The free sinks of each lane tap are split into three clusters in the same
  way, each with a clkbuf_16 of its own on the branch net.
- The west lane branches leave the trunk after its second inverter, with one
  clkbuf_16 and no inverter, so the count of inversions stays even. The east
  lanes, the bank cluster and the band keep the branches of the second run.
- Delay buffers in front of early roots are now rounded down, so no root ends
  later than the latest one as first measured.

The settings are ``GATE_COPIES``, ``TAP_COPIES`` and ``WEST_BRANCH_AFTER``.

Tries
-----

Latest sink per root at ss before and after the delay buffers (estimate), and
the router's slack after repair at the tree:

==============================================  ============  ============  =======  =======
Try                                             Before delay  After delay   Setup    Hold
==============================================  ============  ============  =======  =======
Second run (balanced)                           2.904-3.642   3.431-3.666   -        -
5 gate copies                                   2.719-3.449   3.313-3.505   +0.646   +0.054
6 gate copies, 3 tap copies                     2.849-3.780   3.641-3.809   +0.595   +0.053
5 gate copies, 3 tap copies, west split         2.483-3.414   3.221-3.417   +0.480   +0.057
Same, leaf clusters of 32 sinks and 100 um      2.650-3.826   3.631-3.798   +0.452   +0.068
Same, three branch inverters on the east lanes  2.483-3.633   3.436-3.607   +0.502   +0.065
==============================================  ============  ============  =======  =======

The first two tries kept the old rounding of the delay count (up from 0.7 of a
step). With six copies one cluster of lane 2 held three far sinks and its copy came
out 0.35 ns late, which led to the merge rule. Leaf clusters bounded in count
and span, with clkbuf_16 at the leaves, made every tree one level deeper. More
inverters on the east lane branches added more stage delay than the sharper
edges saved. The fourth try was routed.

Results
-------

Clock check of the routed design (``scripts/check_clock.py`` with the arguments
of ``make check-clock``), the same in func, shift and capture, 13,394 sinks:

=========================  ======  ======  ======  ======  =========
Tree                       Corner  Latest  Early   Skew    Tree slew
=========================  ======  ======  ======  ======  =========
Second run (balanced)      ss      3.605   3.257   0.348   0.393
Second run (balanced)      tt      2.110   1.884   0.226   0.261
Second run (balanced)      ff      1.483   1.326   0.157   0.203
Gate copies, west split    ss      3.287   2.942   0.345   0.542
Gate copies, west split    tt      1.934   1.682   0.252   0.366
Gate copies, west split    ff      1.374   1.156   0.218   0.288
=========================  ======  ======  ======  ======  =========

::

  func     ss_100C_1v60    13394     3.287     2.942  0.345  0.542      -
  clock check: passed

The latest sink is ``gen_lane[1].u_lane.u_code_unpacker.word_valid[0]$_DFF_P_/CLK``
and the worst tree slew is at the input of a delay buffer (``clock_delay_22/A``).

Routing, router's estimate on the final extraction:

===============================  ============  ===========
Figure                           Second run    This run
===============================  ============  ===========
Setup WNS, ss                    +0.74 ns      +0.50 ns
Hold WNS, ff                     +0.09 ns      +0.08 ns
Clock gate enables, setup at ss  -             +2.07 ns
Clock gate enables, hold at ff   -             +1.02 ns
Edges over adjusted capacity     166           137, all with free tracks
Router markers, antennas         0, 0          0, 0
Cells after the tree             57,832        57,872
===============================  ============  ===========

``make check-floorplan`` passes on this build's placement.

Not met or not run
------------------

- The worst tree slew at ss rose from 0.393 to 0.542 ns, at the delay buffers
  and gate copies on the far ends of the east lane branches. No limit applies
  to it, and the slew at register clock pins stays within the tree builder's
  aim of 0.25 ns.
- The global route ran the work tree's ``flow/route_global.tcl`` with its port
  buffer changes. The final stage ran the committed ``flow/finish.tcl``, since
  the work tree's copy stopped with a Tcl error at line 36. The build therefore
  has no stamp for the final stage, and the check was run by hand.
- Equivalence of the routed netlist with the gate copies was not checked.
- Sign-off was not run, and ``build/pnr`` was not rebuilt with the new
  defaults.
- The specification's Clock tree section still places each lane gate at its
  lane's tap and branches every lane from the centre.
