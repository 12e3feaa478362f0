First layout through detailed placement
=======================================

We ran the layout stages from the synthesized netlist to detailed placement
with ``make place``, at ss_100C_1v60 with the SRAMs' typical view (10% derate),
5% OCV and the setup uncertainty of ``constraints/flow.sdc``. Clocks are ideal,
so every slack below is an estimate until the clock tree is built, and every
path through an SRAM rests on its typical-only view. The netlist is the one of
commit 0c31553 with the RTL changes in the work tree at the time, 46,096 cells
before scan.

Outline
-------

``flow/floorplan.py`` sizes the core from the netlist at 45% utilization,
counted as cells, tap cells and macros over the core, with every flip-flop
already counted as its scan cell.

=============================  ===================
Item                           Figure
=============================  ===================
Cells with scan                575,907 um2
Tap cells (estimate)           69,193 um2
SRAMs                          2,276,308 um2
Core at 45%, 2:1               3603.18 x 1800.64 um
Die (20.24 and 19.04 margins)  3643.66 x 1838.72 um
Tap cells placed               55,279
=============================  ===================

The core is larger than the 3550 x 1775 um of the specification's Floorplan
section because the netlist has grown well past the planned 36,000 cells. The
macros follow that section's rules and are placed from the outline: the upper
SRAMs' top edges lie 0.8 um above a 6.9 um global route grid line and at least
200 um below the core's top edge, the bank rows are 200 um apart, and the lane
SRAMs are flush with the west and east core edges.

Power grid
----------

met1 rails follow the rows, met4 straps 1.6 um wide run north to south at an
80.96 um pitch for each net pair, and met5 straps 3.2 um wide run east to west
at 54.4 um. The met5 straps cross every SRAM and are joined to its met4 ring.
They are also the block's supply pins. ``check_power_grid`` finds every shape of
VPWR and VGND connected, and no supply pin is open.

The pitches follow from the drop budget of 3% of 1.8 V (54 mV) for each rail.
An estimate of an earlier placed netlist (``report_power`` at tt_025C_1v80,
15% activity, no clock tree) gave 104 mW, 36 mW of it in the SRAMs. We take 120 mW,
with 6 mW for each SRAM, or 67 mA on each rail. If the block were fed only at
the east and west ends of its met5 straps, each of the 33 straps of a net would
carry 2 mA spread over 3.6 mm, and its middle would drop by
I R L / 8 = 2 mA x 0.0089 ohm/um x 3603 um / 8 = 8 mV, 0.4% of the supply. The
met4 straps between two met5 straps and the met1 rails between two met4 straps
add microvolts. The met4 pitch is therefore set by routing, not by drop, and is
kept wide because met4 is the top signal layer.

Placement
---------

=======================================  ============
Figure                                   Value
=======================================  ============
Cells placed (no taps)                   56,326
Cell area                                642,242 um2
Utilization (cells, taps, macros)        46.0%
Repair buffers, resized cells            1,003, 647
Scan flip-flops, chains                  13,370, 8 of 1,671 or 1,672
Scan enable buffers                      585 in 4 levels
Setup WNS, TNS                           +0.16 ns, 0
Hold WNS (ideal clock)                   +0.39 ns
Overflowing gcells in a global route     46 of about 140,000
=======================================  ============

The four paths named by the specification's timing budget, from
``build/pnr/3_1_place_detail_paths.rpt``:

===================================  ==========  ============================================
Path                                 Slack (ns)  Worst end
===================================  ==========  ============================================
P1, context to statistics addr1      +5.311      lane 2 ``addr1``
P2, statistics dout1 to k            +0.337      lane 0 ``p3_k[2]``
Unpacker loop                        +3.394      lane 0 ``u_code_unpacker.ptr``
Rotator bank read                    +1.196      from bank 3's ``dout1``
===================================  ==========  ============================================

P2 starts at the falling edge of ``clk1`` (6.25 ns) and is the closest of the
four, as the synthesis estimate said.

Floorplan check
---------------

``make check-floorplan`` passes on the placed DEF. To see it fail we turned
bank 1 from R180 to MX in a copy of the DEF (``S`` to ``FS`` in its COMPONENTS
line). The check then exits 1 with::

  FAIL B1 orientation: u_tile_buffer.gen_bank\[1\].u_bank.u_macro is FS, planned S
  floorplan check: 1 failed

Not run
-------

Clock tree, routing, extraction, hold repair and sign-off were not run. The
overflow figure comes from a global route of the placed design with the clock
nets left out, since they have no tree yet.
