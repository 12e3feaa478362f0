Revision B by ECO
=================

Revision B moves the 92 ``out_*`` pins to the east third of the north edge
and tightens both wide buses to 6.5 ns of input and output delay. It is built
by ``make revb`` on the routed revision A database of the same commit, in three
stages (``flow/eco_pins.tcl``, ``eco_buffers.tcl``, ``eco_route.tcl``) and the
revision A finish stage. The figures below come from the build of commit
8712f4e, whose revision A layout is the one signed off in the revision A
closure record.

Paths after the pins move
-------------------------

The first stage moves the pins, checks that no other pin moves, and reads the
worst path through each wide-bus port at the new budgets, with the wires
estimated from placement. Nothing else has changed at that point::

  pins moved: 92 out_* ports, by up to 1382.3 um
  input ports, slow corner, max: worst in_valid 0.701 ns
  output ports, slow corner, max: worst out_data[0] 2.797 ns

Timing alone meets, because the output skid buffer's flops launch from the
middle of the north band and the 6.5 ns budget still leaves about 5.6 ns
inside the block. The old port buffers (sky130_fd_sc_hd__buf_4) now drive
1.2 to 1.4 mm of wire to their pins, at 1.07 ns of slew at ss against the
specification's 0.75 ns, and ``out_ready`` reaches the skid buffer's control
over the same distance from a sky130_fd_sc_hd__buf_2. ``in_valid`` is the worst
input because its budget shrinks by 1.5 ns while its pin stays where it is.
It keeps 0.70 ns and needs no change.

The trial of the revision B pins on a copy of the revision A floorplan
(runs/layout_revb_trial.rst) read -0.72 ns at global route. That miss was on
P2 of lane 2 after a new placement of the whole design, not on a port path.
The ECO keeps every revision A cell where it is, so it does not arise here.

The change
----------

Each ``out_*`` port buffer moves under its new pin. A chain of
sky130_fd_sc_hd__buf_8 repeaters, one every 700 um of Manhattan path, runs
from the buffer's old place along the north band. An output's first repeater
sits at the old place, right after the logic's own weak driver, and an input's
last one sits by the pin, after the small port buffer. No flop moves. Each new
or moved cell takes the nearest run of fill and decap cells that is wide
enough, only that fill is taken out, and the gaps left are filled again.
Global routing is incremental and only the touched nets lose their wires.

A first version put sky130_fd_sc_hd__buf_4 repeaters every 400 um: 302 cells,
about 0.6 ns a stage, and the worst output at +0.71 ns by the global-route
estimate. With buf_8 every 700 um a stage takes about 0.55 ns for half as many
stages. The first version also stopped on the don't-touch mark that revision A
puts on port buffers (ODB-0370). The ECO lifts the mark while it reconnects a
buffer and sets it again after the move.

The ECO stage lists every cell of the clock network from the ``clk`` port to
the register and SRAM pins, with its master, place, orientation and load
count, before and after the change, into ``eco_clock_tree.rpt``, and stops if
any differs. On a copy of the script that moved one trunk inverter by 0.46 um
it stopped with ``the ECO changed 1 cells of the clock tree``.

Worst slack by port direction at the 6.5 ns budgets, in ns:

=========================  =====================  ==================  ==============
Port paths                 Pins moved, nothing    After the ECO,      After the ECO,
                           else (placement)       placement           global routes
=========================  =====================  ==================  ==============
in_* inputs, setup at ss   +0.701 (in_valid)      +0.701 (in_valid)   +0.725
out_ready, setup at ss     +1.235                 +1.155              +1.033
out_* outputs, setup, ss   +2.797 (out_data[0])   +2.543              +1.903
in_* inputs, hold at ff    +0.120 (in_data[42])   +0.120              +0.077
out_* outputs, hold, ff    +0.278 (out_data[41])  +0.404              +0.416
=========================  =====================  ==================  ==============

The placement estimate prices the unbuffered 1.3 mm wire lightly, which is why
the outputs look better before the change than after it. Its slew did not meet
the limit.

Cells
-----

The first column is the build of commit 8712f4e that the rest of this record
describes. The second is release 1.2 (commit c90540e), rebuilt by the same
ECO script on release 1.2's revision A: the ECO's own log of that build
(``build/pnr_eco/eco_2_buffers.log`` and ``eco_3_route.log``) and sign-off's
frozen check in release 1.2's record run. The ECO script counts the cells that
it adds; the routed repair after it added one buffer for a slew limit in
release 1.2, which sign-off's count includes.

=====================================  ==============  ==============  ================================
Change                                 8712f4e         Release 1.2     Kind
=====================================  ==============  ==============  ================================
Cells added, the ECO script's count    184             184             sky130_fd_sc_hd__buf_8 repeaters
Cells added by the routed repair       0               1               a buffer for a slew limit
Cells added, sign-off's count          184             185
Cells moved                            92              92              ``out_*`` port buffers
Cells resized                          0               0
Cells removed (logic)                  0               0
Fill taken out                         276             276             decap and fill under new cells
Fill put back                          267             271             fill and decap in the gaps
Nets rerouted (ECO's count)            368             368
Nets rerouted (sign-off's count)       378             393
Clock tree cells, before and after     916             1,874           0 changed
=====================================  ==============  ==============  ================================

Release 1.2's clock tree is larger than that of 8712f4e since it carries the
synthesis clock gates' taps, copies of the RTL's gates and of the shared taps,
and delay cells in front of early gates (runs/power_recovery.rst). Its ECO
cells come to 185 + 92 = 277 of the 1,200 that the specification allows.

For 8712f4e, cells added and moved come to 276 of the 1,200 that the
specification allows. Sign-off's frozen check of that build, with revision
A's routed DEF as its start and the ``out_*`` pins excepted, read in
``build/signoff/revb_record``::

  PASS  frozen       5 of 5 items passed
          pass clock_tree: 0 changes
          pass logic: 0 changes
          pass outline: 0 changes
          pass pins: 0 changes
          pass listed: 0 frozen.except names that match no change
          note: pins: frozen.except allows 92 changes
  figures: cells_added=184 cells_removed=0 cells_resized=0 cells_moved=92 nets_rerouted=378
  PASS  goals: eco_cells 276 (at most 1200)

In that build, its count of rerouted nets (378) is ten higher than the ECO's
own (368); in release 1.2 it is 25 higher (393). The router may change
neighbouring wires while it routes the touched nets, but those nets were not
looked into.

Equivalence
-----------

The equivalence tool proves the ECO netlist equal to revision A's placed
netlist, register by register, with scan held off and clock gate copies
allowed (EQUIVALENT, about two minutes). ``make equivalence`` proves that
placed netlist equal to the RTL. The sign-off's equiv check compares the ECO
netlist with the RTL directly.

Three checks of the routed netlist against the RTL directly ended without an
answer, and the chain above took their place:

- registers free, from power-up: no difference found, 16 clock gate copies
  without a partner, INCONCLUSIVE (no-reset),
- the same after a reset of four cycles: no register relation found within
  1,473 s of the budget, INCONCLUSIVE,
- clock gates read as enables, with and without the reset: INCONCLUSIVE in
  both.

On the way
----------

- The sign-off configuration first set ``against = "mean"`` in its own port
  entry. The lock check failed, since a file that is not locked may not move
  the locked budgets' reference. The entry now gives only the 6.5 ns values,
  and the mean arrival stays as the locked entry sets it.
- ``make revb`` first redefined the ECO's last stamp inside the inner make,
  which builds revision B's views with revision A's rules. The ECO rules are
  now left out of the inner make.

Sign-off
--------

The whole sign-off with ``--release`` printed ``SIGNOFF PASS
tile_engine-revb: 31 passed`` (runs/signoff_release.rst). Its worst port
paths at the 6.5 ns budgets are ``in_valid`` at +0.780 ns and ``out_data[0]``
at +2.551 ns at ss, and its hold at ff is +0.052 ns. Sign-off holds the wide
buses to the locked 5.0 ns entry whatever the revision B configuration sets,
so the project's port budget check holds the revision B constraints to
6.5 ns, and the item stays open in ``signoff/pending`` as a fault of the
command.

Not checked
-----------

- The revision B Liberty views cover the func mode only, as in revision A.
- Paths into SRAM pins rest on the SRAM's typical-only view and are
  estimates.
