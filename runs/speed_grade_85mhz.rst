85 MHz speed grade of revision A
================================

The 85 MHz grade is revision A's RTL, netlist, pins, outline and SRAMs laid
out and signed off at 11.765 ns in functional and capture mode (shift stays at
40 ns), with the wide buses at 4.7 ns and the flags at 5.3 ns outside the
block. Its limits are ``signoff/tile_engine_85mhz.limits.toml``, its
configuration ``signoff/tile_engine_85mhz.toml`` (level ``tile_engine-85mhz``),
its constraints ``constraints/grade_85mhz/`` and its build folders
``build/pnr_85mhz``, ``build/handoff_85mhz`` and ``build/checks_85mhz``
(``flow/grade.mk``). The two 80 MHz revisions are unchanged: after the grade's
flow changes, ``make all`` rebuilt revision A from its floorplan and revision
B by its ECO, and both DEFs came out byte for byte as release 1.2's (MD5
5a2468a8... and 23452683...).

This record gives the first run, the diagnosis by class, the one change that
was made and why, and the figures before and after. Every layout figure below
comes from builds with the flow of commit 18628eb (first run) and 6490ca7
(adopted run); the first run was built again from 18628eb and came out byte
for byte the same (DEF MD5 7e8b0cd0...). Every sign-off figure comes from
``signoff run`` on those layouts: ``build/signoff/g1`` (first run, every check
but bench, coverage, mutants, gatesim, equiv, rtl, crossings, frozen, macros,
grid, DRC, LVS, rebuilt, levels, faults and record; its goals check failed
only for want of the bench's figure), ``build/signoff/g1p`` (its power and IR
drop) and ``build/signoff/rec_85mhz`` (adopted run, ``--record`` with every
check but lock, coverage, mutants, gatesim, equiv, rtl, frozen, DRC, LVS,
rebuilt, levels and faults). The release run's figures are in
runs/signoff_release_13.rst, and doc/layout_routed_85mhz.png is the routed
grade (``make grade-picture``).

First run
---------

Release 1.2's netlist (40,570 cells from synthesis at 12.5 ns, commit
c90540e) and release 1.2's flow settings, with the grade's constraints as the
only change, through every stage (``make grade-route``, about 1.5 minutes on
8 threads). ``make timing-classes`` (``flow/report_classes.tcl``) reads each
stage's database with each mode's constraints and reports setup by class at
ss and hold at ff: on placement estimates after detailed placement (ideal
clock, before any setup repair, which waits for the global routes) and after
the clock tree, on the global routes' parasitics after their repair, and on
the flow's extraction once routed. The classes are those of the
specification's timing budget; a path may fall in more than one.

Setup at ss in func, in ns: worst slack / total negative slack (failing
endpoints). Capture gives the same figures for every class but the
asynchronous group; shift's worst path in any class has 12.7 ns or more at
every stage.

======================  ====================  =====================  ===============  ==============
Class                   Placement             Clock tree             Global route     Routed
======================  ====================  =====================  ===============  ==============
P1 context to addr1     +3.800                +3.467                 +3.925           +4.083
P2 statistics read      -1.404 / -4.17 (7)    -1.329 / -4.04 (6)     +0.176           +0.257
P3 in the lanes         +0.701                +0.411                 +1.527           +1.478
P4 in the lanes         -0.393 / -5.53 (24)   -0.721 / -11.14 (34)   +0.730           +0.703
Tile writer             +1.294                +0.876                 +1.777           +1.787
Tile buffer to rotator  -0.199 / -0.49 (4)    -0.314 / -0.98 (6)     +0.144           +0.313
Wide-bus inputs         +2.193                +1.412                 +1.805           +1.971
Wide-bus outputs        +4.870                +4.580                 +4.441           +4.584
Flags                   +3.594                +3.306                 +3.106           +3.477
Group clk               -1.404 / -10.20 (35)  -1.329 / -16.15 (46)   +0.144           +0.257
Group asynchronous      +7.474                +4.133                 +4.011           +4.300
Hold at ff, all         +0.122                +0.132                 +0.147           +0.085
======================  ====================  =====================  ===============  ==============

Sign-off on the routed first run (``build/signoff/g1``): setup at ss +0.197 ns
in func and capture, +14.315 ns in shift, hold at ff +0.100 ns, every timing,
electrical, sdc, clocks, placement, routing and antenna check passed; power
146.2 mW with the workload run at 11.765 ns (``build/signoff/g1p``). In
``build/signoff/g1`` the power and IR drop checks had failed: the workload,
then written as the bench's run ``test=workload,case=workload``, ran the
clock at 12.5 ns, and sign-off's power check wants the mode's period
(``period/clk``). The grade's ``[power] workload`` now gives the bench's
plusargs with ``+period_ns=11.765``. The
project's checks passed: floorplan, clock (insertion 3.330 ns, skew 0.431 ns
at ss), SRAM input slew, SRAM antenna gate area, scan shift through all 8
chains and four-state reset.

Diagnosis by class
------------------

No class fails once routed. Three classes fail before the global-route
repair, and that repair closes them:

- P2, the statistics SRAM read into P2's select and k. It is launched at the
  falling edge, so it has half the period less the SRAM's clock-to-output;
  at 11.765 ns it loses 0.368 ns against 80 MHz. The worst path runs from
  ``gen_lane[2]``'s SRAM to ``p3_k``. The SRAM's ``dout1`` pins lie on its top
  edge, 3,128 to 3,487 um across for lane 2, while the lane's P2 logic sits
  west of the macro at about 2,920 um: the first inverter sits at the pin and
  drives 72 fF of wire back over the macro. The SRAM's clock also arrives
  about 0.26 ns after the clock of the ``p3_k`` flops (3.14 against 2.88 ns at
  ss in sign-off's path), which the path pays in full. At placement, before
  any setup repair and on ideal clocks, it reads -1.404 ns; the repair on
  global routes sizes the cone and the path ends at +0.247 ns at sign-off.
- P4 in the lanes: -0.72 ns after the tree on placement estimates, +0.70 ns
  once repaired on global routes.
- The 128-bit tile buffer read into the rotator and the band placer, also a
  falling-edge SRAM read across the four macros: -0.31 ns after the tree,
  +0.31 ns routed.

P1 keeps over 3.4 ns at every stage. The tile writer keeps 0.88 ns or more.
The wide-bus and flag ports at 4.7 ns and 5.3 ns keep 1.4 ns or more.

Hold in the first run took 1,192 hold buffers: 890 on placement estimates
after the tree and 302 on global routes, with release 1.2's margin of 0.15 ns
at both. None of them lies on a path with less than 1.0 ns of setup slack (21
on paths with 1 to 2 ns; a probe of each hold buffer's output pin on the
routed design), so at this period they cost area and power, not setup.

Clock tree balance, measured again
----------------------------------

``make grade-clock-roots`` (``flow/report_clock_roots.tcl``) reads the routed
database at ss and gives each of the tree's 87 balance roots (tap buffers and
the RTL's gates with their copies) its latest sink on placement estimates, as
the tree step balanced them, and on the hand-off's routed ss parasitics:

==============================  ===========================  ==========================
Figure                          85 MHz grade (adopted run)   Release 1.2, revision A
==============================  ===========================  ==========================
Roots                           87                           91
Routed less estimate, per root  -0.061 to +0.095, mean       -0.086 to +0.094, mean
                                +0.037 ns                    +0.027 ns
Latest root                     cluster_west_2_gates_0:      cluster_west_2_gates_0
                                3.406 estimated, 3.460       3.426 estimated, 3.454
                                routed                       routed (east_2_gates_0
                                                             3.475 routed)
Spread of the roots' latest     0.232 estimated, 0.347       0.253 estimated, 0.338
                                routed                       routed
Delay cells (clkbuf_2), ss      258: median 0.205 estimated, 276: median 0.206, 0.210;
                                0.209 routed; mean 0.233,    mean 0.238, 0.244
                                0.239; 0.160 to 0.450
==============================  ===========================  ==========================

The delay step of 0.20 ns holds: the median delay cell gives 0.21 ns at ss,
and the last cell of a chain, which drives its root, up to 0.45 ns. The
balance trim does not hold as measured: release 1.2 took 0.10 ns off the
target because the latest root read 0.16 ns late on estimates in one of its
attempts, but on both final layouts the estimates read every root, the
latest among them, 0.03 to 0.05 ns early on average, about evenly. On these
layouts the trim works as a skew allowance of up to 0.1 ns in exchange for
fewer delay cells. It stays, since insertion (3.331 ns) and skew (0.428 ns)
are within 3.40 and 0.6 ns; a trim of 0 is the measured setting for a
layout that needs the skew.

The change: hold repaired on the routed design
----------------------------------------------

At 85 MHz a hold buffer on a setup-critical path costs, and the 0.15 ns margin
on estimates and global routes exists because the flow's estimates there read
hold up to 0.1 ns above sign-off's at ff between taps; it pads many ends that
sign-off does not need. Once routed, the repair hook already extracts the
design with sign-off's slow-corner rules for slew and capacitance
(``repair_routed_timing``). On the first run that extraction read hold at
+0.085 ns where sign-off read +0.100 ns.

Attempt (kept): hold margin 0.05 ns on estimates and global routes, and hold
repaired to 0.10 ns once routed, in the same repair round as slew and
capacitance. The grade's make sets them (``GRADE_KNOBS`` in
``flow/grade.mk``: ``FLOW_HOLD_MARGIN`` and ``FLOW_ROUTED_HOLD_MARGIN``, read
by ``flow/settings.tcl``; they join the stages' hashes); revision A and B keep
0.15 ns and no routed hold repair. Since release 1.4 all three layouts
repair to 0.05 ns and 0.06 ns routed, and the grade sets no margins of its
own (runs/spare_cells.rst). The routed repair's first round padded 172
ends with 1,413 buffers and was undone by its own guard (hold elsewhere fell
to -0.161 ns); its second round kept 168 buffers and its third 6, ending at
setup +0.205 ns and hold +0.101 ns on its extraction.

Why this and not all hold on the routed design: the routed extraction is the
slow corner's, so the fast corner's hold there is an estimate too (10 ps above
sign-off's here), and each routed round reroutes the nets it touches; the
0.05 ns margin before routing keeps the few large misses (65 ends after the
tree, 46 on global routes) out of the routed rounds.

Result on sign-off (``build/signoff/rec_85mhz``): setup at ss +0.247 ns
against +0.197 ns, hold at ff +0.091 ns against +0.100 ns, 285 hold buffers
against 1,192. Hold buffers now lie on paths with less setup slack than
before (14 on paths with 0.5 to 1.0 ns), and the routed hold buffers took P4
from +0.703 to +0.429 ns and the wide-bus inputs from +1.971 to +1.040 ns on
the flow's extraction; no hold buffer lies on a path under 0.5 ns.

Before and after
----------------

Sign-off figures unless marked; flow figures are the flow's own extraction.
Revision A is release 1.2 at 12.5 ns, for comparison.

===================================  ================  ================  ================
Figure                               First run         Adopted run       Revision A, 1.2
===================================  ================  ================  ================
Period, func and capture             11.765 ns         11.765 ns         12.5 ns
Setup at ss, func and capture        +0.197            +0.247            +0.676
Setup at ss, shift                   +14.315           +14.364           n/a here
TNS at ss, every mode                0                 0                 0
Hold at ff                           +0.100            +0.091            +0.100
P2 statistics read (flow, routed)    +0.257            +0.265
P4 in the lanes (flow, routed)       +0.703            +0.429
Tile buffer to rotator (flow)        +0.313            +0.274
P1 context to addr1 (flow)           +4.083            +4.244
Tile writer (flow)                   +1.787            +1.731
Wide-bus inputs / outputs (flow)     +1.971 / +4.584   +1.040 / +4.548
Flags (flow)                         +3.477            +3.005
Insertion / skew at ss (clock        3.330 / 0.431     3.331 / 0.428     3.346 / 0.388
check)
Clock pin slew at tt                 117.1 ps          118.4 ps          122.2 ps
SRAM input slew at ss                0.167 ns          0.167 ns          0.174 ns
Hold buffers                         1,192             285               1,131
Standard cells (no taps, fill,       48,796            47,923            48,661
decaps or diodes; netlist)
Placed cells                         48,948            47,980            48,707
Cell area                            623,140 um2       618,892 um2       620,763 um2
Power, workload at the grade's       146.2 mW          146.05 mW         140.29 mW at
clock                                                                    12.5 ns
Wire length                          2,878,900 um      2,875,790 um      2,883,146 um
Router markers left (flow)           0                 0                 0
DRC markers, LVS (sign-off)          not run           0, clean          0, clean
                                                       (release run)
IR drop, worst rail                  0.093%            0.094%            n/a here
===================================  ================  ================  ================

Every clock gate's enable meets its checks in every mode and corner that
sign-off's slack check times (it counts gating checks, and passed at all three
corners in func, capture and shift). ``make grade-gate-enables``
(``flow/report_gate_enables.tcl``) on the adopted run, with the hand-off's
parasitics, gives the worst of the 466 gates' enable and test enable pins:
+1.360 ns setup at ss in func and capture, +0.467 ns hold at ff, and
+22.983 ns setup for the test enables in shift. Release 1.2's revision A gave
+2.205, +0.462 and +22.926 ns.

The class rows are func's; capture gives the same figures for every class,
and shift keeps 14 ns or more in every class, in both runs. TNS is 0 in
every class, group and mode once routed. Sign-off's DRC and LVS were not run
on the first run's layout; the adopted layout's come from the release run
(runs/signoff_release_13.rst).

Power of the adopted run by group, from sign-off's per-instance table
(``scripts/power_breakdown.py`` at 85 MHz): SRAM 78.08 mW (30.08 from
Liberty and 48 from the specification's 6 mW each), registers 31.56 mW,
clock network 22.09 mW, combinational 14.31 mW, 146.05 mW in all. Revision A
at 80 MHz gives 76.32, 29.73, 20.71 and 13.53 mW. The workload's activity and
sign-off's power step run the bench at 11.765 ns (``+period_ns=11.765`` in
the grade's ``[power] workload``); sign-off's bench, gatesim and mutant runs
use the bench's stated 12.5 ns, since the design's clock is stated once, and
the throughput goal scales the bench's figure by 85/80 (308.3 x 85 / 80 =
327.6 Mpixel/s, at least 320).

The grade's routed repair left one antenna diode on a clock net
(``ANTENNA_27``); sign-off's antenna and electrical checks pass, and the
power breakdown counts it with the clock network.

Highest clock
-------------

``make grade-fmax`` (``flow/report_fmax.tcl``) reads the routed grade with the
functional constraints and the hand-off's ss parasitics. A path from an SRAM's
read data starts at the falling edge, so its slack moves by half of a change
in period and it bounds the period at T - 2 x slack; a path from a register or
an input bounds it at T - slack. Clock latency, uncertainty, setup times and
the layout stay as they are, and the layout is not repaired again.

=======================  ========  ==========  ==========================================
Launch                   Slack     Period      Endpoint
=======================  ========  ==========  ==========================================
SRAM read, half cycle    +0.194    11.378 ns   ``u_band_placer.place_data[45]``
Registers                +0.347    11.418 ns   ``gen_lane[3].u_lane.w_word[13]``
Inputs                   +0.822    10.943 ns   ``u_input_skid.skid_data[5]``
=======================  ========  ==========  ==========================================

The grade's highest clock is about 87.6 MHz (11.418 ns), set by the full-cycle
path into the lane's write word. The hand-off's parasitics read the worst
half-cycle path 58 ps below sign-off's (+0.194 against +0.252 ns for
``place_data[45]``); with sign-off's +0.247 ns on P2 the half-cycle bound is
88.7 MHz. The same report on revision A's release 1.2 layout gives 88.9 MHz.

Open
----

- P2's margin rests on a layout where the statistics SRAM's ``dout1`` pins
  face away from the lane logic and the SRAM is clocked about 0.26 ns after
  the ``p3_k`` flops. Neither was changed, since no class fails.
- The balance trim of 0.10 ns is no longer backed by a measurement (above).
- The routed hold repair's extraction is the slow corner's; hold at ff rests
  on it and on sign-off.
- The grade's global routes exceed the adjusted capacity (the layer
  adjustments' reserve) on 1,007 gcell edges by 1,183 tracks, against 110
  edges in revision A, mostly vertical over bank B1 and the channel between
  banks B0 and B1. The nets there are mostly repeater chains of the
  ingress parser and the rotator, each crossing some 60 gcells (about
  420 um, the height of bank B1) on met4 over the macro. The router reports
  free tracks on every one, and detailed routing leaves no marker in either
  run. Why the grade's placement sends more of them over B1 than revision
  A's was not looked into further.
