Spare cells in every layout
===========================

Release 1.4 puts groups of spare cells into the base layers of revision A,
revision B and the 85 MHz grade, so that a late change to the control logic
can be made in metal alone. The plan is the specification's section Spare
cells. This record gives the plan in figures, the tie cells by stage, the
change of hold margins that came with it, the 85 MHz grade's global-route
overflow, and the three layouts before and after.

Layout figures come from ``make all`` with the flow of commit 92693d4
(``build/pnr``, ``build/pnr_eco``, ``build/pnr_85mhz``). Sign-off figures
come from ``signoff run --record`` on those layouts (``build/signoff/rec14_*``,
every check but lock, coverage, mutants, gatesim, equiv, rtl, DRC, LVS,
rebuilt, levels and faults; frozen ran on revision B only). The
release run's figures, DRC and LVS are in runs/signoff_release_14.rst.

Plan in figures
---------------

The groups are planned in the global placement stage (``flow/spares.tcl``,
``flow/spare_plan.py``) on the legal places of the 13,543 registers, of which
1,167 count as control. ``make check-spares`` measures the routed layouts:

==============================  ============  ============  ============
Figure                          Revision A    Revision B    85 MHz grade
==============================  ============  ============  ============
Control groups (15 cells)       43            43            46
Other groups (11 cells)         30            30            24
Spare cells                     975           975           954
Function cells (routed)         48,286        48,470        48,447
Share of the function's cells   2.02%         2.01%         1.97%
Farthest register from a group  203.7 um      203.7 um      206.6 um
Widest group                    31.3 um       31.3 um       31.3 um
==============================  ============  ============  ============

The farthest register is ``u_tile_writer.bank_write_addr[0]`` in each layout,
under the 250 um goal by 43 um or more. Revision B keeps revision A's groups,
since its ECO moves no spare.

Cells by type in revision A (the grade has 70 of each single cell and the
same 116 of the doubled ones):

======================  =====  ======================  =====
Cell                    Count  Cell                    Count
======================  =====  ======================  =====
``inv_2``               116    ``mux2_2``              73
``nand2_2``             116    ``xor2_2``              73
``nor2_2``              116    ``buf_4``               73
``a21oi_2``             73     ``dlygate4sd3_1``       73
``o21ai_2``             73     ``conb_1``              73
``diode_2``             116
======================  =====  ======================  =====

The first trial placed the groups at the registers' global placement sites.
Legalization then moved four groups by 90 to 285 um: two landed over bank
B0 or next to lane 2's SRAM, where global placement had left registers that
legalization later moved out, and two sat inside the tile writer's region,
which pushed them to its edge. The floorplan check failed on the detailed
placement (217 registers beyond 250 um, the farthest 335 um). The stage now
legalizes first, takes only sites whose footprint lies in the rows, and puts a
group inside a region into the region's group. The farthest register then
read 203.5 um after global placement and 203.7 um on the routed layout.

Tie cells by stage
------------------

Each group's gate inputs hang on its own ``conb_1``. The tie fanout repair of
the detailed placement stage keeps a kept tie cell's loads ("73 tie(s) keep
several loads, up to 23 on net spare_42_tie_lo"), so it neither stops nor
adds tie cells for the spares:

=================================  ==========  ==========  ==========
Tie cells (function + spare)       Revision A  Revision B  85 MHz grade
=================================  ==========  ==========  ==========
Synthesis                          2           2           2
Global placement, with the spares  2 + 73      2 + 73      2 + 70
Detailed placement                 43 + 73     43 + 73     43 + 70
Clock tree, global route           43 + 73     43 + 73     43 + 70
Routed                             64 + 73     64 + 73     64 + 70
=================================  ==========  ==========  ==========

The routed repair added 21 tie cells for function nets whose tie held too
many pins or too much wire. No spare tie net gained or lost a load
(``make check-spares``: gate inputs on their group's tie net, outputs open).
The spare diodes' pins are left unconnected, and the flow's final check
lists them (116 inputs on no net in revision A).

Hold margins
------------

Revision A repaired hold to 0.15 ns on placement estimates and global routes
and not again once routed, and took 1,131 hold buffers in release 1.3. The
85 MHz grade repaired hold to 0.05 ns before routing and to 0.10 ns on the
routed design, on sign-off's slow extraction. Revision A adopts a scheme of
that kind only if revision B, rebuilt on it by its unchanged ECO, still meets
its 6.5 ns wide-bus budgets. Three settings were built with the spares, each
revision A with revision B on it, and timed by sign-off (``--only timing``):

================================  ===========  ===========  ===========
Hold margin before / once routed  0.15 / none  0.05 / 0.10  0.05 / 0.06
================================  ===========  ===========  ===========
Revision A hold buffers           1,107        1,544        679
Revision A setup at ss            +0.642       +0.623       +0.623
Revision A hold at ff             +0.093       +0.084       +0.055
Revision B setup at ss            +0.317       +0.322       +0.321
Revision B ``in_valid`` setup     +1.051       +0.727       +0.765
Revision B hold at ff             +0.093       +0.084       +0.055
================================  ===========  ===========  ===========

At 0.10 ns the routed repair found 123 ends under the margin and padded them
with 1,426 buffers, mostly ``clkbuf_1`` on scan links out of clock-gated
registers (chunk FIFO entries, token queue entries, the unpackers' word
registers), so revision A gained buffers instead of losing them. At 0.06 ns
the routed repair padded only the ends that sign-off could fail: sign-off's
targets are +0.03 ns at ff, and the slow extraction read hold 4 ps above
sign-off's on revision A (+0.059 against +0.055 ns). Revision B meets its
budgets with every setting, its worst input ``in_valid`` at +0.765 ns against
+1.051 ns, so revision A adopts 0.05 / 0.06 ns (``flow/settings.tcl``), for
428 fewer hold buffers. Revision A keeps +0.623 ns of setup, over its
+0.30 ns bar.

The grade had kept only 285 hold buffers in release 1.3 because its routed
repair's first round (172 ends, 1,413 buffers) was undone by its own guard
and two smaller rounds followed. With the spares the first round (148 ends,
1,564 buffers) held, and the grade came to 1,704 hold buffers. On the flow's
extraction:

==============================  ===================  ==============  ==============
Grade, hold margins             0.05 / 0.10 (1.3's)  0.15 / no       0.05 / 0.06
==============================  ===================  ==============  ==============
Hold buffers (routed repair)    1,704 (1,564)        1,244           843 (703)
Setup, flow's extraction        +0.276               +0.292          +0.276
Hold, flow's extraction         +0.102               +0.126          +0.068
==============================  ===================  ==============  ==============

The grade takes revision A's margins (0.05 / 0.06 ns) and no settings of its
own. Its hold buffers still sit mostly on scan links between clock-gated
registers, which need about 10 ``clkbuf_1`` each at ff. A delay cell would
serve them with fewer cells; the repair picks the buffer by area and was not
changed.

Global-route overflow of the 85 MHz grade
-----------------------------------------

The grade's global routes exceed the adjusted capacity on 949 gcell edges
before their repair and 892 after (revision A: 172 and 108), all with free
tracks. The edges were sorted by place and their nets traced to their
logical drivers and loads from the congestion reports, the route guides and
the DEFs:

- 75% of the grade's entries (608 vertical edges and 40 in B0's east column)
  lie in the 120 um gap between banks B0 and B1 (x 1765 to 1885 um), and none
  over B1 itself. The rotator channel holds 122 and the rest lie in the lanes'
  strips and the north band.
- 400 nets use those edges, 321 of them slew-repair buffer nets and none a
  hold or setup repair net. By logical ends: rotator to rotator 114, parser to
  the lanes' chunk FIFOs 45, tile writer to the B0 and B1 write ports 39,
  rotator to band placer 33, parser to parser 33, input skid buffer to parser
  14. They run between the rotator channel and the north band.
- The SRAMs block met1, met2 and met4 over their whole area, so a north-south
  net between the channel and the north band can cross the bank row only
  through that gap. Its adjusted capacity is 248 tracks per gcell row, against
  a demand of 251 in the grade (101%) and 243 in revision A (98%).
- Every such net runs all 60 gcell rows of the gap, so one track more in a
  column adds up to 60 overflowing edges. The count therefore swings with
  small placement changes: trial placements of the release 1.3 layouts on 4
  threads gave 136 (grade) and 450 (revision A) with seed 1, and 41 and 71
  with seed 3. The clock period is not a consistent cause.

It is harmless. The real tracks across the gap are about 376 per row (255 on
met2 and 127 on met4, less the straps), so the demand is 67% of them, and the
routed grade uses 171 met2 and 93 met4 tracks there (revision A 161 and 83).
Detailed routing ends with 0 markers and sign-off's DRC with 0 on both. A
met2 adjustment of 0.30 in place of 0.35 took the grade's first global route
from 980 to 181 overflowing edges on a trial, but it changes every repair's
estimates for a count that does not change the routed result, so it was not
adopted. The analysis scripts were run outside the project and are not
committed.

Before and after
----------------

Sign-off figures (``--record`` runs) unless marked. Release 1.3's are from its
record and release runs. Standard cells are the function's cells of the
routed layout (no taps, fill, decap or spares).

=============================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                         A, 1.3       A, 1.4       B, 1.3       B, 1.4       Grade, 1.3   Grade, 1.4
=============================  ===========  ===========  ===========  ===========  ===========  ===========
Setup at ss, every mode        +0.676       +0.623       +0.374       +0.321       +0.247       +0.190
Hold at ff                     +0.100       +0.055       +0.100       +0.055       +0.091       +0.042
Hold buffers (layout)          1,131        679          1,131        679          285          843
Placed standard cells          48,707       48,286       48,892       48,470       47,980       48,447
Spare cells                    0            975          0            975          0            954
Cell area, spares included     620,763      624,660      623,531      627,423      618,892      627,861
Spare cell area (um2)          0            7,018        0            7,018        0            6,819
Power at the workload (mW)     140.29       140.05       140.8        140.53       146.05       146.20
Wire length (um)               2,883,146    2,885,637    2,991,137    2,993,596    2,875,785    2,871,232
Overflowing edges, global      110          108          n/a          n/a          1,007        892
route after repair (layout)
Router markers (layout)        0            0            0            0            0            0
=============================  ===========  ===========  ===========  ===========  ===========  ===========

Placed standard cells are sign-off's placed cells less the spares (taps and
fill are not counted). Revision B's ECO added 184 cells and moved 92 (276 of
1,200; release 1.3: 185 and 92), and sign-off's frozen check found its clock
tree unchanged. The grade's worst setup path is now the rotator's read of
bank B0 into the band placer (+0.190 ns), and its worst hold a scan link from
the tile writer's packing registers into its queue (+0.042 ns).

What failed or was not checked
------------------------------

- Four sign-off timing runs started side by side ran the machine out of
  memory; the kernel ended their timing processes and each run failed after
  its 60 minute time-out. They were run again one or two at a time.
- The floorplan check measures distance to a group's centre on the placed
  and routed DEFs; it does not judge whether a group holds the right cells
  for a given change.
- The router warns that its guides differ from its routes, so its own
  antenna check can miss a violation. Sign-off's antenna check and DRC
  passed on the release run.
