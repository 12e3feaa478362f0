Metal-only change of the error flag
===================================

Revisions A1 and B1 are revisions A and B of release 1.4 with one functional
change made in metal alone: a status reply reports ``flag_error`` in bit 12
and clears it at the edge at which the reply is first offered on ``out_*``
(the specification's sections Error report and Revisions A1 and B1). The
base layers of release 1.4 stay as they are. ``make reva1`` and ``make
revb1`` build them from release 1.4's routed databases, and sign-off judges
them with ``signoff/tile_engine_reva1.toml`` and
``signoff/tile_engine_revb1.toml``.

The change
----------

The patches in ``eco/`` apply, in this order, to copies of the released files
in ``build/eco_flag/source`` (``make flag-source``):

==============================  ===========================================
Patch                           Contents
==============================  ===========================================
``flag_clear_model.patch``      reference model: bit 12, the flag's end
                                value, outcomes that bus timing decides
``flag_clear_gen.patch``        case generator: reply marks, the interval
                                rule, requests sent while a reply is held
``flag_clear_cases.patch``      case files: status2 and seven new cases
``flag_clear_tb.patch``         bench checks, the case folder as a plusarg,
                                lists of ready modes and traffic cases
``flag_clear_rtl.patch``        output skid buffer and top level: bit 12 of
                                a status word at the output register's load,
                                the flag's clear term, three assertions
==============================  ===========================================

No register is added or renamed. Two next states change: bit 12 of the
output register takes ``flag_error`` where a status word loads, and
``flag_error`` becomes ``~rst & (errors | flag_error & ~report)``, where
``report`` is that load of a status word. The specification changed first,
and the change had its design review (doc/design_review.rst, rows E1 to
E12, all closed).

Bench
-----

The bench for the change was written from the specification by an engineer
other than the patch's author. Sign-off's design check takes at most 12 runs,
and the first patched bench had 16, so its runs were folded: the sharing cases
join the rotations run, the reset run takes a list of traffic cases, and the
error report run plays its cases once under each of three ``out_ready`` modes
(random, always, replies held 40 cycles) and requires both a setting at a
first offer and one under a held reply. Every case, ready mode and reset
pairing of the 16 runs still runs, and the report_reset traffic now has six
resets between a setting and its reply where it had three.

=====================================  ======================================================
Run                                    Result
=====================================  ======================================================
Patched bench, patched RTL             12 of 12 pass in 2.5 s of simulation
                                       (``make flag-bench``), no RTL assertion fires
Patched bench, released RTL            9 of 12 pass. protocol, reset and error_report stop
                                       at their first reply after a setting: "reply bit 12
                                       is 0, flag_error was 1 in the cycle before its first
                                       offer"
Released bench, patched RTL            11 of 12 pass. protocol fails at status2 on
                                       "flag_error fell without reset", the released rule
Mutant: clear at the transfer          3 runs fail (assertions off)
Mutant: clear at every held edge       2 runs fail (reset, and error_report at drop_held)
Mutant: bit 12 taken after the edge    3 runs fail
Sign-off coverage, patched RTL         lines 746 of 746, branches 460 of 460
Sign-off mutants, patched RTL          28 of 30, control 18 of 20
=====================================  ======================================================

The four survivors are the released design's four (a stray bank write in
reset, the emit term of the band placer's busy, the order queue's bypass and
the tile writer's completes bit). 627 configurations of the present cases
(every case with every ready mode, seeds 1 to 4, input gaps 0, 2 and 8)
killed none, and probes in scratch copies of the RTL showed why no port sees
them, as for release 1.2.

Mapping onto the spares
-----------------------

``flow/eco_flag_map.tcl`` reads a routed database of release 1.4, finds the
change's signals by query and maps the patch onto the nearest free spares of
each kind. It lifts and restores the spares' keep, takes the wires off the
touched nets only, and routes them globally. ``flow/eco_flag_route.tcl``
routes them in detail, and the finish stage checks and extracts the layout
as for every routed layout.

The report term depends on ``out_ready`` in the same cycle, and revision B
gives ``out_ready`` 6.5 ns of input delay. The first mappings took the term
from the output register's load net, which ``out_ready`` reaches through
four gates and a fanout of 45, and the flag is 900 um away:

======================================  ==============  ==============  ==============
Mapping (flag's next state, setup at    A, estimates    A, flow's       B, estimates
ss)                                                     extraction
======================================  ==============  ==============  ==============
clear ANDed into the flag's own term    -0.191 ns       not routed      not run
AND-OR-invert in place of the last      +1.016 ns       +1.28 ns, but   -0.952 ns
gate                                                    1.22 ns slew
two NORs and an inverter after the      +0.821 ns       +1.13 ns        -1.114 ns
last gate, report from the load
the same, report from ``out_ready``     +3.344 ns       +3.506 ns       +1.306 ns
ahead of the load (final)                                               (+1.544 ns
                                                                        extracted)
======================================  ==============  ==============  ==============

The B path of the third mapping read::

  eco_out_ready_repeater0/X (buf_8)    11.061 ^   out_ready at 6.5 ns + 3.584 ns
  _2410_/X (or2b_1)                    12.908 v   load gates
  _2411_/Y (inv_8, fanout 45)          13.520 ^   the load
  spare_0_nand2_2_0/Y                  14.083 v   report term
  spare_5_buf_4_0/X                    15.127 v   900 um
  flag_error/D                         15.701     required 14.587, slack -1.114

In the final mapping the report term is
``~((out_ready | ~out_valid) & word & status)``, one ``o21ai_2`` beside the
output skid buffer. ``out_ready`` comes from its repeated net ahead of the
load's gates, and the other inputs are registered state: ``out_valid``
inverted, and the word to load (``skid_valid | in_fire``, an existing net)
ANDed with its status bit. The report term then leaves the skid buffer at
11.3 ns in place of 13.5 ns. A ``buf_4`` beside the ``o21ai_2`` takes the
long wire. Near the flag, a ``nand2_2``, two ``nor2_2`` and an ``inv_2``
follow the old last gate, which keeps its short wires; the flag's own term in
the old gates goes to the tie cell of the group that gave the inverter.

The first sign-off of B1 failed the slew limit on ``out_valid``'s flop net
(0.7725 ns against 0.75, six pins), which also runs 193 um to the port
repeater that revision B added. Where ``out_valid`` has repeaters to its port,
the inverter now takes the first repeater's net, so that B1 reads 0.283 ns of
setup and no slew miss in sign-off (``--only electrical,slack,frozen``).
Revision A has no repeater there, and A1's layout is unchanged by this.

Both revisions take the same 14 spares
(``build/pnr_reva1/eco_flag_spares.txt``):

===================  ===========  ==================  ======================================
Spare                Cell         Place (um)          Use
===================  ===========  ==================  ======================================
spare_0_mux2_2_0     mux2_2       1905.1, 1772.1      bit 12 of the output register's load
spare_2_inv_2_1      inv_2        2023.8, 1777.5      ``out_valid`` inverted
spare_2_nand2_2_0    nand2_2      2028.8, 1774.8      word and status, inverted
spare_2_inv_2_0      inv_2        2022.4, 1777.5      word and status
spare_2_o21ai_2_0    o21ai_2      2041.7, 1777.5      report term, inverted
spare_2_buf_4_0      buf_4        2030.0, 1780.2      report term, long wire
spare_24_buf_4_0     buf_4        1853.8, 1704.1      report term, long wire
spare_5_buf_4_0      buf_4        1697.4, 1130.2      report term, long wire
spare_36_buf_4_0     buf_4        1727.3, 1119.3      flag to bit 12, long wire
spare_70_buf_4_0     buf_4        1799.1, 1641.5      flag to bit 12, long wire
spare_5_nand2_2_1    nand2_2      1691.2, 1124.7      flag and not report, inverted
spare_5_nor2_2_0     nor2_2       1699.0, 1127.4      hold term with reset
spare_5_nor2_2_1     nor2_2       1703.2, 1124.7      with the old set terms
spare_5_inv_2_0      inv_2        1683.8, 1127.4      flag's next state
===================  ===========  ==================  ======================================

The script takes the wires off 28 nets (the ``nets rerouted`` line of its
log): 18 new or lengthened signal nets, four existing nets that gained a load,
and the six spare tie nets whose loads changed. Sign-off's frozen check counts
41 rerouted nets on A1 and 35 on B1, since the detailed router also reshaped
some neighbours while it fitted the new wires.

``make reva1`` and ``make revb1`` write ``eco_flag_report.txt`` with each
net's length and layers before and after and the worst slack through its
driver on the flow's extraction. The longest ECO net is the report term's
middle segment, 788 um on A1 and 776 um on B1 on met1 to met4, with setup
slack +3.506 ns on A1 and +1.544 ns on B1 through its driver. On B1 the
``out_valid`` tap lengthens the first port repeater's net from 533 to
702 um.

No hold repair was needed: the least hold slack through any of the change's
drivers is +0.294 ns on A1 and +0.449 ns on B1 on the flow's extraction, so
the groups' delay cells stay unused.

Routing and antennas
--------------------

The detailed route of the touched nets ended with 0 violations on both
revisions in under 2 s of routing. The global router found 2 antenna
violations on A1 and 3 on B1 and mended each with a jump to a higher layer;
the final check found none, and no spare diode was needed. The finish stage
found 0 router violations, 0 antenna violations and every port on one
buffer.

The GDS layer compare (``scripts/compare_layers.py``, run by ``make
reva1-checks`` and ``make revb1-checks``) reads each changed GDS against its
base's. On A1 met1 to met4 lost 350 and gained 517 shapes in the top cell,
and 472 via instances changed (on B1 339, 554 and 518); the layers that
differ are li1, mcon, met1 to met4 and via to via3 on both. li1 and mcon change only in the pads of the new
``L1M1`` contacts onto the spares' pins. No cell instance, fill or tap moved.
The same compare of revision B's GDS against revision A's fails, as it must.

Timing and sign-off
-------------------

Figures are sign-off's, from the record runs (``--record``) of the final
layouts, beside release 1.4's:

==================================  ============  ============  ============  ============
Figure                              A             A1            B             B1
==================================  ============  ============  ============  ============
Setup at ss, every mode             +0.623 ns     +0.623 ns     +0.321 ns     +0.283 ns
Worst setup path                    P2            P2            out_ready     out_ready
                                    statistics    statistics    into the      into the
                                    read          read          output        output
                                                                register      register
Hold at ff                          +0.055 ns     +0.055 ns     +0.055 ns     +0.055 ns
Power at the workload               140.05 mW     140.05 mW     140.53 mW     140.53 mW
Wire length                         2,885,637 um  2,888,230 um  2,993,600 um  2,996,300 um
Cells added, removed, resized,      n/a           0, 0, 0, 0    n/a           0, 0, 0, 0
moved
Frozen: base layers, clock tree,    n/a           0 changes     n/a           0 changes
ports, pins, pin order, outline
``flag_error`` next state, setup    n/a           +3.506 ns     n/a           +1.544 ns
(flow's extraction)
==================================  ============  ============  ============  ============

B1 loses 38 ps on its worst path, ``out_ready`` into the output register,
because the report term's ``o21ai_2`` is one more load on the ``out_ready``
repeater. A1's worst path is unchanged. Clock insertion, skew and pin slew,
SRAM input slew and port skew match revision A's and B's within a
picosecond, since the clock tree and the port logic are frozen. The project's
checks give 3.275 ns insertion and 0.448 ns skew on A1 and 0.435 ns on B1
(0.449 and 0.436 ns in release 1.4).

The project's checks on both (``make reva1-checks``, ``make
revb1-checks``): spare check with the change's list of taken spares (share
2.02%, farthest register 203.7 um, taken spares and the one new tie load
accepted), clock, SRAM input slew, scan shift through all 8 chains, the
four-state reset check on the patched RTL and the changed netlist, and the
layer compare. The reset check's fault copy now trips the patched RTL's
assertions too; the check counts assertion failures as problems and no
longer stops on them.

Equivalence
-----------

Each changed routed netlist is proved against the patched RTL in two links:

- ``make flag-equivalence``: the patched RTL's synthesized netlist
  (``build/eco_flag/synth``) is equal to the patched RTL (registers free,
  scan held).
- ``make reva1-equivalence`` and ``make revb1-equivalence``: each routed
  netlist is equal to that synthesized netlist, register by register (clock
  gate copies taken as equal at power-up, scan held).

Revision B's released proof goes through revision A's placed netlist, since a
direct proof of its routed netlist against the RTL found no register relation.
A netlist against a netlist, as here, passed at the first try. Sign-off's
equiv and rtl checks compare A1 and B1 with the same netlist and the patched
RTL directly.

What failed
-----------

- The first three mappings: revision B's flag path missed by 0.95 to 1.11 ns
  on estimates.
- The first B1 sign-off record: the ``out_valid`` slew (above).
- The first full sign-off of A1: its design check failed on 16 bench runs,
  before the fold.
- The first four-state reset check of A1 and B1 stopped on the fault copy's
  assertions (above).
