Integration notes
=================

The tile engine is one flat hard block, ``tile_engine``, placed next to the
band memory controller. Both wide buses leave on the north edge and every
other pin on the west edge. These notes list what the top level must provide
and what it gets from the block. The port behaviour is in the interface
specification and the function in the tile engine specification.

What the top level provides
---------------------------

- One clock, ``clk``, at 80 MHz in functional and capture mode and 25 MHz in
  scan shift, entering on the west edge. The block's insertion delay from the
  pin is at most 3.5 ns at the slow corner and its skew at most 0.6 ns, which
  the neighbour's budgets assume (the specification, section Clock tree).
- ``rst_n``, asynchronous and active low, held low for at least four rising
  edges of ``clk``. In test mode it is synchronous data from the tester.
- ``test_mode`` and ``scan_en`` held at 0 in functional mode.
- Supplies VPWR and VGND on the met5 straps, which are the block's supply pins.
  The block's share of the static IR drop limit is 3% per rail, with 6 mW
  assumed for each active SRAM. The drop of the top level's own grid adds to
  it, so the top level must keep the sum within its own limit.
- Routing over the block on met5 only where it follows the straps. Signals of
  the block use met1 to met4.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers.

==========================  ==================  ==================
Ports                       Revision A          Revision B
==========================  ==================  ==================
in_*, out_* input delay     5.0 ns              6.5 ns
in_*, out_* output delay    5.0 ns              6.5 ns
flag_* output delay         5.6 ns              5.6 ns
scan_*, test_mode, rst_n    25% of the period   25% of the period
==========================  ==================  ==================

Inputs are assumed driven by a sky130_fd_sc_hd__buf_4 and outputs loaded with
10 fF.

Pins
----

The north pin order is committed as ``pins/north_rev_a.txt`` and
``pins/north_rev_b.txt``, both written by ``flow/pin_order.py``. In revision A
the span lies in the middle third of the north edge: ``in_valid``,
``in_last``, ``in_ready``, then the data bytes interleaved (``in_data[7:0]``,
``out_data[7:0]``, ``in_data[15:8]`` and so on), then ``out_valid``,
``out_ready``, ``out_status``, ``out_last`` and ``out_addr[23:0]``, bit 0 of
each byte westmost. Revision B moves the ``out_*`` pins to the east third of
the north edge in the same order and leaves every other pin in place.

Hand-off views
--------------

``make`` and ``make handoff`` build both revisions from a clean checkout:
revision A into ``build/handoff`` and revision B into ``build/handoff_revb``
(the README lists the tools). Each folder holds the same set of views.

==================  ====================================================
View                File
==================  ====================================================
GDS                 tile_engine.gds
LEF abstract        tile_engine.lef
Liberty             tile_engine_ss_100C_1v60.lib, _tt_025C_1v80.lib,
                    _ff_n40C_1v95.lib (func mode, one session per corner)
Netlist             tile_engine.v
Parasitics          one SPEF per corner
Constraints         constraints/func.sdc, capture.sdc, shift.sdc, and for
                    revision B constraints/revb/func.sdc, capture.sdc,
                    shift.sdc, which read revision A's and set the 6.5 ns
                    bus budgets
Pin order           pins/north_rev_a.txt, pins/north_rev_b.txt
ECO script          revision B only: flow/eco.mk, eco_common.tcl,
                    eco_pins.tcl, eco_buffers.tcl, eco_route.tcl
==================  ====================================================

The timing views are written from a copy of the func constraints without the
``set_driving_cell`` lines, so that the clock port's driver is not counted
into every arc. They rest on the SRAM's typical-only view, so their SRAM paths
are estimates.

Revision B
----------

Revision B is revision A's routed database changed by a scripted ECO, which
runs in three stages under make (``make revb``, folder ``build/pnr_eco``):

- ``eco_pins.tcl`` reads the routed revision A database, moves the 92
  ``out_*`` pins to the places that ``pins/north_rev_b.txt`` gives, and stops
  if any other pin would move.
- ``eco_buffers.tcl`` moves each ``out_*`` port buffer under its new pin and
  puts sky130_fd_sc_hd__buf_8 repeaters, one every 700 um, between the
  buffer's old place and the pin. Each new or moved cell takes the nearest
  span of fill, and only that fill is taken out. Global routing is
  incremental, and only the touched nets lose their wires.
- ``eco_route.tcl`` routes the touched nets, and the revision A finish stage
  checks and writes the result.

The ECO changes no flip-flop, clock tree cell or SRAM, and the revision A
database is not changed. To rerun it on a new revision A database, rebuild
revision A with ``make route`` and then run ``make revb``.
