First synthesis and lane count
==============================

We synthesized the whole RTL at LANES = 3, 4 and 5 with ``make lanes``, at the
slow corner (ss_100C_1v60, SRAM typical view with 10% derate) against
``constraints/flow.sdc``. Registers keep their names, and scan and layout are
not in these figures. Timing is the synthesis estimate with ideal clocks, so
every slack below is an estimate, and every path through an SRAM rests on its
typical-only view. The RTL was synthesized twice, before and after the lanes'
P2 rework, and the tables give the second run unless they say otherwise.

Size
----

===========================  =========  =========  =========
Figure                       LANES = 3  LANES = 4  LANES = 5
===========================  =========  =========  =========
Standard cells               35,045     44,360     54,494
Flip-flops                   10,221     13,131     16,046
Cell area (um2)              373,384    477,242    585,653
Cell area with scan (um2)    437,389    559,452    686,099
SRAM macros                  7          8          9
Worst setup slack (ns)       -2.626     -1.704     -1.933
Total negative slack (ns)    -1094.2    -1015.9    -1163.2
===========================  =========  =========  =========

The area with scan swaps every flip-flop for its scan twin (dfxtp to sdfxtp,
dfrtp to sdfrtp). That adds 17.2%, more than the 11 to 13% seen on designs where
a sixth of the cells are flip-flops, because 30% of these cells are. The layout
adds taps, repair and clock buffers on top. A trial placement of an
intermediate RTL (40,453 synthesized cells at LANES = 4) held 47,767 instances
after global placement, taps included.

Cells by unit at LANES = 4:

=====================  ======  =====  =========
Unit                   Cells   Flops  Area um2
=====================  ======  =====  =========
Decoder lane (each)    7,762   2,393  84,576
Tile writer            5,005   1,272  48,694
Order queue            1,106   1,106  22,244
Rotator                1,849   339    17,693
Band placer            1,351   296    13,234
Ingress parser         1,030   228    9,513
Output skid buffer     183     183    3,674
Input skid buffer      133     133    2,674
Tile buffer            131     0      492
Top level glue         2,522   0      20,670
=====================  ======  =====  =========

Choice
------

LANES = 4 comes nearest the planned size of about 36,000 cells with eight SRAMs,
at 44,360 synthesized cells. LANES = 3 is nearer in count (35,045) but gives
seven SRAMs and 240 Mpixel/s, below the specification's 300. LANES = 5 needs
nine SRAMs and 54,494 cells, and the input bus cannot feed five lanes at 12 bits
per pixel. We keep LANES = 4. The cell area with scan, 0.56 mm2, is above the
0.45 mm2 that sized the first floorplan.

Planned paths
-------------

Slack of the synthesis estimate in ns, lane 0, from ``path_*.rpt`` in the
synthesis folder:

=========================================  =========  =========  =========
Path                                       LANES = 3  LANES = 4  LANES = 5
=========================================  =========  =========  =========
P1 context to statistics SRAM address      4.909      4.760      4.650
P2 statistics read data to k               -0.323     0.287      -0.764
Unpacker loop (window pointer)             0.569      0.061      0.344
Rotator bank read                          1.061      0.943      1.218
=========================================  =========  =========  =========

P2 starts at the falling edge of the SRAM's read clock, so it has half a cycle.
Its read data arrive 0.46 ns after that edge. In the first RTL, k was ready at
7.11 ns against 5.56 ns required (eleven o21ai stages comparing N << k with A).
After the rework it is ready at 5.25 ns::

    0.460  0.460 ^  gen_lane[0].u_lane/u_statistics.u_macro/clk1 -> dout1[29]
    0.799  1.681 ^  gen_lane[0].u_lane/_07744_/B -> X (and3_1)
    0.617  2.298 ^  gen_lane[0].u_lane/_07755_/B -> X (or2_4)
    ...
    0.176  5.254 v  gen_lane[0].u_lane/_07841_/B1 -> Y (a21oi_1)
           5.254    arrival at gen_lane[0].u_lane/p3_k[0]$_DFF_P_/D
           5.542    required
           0.287    slack (met)

=========================================  ===========  ===========
LANES = 4                                  First RTL    Second RTL
=========================================  ===========  ===========
Standard cells                             39,107       44,360
Worst setup slack (ns)                     -1.681       -1.704
P2 slack (ns)                              -1.552       0.287
P1 slack (ns)                              1.287        4.760
=========================================  ===========  ===========

The worst paths of the whole design at LANES = 4 are now in the band placer,
the tile writer and the lane's write register:

====================================================  ==========
Endpoint                                              Slack (ns)
====================================================  ==========
u_band_placer/row_addr[*]                             -1.704
u_tile_writer/queue_count[*][*]                       -1.563
gen_lane[*].u_lane/w_word[*]                          -1.510
u_band_placer/place_addr[*]                           -1.458
gen_lane[*].u_lane/u_code_unpacker.word_data[*][*]    -1.338
====================================================  ==========

In the first RTL ``place_addr``, which is ``row_addr`` plus one bit, was built
as a 24-bit ripple of nand2 and nor2 gates (13.4 ns). High effort and rebuilt
adders were tried on that RTL and did not help (worst slack -2.195 and
-2.252 ns), so these paths go back to the RTL.

Not run
-------

Routing, the clock tree, hold and timing with placed wires were not run, and no
figure here has wire parasitics from a placement.
