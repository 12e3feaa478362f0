Power recovery on revision A
============================

Release 1.1's revision A draws 162.67 mW on the workload's activity (sign-off's
power check, typical corner, 6 mW added for each SRAM). This record gives the
diagnosis, the three attempts, and the layout that release 1.2 carries. The
RTL and the testbench are unchanged; synthesis settings, the layout flow and
their scripts changed.

Diagnosis
---------

``scripts/power_breakdown.py`` reads sign-off's per-instance power table and
the activity that its power step annotated, with the routed netlist for the
clock network and for the cones of unnamed cells. It fails on a line it cannot
read, an instance that the netlist lacks, a register without activity on its
output, or a cell without a known output pin. It was seen failing on a table
cut at 5 MB (``instances_cut.tsv:54138: 5 fields``) and on an activity file
with one garbled line (``activity_bad.tcl:219874: unread line``).

On release 1.1's record run it gave, in mW (the SRAM group carries 28.32 mW of
Liberty power and the specification's 8 x 6 mW):

================  =====  =========  =====  =============  ======
Unit              SRAM   Registers  Clock  Combinational  Total
================  =====  =========  =====  =============  ======
Four lanes        17.20  35.00      0.03   9.59           61.83
Clock network            0.00       24.77                 24.77
Tile buffer       11.12                    0.49           11.61
Tile writer              4.95              2.55           7.50
Token queue              3.52              0.05           3.57
Rotator                  1.01              0.49           1.50
Band placer              1.07              0.30           1.37
Ingress parser           0.74              0.16           0.89
Skid buffers             1.13              0.35           1.49
================  =====  =========  =====  =============  ======

The SRAMs' 76.32 mW follow from the accesses that the frozen RTL makes. Of the
registers' 47.43 mW almost all is clock pin power: a flop draws about 3.4 uW
whether or not it loads. Only 5,842 of the 13,543 flops sat behind a gate (the
lanes' pipelines and the rotator's read side), and the largest groups outside
them hardly ever load:

==========================================  =====  ============  =====  ============
Register group                              Flops  Behind a gate  mW     New value in
==========================================  =====  ============  =====  ============
Lanes' chunk FIFO entries                   3,120  0             9.96   0.36% of cycles
Token queue entries                         936    0             2.98   0.00%
Code unpacker words                         768    0             2.57   4.47%
Tile writer queue                           656    0             2.13   1.86%
Tile writer packing                         384    0             1.25   2.02%
Lanes' context seen flags                   1,460  1,460         4.50   0.09%
Lanes' line buffers                         1,984  1,984         8.00   34.4%
==========================================  =====  ============  =====  ============

The clock network's 24.80 mW were 23.21 mW in the tree builder's 793 buffers
(15.29 mW of it the switching of the leaf nets into the flops' clock pins),
0.82 mW in the trunk and branches, 0.36 mW in the taps, 0.24 mW in 74 delay
buffers and 0.18 mW in the 20 gates. Delay buffers and tree sizes leave
little to recover; the clock pins that toggle every cycle are the cause. The
context seen flags sit behind the lane gates, which are open in 97% of the
cycles, so a second gate there would save 4.5 mW more.

Stage power
-----------

``make power-report POWER_STAGE=<stage>`` runs the workload on a stage's
netlist with the kit's cell models, gives each pin the activity of its net,
and reads the power in OpenROAD at the typical corner with propagated clocks
and placement estimates (or the extracted SPEF for the routed stage). On
release 1.1's routed layout it read 162.66 mW against sign-off's 162.67, and
164.05 mW on its global route. It fails when the simulation fails, when fewer
than 95% of the pins get activity, or when a report line is missing; it was
seen failing on a netlist with a diode or a buffer removed and on an activity
file cut to a quarter of its nets.

Attempts
--------

Each attempt was judged at the clock tree and at global route, and routed
only when the tree was near its limits. Insertion and skew are the project's
clock check at ss on the routed design, or the latest and earliest sink on
placement estimates where marked.

1. **Every enabled register gated by synthesis.** Synthesis put 582 gates on
   7,492 bits (39,119 cells). The tree builder balanced each gated branch
   against the free registers below the same tap, so every tap took the gate
   delay: the cluster taps' latest sinks went from 3.11 to 4.35 ns on
   estimates, and the balancing put the whole tree there. Global-route power
   was 136.55 mW, but no variant of that tree came near 3.40 ns.
2. **The five storage groups gated, gate taps.** The gating was limited to
   the groups in the table above that load in under 5% of the cycles, none
   behind the RTL's gates (444 gates, 5,864 bits, 40,570 cells). Each tap's
   synthesized gates got tap buffers of their own (gate taps, up to three per
   tap), so that their trees are shallower than the free registers'. Each
   RTL gate now stands at the centre of what it clocks, the rotator's gate
   gets three copies like the lanes' five, the shared taps get three copies
   like the lane taps, and the branches start with an inverter instead of a
   buffer. Global-route power was 143.34 mW with the gate taps alone, and
   the tree with all of these routed to an insertion of 3.421 ns and a skew
   of 0.584 ns.
3. **Delay in front of early gates, balance target trimmed.** Below one tap
   the gates' own trees differed by up to 0.38 ns, and the placement
   estimates read the latest roots 0.16 ns late against the routed design
   while chains of delay buffers came out up to 0.15 ns later than estimated.
   A gate more than a step early against the latest below its tap now gets
   delay buffers (58 in all), and the balance target is set 0.10 ns below
   the latest root as estimated. Routed insertion 3.339 ns, skew 0.389 ns,
   sign-off power 140.13 mW and setup +0.643 ns, but hold +0.0009 ns at ff
   (a scan link from a gated packing flop under a lane-1 gate tap into a
   free flop of the cluster tap). With the gated registers under taps of
   their own, the flow's estimates read hold up to 0.1 ns above sign-off's,
   so the hold margin on global routes went from 0.08 to 0.15 ns: 1,131 hold
   buffers instead of 170, and hold +0.100 ns.

Two trials were taken out again: balancing the tree once more on global-route
parasitics (they read the roots 0.37 ns late, with no smaller spread against
the routed design than placement estimates), and driving compact gates'
registers without a buffer (up to 0.31 ns of clock slew at ss, and no gain in
latency). Gate nets listed before or after the taps to the tree builder gave
the same tree.

Result
------

Release 1.1 against the layout of this record (attempt 3 with the 0.15 ns
hold margin), sign-off's figures where there are some. The release run's own
figures are in the release record.

=========================================  ===========  ===========
Figure                                     Release 1.1  This layout
=========================================  ===========  ===========
Power, sign-off (mW)                       162.67       140.29
- SRAM (Liberty and 8 x 6 mW)              76.32        76.32
- registers                                47.43        29.73
- clock network                            24.80        20.71
- combinational                            14.12        13.53
Power, global route, stage report (mW)     164.05       141.34
Flops behind a gate                        5,842        11,706
Clock gates (RTL and copies, synthesized)  20, 0        22, 444
Clock tree cells (trunk, branch, tap)      33           80
Clock tree cells (tree builder)            793          1,052
Delay buffers                              74           276
Standard cells (taps, fill, decaps and     53,884       48,661
diodes aside)
Cell area, sign-off (um2)                  654,474      620,763
Setup at ss, every mode (ns)               +0.514       +0.676
Hold at ff (ns)                            +0.034       +0.100
Clock insertion at ss, clock check (ns)    3.338        3.346
Skew at ss, clock check (ns)               0.425        0.388
Clock pin slew at tt, sign-off (ps)        131.5        122.2
SRAM input slew at ss (ns)                 0.157        0.174
Wire length (um)                           3,061,873    2,883,146
Router markers                             0            0
=========================================  ===========  ===========

By unit, the lanes went from 61.83 to 50.45 mW (chunk FIFO entries 9.96 to
0.36 mW), the tile writer from 7.50 to 4.51 mW and the token queue from 3.57
to 0.58 mW; the clock network's own cells from 24.77 to 19.64 mW. The 444
synthesized gates draw 1.36 mW with the RTL's, and the 276 delay buffers
0.96 mW.

Every gate's enable meets its clock gating checks in every mode. Timed with
the flow's timer on the routed design and the hand-off's extracted
parasitics, the worst enable is +2.205 ns at ss in func and capture and
+0.462 ns for hold at ff, and the test enables in shift +22.926 ns; sign-off's
slack check, which counts gating checks, passed at all three corners.

Sign-off on this layout, every check but lock, bench, coverage, mutants,
frozen, DRC, LVS and record, passed (22 checks; goals failed only because the
partial run measured no bench figure). The project's equivalence check proved
the placed netlist equal to the RTL and revision B's netlist equal to it
register by register; the floorplan, clock, SRAM slew, SRAM antenna, scan
shift and reset checks passed. Revision B, rebuilt by its unchanged ECO
script, added 185 cells by sign-off's count (184 by the ECO script's own count
and one buffer from the routed repair's slew fix) and moved 92.

Open and not done
-----------------

- The context seen flags (4.5 mW) stay behind the lane gates alone; a gate
  inside a gated lane would add its delay to the latest branches of the tree.
- The rotator's two block buffers (0.85 mW, about 4% of cycles) and the
  ingress parser's base and stride registers (0.5 mW) were not gated.
- The delay buffers and the balance trim rest on measurements of this layout;
  a placement that moves the latest root needs the trim measured again.
- Glitch power is not counted by either report.
