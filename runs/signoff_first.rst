First full sign-off of a routed snapshot
========================================

We ran the whole sign-off once on a copy of the first routed layout
(``build/snap1``, the layout of commit b15e185 with RTL edits of the time),
before the clock tree met its targets, so that every later fix would start
from a complete picture. The run was stopped after 80 minutes in DRC, whose
result on that GDS would not have counted (see LVS below). Figures that touch
an SRAM rest on its typical-only view and are estimates.

What passed
-----------

lock, design, size, bench (15 items, 308.3 Mpixel/s), coverage (99.3% of lines,
98.5% of branches), structure, antenna, equiv, grid, macros, gatesim (the 12
runs on the synthesized and the final netlist, from random and all-ones
starts), parasitics, placement, corners, routing, sdc, power and ir.

What failed, and the fix
------------------------

==============================  ==============================================  ==========================================
Item                            Report line                                     Fix
==============================  ==============================================  ==========================================
slack setup/func/ss             -0.752 ns, rst_n to u_token_queue.count[2]      The synchronous reset leaves a plain flop
                                                                                behind the synchronizer (2468703)
crossings reset/rst_n           rst_n reaches the lanes' clock gate GATE pins   Same change: rst_n reaches only clear pins
                                and 2002 more
electrical port_buffers         65 ports meet logic with no buffer              Port buffers, don't-touch (430fbef)
electrical slew                 71 pins over 0.75 ns at ss, worst bank 2        Slew repair with 20% margin after every
                                din0[30] 1.71 ns                                hold pass (430fbef)
clocks port_skew                0.85 ns against 0.5 (capture, ss)               Third clock tree (eece251)
clocks slew at tt               166.6 ps against 150 at register clock pins     Third clock tree (eece251)
lvs gds/wires, gds/cells        351,258 shapes and 29,253 cells differ          The GDS was older than the DEF: it is now
                                                                                rebuilt from the final DEF and read back
rtl registers                   11,833 next states differ                       The snapshot's netlist predates the RTL in
                                                                                the tree. Not a fault of the design
==============================  ==============================================  ==========================================

A later DRC of the rebuilt GDS (``build/signoff/finish_decks_1``) found 67
``npc.2`` markers. Every one lay between an and2_0 and its neighbour, 61 of
them a decap cell, because and2_0 keeps its NPC shape 0.08 um from its edge.
The cell is now barred in synthesis and in the layout's repairs (2513a5b). LVS
on that GDS passed (422,458 instances, 60,874 nets).
