Port buffers, slew repair, GDS and hand-off views
=================================================

We ran the committed flow from the floorplan to the hand-off views in
``build/pnr_finish`` (``make handoff PNR_DIR=build/pnr_finish``), on commit
55656e1 with the clock tree script of eece251 and the work tree's layout files,
from the synthesized netlist of the current RTL. Sign-off ran on that folder
with ``--only electrical,slack,routing,antenna,placement`` and, once the GDS
was streamed, ``--only lvs,drc``. Every path through an SRAM rests on its
typical-only view, so those slacks are estimates.

Findings
--------

A sign-off run of a snapshot of ``build/pnr`` reported::

  fail port_buffers: 65 ports meet logic with no buffer or pad between: in_data[0], in_data[11], ...
  fail slew/func/ss_100C_1v60: 71 pins over; worst u_tile_buffer.gen_bank[2].u_bank.u_macro/din0[30] 1.71 ns (at most 0.75)
  fail slew/func/tt_025C_1v80: 9 pins over; worst u_tile_buffer.gen_bank[2].u_bank.u_macro/din0[30] 1.045 ns (at most 0.75)
  fail gds/wires: 351258 shapes of the database are missing from the GDS
  fail gds/cells: 29253 cells differ between the GDS and the database: sky130_fd_sc_hd__clkdlybuf4s25_1 has no layout in the GDS, ...

- No stage put a buffer on the ports. The input bus went straight from the
  pin to its flops, and the outputs came straight from flops.
- ``din0[30]`` of bank 2 was driven by ``hold18031``, a buf_1 that hold repair
  had placed about 300 um from the pin. No repair of slew followed the hold
  repair, and the stages before it repaired to the limit with no margin.
- The GDS stamp hashed the final stage's stamp but not the DEF, so a DEF
  written again left the old GDS in place. The cells missing from it were the
  ones that the later repairs had brought in.

Fixes
-----

- Detailed placement runs ``buffer_ports`` on inputs (buf_2) and outputs
  (buf_4) ahead of ``repair_design``. The buffer on each port and the net
  between them are then marked don't-touch, so that later repairs neither size
  them nor remove them. ``buffer_ports`` left ``test_mode`` out, and
  ``repair_design`` gave it a clkbuf_2, which the marking keeps as well. The
  final stage fails when a signal port other than ``clk`` does not meet
  exactly one buffer.
- ``repair_design`` keeps 20% of the slew and capacitance limits in hand. It
  runs once more after legalization at detailed placement, since legalization
  moved some new buffers up to 287 um, and after each of the two hold passes
  on the global routes.
- The GDS stamp hashes the final DEF as well, and ``flow/gds.py`` reads the
  written GDS back. It fails unless every master of the DEF's components has a
  non-empty layout and the top holds as many instances of them as the DEF has
  components. It also gives KLayout absolute LEF paths, since the reader took
  the relative SRAM LEF path from the DEF's folder and made a dummy macro.
- ``make handoff`` writes ``build/handoff``. Each corner runs in a session of
  its own with that corner's Liberty and the kit's Calibre-derived RC rules
  (max at ss, nominal at tt, min at ff), extracts and writes the SPEF, reads
  it, and writes the timing view. The SDC is a copy of the func constraints
  with the ``set_driving_cell`` lines removed. The tt session writes the LEF
  abstract. ``LAYOUT_FINAL`` is now ``handoff``.

Results
-------

=====================================  ==========================  ==========================
Item                                   Snapshot of build/pnr       build/pnr_finish
=====================================  ==========================  ==========================
Ports with no buffer                   65                          0
Pins over 0.75 ns slew, ss             71 (worst 1.71 ns)          0 (worst 0.680 ns)
Pins over 0.75 ns slew, tt             9 (worst 1.045 ns)          0 (worst 0.454 ns)
Database shapes missing from the GDS   351,258                     0
Setup WNS, ss, func                    -0.752 ns                   +0.633 ns
Hold WNS, ff                           not read                    +0.076 ns
Router markers, antennas               0, 0                        0, 0
KLayout DRC markers                    not finished                67 (npc.2)
Placed cells, cell area                not read                    59,927, 683,318 um2
=====================================  ==========================  ==========================

The setup miss of the snapshot (``rst_n`` to ``u_token_queue.count[2]``) came
from the RTL of that time and is gone with the current netlist. The slack,
electrical, routing, antenna and placement checks pass on every item. Each
still fails on its pending row, which only says that the row can go.

The GDS now holds 422,458 instances of 230 cells, each with a layout, against
as many components in the DEF. Sign-off's lvs passes every item on it
(422,458 instances, 60,874 nets and 183 ports compared, the SRAMs as the
kit's black boxes), and so do drc's comparisons of the GDS with the database.

Hand-off views
--------------

====================================  =========================================
File in build/handoff                 Contents
====================================  =========================================
tile_engine.gds                       streamed GDS, pins on datatypes 16 and 20
tile_engine.lef                       abstract, occupied layers blocked
tile_engine.v                         final netlist without taps, fill and decaps
tile_engine_CORNER.lib                timing view at each of the three corners
tile_engine_CORNER.spef               extracted parasitics at each corner
constraints/                          the mode SDCs and the files they read
pins/                                 pin order of revisions A and B
====================================  =========================================

The views at ss and ff differ as they should (``out_valid`` from ``clk``
4.66 ns at ss and 1.69 ns at ff with the smallest load).

Not run or not met
------------------

- KLayout's DRC fails one rule::

    fail rule/npc.2: 67 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
      at (2925.06, 790.03), (1772.46, 1138.12), (867.94, 646.20) and 64 more

  The markers we looked at lie on row boundaries between ordinary logic cells
  (and2_0, o21ai_0, buf_1, sdfxtp_2), with no tie cell near. The cause is not
  found yet, and no earlier layout has a finished KLayout DRC to compare with.

- The worst slew at ss is 0.680 ns against 0.75 ns. The repair aimed at
  0.60 ns on estimated wires, and sign-off's maximum RC takes up most of that
  margin.
- After the sign-off runs, a comment in ``flow/route_global.tcl`` changed,
  so the stages from the global route ran again. The router's figures came
  out the same (setup +0.639 ns, hold +0.082 ns, 366,990 instances with
  fill, 0 markers and antennas), but sign-off did not run on the new files.
- The clock tree stage's own ``repair_design`` runs without a margin. The
  repair on the global routes covers it.
- The timing views carry the func mode only.
