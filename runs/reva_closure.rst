Revision A closure
==================

Revision A was signed off on the layout of commit 5e7ca68. A reading of that
layout found three things to close before revision B starts on it: every SRAM
input was read far off the end of the SRAM's timing tables, the layout added a
quarter to the synthesized cell count with no record of why, and the locked
limits gained the die area. This record gives the layout that closes them,
built by ``make`` at commit 8712f4e, and its sign-off.

SRAM input slew
---------------

The SRAM's tables end at 0.04 ns, and sign-off holds the listed SRAM pins only
to the SDC's 0.75 ns. The project's SRAM slew check, which reads every SRAM
data input at every corner and mode from the hand-off SPEF, failed on the
layout of 5e7ca68::

  ss_100C_1v60   func       456  0.602   399  u_tile_buffer.gen_bank[3].u_bank.u_macro/din0[18]

The layout stages from detailed placement on now read a copy of the SRAM view
that gives every data input a 0.20 ns limit, so that slew repair (with its 20%
margin) drives each of them from a buffer near the pin. Synthesis and sign-off
keep the view without the limit. On the final layout::

  ss_100C_1v60   func       456  0.144     0  u_tile_buffer.gen_bank[1].u_bank.u_macro/csb1
  tt_025C_1v80   func       456  0.087     0  gen_lane[2].u_lane.u_statistics.u_macro/addr1[8]
  ff_n40C_1v95   func       456  0.064     0  gen_lane[0].u_lane.u_statistics.u_macro/addr0[8]

The worst slew at ss was 0.602 ns on bank 3's din0[18]. The 0.680 ns of the
layout finish record was the worst slew of the whole design in a trial layout,
not an SRAM pin.

Cells that the layout adds
--------------------------

runs/layout_cells.rst counts the cells by stage and kind and follows each
hold buffer to the pin it serves. Hold repair padded ends that already met its
margin, and timing-driven placement kept buffers that later repairs took out
again. Both are fixed at the cause, and the record gives every trial. The
final layout by stage:

==================  ======  ======  =======  =======  =====  ======  =====  ====  ======  ======  ===  =====
Stage               Cells   Added   Removed  Resized  Ports  Design  Clock  Hold  Setup   Scan    Tie  Other
                                                             repair  tree         repair  enable
==================  ======  ======  =======  =======  =====  ======  =====  ====  ======  ======  ===  =====
Global placement    47,286  0       0        0
Scan stitch         47,879  601     8        0        16                                  585
Detailed placement  53,671  5,794   2        1,133    172    5,578                                44
Clock tree          57,175  5,643   2,139    7,172           38      911    66    4,628
Global route        57,304  129     0        34              30             52                         47
Final               57,304  0       0        0
Kept to the end             10,157                    188    3,956   911    118   4,628   265     44   47
==================  ======  ======  =======  =======  =====  ======  =====  ====  ======  ======  ===  =====

Other is antenna repeaters and loads. The 118 hold buffers serve 57 scan
links, 45 functional ends fed by logic, 15 fed by input ports and one reset
pin. The growth is 10,018 cells (21%) against 11,721 (25%) before, with 584
slew buffers on SRAM inputs and 44 tie cells that the old layout did not have.

Before and after
----------------

Before is the layout of 5e7ca68 in the whole sign-off ``build/signoff/final3``.
After is the layout of 8712f4e in ``build/signoff/reva_record`` (every check
but DRC, with ``--record``) and ``build/signoff/reva_release`` (the whole
sign-off with ``--release``). Clock insertion and skew come from the
project's clock check, the SRAM slew from its SRAM slew check.

=====================================  ====================  ====================
Figure                                 5e7ca68               8712f4e
=====================================  ====================  ====================
Worst SRAM input slew at ss            0.602 ns, 399 over    0.144 ns, 0 over
Placed cells (sign-off's count)        59,007                57,356
Hold buffers                           548                   118
Clock tree cells                       1,062                 911
Setup slack, func at ss                +0.783 ns             +0.627 ns
Hold slack, at ff                      +0.072 ns             +0.051 ns
Clock insertion at ss                  3.212 ns              3.443 ns
Clock skew at ss                       0.322 ns              0.386 ns
Clock pin slew at tt                   126.4 ps              142.3 ps
Port skew                              0.191 ns              0.221 ns
Power, workload                        164.9 mW              163.2 mW
Static IR drop                         0.072%                0.072%
Utilization, routed                    46.3%                 46.2%
=====================================  ====================  ====================

Setup lost 0.16 ns, on P2 of lane 3 (SRAM read to the Golomb parameter), and
clock insertion rose by 0.23 ns with the tighter leaf slew target and the new
placement. Both stay inside the specification's limits.

Locked limits and pending items
-------------------------------

The locked limits now hold the outline as a goal (die area at most
6,740,000 um2), and the project's copy equals them (lock check passed). The
die is 6,732,217 um2. The cells figure of the locked limits (72,000) is a
size bar, met by the 47,286 synthesized cells, and its pending row is gone,
so ``signoff/pending`` no longer exists.

Not checked
-----------

- Figures that touch an SRAM rest on its typical-only timing view and are
  estimates.
- The placement trials' buffers that sign-off does not need were estimated
  on the layout of 5e7ca68 before the fix; the final layout counts them.
