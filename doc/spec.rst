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
``clock_gate`` (sky130_fd_sc_hd__sdlclkp), and ``reset_sync`` keeps the
reset synchronizer in one place. The parameter
LANES sets the lane count (3 to 5). It is 4, which gives 320 Mpixel/s peak and
eight SRAMs (four statistics memories and four banks). With five lanes the 32
tile slots allow one set of four slots per lane, as described under Tile
buffer.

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

Other payload bits are ignored. Payload word s (s = 0 to 3) belongs to
separation s. Each word of a
configuration packet takes effect as it is accepted: the header sets rotation,
W and H, and payload word s sets base and stride of separation s. A group
takes a copy of all of them when its group start is accepted, and keeps it to
its last beat. After reset every field is 0.

Status request
~~~~~~~~~~~~~~

Header bits 7:0 hold a tag. The engine answers with one reply beat on the
output bus, placed after every beat of every group accepted before the
request and ahead of every beat of groups accepted after it.

At most one request may be outstanding. A request is outstanding from the edge
at which the parser takes it from the input skid buffer up to and including the
edge at which its reply beat is transferred on the output bus. The parser takes a request one or more cycles
after its transfer on the input bus, and it decides then. A request taken while
another is outstanding sets ``flag_error`` and is dropped without a reply. A
request sent before the previous reply has been transferred may therefore be
answered or dropped, as the timing of the two buses decides. The controller
sees a dropped request as a tag that gets no reply, ahead of the reply to its
next request. The parser never waits on a request, so chunks that follow it
keep flowing to the open groups.

Reply beat (``out_status`` = 1, ``out_last`` = 1, ``out_addr`` = 0):

=========  ===========================================================
Bits       Field
=========  ===========================================================
7:0        tag of the request
11:8       LANES
12         error, in revisions A1 and B1: ``flag_error`` in the cycle
           before the reply is first offered on the output bus (section
           Error report). Zero in revisions A and B and the 85 MHz grade
31:16      group starts accepted (not discarded) since reset and before the
           request, modulo 2^16
63:32,     zero
15:13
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
chunk is accepted. The controller keeps at most one group open per lane. A
group start for a lane whose previous group is closed is legal, and may wait
with ``in_ready`` low until the lane can take it.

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

With up to four lanes, lane i owns slots 8i to 8i+7, in two sets of four used
in turn. With five lanes, lane i owns the single set 4i to 4i+3. A set belongs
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

Each emitted tile gives 32 beats. Within the rotated tile, with output row
ro = oy mod 16 and half h (0 for the half with the smaller ox),
beat 8 (ro >> 2) + 4 h + (ro mod 4) is sent in that position. ``out_last`` is
asserted on beat 31 of each tile.

Order
-----

The output carries groups and status replies strictly in the order in which
their group starts and requests were accepted. The tiles of a group go in
order 0 to 3, skipping those outside the band.

Errors
------

``flag_error`` is set by any of the cases below. In revisions A1 and B1 it
stays set until a status reply reports it, as described under Error report, or
until reset. In revisions A and B and the 85 MHz grade it stays set until reset,
and bit 12 of every reply is 0 (section Revisions A1 and B1).

====================================  =======================================================
Case                                  What happens
====================================  =======================================================
Unknown kind                          The packet is discarded up to and including in_last
Length not allowed for the kind       The packet is discarded up to and including in_last
Lane of LANES or more in a group      The packet is discarded up to and including in_last
start or chunk
Group start to a lane with a group    The packet is discarded
open
Chunk to a lane with no open group    The packet is discarded up to and including in_last
in_last before the word that length   The packet ends there. A configuration keeps the words
names                                 accepted. A chunk goes to its lane as received and counts
                                      as one of the group's 32 chunks, even with no payload
                                      word. Its slots past the last word decode with M = 0
No in_last on the word that length    The packet ends at its length as usual. Following words
names                                 are discarded up to and including the next in_last
Second status request outstanding     The request is dropped, with no reply
Code errors                           As under Code errors
====================================  =======================================================

A discarded word is still accepted on the input bus.

A unit sets the flag at a rising edge. The parser sets it at the edge at which
it takes the word in error from the input skid buffer, one or more cycles after
the word's transfer on the input bus. A lane sets it once per chunk, at the
edge after it decodes the first slot in error, which may be many cycles after
the chunk's words were accepted.

Error report
~~~~~~~~~~~~

A reply is first offered at the rising edge at which the output skid buffer's
output register loads it. After that edge ``out_valid`` is 1 and the reply is
on ``out_status``, ``out_last``, ``out_addr`` and ``out_data`` for the first
time. The register loads only after a cycle in which ``out_valid`` was 0 or the
beat before was transferred, and it holds the reply, bit 12 included, until the
reply is transferred. At the edge of the first offer:

- Bit 12 of the reply takes the value that ``flag_error`` holds in the cycle
  before the edge.
- ``flag_error`` clears, unless a case sets it at the same edge. Then it stays
  1, and the next reply reports it.

Nothing is reported or cleared at the later edges at which ``out_ready`` holds
the reply, so a case that sets the flag in those cycles is left on
``flag_error`` for the next reply. Pixel beats never touch the flag, and their
bit 12 is pixel data. Reset clears ``flag_error`` and drops every request and
reply not yet transferred, so a setting made before a reset is reported by no
reply.

Between resets, every setting of the flag is therefore reported by the first
reply first offered after the edge of the setting, or by the next one if the
setting is at that edge. Until then it is on ``flag_error``. Several settings
between two first offers show as one bit.

Which reply that is follows from the order of the two buses. Number the
answered requests 1, 2 and so on in the order of acceptance. A setting is
caused by a word: the parser's by the word in error, a dropped request by the
request, and a code error by the words of its chunk.

- The parser answers a request only if it takes it after the previous reply
  has been transferred. A setting caused by words accepted after request k-1
  and no later than request k is therefore reported by reply k-1 or reply k,
  and never by another. A setting caused by words accepted no later than
  request 1 is reported by reply 1. This interval rule is the one that the
  controller and a testbench use.
- A reply is first offered only after every group accepted before its request
  has been decoded to its last slot, also a group with no tile in the band.
  Reply k therefore reports, unless reply k-1 did, every code error of such a
  group, and every setting that the parser makes at a word accepted no later
  than the last word of such a group's 32nd chunk.
- A dropped request is a setting of the parser, made when the parser takes the
  request. The outstanding reply reports it if it is first offered after that
  edge, as it is whenever a group accepted before the outstanding request is
  still open when the dropped request is accepted. If the outstanding reply is
  already on the bus, held by ``out_ready`` at 0, the next reply reports the
  drop.
- Otherwise the timing of the two buses decides between reply k-1 and reply
  k. A setting caused by words accepted
  after the last answered request is reported by the next reply, or is still
  on ``flag_error``.

Cases set at two units
~~~~~~~~~~~~~~~~~~~~~~

A case can show in two or more replies in two ways. It can set the flag at two
units, or it can lead to later cases. This section and the next list every
such case, and a testbench must accept more than one reply for them.

The cases below set the flag at two units, at two edges some cycles apart. A
reply first offered between the two edges reports the first setting, and the
second is reported by a later reply or stays on ``flag_error``.

=======================================  ===================  ===================================
Case                                     First setting        Second setting
=======================================  ===================  ===================================
Chunk with in_last before the word that  Parser, at the word  The chunk's lane, at the first slot
its length names                         with in_last         whose code runs past the last word
                                                              received, if the codes do not fit
Chunk header with in_last (no payload    Parser, at the       The chunk's lane, at the chunk's
word)                                    header               first slot (slot 32j of the group),
                                                              which decodes the zero word that the
                                                              parser sends as four leading zeros
Chunk without in_last on the word that   Parser, at that      The chunk's lane, at the first slot
its length names                         word                 whose code runs past that word, if
                                                              the codes do not fit
=======================================  ===================  ===================================

Every other case sets the flag at one unit and once. A code error sets it once
per chunk, at the first slot in error, and the parser sets it once per word in
error. Two cases that set the flag at the same edge show as one setting.

Cases that lead to later cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A case can lead to later cases, each a setting of its own that the interval
rule places by its own words. One mistake of the controller can then show in as
many replies as the request intervals that those words span.

- A case that discards a group start, or a chunk of an open group, leaves the
  lane's chunk count different from the controller's. This holds also for a
  group start or chunk among the words discarded up to ``in_last``. After a
  discarded group start, the 32 chunks that the controller sends for the new
  group first complete the open group, where their codes can give code errors,
  and the rest go to a lane with no open group and are discarded, one setting
  each. After a discarded chunk the group stays open one chunk short, so the
  next group start for the lane is discarded as a group start to an open lane,
  and its chunks follow as above.
- A code error, or a chunk whose slots past its last word decode with M = 0,
  leaves the group's statistics and pixels different from the encoder's. Later
  chunks of the same group can then give code errors of their own, one per
  chunk.

No other case leads to a later one.

Recovery without reset
~~~~~~~~~~~~~~~~~~~~~~

In revisions A1 and B1 the band memory controller learns of an error from a
reply and can go on without a reset, which would drop every group in flight of
every separation. That holds only after a case that discards no chunk and no
group start:

- a dropped second status request
- a configuration cut short by ``in_last``, which keeps the words accepted
- code errors
- a chunk cut short by ``in_last``
- a packet without ``in_last`` on the word that its length names, whose
  further words run only to its own ``in_last``

In these cases every group still gets its 32 chunks and every reply comes. A
group with a code error or a short chunk emits wrong pixels, and the controller
can send it again. Any other case leaves the lanes' chunk counts unknown to the
controller. A group may then stay open with fewer than 32 chunks, no reply
behind it comes, and the controller must reset the block.

Bit 12 does not say which case set the flag. The controller can go on only
where it knows from what it sent that no other case can have happened, for
example when it sent a request before the previous reply and no packet of its
own can be malformed.

Idle
----

``flag_idle`` is 1 when no packet is in progress, no group is open or in
flight, no status request is outstanding and the output holds no beat. A word
accepted on the input bus counts as a packet in progress until the parser
takes it. The flag is registered, so it follows the state by one cycle.

In revisions A1 and B1, while ``flag_idle`` is 1, ``flag_error`` holds exactly
the settings that no reply has reported. A status request sent then reports
them in its bit 12 and clears the flag. A controller that reads ``flag_error``
only at idle, as it could with the sticky flag, misses every setting that a
reply reported in between.

Throughput
----------

==============================  ====================================================
Figure                          Value
==============================  ====================================================
Peak                            4 lanes x 80 MHz = 320 Mpixel/s
Target, four lanes              300 Mpixel/s sustained (four separations at 75)
Five lanes, up to 12 bits       at least 235 Mpixel/s sustained, fed in lane turns
Group overhead                  about 6 cycles in 1030
Input bus at 12 bits per pixel  4 lanes x 7 words per 32 cycles = 0.875 words/cycle
Output bus                      0.5 beats per cycle at peak
Bank writes                     1 word per cycle over four banks
==============================  ====================================================

The bench's sustained workload prints ``FIGURE mpixels_per_s``: the pixels of
all pixel beats, over the cycles from the first input word accepted to the last
output beat accepted, at the 12.5 ns period. The 300 Mpixel/s target is the
four-lane build's. Both the four-lane and the five-lane rows assume chunks of
the fewest payload words that hold their codes, as the encoder sends them (see
Chunk). A lane spends one more cycle on each further payload word, since the
code unpacker drops padding words one per cycle.

A five-lane build has one tile set per lane, so each lane waits after every
group until the rotator has read that set. Its rate also depends on the code
length, because five lanes at 12 bits per pixel need more input words than the
bus carries. The five-lane row holds for groups fed in lane turns, at any code
length up to 12 bits, with every tile in the band and ``out_ready`` at 1. Lane
turns send one chunk of each lane's open group in turn, with no gaps between
words. On 24 groups per lane fed so, the five-lane bench measured 270.4 Mpixel/s
on mixed contone and 239.7 Mpixel/s with 12-bit codes on every slot
(runs/lane_ahead.rst). The bench runs the mixed contone workload and fails it
below 260 Mpixel/s, which is a floor for that workload alone. A controller that
holds each group start until the lane's previous group has left the output bus
feeds slower than the row assumes, and no run measures that order with 12-bit
codes.

Reset
-----

``rst_n`` is asynchronous and active low. ``reset_sync`` asserts its output as
soon as ``rst_n`` falls and releases it at the second rising edge of ``clk``
after ``rst_n`` rises. The flops that drive ``in_ready``, ``out_valid`` and the
flags are cleared asynchronously by that output, so no transfer is accepted or
offered at the first edge after ``rst_n`` falls. All other state takes the
reset synchronously from one more flop behind the synchronizer, so the fall of
``rst_n`` reaches only clear pins and the reset network is an ordinary
one-cycle path. Reset forces every clock gate open.

The minimum reset length is four rising edges of ``clk`` with ``rst_n`` low.
That covers the reset flop (one edge), the clock gates' latches, which open in
the low phase after it, the synchronous reset of the gated registers (one more
edge) and margin. After reset every group, FIFO,
queue, configuration field, counter and flag is clear, and the statistics and
tile memories hold no meaning. ``in_ready`` rises, and ``flag_idle`` reads 1, no later
than the fourth rising edge after ``rst_n`` rises. While ``out_valid`` is 0 the
other output bus signals carry no meaning.

In test mode (``test_mode`` = 1) the synchronizer is bypassed and ``rst_n``
drives the reset directly, so the tester controls it.

Architecture
------------

Decoder lane
~~~~~~~~~~~~

A lane is a pipeline of four stages, P1 to P4. In every cycle each stage holds
a slot of a different tile of the group, so the recursion of one tile closes
in exactly four cycles. The reconstructed pixel of slot n leaves P4 in the
cycle before slot n+4 enters P1, where it is that slot's Ra. The statistics
read lies inside this loop.

=====  ============  ==============================================================
Stage  Name          Work
=====  ============  ==============================================================
P1     context       Quantization of D3 = Rc - Ra and the context index. D1 and
                     D2 do not depend on Ra, so Q1, Q2 and a table of the index
                     and its sign for each Q3 are prepared from the row buffers
                     in the cycles before P1. P1 compares Ra with thresholds of
                     Rc registered a cycle ahead and selects from the table,
                     since the index equals abs(81 Q1 + 9 Q2 + Q3) and SIGN is
                     the sign of that sum. The index drives the statistics
                     SRAM's read address (addr1) directly, so the read is latched
                     at the edge that ends P1. Median prediction from compares
                     prepared a cycle ahead. The index is compared with the
                     write register's context, and the write register's word
                     and the result are registered for P2.
P2     statistics    Valid-bit lookup from the registered context while the SRAM
                     reads. SRAM read data, which arrives after the falling edge.
                     Final select of bypass word, SRAM word or initial word, then
                     k.
P3     residual      Bit unpacker (leading zeros, code, window advance).
                     Correction of Px by SIGN * C with clamp.
P4     reconstruct   Unmap, reconstruction with modulo reduction, pixel to P1 and
                     to the tile writer, statistics update into the write register.
=====  ============  ==============================================================

The write register drives SRAM port 0 in the cycle after P4. The write of slot
n-4 and the read of slot n are therefore latched at the same edge, and the
SRAM gives no defined read data for that case. Slot n takes the word from the
bypass instead. The copy is taken at the P1 to P2 edge, because the write
register loads the update of slot n-3 at that same edge. The writes of slots
n-3 to n-1 land after the read of slot n, which gives the sharing rule.

P2 selects in this priority:

- the bypass word, if the context matched the write register in P1
- the SRAM word, if the context's valid bit is set
- the initial word (A = 4, B = 0, C = 0, N = 1)

The valid bits are 365 flops, one per context. A write by the write register
sets the bit of its context, and all bits are cleared in one cycle when a group
starts. The statistics SRAM is never initialized.

P2 holds only the final select and k after the read data, because the data
arrives late in the cycle (see Timing budget). The valid-bit lookup (365 to 1)
runs from registered values in the first half of P2, in parallel with the SRAM
access. A write that lands at the P1 to P2 edge sets a valid bit too late for
this lookup, but that case is the bypass hit, which takes priority. The unpacker's own loop (window, code length,
shift) closes in one cycle. Consecutive codes belong to different tiles, so the
k of the next code never waits for the current one.

At the end of a group the lane drains for four cycles after slot 1023 leaves
P4, until its last write has left the write register. Only then are the valid
bits cleared for the next group, so no write of the old group lands in the new
one.

Lane stalls
~~~~~~~~~~~

Inside a group the lane never inserts a bubble, since a bubble would let slot n
see the writes of slots n-3 to n-1. The lane stops as a whole with its clock
gate instead.

=============================  ==================================================
Clock                          Contents
=============================  ==================================================
Lane's gated clock             P1 to P4, row buffers, valid bits, write register,
                               both clock pins (clk0, clk1) of the statistics SRAM
Free clock                     Chunk FIFO (12 words), unpacker window refill,
                               lane control (group start, drain, gate enable)
=============================  ==================================================

With both SRAM clocks stopped the SRAM neither reads nor writes and its read
data holds, so P2 keeps the word it was given. Everything that can end a stall
runs on the free clock. The gate closes for the next edge only when one of
these holds:

- P3 holds a slot whose code is not yet wholly in the window.
- P4 holds a pixel and the tile writer's registered ready is low, because the
  lane's burst queue is full or its next tile set still belongs to the rotator.

Reset forces every gate open.

Tile writer, rotator and output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile writer keeps four packing words per lane, one per tile. The four
tiles of a group finish the same word (r, g) in consecutive cycles, so a lane
sends a burst of four words to one bank every 16 cycles. With all lanes in
step, 16 words go to one bank in 16 cycles. Each lane therefore has a burst
queue of four words, and each bank's write port serves the lanes in turn. The
writer's ready to a lane is registered. A word of tile t of a lane's set goes
to tile slot 8 lane + 4 set + t.

The rotator reads two 4x4 blocks for every four output beats. Its clock gate
drives the read clocks (clk1) of the four banks and its read pipeline, and
closes when the band placer has no room. The banks' write clocks (clk0) run
free, so the writer never waits on the rotator's gate. The band placer
computes each tile's first address with a sequential multiply while the
previous tile drains, then adds the stride once per output row. No path in the
design is multicycle.

The parser pushes one token per accepted group start or status request into
an order queue, and the rotator and the band placer take the tokens in order.
A group token carries the group's copy of the configuration. The queue has
3 LANES + 1 entries. That holds three groups per lane (one being read by the
rotator, one decoding and one waiting at its lane) and the one outstanding
status request, so a well-formed stream never finds it full.

Both buses have a two-entry skid buffer, and every wide-bus port is a flop.
``in_ready`` comes from a flop. The output register loads when ``out_ready``
is 1 or ``out_valid`` is 0, and the band placer sees only a registered room
signal, so ``out_ready`` drives nothing but the skid buffer's handshake and
the bus can move a beat every cycle.

Clocks, resets and test
-----------------------

The block has one clock, ``clk``, and it is the only SDC clock in every mode.

=========  =======  =========  =========
Mode       Period   test_mode  scan_en
=========  =======  =========  =========
func       12.5 ns  0          0
capture    12.5 ns  1          0
shift      40 ns    1          free
=========  =======  =========  =========

In shift ``scan_en`` is left free in timing, so paths through both inputs of
every scan flop are timed at the 40 ns period.

- ``rst_n`` is asynchronous only in func. There it gets a maximum delay to
  the synchronizer and no hold check. In shift and capture the synchronizer is
  bypassed, so ``rst_n`` is synchronous data with input delays and keeps its
  hold check.
- Full scan. Every flop is on one of eight chains, from ``scan_in[i]`` to
  ``scan_out[i]``. The chains are stitched by location after global placement,
  and the RTL ties ``scan_out`` to 0. The SRAMs are not scanned.
- The clock gates are sky130_fd_sc_hd__sdlclkp_4 cells. The RTL has one per
  lane and one for the rotator's read side. Since release 1.2, synthesis adds
  444 more, one for each enable of up to 16 bits, on the five largest groups
  of storage that load in under 5% of the workload's cycles: the lanes' chunk
  FIFO entries and code unpacker words, the token queue entries, and the tile
  writer's queue and packing registers (5,864 flops). Each gate's enable is its
  functional enable or reset, and SCE is ``scan_en``, so every gate is open
  during shift. The layout joins the synthesized gates' SCE to the scan enable
  tree when it stitches the chains.
- No timing exception lies inside the clock network.

Floorplan
---------

The core was sized from the cells, the tap cells and the macros at 45%
utilization, and the outline has stayed at that size since RTL freeze. The plan before synthesis estimated about 36,000 cells with scan
(0.45 mm2). The first synthesis at LANES = 4 measured 47,286 cells, and the
table below uses that netlist, frozen at RTL freeze.

=========================================  ============
Item                                       Area
=========================================  ============
Standard cells, 47,286 with scan           0.587 mm2
Tap cells                                  0.070 mm2
SRAMs, 8 x 683.1 x 416.54 um               2.276 mm2
Sum                                        2.933 mm2
Core at 45%                                6.518 mm2
=========================================  ============

At 2:1 the core is 3610.08 x 1806.08 um (6.520 mm2 on the site and row grid),
in a die of 3650.56 x 1844.16 um (6.732 mm2) with the long side north. The
macro rows and channels below need 3550 x 1775 um, so they fit with 60 um to
spare in x and 31 um in y. The outline is fixed at RTL freeze, and the
specification's die area bar of 6,740,000 um2 holds it. Coordinates are in um
from the core's south-west corner, and the macro positions below scale with
the outline. Release 1.2's clock-gated netlist (40,570 cells) fills 44.3% of the
same core after scan stitching.

The sketch is not to scale. The figures on the right give the lower edge of
each row in um.

::

  +-----------------------------------------------------------------------+  1775
  | north band: I/O registers, parser, band placer, skid buffers          |
  | no macros, east third soft-blocked in revision A                      |  1575
  |[L0 R0       ]lane 0 [B0 MX       ] [B1 R180     ] lane 2[L2 MY       ]|  1158
  |                         rotator channel                               |
  |clk >====== trunk ======>           centre                             |  1128
  |[L1 R0       ]lane 1 [B2 R0       ] [B3 MY       ] lane 3[L3 MY       ]|  681, 541
  |                                                                       |
  +-----------------------------------------------------------------------+  0
  0             683     1062           1806           2549   2867      3550

In R0 the SRAM's port 1 pins (dout1, clk1, csb1 and most of addr1) lie along
the top edge and the right edge, and its port 0 pins along the bottom edge and
the left edge. Each macro is turned so that port 1 faces the logic that reads
it. A statistics SRAM is read by its lane, and a bank by the rotator.

======  ===============  ===========  ==============  ========================
Macro   Lower left (um)  Orientation  Port 1 sides    Reader
======  ===============  ===========  ==============  ========================
L0      (0, 1158)        R0           top, east       lane 0's strip, east
L1      (0, 681)         R0           top, east       lane 1's strip, east
L2      (2866.9, 1158)   MY           top, west       lane 2's strip, west
L3      (2866.9, 681)    MY           top, west       lane 3's strip, west
B0      (1062, 1158)     MX           bottom, east    rotator channel, south
B1      (1806, 1158)     R180         bottom, west    rotator channel, south
B2      (1062, 541)      R0           top, east       rotator channel, north
B3      (1806, 541)      MY           top, west       rotator channel, north
======  ===============  ===========  ==============  ========================

The lane SRAMs' dout1 pins on the top edge reach the strip through the north
band (L0, L2) or the 60 um channel above L1 and L3. The banks' addr1 corners
face the centre of the cluster.

- A band of 200 um along the whole north edge holds no macro. In revision A
  its east third carries a soft placement blockage, so that revision B has
  room for its buffers next to the new output pins.
- The banks form a 2x2 cluster centred under the pin span. The 200 um channel
  between the bank rows holds the rotator, and all 128 read bits meet there.
  The farthest dout1 pin is about 570 um from the centre.
- Each lane's logic sits in the strip of about 320 um between its SRAM's port
  1 side and the cluster, held by a region if placement spreads it. The addr1
  pins are spread over three edges of the port 1 corner, so the context index
  wire is about 480 um and belongs to P1.
- The bank write ports face away from the rotator channel. The tile writer's
  paths to them start at flops and get a whole cycle.
- Channels between macros are at least 60 um. Macros that touch the core edge
  are flush with it, because short rows would get no tap cells.
- The floorplan script computes the positions from the measured outline by
  these rules (north band, channels, cluster centred, lane SRAMs flush with
  the west and east edges) and snaps them to the routing grid. The table gives
  them for the 3550 x 1775 um core.

Clock tree
----------

``clk`` enters on the west edge at the height of the channel between L0 and
L1. A trunk of three large clock inverters, about 600 um apart and without
taps, runs east through that channel and the rotator channel to the centre of
the core. The branches to the east taps leave at the centre. The branches to
the west lanes leave after the trunk's second inverter, so they do not run to
the centre and back. Every branch has the same count of stages and an even
count of inversions, and delay cells take up the rest of the difference. Taps serve the lanes, the two halves of
the bank cluster and the two halves of the north band. Taps that come out
early get delay cells until they match the latest one.

A lane's gated registers are spread over about a millimetre, so one gate per
lane would need a deep tree below it. The clock script therefore copies each
lane's gate once for every cluster of its registers (five copies), places each
copy at its cluster's centre and feeds it from the lane's branch. The rotator's
gate gets three copies along the bank columns. The copies share the gate's
enable and test enable, so the function is that of one gate. The free sinks
near every tap are split the same way among three tap buffers. The trunk and
branches are routed on met3 and met4 at double width and spacing, and the tree
builder works below the taps and the gate copies.

A register behind one of the synthesized gates gets its clock about 0.7 ns
after the gate at ss (the gate, and one buffer behind it, since a gate's
registers spread along the word they hold). So the synthesized gates under
each tap are split into up to three clusters, and each cluster gets a tap
buffer of its own on the same branch. The trees from these gate taps to the
gates are shallower than those to free registers. A gate whose registers come
more than a delay step early against the latest below its tap gets delay
cells in front of it, and the taps are then balanced as above. The balance
target is set 0.10 ns below the latest root as estimated, an allowance for
skew that saves delay cells.

A spine from west to east with taps along it does not meet the skew limit. A
tap near the west edge would get the clock about 1.1 ns before one near the
east edge.

The SRAM clock pins are sinks like the flops. The statistics SRAMs' pins and
the banks' clk1 lie behind gates, and the banks' clk0 does not. Sinks without
a gate are balanced against gated ones, with the gate counted as one level, so
the gate's delay does not appear as skew.

The limits are an insertion delay of at most 3.5 ns and a skew of at most
0.6 ns over every sink, SRAM clock pins included. The budget at ss is an
estimate until the clock tree measurement is made.

=============================================  ========
Part                                           Budget
=============================================  ========
Trunk to the centre (1.8 mm) and branch to a   1.6 ns
tap (0.9 mm), about 2.7 mm
Clock gate                                     0.5 ns
Levels below a tap                             0.9 ns
Sum                                            3.0 ns
With 5% derate                                 3.15 ns
=============================================  ========

That leaves about 0.35 ns against the insertion limit. The project's clock
check times every sink at each corner on the hand-off's parasitics of that
corner, so ss has maximum wires. On them the routed tree of revision A has an
insertion of 3.407 ns and a skew of 0.474 ns at ss, and the 85 MHz grade's
3.456 ns and 0.418 ns. Nominal wires read the slow corner's insertion
about 0.13 ns short. The tree is frozen for revision B.

Timing budget
-------------

Budgets are at ss_100C_1v60 for the 12.5 ns period. Setup uncertainty is
0.375 ns and hold uncertainty 50 ps, with 5% OCV on top at sign-off, so a path
has 12.125 ns. The SRAM has only a typical view, so every figure that rests on
it is an estimate.

========================  =======================================================
Path                      Budget
========================  =======================================================
SRAM read data            Falling edge at 6.25 ns, then clk1 to dout1 from the
                          typical view plus 10%, about 6.8 ns after the rising
                          edge (estimate)
P2                        About 5.3 ns after the read data for the dout1 wire,
                          the final select, k and setup (estimate)
P1                        Ra compares, index select and the 480 um wire to
                          addr1 within the period. The gradients of the row
                          buffers are prepared a cycle or two ahead
Wide-bus ports, rev A     5.0 ns outside, about 7.1 ns inside
Wide-bus ports, rev B     6.5 ns outside, about 5.6 ns inside
Flags                     5.6 ns outside, about 6.5 ns inside
========================  =======================================================

The outside figures are the port budgets of the interface specification,
section Ports. The inside share is the path time less the outside delay,
counted from the mean clock arrival at the port registers. Hold is checked at
ss and at ff_n40C_1v95.

The 85 MHz grade runs functional and capture mode at 11.765 ns, with the same
uncertainty and OCV, so a path has 11.390 ns; shift stays at 40 ns. Its port
budgets are those of its own limits, ``signoff/tile_engine_85mhz.limits.toml``,
about 40% and 45% of the period as at 80 MHz. Its figures at sign-off are in
runs/speed_grade_85mhz.rst.

========================  =======================================================
Path, 85 MHz grade        Budget
========================  =======================================================
SRAM read data            Falling edge at 5.88 ns, then clk1 to dout1 from the
                          typical view plus 10%, about 6.4 ns after the rising
                          edge (estimate)
P2                        About 4.9 ns after the read data for the dout1 wire,
                          the final select, k and setup, 0.37 ns less than at
                          12.5 ns since the path starts half a period in
                          (estimate)
P1                        As at 12.5 ns, within 11.390 ns
Wide-bus ports            4.7 ns outside, about 6.7 ns inside
Flags                     5.3 ns outside, about 6.1 ns inside
Test ports                25% of the period outside, 2.94 ns in capture
========================  =======================================================

Power
-----

We assume 6 mW for each active SRAM, 48 mW for all eight. The power of the
standard cells comes from the activity of the bench's sustained workload.
Sign-off measured 162.7 mW in all for release 1.1 and 140.3 mW for release
1.2, whose clock gates cut the registers' share from 47.4 to 29.7 mW and the
clock network's from 24.8 to 20.7 mW (runs/power_recovery.rst). Release 1.2
holds the block to 152.0 mW. Static IR drop must stay within 3% on each rail
(VPWR and VGND separately). That is the block's share, since the drop of the
chip's grid adds to it.

The grid has three parts:

- met1 rails along the standard cell rows
- met4 straps north to south and met5 straps east to west
- met5 straps over each SRAM, joined to the macro's met4 ring

Signals route on met1 to met4, so met5 carries only the grid.

Spare cells
-----------

The base layers of every layout hold groups of spare cells, so that a late
change to the control logic can be made in metal alone. The plan serves
corrections of enables, conditions, flag and status decode and handshake
qualifiers in any unit. It is not shaped for one known change.

Groups are placed by the layout script after global placement. The stage
legalizes the placement first, since global placement leaves some registers
over the macros, and then plans on the registers' legal places:

- A register counts as control if it sits in the ingress parser, the input or
  output skid buffer, the band placer, the flags or the reset synchronizer, or
  belongs to a bus of at most 4 bits (valid bits, pointers and states of the
  lanes, the tile writer and the rotator). Revision A's placement has 13,543
  registers, 1,167 of them control.
- Candidate sites are register places where a group's footprint (24 um of
  cells on three rows) lies in the rows. A greedy cover first takes sites
  until every control register is within 140 um (Manhattan) of one, and then
  adds sites until every register is within 200 um. The goal is 250 um from
  each register to a group's centre on every layout, so 50 um is left for the
  legalization of later stages. The groups therefore lie closer together in
  the north band and along the lanes' control than over the chunk FIFOs, the
  line buffers and the tile writer's packing registers.
- A group inside a placement region joins the region, or legalization would
  push it out. The groups are legalized and then fixed, so that no later
  legalization moves them.

Control groups hold 15 cells and the others 11:

=====================================  =======  =======  ===============================
Cell                                   Control  Other    Use
=====================================  =======  =======  ===============================
``inv_2``                              2        1        inversion, short repeater
``nand2_2``                            2        1        conditions
``nor2_2``                             2        1        conditions
``a21oi_2`` (AND-OR-invert)            1        1        set and clear terms
``o21ai_2`` (OR-AND-invert)            1        1        qualified enables
``mux2_2``                             1        1        select, bypass
``xor2_2``                             1        1        parity, compare, polarity
``buf_4``                              1        1        long ECO wires
``dlygate4sd3_1``                      1        1        hold on a new short path
``conb_1``                             1        1        tie cell for the group
``diode_2``                            2        1        antenna repair
Area                                   104 um2  85 um2
=====================================  =======  =======  ===============================

A spare must drive a wire of up to 250 um to the logic it joins, about 50 fF
with two loads. At ss a ``nand2_2`` drives 58 fF in 0.36 ns with 0.47 ns of
slew, inside the 0.75 ns limit, so the gates are size 2. A ``buf_4`` drives
89 fF in 0.42 ns with 0.40 ns of slew and takes the longer nets. The delay
cell adds about 1.0 ns at ss. A metal-only change cannot add a diode, so each
group brings its own.

Each group's gate inputs sit on the LO output of its own ``conb_1``, its
outputs and diodes are left open, and gates, tie cells and tie nets are kept
from every repair (dont_touch). Their outputs are then constant, so they draw
leakage only. The detailed placement stage's tie fanout repair keeps the loads
of a kept tie cell, so it neither stops nor adds tie cells for them. A group's
tie net has up to 23 loads, far inside the ``conb_1`` limit of 1.79 pF.

The groups hold no flop. Most registers that a control change touches already
exist and only their next-state logic changes, which the gates above serve. A
spare flop would be one more sink of the hand-built clock tree and one more
place in a chain at every site, and it would come out of reset unknown unless
it joined the asynchronous reset tree, while a register that drives control
must be known after reset. A change that needs a new register is
therefore a base-layer change.

Spare cells are counted apart from the function's cells and may be at most 3%
of them in each layout. The plan comes to about 75 groups and 1,000 cells,
about 2.4% of the placed function's cells and 1% of the cell area. The
floorplan check measures the reach, the share and the ties on the placed
design, and again on each routed layout.

Revision B
----------

After netlist freeze the top level moves the output bus (every ``out_*`` port)
to the east third of the north edge in the same order, and tightens the input
and output delay of both wide buses to 6.5 ns. The input pins stay where they
are. Revision A ships without these changes, and both revisions are
delivered. Revision B's budgets are stated in its own limits,
``signoff/tile_engine_revb.limits.toml``, which sign-off applies to revision B
in place of revision A's.

- Frozen: the clock tree (no clock buffer added, moved or resized), the SRAM
  placement, every other pin and the RTL.
- At most 1,200 standard cells may be added or moved. The count of cells added
  and moved is reported.
- Moved flops keep their clock leaves and their scan chains. Output flops move
  at most about 100 um, since a longer leaf wire would break the clock slew.
- The ECO is a script on revision A's routed database. It moves the ``out_*``
  pins, moves each ``out_*`` port buffer under its new pin and puts a chain of
  repeaters along the north band between the buffer's old place and the pin.
- The ECO netlist is proved equivalent to the RTL, and the clock tree is shown
  unchanged instance for instance.

The output skid buffer is placed at the east end of the revision A pin span,
about 0.9 mm from the revision B pins.

At 6.5 ns outside, a wide-bus path has 12.5 - 6.5 - 0.375 = 5.625 ns inside
the block, counted from the mean clock arrival. The output flops and the port
buffers of revision A sit 1.2 to 1.4 mm from the new pins. A
sky130_fd_sc_hd__buf_8 drives about 700 um of wire in about 0.55 ns at ss,
with under 0.5 ns of slew, so the moved port buffer and two repeaters cost
about 1.5 ns and keep every net under the 0.75 ns slew limit. ``in_valid``
keeps its pin, so its path loses the full 1.5 ns of budget and becomes the
worst port path of revision B.

Revisions A1 and B1
-------------------

Revisions A1 and B1 carry the error report of the section Error report. Each is
made from the routed database of its base, revision A or revision B, by a
metal-only ECO on the spare cells (section Spare cells). It keeps its base's
base layers, pins, clock tree and port budgets, and its sign-off limits,
``signoff/tile_engine_reva1.limits.toml`` and
``signoff/tile_engine_revb1.limits.toml``, equal the base's.

No register is added, since the spare groups hold no flop. Two existing flops
take a new next state, ``flag_error`` and bit 12 of the output skid buffer's
output register. At a load of a reply, bit 12 takes ``flag_error`` and the flag
loses its hold term. The clear depends on ``out_ready`` in the same cycle,
which revision B gives 6.5 ns of input delay, and ``flag_error`` sits about
900 um from the output skid buffer. The report term is therefore built beside
the skid buffer as an OR-AND-invert of ``out_ready``, taken from its repeated
net ahead of the load's gates, with registered state (``out_valid`` inverted,
and a word to load ANDed with its status bit), so that the late input meets one
gate before the long wire. The mapping takes 14 spares: ``mux2_2`` for bit
12, two ``inv_2``, a ``nand2_2`` and the ``o21ai_2`` near the skid buffer,
five ``buf_4`` on the two long nets, and a ``nand2_2``, two ``nor2_2`` and an
``inv_2`` at the flag after its old last gate, whose own term goes to a spare
tie cell.

Revisions A and B and the 85 MHz grade keep the earlier behaviour and are not
changed:

==========================  ==============================  ==============================
Revision                    Bit 12 of a reply               ``flag_error`` falls
==========================  ==============================  ==============================
A, B, 85 MHz grade          0                               in reset only
A1, B1                      ``flag_error`` in the cycle     at the first offer of a reply,
                            before the first offer          or in reset
==========================  ==============================  ==============================

The reply carries no revision. Bits 15:12 are 0 in every reply of revisions A
and B and the grade, and a reply of revision A1 or B1 with no setting to report
reads the same. The band memory controller therefore cannot tell the revisions
apart from the replies or the flags, and the top level's configuration must
tell it which behaviour it is connected to.
