Cells added by the layout stages
================================

The synthesized netlist holds 47,286 standard cells and the routed revision A
layout 59,007 without taps, fill and decaps, 25% more. No record said which
stage added them. We counted them stage by stage and followed the hold buffers
to the pins they serve, changed the flow where the cause was the flow, and
counted again.

All figures come from the revision A layout of commit 5e7ca68, rebuilt
identically, as it stands in ``build/pnr``. The script read
``build/synth/tile_engine.v`` and then, in order, ``1_1_floorplan.def``,
``1_2_scan_swap.def``, ``1_3_pdn.def``, ``2_1_place_global.def``,
``2_2_scan_stitch.def``, ``3_1_place_detail.def``, ``4_1_cts.def``,
``5_1_global_route.def``, ``5_2_route.def`` and ``tile_engine.def``.
``3_2_global_route.def`` in the same folder is older than the rest and belongs
to no stage of the current flow, so it was not read. The final 59,007 are
58,961 standard cells and 46 antenna diodes.

Counting
--------

``scripts/cells_by_stage.py`` compares the components of each DEF with those
of the one before. It sets taps, fill, decaps, diodes and the SRAMs apart and
sorts every new cell by the name that the flow scripts or the repair commands
give it. A cell that keeps its name and changes size, or changes to the clock
or delay variant of the same function, counts as resized. No cell was left
unclassified::

  python3 scripts/cells_by_stage.py --netlist build/synth/tile_engine.v --folder build/pnr \
      1_1_floorplan.def 1_2_scan_swap.def 1_3_pdn.def 2_1_place_global.def 2_2_scan_stitch.def \
      3_1_place_detail.def 4_1_cts.def 5_1_global_route.def 5_2_route.def tile_engine.def

The buffers named ``rebuffer`` do not come from synthesis, whose netlist has
none. In global placement they come from the repair_design rounds of timing
mode, and after the clock tree from setup repair. Given a DEF without a
COMPONENTS section or a missing DEF, the script stops with ``FAIL`` and exit
status 1.

Cells by stage and kind
-----------------------

The kind columns count added cells only.

==================  ======  ======  =======  =======  =====  ======  =====  =====  ======  ======  ===  =====
Stage               Cells   Added   Removed  Resized  Ports  Design  Clock  Hold   Setup   Scan    Tie  Other
                                                             repair  tree          repair  enable
==================  ======  ======  =======  =======  =====  ======  =====  =====  ======  ======  ===  =====
Floorplan stages    47,286  0       0        0
Global placement    56,149  9,551   688      3,466           9,551
Scan stitch         56,742  601     8        0        16                                   585
Detailed placement  58,301  1,559   0        628      170    1,353                                 36
Clock tree          58,420  3,882   3,763    6,255           54      1,062  61     2,705
Global route        58,961  541     0        432             21             487                         33
Detailed route      58,961  0       0        0
Final               58,961  0       0        0
Kept to the end             13,127                    186    8,288   1,062  548    2,705   269     36   33
==================  ======  ======  =======  =======  =====  ======  =====  =====  ======  ======  ===  =====

The floorplan stages are the floorplan, the scan swap and the power grid. The
floorplan adds 55,591 taps, and the scan swap turns 13,543 flip-flops into
scan flip-flops under the same names. Global route adds 27 diodes and the
decaps and fill, and detailed route swaps 19 fill cells for diodes. Design
repair covers slew, capacitance and fanout buffers (``load_slew``,
``max_cap``, and ``rebuffer`` in global placement). Clock tree cells are 954
buffers of the tree builder, 33 trunk, branch and tap buffers, 16 gate copies
and 59 delay buffers. Setup repair cells are 1,882 ``rebuffer`` and 823
``remap`` cells. Other means 26 antenna repeaters and 7 antenna loads.

The 3,763 cells removed at the clock tree stage are 2,112 buffers of global
placement, 579 of detailed placement, 316 of the 585 scan enable buffers and
756 synthesized cells in the cones that setup repair rebuilt. Global placement
removed 688 synthesized buffers and inverters, and the stitch removed the
8 former drivers of ``scan_out``. The growth of 11,675 standard cells is the
13,127 added cells that stay to the end less 1,452 synthesized cells removed.

Hold buffers by endpoint
------------------------

The script follows the DEF nets from each hold buffer through further buffers
to the pins it serves, and through up to six levels of logic for buffers on
input ports. The last column is an estimate of the buffers that sign-off does
not need. It is taken from the final layout, and its method is given under
the diagnosis.

======================================  ==========  ============  =====  ==========
Endpoint                                Clock tree  Global route  Total  Not needed
======================================  ==========  ============  =====  ==========
Scan shift input (SCD)                  3           268           271    271
Functional data (D), 39 from inputs     56          172           228    164
Reset, rst_n to the reset flops         2           0             2      1
Output port (out_data, 19 bits)         0           25            25     25
SRAM pin (bank 3, din0 18, addr0 4)     0           22            22     22
Total                                   61          487           548    483
======================================  ==========  ============  =====  ==========

The 271 scan buffers sit on 161 links of the chains. On the global route DEF
every one of these links joins two flip-flops on different clock leaf nets and
under different clock roots (tap buffers or gate copies). Of the 13,375 links
without a hold buffer, 32% cross leaf nets and 4% cross roots. The linked
flip-flops lie 13 um apart at the median and 195 um at most, so the wire is
not the cause. In the final layout at ff, links across roots have less hold
slack than links under one root (median 0.180 ns against 0.236 ns, least
0.077 ns against 0.168 ns), since they share less of the clock path. The
chain follows a Hilbert curve over the die drawn before the tree exists, and
658 of its 13,535 links cross the 37 clock roots.

Diagnosis
---------

Global placement is the largest source. Its timing mode keeps the buffers and
sizes of its repair_design rounds, which run with ideal clocks and no margin.
Of its 9,551 buffers 7,439 stay to the end, which is 64% of the growth::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 54205.738 um^2 (+10.54%)
  [INFO GPL-1013] Total timing-driven delta area: 50734.91 (+9.86%)

Setup repair after the clock tree took 2,112 of them out again, so many were
not needed once the real tree was in. We placed ``1_3_pdn.def`` in OpenROAD
with the flow's timing-driven placement, once as it is and once with
``-keep_resize_below_overflow 0``. Both were followed by the port buffers and
the two repair_design passes of detailed placement. The first ended with
55,380 cells and the second with 51,357, that is 4,023 fewer. Repair put 3,907
buffers back in the second, so part of the group is needed. Setup WNS was
-2.35 and -2.24 ns and TNS -17.1 and -22.7 ns by OpenROAD's estimate at ss
with ideal clocks. These slacks are far from the router's own and only
compare the two runs. The trial left out the scan stitch and the tile writer
region, since that region made OpenROAD's placer diverge.

Most hold buffers answer the flow's margin, not sign-off. The clock tree stage
repairs real violations from the tree's planned skew and from input ports
(57 endpoints, the worst -0.439 ns at the reset synchronizer), and the
estimate keeps 45 of its 61 buffers. At global route 77 endpoints lay under
the 0.05 ns margin, the worst at -0.036 ns at ff. The pass fixed
them with 66 buffers. Once the margin was met, it went on and padded 337
endpoints that met it narrowly with 376 buffers, and the second pass padded 71
more with 44::

  [INFO RSZ-0046] Found 77 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 66 hold buffers.
  [INFO RSZ-0033] No hold violations found.
  [INFO RSZ-0032] Inserted 376 hold buffers.
  [INFO RSZ-0033] No hold violations found.
  [INFO RSZ-0032] Inserted 44 hold buffers.

The router pads these endpoints for any margin that is not below zero. The
0.05 ns margin sits on top of the SDC's 0.05 ns hold uncertainty, and both
stages repair at ss and ff. Sign-off times hold in each corner's own session
at ss, tt and ff with no margin beyond the SDC. Since ``flow.sdc`` leaves
``scan_en`` free, the scan shift paths are repaired as well, as they must be.
The shift mode times them at sign-off. For the estimate we timed the final
DEF in OpenROAD with each corner's hand-off SPEF and ``flow.sdc``, whose hold
checks cover those of the three modes. Each buffer's delay, the larger of rise
and fall, was subtracted from the hold slack of every endpoint it feeds. The
buffers were taken smallest delay first, and a buffer counted as not needed
when all its endpoints stayed at zero or above at ss, tt and ff. The worst
hold slack of the layout is +0.064 ns at ff (sign-off read +0.072 ns). A hold
buffer adds 0.054 ns at ff at the median.

At global route the repair passes undo little of each other. The
repair_design between the two hold passes added 13 buffers and resized 30 cells where small
hold buffers had spoiled slew, and the last pass found nothing. The chain
order across clock roots is the reason why the scan links fall inside the
margin. It is not a true violation at sign-off, since even the tightest link
across roots keeps 0.077 ns at ff with no hold buffer.

Setup repair after the tree adds 2,705 cells but removes 3,763, among them
2,691 buffers of the design repair before it and 316 scan enable buffers. It
also resizes 6,255 cells, although setup was met when it started
(+0.090 ns). Its net effect is 1,058 fewer cells, so it is not a cause of the
growth.

The rest is needed. The clock tree's 1,062 cells follow from the 0.20 ns slew
bound at ss that holds the clock pins under 150 ps at tt. The 186 port buffers
and the antenna cells are what sign-off checks. The 36 tie cells split tie
fanout, and the 269 scan enable buffers drive 13,543 scan enables. The 20%
slew and capacitance margin of detailed placement costs little. On
``2_2_scan_stitch.def`` OpenROAD's repair_design inserted 460 buffers with no
margin and 45 more with 20% (391 and 758 resized). That suggests about a tenth
of the router's 1,353 buffers. The margin came in after sign-off found slew
failures at SRAM pins, so we keep it.

Proposed fixes
--------------

The savings overlap, so they do not add up in full. Together they would bring
the layout to about 54,500 standard cells, 15% over the netlist.

====================================  ================  ===============  ==========================================
Change                                Where             Expected saving  Risk
====================================  ================  ===============  ==========================================
Placement keeps none of its repairs   place_global.tcl  about 4,000      More setup work after the tree, and the
                                                                         router may not behave like OpenROAD.
Route hold margin of -0.001 ns        settings.tcl,     about 460        Hold may miss by up to 1 ps in the
                                      route_global.tcl                   router's estimate.
One hold pass at global route         route_global.tcl  57, within the   A slew repair that moves a hold endpoint
                                                        line above       goes unchecked until the finish stage.
Finish fails on negative hold         finish.tcl        none             None. It guards the changes above.
Chains ordered by clock root          scan_stitch.tcl   up to 271        The roots must be predicted before the
                                                        alone, under 20  tree. The shift simulation must run
                                                        with the margin  again.
                                                        change
====================================  ================  ===============  ==========================================

Placement would run ``global_placement -timing_driven`` with
``-keep_resize_below_overflow 0``. Its repair rounds would then still steer
the net weights but be undone, and repair_design at detailed placement and
setup repair after the tree would add only what the design needs. The global
route stage would get a hold margin of its own, a picosecond below zero, since
a margin that is not below zero keeps the padding. It would then run one hold
pass followed by one repair_design. The finish stage already times both
corners on extracted wires, and it would stop when hold slack is below zero,
so that a miss shows in the flow and not first at sign-off. The stitch would
sort flip-flops by clock root and then by Hilbert index. The root of a gated
flip-flop is its gate, found in the netlist, and that of a free one is the
nearest tap point as the tree script places it. This should bring the 658
links across roots down to about a hundred.

The clock tree stage keeps its 0.05 ns margin. It works on placement
estimates, and most of its 61 buffers fix real violations.

After the fix
-------------

Both fixes went in, with two changes that the sign-off of the trials asked
for. Each step was judged on a whole layout, and the clock, electrical and
slack checks of sign-off ran on the candidates.

- Hold repair at the clock tree and at global route goes through a hook that
  mends only the ends under the margin and pads no others (commit d79aaf0).
  A hold margin of zero alone changed little, because the padding does not
  depend on the margin.
- Placement keeps none of its trial repairs (commit 584f9e4). The first try
  (commit d79aaf0) failed sign-off's clock check on 66 clock pins of the tile
  writer at 158 ps of slew at tt (limit 150 ps), and was taken back (commit
  bfcc144) on the premise that it had also cost clock insertion. That premise
  was wrong: the layout with the kept repairs read 3.455 ns of insertion as
  well. The slew miss came back there too, at 150.3 ps on 6 pins, once the
  tie cells were split.
- The clock tree's leaf slew target went from 0.20 to 0.18 ns at ss (commit
  f141579), which holds the clock pins under 150 ps at tt in every layout
  tried since.
- One tie cell fed the constant bits of four lanes' threshold registers over
  3 mm of wire, 0.93 ns of slew at ss in sign-off. Each load now gets its own
  tie cell (commit baf2533).
- With no padding, sign-off kept only 2 to 7 ps of hold at ff on the input
  port paths, against 23 to 39 ps on the flow's own extraction. The hold
  margin went from 0.05 to 0.08 ns (commit 8712f4e), for 20 more hold
  buffers and +0.051 ns at sign-off.

The chain order was left as it is, since only about 20 hold buffers remain on
scan links. The finish stage now stops on negative setup or hold on its
extracted wires.

Each layout below carries the SRAM input slew fix of commit a4a884f, which
alone took the count from 58,961 to 59,545 (584 more slew buffers on SRAM
inputs). All runs used 8 threads. Setup and hold are the flow's own, on its
extracted wires, and sign-off hold comes from its slack check at ff.

==========================================  ======  =====  ======  ======  =======  =========  ==========
Layout                                      Cells   Hold   Setup   Hold    Hold,    Insertion  Clock pin
                                                    bufs   ns      ns      sign-    at ss, ns  slew at tt
                                                                           off ns
==========================================  ======  =====  ======  ======  =======  =========  ==========
5e7ca68, signed off before                  58,961  548    +0.633  +0.076  +0.072   3.212      126.4 ps
SRAM slew fix only                          59,545  509    +0.590  +0.076  n/r      n/r        n/r
and hold margin 0 (padding kept)            n/c     472    +0.587  +0.077  n/r      n/r        n/r
and hold mends misses only                  59,194  150    +0.590  +0.056  n/r      3.455      136.6 ps
and placement keeps no repairs              57,325  129    +0.691  +0.036  n/r      3.460      158.2 ps
and leaf slew target 0.18 ns                57,316  144    +0.660  +0.023  n/r      3.476      passed
Kept repairs, ties split, 0.18 ns           59,132  117    +0.761  +0.028  +0.005   3.454      passed
No kept repairs, ties split, 0.18 ns        57,286  98     +0.631  +0.039  +0.007   n/r        passed
and hold margin 0.08 ns (final)             57,304  118    +0.619  +0.085  +0.051   see below  passed
==========================================  ======  =====  ======  ======  =======  =========  ==========

n/c is not counted and n/r not run. The hold buffers of the margin trial come
from the repair log. The final layout, its clock figures and its cells by
stage are in the revision A closure record.

Not run or not checked
----------------------

- The estimates of buffers not needed were made before the fix. The run
  above measures the fix itself.
- The trials ran OpenROAD on LEF and DEF, not the router. With the
  ``4_1_cts.def`` tree, OpenROAD's global-route estimate put the worst hold
  slack at +0.022 ns before repair, where the router saw -0.036 ns. It
  inserted 5 hold buffers at a 0.05 ns margin and none at zero, so it could
  not reproduce the router's hold counts.
- The sign-off estimate ignores the change in wire and driver load when a
  buffer goes. It uses the hand-off SPEF and ``flow.sdc`` rather than the
  sign-off command. Paths into SRAM pins rest on the typical-only view.
- Six ``scan_out`` port buffers were resized to clkbuf_1 at the clock tree
  stage, although detailed placement marks the port buffers don't-touch. We
  did not look into why.
- The scan shift simulation was not run.
- The trial scripts of the estimates are not part of the project.
