Tile engine specification
=========================

The tile engine decodes lossless contone tiles of 16x16 8-bit pixels, rotates
them by 0, 90, 180 or 270 degrees and returns them to the band memory
controller as 64-bit beats with a band address. It is one flat block,
``tile_engine``, in sky130hd (sky130_fd_sc_hd) with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros, clocked by ``clk`` at 80 MHz.
The ports and the rules seen at them are in the interface specification.
This document gives the function, the architecture, and the sizes and margins
that the implementation is held to.

Data flow
---------

::

  in bus -> ingress_parser -> decoder_lane x LANES -> tile_writer
         -> tile_buffer (4 banks) -> rotator -> band_placer -> out bus

========================  ================  ===================  =====================================================
Unit                      Module            Instance             Work
========================  ================  ===================  =====================================================
Ingress parser            ingress_parser    u_ingress            Parses packets, holds the configuration, fills the
                                                                 lane FIFOs, queues groups and status requests in order
Decoder lane              decoder_lane      gen_lane[i].u_lane   Decodes a group of four interleaved tiles, one pixel
                                                                 per cycle
Tile writer               tile_writer       u_tile_writer        Packs pixels into 32-bit row words, one burst queue
                                                                 per lane, writes the banks
Tile buffer               tile_buffer       u_tile_buffer        Four 512x32 banks, 32 tile slots
Rotator                   rotator           u_rotator            Reads 4x4 blocks, transposes or mirrors them
Band placer               band_placer       u_band_placer        Band addresses, 8 pixels per beat, output skid buffer
========================  ================  ===================  =====================================================

Wrappers hold every kit cell that the RTL names: ``sram_512x32`` (the SRAM),
``clock_gate`` (sky130_fd_sc_hd__sdlclkp) and ``reset_sync``. The parameter
LANES sets the lane count (3 to 5). It is 4, which gives 320 Mpixel/s peak and
eight SRAMs (four statistics memories and four banks).

Packets
-------

The input bus carries packets. A packet is a header word followed by
``length`` payload words, and ``in_last`` is asserted on its final word. Bit
numbers are those of ``in_data``.

Header fields common to every kind:

=========  ======  ====================================================
Bits       Field   Meaning
=========  ======  ====================================================
63:60      kind    1 configuration, 2 status request, 3 group start,
                   4 chunk; every other value is unknown
59:56      length  payload words that follow the header
50:48      lane    lane number (group start and chunk only)
=========  ======  ====================================================

The length must be 4 for a configuration, 0 for a status request or a group
start, and 1 to 6 for a chunk. Other header bits are ignored.

Configuration
~~~~~~~~~~~~~

=========  ========  =========================================================
Word       Bits      Field
=========  ========  =========================================================
header     1:0       rotation: 0, 1 = 90 degrees clockwise, 2 = 180, 3 = 270
                     clockwise
header     15:8      band width W in tiles (unrotated band)
header     23:16     band height H in tiles (unrotated band)
payload s  23:0      base address of separation s, in 8-byte beats
payload s  47:32     line stride of separation s, in 8-byte beats
=========  ========  =========================================================

Payload word s (s = 0 to 3) belongs to separation s. Each word of a
configuration packet takes effect as it is accepted: the header sets rotation,
W and H, and payload word s sets base and stride of separation s. A group
takes a copy of all of them when its group start is accepted, and keeps it to
its last beat. After reset every field is 0.

Status request
~~~~~~~~~~~~~~

Header bits 7:0 hold a tag. The engine answers with one reply beat on the
output bus, placed after every beat of every group accepted before the
request and ahead of every beat of groups accepted after it.

At most one request may be outstanding. A request is outstanding from its
acceptance until its reply beat is accepted on the output bus. A request that
arrives while another is outstanding sets ``flag_error`` and is dropped
without a reply. The parser never waits on a request, so chunks that follow it
keep flowing to the open groups.

Reply beat (``out_status`` = 1, ``out_last`` = 1, ``out_addr`` = 0):

=========  ===========================================================
Bits       Field
=========  ===========================================================
7:0        tag of the request
11:8       LANES
31:16      groups accepted before the request since reset, modulo 2^16
63:32,     zero
15:12
=========  ===========================================================

Group start
~~~~~~~~~~~

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
50:48      lane    lane that decodes the group
53:52      sep     separation, selects base and stride
7:0        tx      band column of tile 0 of the group (unrotated band)
15:8       ty      band row of the group (unrotated band)
=========  ======  ===========================================================

A group is four tiles side by side in one tile row: tile i sits at band
column tx + i, row ty. A group is open from its group start until its 32nd
chunk is accepted. The controller keeps at most one group open per lane.

Chunk
~~~~~

Chunk j of a group (j = 0 to 31, counted per lane) carries the codes of slots
32j to 32j+31 of that lane's group. The codes are packed most significant bit
first: the first bit is bit 63 of the first payload word, and the bits run on
through bit 0 into bit 63 of the next word. Bits after the code of the 32nd
slot are padding and are ignored. The encoder pads with zeros to a word
boundary, so a chunk has at most six payload words.

Slots and tiles
---------------

A lane decodes a group as 1024 slots. Slot n is pixel n/4 of tile n mod 4, and
pixel p of a tile is at row p/16, column p mod 16 in raster order. The four
tiles take turns, so each tile gets a pixel every four cycles and the four
tiles share one table of 365 contexts.

Code
----

The code is JPEG-LS regular mode (ITU-T T.87, 8-bit samples, NEAR = 0,
thresholds T1 = 3, T2 = 7, T3 = 21) with the changes below. Everything not
named here is as T.87 gives it.

- No run mode. Context (0,0,0) is an ordinary context, which gives 365.
- RESET is 32.
- The code length is limited to 12 bits, as described under Golomb code.
- Each tile is coded alone, with the T.87 rules at its edges.
- The sharing rule between slots, below.

Neighbours
~~~~~~~~~~

For the pixel at row r, column c of a tile, with I the reconstructed pixels of
the same tile:

============  ==============================  ==================================
Sample        r = 0                           r > 0
============  ==============================  ==================================
Rb            0                               I(r-1, c)
Rd            0                               I(r-1, c+1), or I(r-1, 15) at c = 15
Ra            0 at c = 0, else I(0, c-1)      I(r-1, 0) at c = 0, else I(r, c-1)
Rc            0                               at c = 0: I(r-2, 0), or 0 at r = 1;
                                              else I(r-1, c-1)
============  ==============================  ==================================

Context
~~~~~~~

D1 = Rd - Rb, D2 = Rb - Rc and D3 = Rc - Ra are each quantized to Q in -4 to 4:
-4 for D <= -21, -3 for D <= -7, -2 for D <= -3, -1 for D < 0, 0 for D = 0,
1 for D < 3, 2 for D < 7, 3 for D < 21, and 4 otherwise. If the first
non-zero of (Q1, Q2, Q3) is negative, all three are negated and SIGN is -1,
otherwise SIGN is +1. The context index is 81 Q1 + 9 Q2 + Q3, which lies in 0
to 364.

Prediction
~~~~~~~~~~

Px is the median edge predictor: min(Ra, Rb) if Rc >= max(Ra, Rb), max(Ra, Rb)
if Rc <= min(Ra, Rb), else Ra + Rb - Rc. Then Px = Px + SIGN * C, clamped to
0 to 255.

Statistics word
~~~~~~~~~~~~~~~

Each context holds one 32-bit word in the lane's statistics SRAM, at the
address of its index:

=========  =====  =====================================
Bits       Field  Range
=========  =====  =====================================
12:0       A      0 to 8191
18:13      B      -32 to 31, two's complement
26:19      C      -128 to 127, two's complement
31:27      N-1    N from 1 to 32
=========  =====  =====================================

A group starts with every context at A = 4, B = 0, C = 0, N = 1.

Golomb code
~~~~~~~~~~~

k is the least k >= 0 with (N << k) >= A, clamped at 7. The mapped error M is
coded as follows, with q = M >> k:

- q < 3: q zeros, a one, then the low k bits of M, most significant first;
- q >= 3: three zeros, a one, then M in 8 bits.

The decoder counts leading zeros z. With z < 3, M = (z << k) + the next k
bits. With z = 3, M is the 8 bits after the one. Four leading zeros are an
error, and so is M > 255.

Reconstruction
~~~~~~~~~~~~~~

If k = 0 and 2B <= -N, an odd M gives Errval = (M - 1)/2 and an even M gives
Errval = -(M/2) - 1. Otherwise an even M gives Errval = M/2 and an odd M gives
Errval = -(M + 1)/2. The pixel is Px + SIGN * Errval, plus 256 if below 0 and
less 256 if above 255.

The encoder computes Errval = SIGN * (Ix - Px), adds 256 if below 0, subtracts
256 if 128 or more, and maps it with the same case split (2 Errval + 1 or
-2 (Errval + 1) in the special case; 2 Errval or -2 Errval - 1 otherwise).

Update
~~~~~~

With Errval as decoded (before SIGN is applied):

1. B = B + Errval, A = A + abs(Errval).
2. If N = 32: A = A >> 1, B = B >> 1 for B >= 0 or -((1 - B) >> 1) for
   B < 0, N = N >> 1.
3. N = N + 1.
4. If B <= -N: B = B + N, C = C - 1 unless C = -128, then B = -N + 1 if still
   B <= -N. Else if B > 0: B = B - N, C = C + 1 unless C = 127, then B = 0 if
   still B > 0.

In a well-formed stream A < 128 N, so k never exceeds 7.

Sharing rule
~~~~~~~~~~~~

Slot n reads the statistics word as written by every slot up to n-4, and by
none of slots n-3 to n-1. Its update replaces the word, so an update by one of
those three slots to the same context is lost. Writes land in slot order. The
encoder follows the same rule.

Code errors
~~~~~~~~~~~

A slot whose code has four leading zeros, decodes to M > 255, or runs past the
last payload word of its chunk sets ``flag_error``. That slot and every later
slot of the same chunk are decoded with M = 0 and read no bits, and the rest of
the chunk is discarded. The next chunk decodes normally, with the statistics
as those slots left them. The group keeps its geometry and emits its beats.

Tile buffer
-----------

Four banks of 512 words. A tile slot s (0 to 31) holds 16 rows of four 32-bit
words. Word g of row r (pixels 4g to 4g+3, pixel 4g in bits 7:0) lies in bank
(g + r) mod 4 at address 16 s + r. One read of all four banks at one column
group g returns rows 4R to 4R+3 of that group, a 4x4 block.

Lane i owns slots 8i to 8i+7, in two sets of four used in turn. A set belongs
to the tile writer until the last word of its group is written, then to the
rotator until its last block is read. A lane waits for its next set, with its
clock gate closed, while the rotator still holds it. No address is read and
written in the same cycle.

Band placement
--------------

Position, width and height describe the unrotated band. Tile i of a group lies
at band column X = tx + i and row Y = ty. A tile with X >= W or Y >= H is
decoded and emits no beats. Pixel (r, c) of a tile lies at px = 16 X + c,
py = 16 Y + r, and goes to output column ox and row oy:

========  ==================  ==================
Rotation  ox                  oy
========  ==================  ==================
0         px                  py
1 (90)    16 H - 1 - py       px
2 (180)   16 W - 1 - px       16 H - 1 - py
3 (270)   py                  16 W - 1 - px
========  ==================  ==================

For 90 degrees clockwise, tile (X, Y) therefore goes to output tile column
H - 1 - Y, row X. The beat that holds the pixel has ``out_addr`` = base +
oy * stride + (ox >> 3) modulo 2^24, and the pixel is byte ox mod 8 of
``out_data`` (byte 0 in bits 7:0).

Each emitted tile gives 32 beats. Within the rotated tile, with output row ro
(0 to 15, in output order) and half h (0 for the lower addresses), beat
8 (ro >> 2) + 4 h + (ro mod 4) is sent in that position. ``out_last`` is
asserted on beat 31 of each tile.

Order
-----

The output carries groups and status replies strictly in the order in which
their group starts and requests were accepted. The tiles of a group go in
order 0 to 3, skipping those outside the band.

Errors
------

``flag_error`` is set by any of the cases below and stays set until reset.

====================================  =======================================================
Case                                  What happens
====================================  =======================================================
Unknown kind                          The packet is discarded up to and including in_last
Length not allowed for the kind       The packet is discarded up to and including in_last
Lane of LANES or more                 The packet is discarded up to and including in_last
Group start to a lane with a group    The packet is discarded
open
Chunk to a lane with no open group    The packet is discarded up to and including in_last
in_last before the word that length   The packet ends there. A configuration keeps the words
names                                 accepted. A chunk goes to its lane as received
No in_last on the word that length    The packet ends at its length as usual. Following words
names                                 are discarded up to and including the next in_last
Second status request outstanding     The request is dropped, with no reply
Code errors                           As under Code errors
====================================  =======================================================

A discarded word is still accepted on the input bus.

Idle
----

``flag_idle`` is 1 when no packet is in progress, no group is open or in
flight, no status request is outstanding and the output holds no beat. It is
registered, so it follows the state by one cycle.

Throughput
----------

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Peak                            4 lanes x 80 MHz = 320 Mpixel/s
Target                          300 Mpixel/s sustained (four separations at 75)
Group overhead                  about 6 cycles in 1030
Input bus at 12 bits per pixel  4 lanes x 7 words per 32 cycles = 0.875 words/cycle
Output bus                      0.5 beats per cycle at peak
Bank writes                     1 word per cycle over four banks
==============================  ==================================================

The bench's sustained workload prints ``FIGURE mpixels_per_s``: the pixels of
all pixel beats, over the cycles from the first input word accepted to the last
output beat accepted, at the 12.5 ns period.

Reset
-----

``rst_n`` is asynchronous and active low. ``reset_sync`` asserts its output as
soon as ``rst_n`` falls and releases it at the second rising edge of ``clk``
after ``rst_n`` rises. The flops that drive ``in_ready``, ``out_valid`` and the
flags are cleared asynchronously by that output, so no transfer is accepted or
offered at the first edge after ``rst_n`` falls. All other state takes the
reset synchronously, and reset forces every clock gate open.

The minimum reset length is four rising edges of ``clk`` with ``rst_n`` low.
That covers the clock gates' latches (one edge to open), the synchronous reset
of the gated registers (one more) and margin. After reset every group, FIFO,
queue, configuration field, counter and flag is clear, and the statistics and
tile memories hold no meaning. ``in_ready`` rises no later than the fourth
rising edge after ``rst_n`` rises.

In test mode (``test_mode`` = 1) the synchronizer is bypassed and ``rst_n``
drives the reset directly, so the tester controls it.
