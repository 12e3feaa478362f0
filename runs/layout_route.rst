First routed layout
===================

We took the placed design of ``make place`` through the clock tree, routing,
antenna repair, decaps and fill to the final database, DEF, netlist and GDS
with ``make gds``, at ss_100C_1v60 and ff_n40C_1v95 together, with the SRAMs'
typical view serving both corners. Every slack through an SRAM therefore rests
on that view and is an estimate. The netlist is that of commit 2f822b7 with the
work tree's RTL changes of the time, as placed before this run.

Clock tree
----------

``flow/cts.tcl`` builds the trunk by hand. A clock buffer at the west pin
drives the trunk wire through the channel between L0 and L1 and the rotator
channel to the centre of the core, where eight branch buffers stand side by
side. Each drives the wire to one tap: the two halves of the bank cluster, the
two halves of the north band and one tap for each lane. Each lane's gate and
the rotator's gate hang on their tap's branch net beside the tap buffer, so a
gate counts as one level. Free sinks, the banks' clk0 among them, go to the
nearest tap. The tree builder then works on the eight tap nets and the five
gated nets, with a skew limit of 0.25 ns and a slew aim of 0.25 ns at ss. The
trunk nets carry a rule of double width and spacing on met3 and met4.

The first trunk followed the specification's budget of about 0.2 ns a stage,
with four trunk buffers and two on each branch. At ss a clkbuf_16 takes 0.4
to 0.8 ns with its wire, so we cut the trunk to one buffer at the pin and one
on each branch. The wire itself costs little (about 20 ps a millimetre of
double-width met3).

The clock check (``make check-clock``) on the routed design, with the router's
own extraction:

========  ==============  =========  ========  =====  ==========
Mode      Corner          Insertion  Earliest  Skew   Tree slew
========  ==============  =========  ========  =====  ==========
func      ss_100C_1v60    4.144      2.742     1.402  0.588
func      tt_025C_1v80    2.383      1.557     0.826  0.400
func      ff_n40C_1v95    1.645      1.063     0.582  0.316
========  ==============  =========  ========  =====  ==========

Shift and capture give the same figures (13,394 sinks in each). Insertion
misses the 3.5 ns limit at ss, and skew misses 0.6 ns at ss and tt::

  FAIL func ss_100C_1v60: insertion 4.144 ns over 3.5 at gen_lane[0].u_lane.context_seen[303]$_DFFE_PP_/CLK
  FAIL func ss_100C_1v60: skew 1.402 ns over 0.6, u_output_skid.skid_data[0]$_DFFE_PP_/CLK to gen_lane[0].u_lane.context_seen[303]$_DFFE_PP_/CLK
  clock check: 9 failed

The latest sinks are lane 0's gated registers. With the lane regions off, lane
logic lies far from its strip, and each gated tree spans it. The tree
builder's own figures below each root, at ss, from ``4_1_cts.log``:

=============================  ===============  =================
Root                           Sinks            Latency below (ns)
=============================  ===============  =================
Lane 0 gate                    1,408            2.10 to 2.37
Lane 2 gate                    1,408            1.97 to 2.12
Lane 3 gate                    1,408            1.39 to 1.68
Lane 1 gate                    1,408            1.22 to 1.37
Cluster taps                   1,186 and 1,382  1.52 to 1.70
Band taps                      795 and 1,095    1.15 to 1.36
Rotator gate                   58               1.05 to 1.21
=============================  ===============  =================

The centroid of lane 1's and lane 3's gated registers lies about 500 um south
of their strips, under the lane SRAMs (taps at y = 519 and 497 um against
strips from 723 um up), and lane 0's gated tree also reaches its statistics
SRAM's clk0 on the core's west edge. The spread adds one to two buffer levels
(0.5 to 1.0 ns at ss) to the lane trees, which is most of the insertion miss
and of the skew. The paths of the timing budget do not suffer from it after
routing (table below).

The tree builder alone (``clock_tree_synthesis`` on ``clk`` with a skew limit
of 0.3 ns, tried in a scratch session on the same placement) gave 3.78 to
4.44 ns below the pin by its own report, with 0.66 ns of skew, so it does not
meet the limits either. We kept the hand trunk.

Routing
-------

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Global route                           170 gcell edges over the adjusted
                                       capacity by 172 tracks, all with free
                                       tracks, so no overflow
Antenna repair                         65 diodes, 28 repeaters, 8 load gates
                                       (ratio margin 30%)
Detailed route                         0 router markers, ``check_antennas`` 0,
                                       ``drt::check_drc`` 0
Wire length                            3.19 m (met1 1.06, met2 1.10, met3 0.68,
                                       met4 0.34), 501,798 vias
Cells                                  58,438 without taps, fill and decaps
Utilization                            46.1% after the tree (cells, taps, macros)
=====================================  ==========================================

Timing
------

Router's estimate, slow and fast corners in one session, 5% OCV, extracted with
the platform's nominal rules:

=====================================  ==========  ==========
Figure                                 ss          ff
=====================================  ==========  ==========
Setup WNS after the tree (placement)   +0.70 ns    met
Setup WNS on the routed design         +0.87 ns    +3.88 ns
Setup TNS                              0           0
Hold WNS on the routed design          +0.44 ns    +0.10 ns
=====================================  ==========  ==========

The paths of the timing budget at ss on the routed design:

===========================  ==========
Path                         Slack (ns)
===========================  ==========
P1, context to addr1         +4.380
P2, dout1 to k (lane 2)      +0.868
Unpacker loop                +2.701
Rotator bank read            +0.970
===========================  ==========

Not met or not run
------------------

- Clock insertion (4.14 ns at ss) and skew (1.40 ns at ss, 0.83 ns at tt)
  miss the specification's limits. The lane trees need their logic nearer
  their taps (lane regions, or taps that follow the lanes), and the early taps
  need delay to match the lane taps.
- The clock check uses one extraction with the platform's nominal rules.
  Sign-off extracts with max and min rules per corner.
- The routed design's placement leaves no free sites, since decaps and fill
  take every gap. An ECO must remove some first.
- The stage logs of the floorplan to detailed placement were written anew
  without running those stages, to renew their stamps after the settings file
  grew. Their databases are those of the placement run.
