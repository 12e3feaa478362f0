Area recovery on revision A
===========================

Release 1.0's routed revision A holds 57,304 standard cells (taps, fill,
decaps and diodes aside) against 47,286 synthesized, and 669,600 um2 of cell
area. This record gives the diagnosis of the cells that the layout adds, the
attempts to take them out at their cause, and the layout that release 1.1
carries. The RTL, the synthesized netlist and the testbench are unchanged.

Diagnosis
---------

``scripts/repair_trace.py`` reads the stage DEFs of a layout and the
synthesized netlist. It names each buffer that a repair command added by its
prefix and master and by the stage in which it first appears, and follows
every net from a driver that is not a repair buffer through the repair
buffers to the pins they serve. On the layout of release 1.0, rebuilt from a
clean checkout of 20115b5, it confirmed the counts by name: 8,701 repair
buffers, 4,628 ``rebuffer``, 3,895 ``load_slew``, 60 ``max_cap`` and 118
``hold``, and 48 more that the first count left out (42 ``antbuf``, 5
``antload`` and 1 ``fanout``). No name appears, vanishes and appears again,
and every repair buffer lies in exactly one traced tree. Given a truncated
DEF, a DEF without NETS, an unknown buffer or a missing file, the script
prints ``FAIL`` and exits 1.

==================================  =====  ===========================================
Stage (script)                      Added  Command and cause
==================================  =====  ===========================================
Detailed placement (place_detail)   5,578  repair_design, twice, 20% slew and
                                           capacitance margins: 4,210 slew, 1,390
                                           capacitance and 52 fanout violations on the
                                           placement of global placement, before
                                           legalization and the anneal moved cells
                                           together. 3,888 stay to the end.
Clock tree (cts)                    4,732  repair_timing -setup: 3 endpoints failed
                                           (-0.710 ns), and the router's setup repair
                                           sized all cells together before detailed
                                           routing (RSZ-9969), removing 2,154 buffers,
                                           inserting 4,628 and upsizing 10,349 cells
Global route (route_global)           129  hold, slew and antenna repairs
==================================  =====  ===========================================

By group:

- **Scan enable.** Scan stitch planned a tree of 585 buffers (512 buf_4
  leaves with 26 or 27 scan enables each, three levels of buf_8 above).
  repair_design at detailed placement put 202 buffers on the leaf nets, and
  setup repair after the clock tree removed 320 of the planned buffers and
  rebuilt the net with 761 of its own, although no scan enable path failed:
  ``flow.sdc`` times ``scan_en`` in func as an input with 25% of the period,
  so its 13,563 pins took part in the global sizing. 969 repair buffers in
  all, up to 12 on one path; 10,482 scan enables hang directly on repair
  buffers.
- **Reset.** The reset leaves the synchronizer through the test-mode mux and
  an inverter to 8 loads. Each repair pass (detailed placement twice, the
  clock tree's repair_design and setup repair, global route) added another
  layer of buffers ahead of the asynchronous resets, which the router guards
  against crosstalk (RSZ-9970): 35 buffers, a chain 23 deep, nine clkbuf_1
  back to back on 2 to 7 um of wire. Nothing later takes a layer out.
- **Single-load repeaters.** 1,285 buffers in 1,051 trees with one load, 733
  from detailed placement, 459 from setup repair. The root wire is 3 um at
  the median, the wire behind the buffer 74 um (90th percentile 508 um):
  weak synthesized drivers (a221oi_1, 490; nor4_1, 83) isolated from long
  wires for the 0.6 ns slew target (0.75 ns less the 20% margin).
- **Tile writer and lanes.** Nets with 2 to 8 loads: 1,008 buffers in the
  tile writer, 446 to 527 in each lane, about half from each of detailed
  placement and setup repair.
- **Why they stay.** repair_design only adds buffers, and only setup repair
  after the tree ever took some out. Global route's setup repair found
  nothing to do. No stage removes the buffers of an earlier one.

The trace also shows why the design repair of detailed placement is so
large: the first repair ran on the global placement, and the anneal then
shortened nets that it had already buffered. On the critical path of lane 2
eight ``load_slew`` buf_1 on single loads of 2 to 5 fF added 1.8 ns.

Attempts
--------

Each idea was judged at the clock tree and at global route on the flow's own
estimates, and the candidates were routed. Counts are standard cells without
taps, fill, decaps and diodes, and cell area in the same sense, from the
stage DEFs. Setup is the flow's worst slack at ss on global routes. All runs
used 8 threads and started from the same synthesized netlist and global
placement.

The first attempt went at the two largest causes. Setup repair after the
tree was limited to the cells of failing paths (the router's own option,
through the setup hook). The buffers of detailed placement's repair no
longer piled up on nets that the anneal shortens, since the anneal now runs
before the first repair. Setup repair alone cut the cells at the tree from
57,175 to 54,683, but left 0.12 to 0.22 ns of setup on global routes, where
the specification keeps 0.30 ns at sign-off. With a setup margin the
limited repair took its own changes back (its last row returned to
-0.71 ns). Setup repair by sizing and pin swaps alone, with a 0.4 ns margin,
kept setup (+0.64 ns on global routes) but sized 9,000 cells up, for 675,000
um2, more than release 1.0's area. Power recovery after it (``repair_timing
-recover_power``) gave back 0.1% of area. What served was to repair setup
once, on global routes, by sizing with a 0.35 ns margin: 655,300 um2 and
+0.54 ns, with the limited repair still at the tree. That limited repair
proved unstable: on another placement its last step sized 8,700 cells all
the same (+1.0% area), so the release flow leaves setup alone after the
tree. The planned scan enable buffers are now sized for
their loads from the root down (0.45 ns at the loads on the annealed
placement) and kept from repair, and the reset nets keep what the first
repair built: the scan enable cone went from 969 repair buffers to 32, the
reset from 35 to 12.

The second attempt lowered the slew and capacitance margins, which decide
most of what design repair adds. At 10% on both the layout held 53,912
cells, but the sign-off corner's extraction (the slow corner's max rules)
read 0.77 ns on one net, over the 0.75 ns limit, since the flow's estimates
read weak drivers' slew low. A last repair after detailed routing, on wires
extracted with those rules, mends such nets on the routed design (6 buffers
on the trial). At 15% without it, the same extraction read 0.85 ns on six
nets of lane 1, so the margin alone does not cover the estimates' error.

The third attempt went at the scan enable leaves and the placement
density. 64 scan enables a leaf in place of 32 took 247 cells out at
detailed placement but the clock tree that followed grew by more (54,164 at
global route). A placement density of 0.65 in place of 0.50 changed the
count by 56.

================================================  ======  ======  ======  =========  ========
Layout                                            Placed  Tree    Global  Area at    Setup on
                                                  cells   stage   route   global     global
                                                                          route um2  routes ns
================================================  ======  ======  ======  =========  ========
Release 1.0 (8712f4e)                             53,671  57,175  57,304  669,470    +0.500
Setup repair of failing paths only                53,671  54,683  n/r     n/r        n/r
and repair after the anneal                       52,994  54,052  54,947  n/c        +0.119
and scan enable and reset kept                    52,697  53,891  54,605  n/c        +0.155
Sizing only at both stages, 0.4 ns margin, and    52,697  53,876  54,132  674,792    +0.604
power recovery
Failing paths at the tree, sizing on routes       52,697  53,891  54,614  655,286    +0.540
(0.35 ns)
and capacitance margin 10%                        52,688  53,725  54,514  657,289    +0.488
and slew margin 10% too                           52,225  53,272  53,912  652,703    +0.421
and 64 scan enables a leaf                        51,978  53,512  54,164  660,896    +0.509
No setup repair at the tree, margins 15%          52,205  53,386  53,987  655,546    +0.425
No setup repair at the tree, margins 10%, last    52,225  53,272  53,872  654,200    +0.452
repair on sign-off's extraction (release 1.1)
Density 0.65, repair after the anneal             52,840  53,827  54,631  n/c        +0.221
================================================  ======  ======  ======  =========  ========

n/r is not run and n/c not counted. Rows follow the order in which the
ideas were tried; each row adds to the one above unless it says otherwise.

Release 1.1 layout
------------------

The flow of release 1.1 carries the changes of the last row: repair on the
annealed placement, scan enable buffers sized for their loads and kept,
reset nets kept after the first repair, no setup repair after the tree,
setup repaired once on global routes by sizing and pin swaps (0.35 ns
margin), slew and capacitance margins of 10%, and a last repair of slew and
capacitance after detailed routing on wires extracted with sign-off's slow
rules. ``make`` rebuilt it from committed files at commit 0df3f31 and gave
the same DEFs as the trial, byte for byte.

Standard cells after each stage (``scripts/cells_by_stage.py``):

====================  ===========  ===========
Stage                 Release 1.0  Release 1.1
====================  ===========  ===========
Synthesis             47,286       47,286
Scan stitch           47,879       47,879
Detailed placement    53,671       52,225
Clock tree            57,175       53,272
Global route          57,304       53,872
Detailed route        57,304       53,884
====================  ===========  ===========

Cells added by kind and kept to the end:

==================  ===========  ===========
Kind                Release 1.0  Release 1.1
==================  ===========  ===========
Port buffers        188          188
Design repair       3,956        4,660
Setup repair        4,628        0
Clock tree          911          915
Hold buffers        118          138
Scan enable tree    265          585
Tie cells           44           46
Antenna and other   47           76
Standard cells      57,304       53,884
==================  ===========  ===========

Design repair rises because setup repair no longer takes the buffers of
detailed placement out, but the two together fall from 8,584 to 4,660. The
repair trace of the new layout finds 4,874 repair buffers in all, against
8,749: 36 in the scan enable cone (969), 10 on the reset (35), and 929 in
trees with one load (1,285).

Sign-off figures come from ``signoff run --record`` on each layout (every
check but lock, coverage, mutants, gatesim, equiv, rtl, DRC and LVS; release
1.0's from its clean-checkout release run), and the clean-checkout release
run of 1.1 read the same figures (runs/signoff_release_11.rst). Insertion
and skew come from the project's clock check, DRC from that release run.

==================================  ===========  ===========
Figure                              Release 1.0  Release 1.1
==================================  ===========  ===========
Standard cells (without taps,       57,304       53,884
fill, decaps, diodes)
Placed cells (sign-off)             57,356       53,975
Cell area (sign-off)                669,600 um2  654,474 um2
Setup at ss, worst mode             +0.627 ns    +0.514 ns
Hold at ff                          +0.051 ns    +0.034 ns
Clock insertion at ss               3.443 ns     3.338 ns
Clock skew at ss                    0.386 ns     0.425 ns
Clock pin slew at tt                142.3 ps     131.5 ps
Wire length                         3,072,725    3,061,873
                                    um           um
Power, clock network                24.39 mW     24.80 mW
Power, registers                    47.49 mW     47.43 mW
Power, combinational                15.02 mW     14.12 mW
Power, SRAMs                        76.32 mW     76.32 mW
Power, total                        163.21 mW    162.67 mW
DRC markers (sign-off)              0            0
==================================  ===========  ===========

The recovery path from the reset synchronizer to ``u_output_skid.out_valid``
in func at ss took 7.74 ns from the synchronizer's output to the pin in
release 1.0 and takes 3.01 ns now (slack +3.90 and +8.79 ns).

The worst setup path is still the SRAM read path of a lane (lane 1's
``p3_k[0]``), and the worst hold end still an input port path
(``u_input_skid.skid_data[53]`` at ff), now 3.5 ps over the specification's
0.03 ns.

Not met and not checked
-----------------------

- The target of 53,000 standard cells is missed by 884 after the three
  attempts above. What stays is design repair for the 0.75 ns slew limit at
  ss on weak synthesized drivers (4,660 buffers, 902 of them in the tile
  writer, 631 to 741 in each lane) and the clock tree (915 cells). The
  synthesized netlist is frozen, and the slew limit stands. The item is in
  ``signoff/pending`` as a row of the project's own.
- The clock tree follows the placement chaotically. Four trials of the
  gate copy clustering (six copies a lane, and clusters split by width, with
  and without regard to macros) all moved the latest root later, to
  3.70 to 3.81 ns at the tree stage, and were dropped. The tree of release
  1.1 keeps 105 ps under release 1.0's insertion, which is margin of this
  layout, not of the method.
- The figures of the trials are the flow's own estimates, not sign-off's.
  Only the last layout had a sign-off run.
- The SRAM paths rest on the typical-only view and are estimates.
