Tile engine interface specification
===================================

The tile engine talks to the band memory controller over two 64-bit
valid/ready buses on the north edge of the block. Coded tiles and control
packets come in on the ``in_*`` bus, and rotated pixel beats and status
replies go out on the ``out_*`` bus. Every port is sampled or driven at the
rising edge of ``clk``, the only clock. The packet formats, the code and the
band placement are defined in the Tile engine specification, and this document
gives what is seen at the ports.

Ports
-----

Budgets are the external input or output delay, given as maximum / minimum
and counted from the mean clock arrival at the port registers. Revision B
changes only the wide-bus budgets (see Revision B below).

=============  ===  =====  =====  ===================  =============================
Port           Dir  Width  Edge   Budget (func,        In reset
                                  capture)
=============  ===  =====  =====  ===================  =============================
in_valid       in   1      north  5.0 / 0 ns           n/a
in_last        in   1      north  5.0 / 0 ns           n/a
in_data        in   64     north  5.0 / 0 ns           n/a
in_ready       out  1      north  5.0 / 0 ns           0
out_valid      out  1      north  5.0 / 0 ns           0
out_status     out  1      north  5.0 / 0 ns           0 from the second rising edge
out_last       out  1      north  5.0 / 0 ns           0 from the second rising edge
out_data       out  64     north  5.0 / 0 ns           not defined
out_addr       out  24     north  5.0 / 0 ns           not defined
out_ready      in   1      north  5.0 / 0 ns           n/a
flag_idle      out  1      west   5.6 / 0 ns           0
flag_error     out  1      west   5.6 / 0 ns           0
clk            in   1      west   see below            running
rst_n          in   1      west   25% of period        0
test_mode      in   1      west   25% of period        n/a
scan_en        in   1      west   25% of period        n/a
scan_in        in   8      west   25% of period        n/a
scan_out       out  8      west   25% of period        not defined in func
=============  ===  =====  =====  ===================  =============================

- In shift every port has 25% of the 40 ns period.
- In func ``rst_n`` is asynchronous, so its budget enters a maximum-delay
  check to the synchronizer and it has no hold check.
- Every input is driven by a sky130_fd_sc_hd__buf_4 cell, and every output
  drives 10 fF.
- ``clk`` reaches every sink within an insertion delay of 3.5 ns and a skew of
  0.6 ns, as the specification's section Clock tree derives.
- "Not defined" outputs carry no meaning while ``out_valid`` is 0 or outside
  test mode, and a testbench must not compare them then.

North pin order
~~~~~~~~~~~~~~~

The wide-bus pins lie in one span in the middle third of the north edge, in the
band memory controller's order, listed here from west to east. Bit 0 of each
byte is westmost.

=====  ==================================================================
Group  Pins, west to east
=====  ==================================================================
1      in_valid, in_last, in_ready
2      in_data[7:0], out_data[7:0], in_data[15:8], out_data[15:8], and so
       on in bytes to in_data[63:56], out_data[63:56]
3      out_valid, out_ready, out_status, out_last
4      out_addr[23:0]
=====  ==================================================================

The east third of the north edge has no pins in revision A. The west-edge pins
carry ``clk`` at the height of the clock trunk (the specification, section
Clock tree), and the floorplan script fixes the order of the others.

Input bus
---------

- A word is transferred at a rising edge where ``in_valid`` and ``in_ready``
  are both 1. ``in_data`` and ``in_last`` are sampled only at such an edge.
- ``in_ready`` comes from a flop and does not depend on ``in_valid`` in the
  same cycle. It may fall at any time, also while ``in_valid`` is 1, and then
  no word is transferred at that edge.
- The engine places no rule on ``in_valid``. The sender may lower it, or
  change the word, before a transfer.
- Every word that is transferred is accepted, including a word that is then
  discarded as an error.

``in_ready`` is 0 while the input skid buffer is full. That happens when a
chunk is for a lane whose FIFO has no room, or a group start is for a lane that
cannot yet take it (see Requests that meet). Words behind such a word wait too,
whatever lane they are for.

Output bus
----------

- A beat is transferred at a rising edge where ``out_valid`` and
  ``out_ready`` are both 1.
- ``out_valid`` comes from a flop and does not depend on ``out_ready`` in the
  same cycle. Once ``out_valid`` is 1, it and ``out_data``, ``out_addr``,
  ``out_last`` and ``out_status`` hold their values until the beat is
  transferred.
- ``out_ready`` may be 0 for any number of cycles, and may rise before or
  after ``out_valid``. With ``out_ready`` held at 1 the bus can move a beat
  every cycle.
- A beat is never withdrawn, and no beat appears twice.

Beats go out in the order of the specification's section Order. A pixel beat
has ``out_status`` = 0, carries 8 pixels at the address given in section Band
placement, and each tile's 32 beats come in the order given there with
``out_last`` on beat 31. A status reply is one beat with ``out_status`` = 1,
``out_last`` = 1 and ``out_addr`` = 0.

Packets and beats
-----------------

Every field table has one home, the Tile engine specification, and is not
repeated here.

=================================  ======================================
Item                               Section of the specification
=================================  ======================================
Header (kind, length, lane)        Packets
Configuration header and payload   Configuration
Status request tag, reply beat     Status request
Group start fields                 Group start
Chunk payload and bit order        Chunk
Slot order within a group          Slots and tiles
Pixel beat address and byte order  Band placement
Output order                       Order
Error cases and their outcome      Errors
Error bit of a reply, its clear    Error report, Revisions A1 and B1
=================================  ======================================

Registers
~~~~~~~~~

The configuration is the only state that a packet writes. It cannot be read
back, and the status reply carries the group count and LANES instead. In
revisions A1 and B1 the reply also carries the error bit, bit 12, which reports
``flag_error`` and clears it (the specification's section Error report).

===================  ======  ===========  ===============================
Field                Width   After reset  Written by
===================  ======  ===========  ===============================
rotation             2       0            configuration header
W (band width)       8       0            configuration header
H (band height)      8       0            configuration header
base s (s = 0..3)    24      0            configuration payload word s
stride s (s = 0..3)  16      0            configuration payload word s
===================  ======  ===========  ===============================

Each word takes effect as it is accepted. A group copies all fields when its
group start is accepted. With W or H at 0 no tile lies inside the band, so a
group sent before any configuration is decoded and emits no beats.

The group count in a status reply counts the group starts that opened a
group. A discarded group start is not counted.

Flags
-----

===========  ===============================================================
Flag         Meaning
===========  ===============================================================
flag_idle    1 when no packet is in progress, no group is open or in flight,
             no status request is outstanding and the output holds no beat.
             A word accepted on the input bus counts as a packet in progress
             until the parser takes it. It comes from a flop, so it follows
             that state by one cycle.
             In revisions A1 and B1, while it is 1, ``flag_error`` holds
             exactly the settings that no reply has reported.
flag_error   Set by any case of the specification's section Errors. In
             revisions A1 and B1, bit 12 of a status reply is ``flag_error``
             in the cycle before the reply is first offered, and the flag
             clears at the edge of that first offer unless a case sets it
             again at the same edge. It stays 1 until the first offer of a
             reply, or until reset. In revisions A and B and the 85 MHz
             grade it stays 1 until reset, and bit 12 is 0.
===========  ===============================================================

A reply is first offered in the first cycle in which ``out_valid`` is 1 with
the reply on the output bus, which follows a cycle in which ``out_valid`` was 0
or the beat before was transferred. The output flops load at the edge between
the two cycles. Let F be the value of ``flag_error`` in the cycle before the
first offer. In revisions A1 and B1 these hold at the ports, and a testbench
can check each of them:

- ``out_data[12]`` of the reply is F in every cycle in which the reply is on
  the bus.
- ``flag_error`` falls only at the edge of a first offer of a reply, or in
  reset. It does not fall at the later edges at which the reply waits with
  ``out_ready`` at 0, nor at its transfer.
- A 1 on ``flag_error`` in the cycle of a first offer gives bit 12 at 1 in
  the next reply, or a flag still at 1 at the end of the case.
- While ``flag_idle`` is 1, ``flag_error`` is 1 exactly when a setting has not
  yet been reported by a reply, and a request sent then reports it.
- Each setting of a case is reported by a reply that the specification's
  interval rule allows (section Error report). A case sent alone, with one
  request after its last word, shows in that one reply. The cases of the
  sections Cases set at two units and Cases that lead to later cases can show
  in more than one reply when requests come between their words.

The cycle in which ``flag_error`` rises after the word or code that causes it
is not specified, so a case that sets the flag at the edge of a first offer
cannot be told at the ports from one that sets it just after. The RTL of
revisions A1 and B1 asserts that such a setting keeps the flag at 1.

Reset at the ports
------------------

===========================================  ===================================
Event                                        Seen at the ports
===========================================  ===================================
``rst_n`` falls                              ``in_ready``, ``out_valid``,
                                             ``flag_idle`` and ``flag_error``
                                             go to 0 without waiting for a clock
                                             edge
First rising edge after ``rst_n`` falls      No word is accepted and no beat is
                                             offered
``rst_n`` low                                At least four rising edges of
                                             ``clk``
``rst_n`` rises                              ``in_ready`` and ``flag_idle`` are
                                             1 no later than the fourth rising
                                             edge after it
First edge with ``in_ready`` at 1            A word can be transferred
===========================================  ===================================

A reset shorter than four edges has no defined outcome. In test mode
(``test_mode`` = 1) ``rst_n`` acts directly, without the synchronizer.

Scan
----

The block has eight scan chains, chain i from ``scan_in[i]`` to
``scan_out[i]``. The modes are set at the ports:

=========  ===========  =========  =========  ================================
Mode       clk period   test_mode  scan_en    Use
=========  ===========  =========  =========  ================================
func       12.5 ns      0          0          normal operation
shift      40 ns        1          1          load and unload the chains
capture    12.5 ns      1          0          one functional capture
=========  ===========  =========  =========  ================================

In shift every clock gate is open. The SRAM contents are not part of any chain.
The chains exist only after layout, so ``scan_out`` is 0 in the RTL.

Requests that meet
------------------

The cases below are every place where two requests can meet on one address or
one resource, with the outcome or a note that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Configuration against groups in flight
     - A group keeps the copy taken when its group start was accepted, to its
       last beat. A configuration word accepted after that start changes only
       later groups, and one accepted before it applies to it.
   * - Status request against pending beats
     - Strict order. The reply follows every beat of every group accepted
       before the request and comes ahead of every beat of groups accepted
       after it.
   * - Two status requests
     - One may be outstanding, from the edge at which the parser takes it up to
       and including the edge at which its reply beat is transferred. The
       parser takes a request one or more cycles after its transfer and decides
       then. A request taken while another is outstanding is dropped with no
       reply and sets ``flag_error``, so a request sent before the previous
       reply is transferred may be answered or dropped. The parser never waits
       on a request, so chunks behind it keep flowing to the open groups. In
       revisions A1 and B1 the outstanding reply reports the drop if it is
       first offered after the parser takes the dropped request. It is whenever
       a group accepted before the outstanding request is still open when the
       second request is accepted. If the outstanding reply is already on the
       bus, held by ``out_ready`` at 0, the next reply reports the drop. The
       controller also sees the drop as a tag without a reply, ahead of the
       reply to its next request.
   * - Two groups for one lane
     - A group start for a lane whose group is still open (fewer than 32 of
       its chunks accepted) is an error. It is discarded and sets
       ``flag_error``, and the open group goes on. A group start for a lane
       whose previous group is closed is legal. It may wait on the bus, with
       ``in_ready`` at 0, until the lane can take it, and it is accepted then.
   * - Chunks of different lanes
     - Within a lane, chunks count 0 to 31 in the order they are accepted. A
       chunk for a lane whose FIFO is full holds the bus, and chunks for
       other lanes wait behind it. The order between lanes is free within
       the lead bound below.
   * - A lane ahead of an older open group
     - While a group is open, each other lane may be sent the chunks of at
       most S groups whose starts follow that group's start, and then the
       start of one more group, but none of that group's chunks until the
       open group is closed. S is a lane's number of tile sets: 2 with three
       or four lanes, 1 with five. A controller keeps the bound by counting,
       for each open group, the group starts it has sent to each other lane
       since that group's start. Within it, the lane holds the S groups in
       its sets and the next start as its pending start, and the open
       group's chunks pass. Past it, the lane's FIFO can fill with chunks
       that wait on the open group, and the bus then stops for good with
       ``in_ready`` at 0 until a reset.
   * - Tile slot reuse
     - A lane writes its two sets of four tile slots in turn. When its next
       set still belongs to the rotator, the lane waits with its clock gate
       closed until the rotator releases the set. No slot is written before
       its last block has been read.
   * - Bank writes against bank reads
     - Never on one address in one cycle. The tile writer writes only slots it
       owns and the rotator reads only slots it owns. The lanes' writes to one
       bank are served in turn, and that order is not visible at the ports.
   * - Same-context slots in a lane
     - The sharing rule of the specification. Slot n sees the updates of
       slots up to n-4 and none of slots n-3 to n-1, and its own update
       replaces theirs.
   * - Groups at the same band addresses
     - Both are emitted, in the order of their group starts. The beats of the
       later group are transferred last, so with the controller writing in
       order they are the ones that stay in the band memory.
   * - Error case against the first offer of a reply (revisions A1 and B1)
     - The reply is first offered at the edge at which the output register
       loads it. Its bit 12 is ``flag_error`` of the cycle before that edge,
       and ``flag_error`` clears at that edge. A case that sets the flag at
       the same edge wins, so ``flag_error`` stays 1 and the next reply
       reports that case. No setting is lost and none is reported twice. A
       case set at two units, or one that leads to later cases, can still
       show in two or more replies.
   * - Error case against a reply held by ``out_ready`` (revisions A1 and B1)
     - ``flag_error`` clears only at the edge of the first offer, not at the
       edges at which the reply waits with ``out_ready`` at 0. Bit 12 does
       not change while the reply is held, like the rest of the beat. A case
       that sets the flag while the reply is held leaves ``flag_error`` at 1
       for the next reply.
   * - Reset between an error case and its reply (revisions A1 and B1)
     - Reset clears ``flag_error`` and drops every request and reply not yet
       transferred, a reply held on the bus included. The setting is reported
       by no reply. A reply to a request accepted after reset reports only
       settings made after reset.
   * - Reset in mid-transfer
     - The transfer at the first edge after ``rst_n`` falls does not happen on
       either bus. Every word accepted before it is lost, with the groups,
       requests and configuration it carried. A tile cut short never gets its
       ``out_last``. After reset no beat from before it is emitted.

Revision B
----------

Revision B moves every ``out_*`` pin, ``out_ready`` included, to the east
third of the north edge in the same order (groups 2 to 4 without the
``in_data`` bytes). The ``in_*`` pins stay where they are. The budget of every
``in_*`` and ``out_*`` port becomes 6.5 ns. Nothing else at the ports changes.

Revisions A1 and B1
-------------------

Revisions A1 and B1 are revisions A and B with the error report, made by a
metal-only change (the specification's section Revisions A1 and B1). Their
ports, pins and budgets are those of revisions A and B. Only two things differ
at the ports: bit 12 of a status reply reports ``flag_error``, and the flag
falls at the first offer of a reply. Revisions A and B and the 85 MHz grade
keep bit 12 at 0 and the flag until reset.

A reply carries no revision, and one from revision A1 or B1 with nothing to
report reads like a reply of revision A or B. The controller cannot tell the
revisions apart at the ports, so the top level's configuration tells it which
one it is connected to.
