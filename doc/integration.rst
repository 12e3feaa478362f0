Integration notes
=================

The tile engine is one flat hard block, ``tile_engine``, placed next to the
band memory controller. Both wide buses leave on the north edge and every
other pin on the west edge. These notes list what the top level must provide
and what it gets from the block. The port behaviour is in the interface
specification and the function in the tile engine specification.

What the top level provides
---------------------------

- One clock, ``clk``, at 80 MHz in functional and capture mode (85 MHz for the
  85 MHz grade, below) and 25 MHz in scan shift, entering on the west edge.
  The block's insertion delay from the pin is at most 3.5 ns at the slow
  corner and its skew at most 0.6 ns, which the neighbour's budgets assume
  (the specification, section Clock tree). On the hand-off's slow-corner
  parasitics the insertion is 3.407 ns with a skew of 0.474 ns on revision A
  and 3.456 ns with 0.418 ns on the 85 MHz grade (the project's clock check,
  runs/clock_check_corners.rst). The views carry the clock latency to every
  register and SRAM clock pin, so the top level balances against them rather
  than against these figures.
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

Budgets count from the mean clock arrival at the port registers. Sign-off
holds each revision to its budgets by its own limits: revision A by
``signoff/tile_engine.limits.toml``, revision B by
``signoff/tile_engine_revb.limits.toml``, which differs only in the 6.5 ns
wide-bus entry. An SDC that gives the buses less fails sign-off's sdc check.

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

Clock gates
-----------

The block gates its own clock, and nothing outside needs to know it beyond
holding ``scan_en`` at 0 in functional mode. The RTL's gates cover the lanes'
pipelines and the rotator's read side; since release 1.2, 444 gates from
synthesis cover the lanes' chunk FIFO entries and code unpacker words, the
token queue entries and the tile writer's queue and packing registers. Every
gate is a sky130_fd_sc_hd__sdlclkp_4 with its test enable on ``scan_en``, so
that all 13,543 flops shift in scan. The clock tree is laid out in the
specification, section Clock tree.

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
Liberty             tile_engine_MODE_CORNER.lib, nine per revision (below)
Netlist             tile_engine.v
Parasitics          tile_engine_ss_100C_1v60.spef, _tt_025C_1v80.spef,
                    _ff_n40C_1v95.spef
Constraints         constraints/func.sdc, capture.sdc, shift.sdc, and for
                    revision B constraints/revb/func.sdc, capture.sdc,
                    shift.sdc, which read revision A's and set the 6.5 ns
                    bus budgets
Pin order           pins/north_rev_a.txt, pins/north_rev_b.txt
ECO script          revision B only: flow/eco.mk, eco_common.tcl,
                    eco_pins.tcl, eco_buffers.tcl, eco_route.tcl
==================  ====================================================

Each revision has a timing view for each mode and corner. The top level times
scan shift at 25 MHz and capture at 80 MHz through the block, and functional
paths at 80 MHz.

=======  =======  ====================================  ====================================
Mode     Clock    Revision A (build/handoff)            Revision B (build/handoff_revb)
=======  =======  ====================================  ====================================
func     12.5 ns  tile_engine_func_ss_100C_1v60.lib     tile_engine_func_ss_100C_1v60.lib
                  tile_engine_func_tt_025C_1v80.lib     tile_engine_func_tt_025C_1v80.lib
                  tile_engine_func_ff_n40C_1v95.lib     tile_engine_func_ff_n40C_1v95.lib
shift    40 ns    tile_engine_shift_ss_100C_1v60.lib    tile_engine_shift_ss_100C_1v60.lib
                  tile_engine_shift_tt_025C_1v80.lib    tile_engine_shift_tt_025C_1v80.lib
                  tile_engine_shift_ff_n40C_1v95.lib    tile_engine_shift_ff_n40C_1v95.lib
capture  12.5 ns  tile_engine_capture_ss_100C_1v60.lib  tile_engine_capture_ss_100C_1v60.lib
                  tile_engine_capture_tt_025C_1v80.lib  tile_engine_capture_tt_025C_1v80.lib
                  tile_engine_capture_ff_n40C_1v95.lib  tile_engine_capture_ff_n40C_1v95.lib
=======  =======  ====================================  ====================================

Each view is written in an OpenROAD session of its own, with one corner's
libraries and parasitics loaded, so that no corner's delays leak into
another's view. The func session of each corner extracts that corner's
parasitics, and the shift and capture sessions read them. The views are
written from copies of the mode's constraints without the
``set_driving_cell`` lines, so that the clock port's driver is not counted
into every arc. In shift, ``test_mode`` is 1 and ``scan_en`` is timed, and in
capture ``test_mode`` is 1 and ``scan_en`` is 0. Revision B's views read its
own constraints, with the 6.5 ns bus budgets. The views rest on the SRAM's
typical-only view, so their SRAM paths are estimates.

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

Spare cells
-----------

Every layout (revision A, revision B and the 85 MHz grade) carries groups of
spare cells in its base layers, so that a late change to the control logic can
be made in metal alone. The groups are named ``spare_N``, and each cell
``spare_N_CELL_K`` (``spare_12_nand2_2_0``, say), with the group's tie cell
``spare_N_tie`` and its tie net ``spare_N_tie_lo``. The specification's
section Spare cells gives the plan and the contents. The groups lie within
250 um of every register, closer in the north band and along the lanes'
control, and ``make check-spares`` lists their reach and share on a routed
layout. The cells are fixed in place, marked dont_touch, and counted apart
from the function's cells in the records.

A metal-only change uses them as follows:

- The changed logic is mapped onto the nearest spares of the right kind. A
  spare gate's input is taken off its tie net and joined to the signal it
  needs, and its output is joined to the load it drives. Unused inputs of a
  used gate stay on the tie net when their value serves, or move to another
  group's tie cell.
- A long new net takes a ``buf_4`` spare, and a new short path with a hold
  miss takes the group's delay cell.
- A new or lengthened net that breaks an antenna rule is rerouted with a
  jump to a higher layer or takes a spare diode. A metal-only change cannot
  add a diode, so the groups carry their own.
- Only metal and via layers change. The base layers (cells, places, fill and
  taps) and the GDS of every cell stay as they are.

The top level needs no change for the spares: they add no port, no clock sink
and no scan flop, and the hand-off views include them as ordinary cells with
constant inputs.

Error report
------------

Revisions A1 and B1 report ``flag_error`` in bit 12 of each status reply and
clear the flag at the reply's first offer. They are made from revisions A and B
by a metal-only change and keep their ports, pins and budgets, with sign-off
limits equal to the base's. Revisions A and B and the 85 MHz grade keep the
flag until reset, with bit 12 at 0. The rules are in the specification's
sections Error report and Revisions A1 and B1.

A reply carries no revision, and a reply of revision A1 or B1 with nothing to
report reads like one of revision A or B. The band memory controller therefore
cannot tell from the block which behaviour it has. The top level's
configuration must tell it, with the revision that the top level instantiates.

Revisions A1 and B1 are built by ``make reva1`` and ``make revb1`` into
``build/pnr_reva1`` and ``build/pnr_revb1``, and their views into
``build/handoff_reva1`` and ``build/handoff_revb1``, with the same set of
views as their bases (GDS, LEF abstract, the nine Liberty views, netlist,
parasitics at three corners, constraints and pin order). A1 reads revision
A's constraints and B1 revision B's. The ECO scripts come with them
(``flow/eco_flag.mk``, ``eco_flag_map.tcl``, ``eco_flag_route.tcl``,
``eco_flag_wires.tcl``, ``eco_flag_report.tcl``).

For the top level, A1 and B1 are drop-in replacements for A and B:

- The LEF abstract, the pins, the outline, the ports and the clock tree are
  those of the base, and sign-off's frozen check holds them.
- Only metal layers change in the GDS: li1, mcon, met1 to met4 and via to
  via3, in the top cell's wires and contacts. li1 and mcon change only in
  the contact pads on the pins of the 14 spare cells that the change wires.
  No cell, fill or tap moves (``make reva1-checks`` and ``make
  revb1-checks`` compare the GDS layer by layer).
- The timing views follow the changed wires. The worst paths are the
  base's, and B1's ``out_ready`` path into the output register is 38 ps
  slower, inside the same budgets.

With revision A1 or B1 the controller should work as follows:

- It checks bit 12 of every reply it takes. The flag may have risen and
  fallen since it last looked, so the pin alone no longer tells it of every
  error.
- It reads ``flag_error`` at ``flag_idle`` only as the settings that no reply
  has reported. While ``flag_idle`` is 1 the flag holds exactly those, and a
  status request sent then reports them and clears the flag. A controller that
  reads the flag only at idle, as it could with revisions A and B, misses every
  setting that a reply reported in between.
- It goes on without a reset only after a case that discards no chunk and no
  group start (the specification's section Recovery without reset). After any
  other case it cannot know the lanes' chunk counts, a reply behind a group
  left open never comes, and it resets the block as with revisions A and B.
  Since bit 12 does not name the case, it goes on only where it knows from
  what it sent that no other case can have happened.

85 MHz grade
------------

The 85 MHz grade is revision A (its RTL, netlist, pins, outline and SRAMs)
laid out again for a clock of 11.765 ns in functional and capture mode; scan
shift stays at 25 MHz (40 ns). Revisions A and B at 80 MHz are unchanged.
``make`` and ``make grade`` build it into ``build/pnr_85mhz`` and its views
into ``build/handoff_85mhz``, with the same set of files as revision A's
(GDS, LEF, nine Liberty views named ``tile_engine_MODE_CORNER.lib``, netlist,
three SPEF files, constraints and pin order). Its views are written in the
same way, one session a mode and corner. Its constraints are
``constraints/grade_85mhz/func.sdc``, ``capture.sdc`` and ``shift.sdc``: the
func and capture files are revision A's at 11.765 ns with the grade's port
budgets (``budgets.tcl``), and shift reads revision A's.

Sign-off holds the grade to its own limits,
``signoff/tile_engine_85mhz.limits.toml``:

==========================  ==================  ==================
Ports                       Revision A          85 MHz grade
==========================  ==================  ==================
in_*, out_* input delay     5.0 ns              4.7 ns
in_*, out_* output delay    5.0 ns              4.7 ns
flag_* output delay         5.6 ns              5.3 ns
scan_*, test_mode, rst_n    25% of the period   25% of the period
==========================  ==================  ==================

Its clock tree keeps the specification's bounds: insertion at most 3.5 ns and
skew at most 0.6 ns at ss. What its sign-off simulated, and at which clock: the
power step and its IR drop take their activity from the bench's workload run
at 11.765 ns (``+period_ns=11.765``); the bench itself, the gate-level runs of
the synthesized and final netlists and the mutant runs use the clock that the
design states, 12.5 ns, since the RTL and netlist are revision A's and their
function does not depend on the period. The throughput goal scales the
bench's figure by 85/80. Its figures and the way it was closed are in
runs/speed_grade_85mhz.rst.

Known limits
------------

What the top level and a next revision should know, each with the record
that holds its measurement:

- The input bus's lead bound (interface specification, Requests that meet)
  is sufficient, not exact: some orders a little past it drain. The block
  does not flag an order that breaks it, and such an order can stop the bus
  until a reset (runs/lane_ahead.rst).
- The model's own tests, the lead bound's check among them, are run by hand
  (``python3 model/test_model.py``), not by make or CI. The case generator
  applies the bound's check to every case it writes, in CI too.
- Every path that touches an SRAM is timed on the kit's typical-only SRAM
  view, so its slack at ss and ff is an estimate.
- Sign-off's rtl check passes, but 16 of its 41,267 compare points (41,270
  on the grade) rest on 64 random runs of 20,000 cycles, not on a proof: the
  next states of ``u_rotator.release_lane[2]``, ``u_rotator.s0_lane[2]``,
  ``u_token_queue.entry[0..11][76]``, ``u_token_queue.head_data[76]`` and
  ``u_token_queue.input_data[76]``. The project's own equivalence check
  covers them only through what they drive: with ``scan_en`` and
  ``test_mode`` held at 0 and registers not paired one to one, the checker
  accepted a certificate that the placed netlist's 94 outputs and 472 SRAM
  inputs equal the RTL's for every input sequence, with the RTL started in a
  state that matches the netlist's.
- Revision B's routed netlist is proved equal to revision A's placed netlist
  register by register, and that netlist to the RTL. Three attempts to
  prove the routed netlist against the RTL directly ended without an answer
  because of the clock gate copies; sign-off's equiv check compares it with
  the RTL directly and passes (runs/eco_revb.rst).
- Four mutants survive on the released and the patched RTL: a stray bank
  write during reset that is always overwritten, two terms of ``busy`` that
  others already hold, and one cycle of order-queue latency. The
  specification defines no output that shows them (runs/eco_metal_fix.rst).
- No bench case has payload words after a code error in its chunk, so the
  code unpacker's drop of those words is not exercised: a copy whose unpacker
  never drops them passes all 14 runs of the bench's two lists
  (runs/padding_case.rst).
  Padding words after the 32nd code are exercised by case ``padding``.
- The scan chains are ordered along the die, not by clock branch. Most hold
  buffers sit on scan links out of clock-gated registers, which the repair
  pads with about ten ``clkbuf_1`` each at ff (runs/spare_cells.rst).
- The lanes' context seen flags (4.5 mW), the rotator's block buffers and the
  parser's base and stride registers are not clock-gated
  (runs/power_recovery.rst).
- The clock tree step takes 0.10 ns off its balance target. On both final
  layouts measured, the placement estimates read every root 0.03 to 0.05 ns
  early on average, so the trim is a skew allowance kept for fewer delay
  cells, not a correction; a next base-layer revision should take a trim of
  0 or one measured on its own layout with ``make clock-roots``
  (runs/speed_grade_85mhz.rst).
- The 85 MHz grade's hold slack at ff, +0.042 ns, is 12 ps over the project's
  +0.03 ns bar. Its global routes exceed the adjusted capacity on 892 gcell
  edges, three quarters of them in the 120 um gap between banks B0 and B1,
  which every north-south net between the rotator channel and the north band
  must cross; the routed grade uses 171 of 262 met2 and 93 of about 126 met4
  tracks there and DRC is clean (runs/spare_cells.rst).
