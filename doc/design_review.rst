Design review
=============

The architecture of the tile engine was reviewed before any design work by
reviewers who had no part in it and were given only the requirements and the
architecture. They worked concrete cases through it cycle by cycle: full-rate
operation, limits, errors and mode changes, area and pins against the
floorplan, and timing, clock and power budgets recomputed across boundaries
and corners. Only faults shown by a failing case were reported. The
architecture was corrected for each finding (DR1 to DR16), and the specification
holds the result.

A second review of the corrected specification, done the same way, found four
more cases (S1 to S4). Their fixes are in the specification too.

The last column names the bench runs (listed in ``tb/runs.txt``) and the run
records in ``runs/`` that cover each finding. Every bench run passes on the
RTL, and the sign-off gate simulation repeats all of them on the synthesized
and the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The lane's gate closes while P1 holds slot n and P2 slot n-1. The
       statistics SRAM kept its clock, latched the context of slot n and
       replaced its read data, so slot n-1 left P2 with the k and C of
       another context. The SRAM model also makes its read data unknown at
       every read clock edge. In the rotator a stall replaced one block by
       the next.
     - Serious
     - Both clock pins of each statistics SRAM are on the lane's gated clock,
       and the banks' read clocks on the rotator's. A stall neither reads nor
       writes, and the read data holds.
     - stalls, toggle, after_valid, long and backpressure on the RTL, and
       in the sign-off gate simulation on both netlists (runs/signoff_final.rst)
   * - DR2
     - The gate enable came from registers that the gate stopped. A group
       whose first chunk arrived late never loaded its window, the last
       slot of a band waited for a code that never came, a later status
       request got no reply, and a lane stalled at reset kept its state.
     - Serious
     - Chunk FIFO, window refill and lane control run on the free clock. A
       lane stalls only for a missing code or a full tile writer, drains at
       group end, and reset forces the gates open.
     - protocol (late first chunk, band end then status request), reset
       (reset with the lanes stalled)
   * - DR3
     - ``rst_n`` falls 3 ns after an edge. ``in_ready`` had a synchronous
       reset and stayed 1 at the next edge, so the controller counted a word
       as accepted while the skid buffer cleared. ``out_valid`` handed out a
       beat the same way.
     - Serious
     - The flops that drive ``in_ready``, ``out_valid`` and the flags are
       cleared asynchronously by the reset synchronizer's output.
     - reset (reset in mid-transfer held four edges, an access in the first
       cycle after reset), four-state reset check
   * - DR4
     - A first sketch put L2 against the north edge in the east third. More
       than half of the revision B output pins would lie over the macro,
       which blocks met1 to met4, and the SRAM placement is frozen for
       revision B.
     - Serious
     - A 200 um macro-free band along the whole north edge, soft-blocked in
       the east third in revision A.
     - CI floorplan check, revision B pin trial (runs/layout_revb_trial.rst)
   * - DR5
     - P2 did not fit after the SRAM read. Read data at about 6.8 ns, then
       wire, bypass select, sign of C, Px + C and clamp took 5.2 to 5.9 ns of
       the 5.3 ns left, before skew and OCV, and the valid-bit lookup added
       about 1 ns.
     - Serious
     - The C correction and clamp move to P3. P1 registers the bypass word,
       the bypass hit and the valid bit, so P2 is a final select and k.
     - routed timing at ss, P2 read to k +0.58 ns by the router's estimate
       (runs/layout_finish.rst), sign-off timing (runs/signoff_final.rst)
   * - DR6
     - Lane 2's gate is about 3.8 mm of wire from the west clock pin. With
       ordinary repeaters the insertion came to 3.4 to 5.0 ns against the
       3.5 ns limit, and the tree is frozen for revision B.
     - Serious
     - A hand-placed met3 trunk through the macro channels, clock gates at
       their taps, lane logic on the inner side of its SRAM, insertion
       budget 3.2 ns. The trunk's form was changed again by S4.
     - clock check script, 3.376 ns and 0.335 ns at ss on the final layout
       (runs/layout_clock3.rst)
   * - DR7
     - With ``out_ready`` as the only enable of the output register, the band
       placer could not see a 0 in time and a beat was lost. Without loss
       the bus moved a beat every second cycle, exactly the four-lane peak,
       leaving no headroom for 300 Mpixel/s.
     - Serious
     - A two-entry output skid buffer loading on ``out_ready`` or not
       ``out_valid``, with a registered room signal to the band placer.
     - toggle, after_valid, long, and the workload figure of 308.3
       Mpixel/s
   * - DR8
     - Slots 36 and 40 use context 0 and slot 37 context 5. Bypass data read
       from the write register in P2 would be slot 37's word.
     - Minor
     - The bypass word is copied at the P1 to P2 edge.
     - sharing (case share: one context in slots n-4 and n with another in
       n-3 at 599 slots)
   * - DR9
     - A lane's four tiles finish word (r, g) in consecutive cycles. Four
       lanes in step send 16 words to one bank in 16 cycles, and five lanes
       send 20.
     - Minor
     - A burst queue of four words per lane, and each bank serves the lanes
       in turn.
     - sharing (case step, lanes in step), workload figure
   * - DR10
     - Five lanes need 5 x 7 / 32 = 1.09 input words per cycle at 12 bits
       per pixel, more than the bus carries.
     - Minor
     - None in hardware. LANES stays 4, and the specification states the
       limit.
     - No run. The figures are in the specification, section Throughput.
   * - DR11
     - Repeated 001 codes followed by seven ones decode to M = 383, k climbs
       to 10 and A passes 8191.
     - Minor
     - M above 255 or a fourth leading zero sets ``flag_error``, and k is
       clamped at 7.
     - malformed (cases zeros, big_m, overrun)
   * - DR12
     - A false hold on ``rst_n`` in every mode removed its hold check in shift
       and capture, where it is synchronous data.
     - Minor
     - ``rst_n`` is asynchronous only in func and has input delays in shift
       and capture.
     - sign-off timing in all three modes (runs/signoff_final.rst)
   * - DR13
     - Moving an output flop 1.2 mm in revision B adds about 0.26 pF to a
       frozen clock leaf, 0.34 to 0.56 ns of slew against 150 ps.
     - Minor
     - Revision B moves pins and buffers paths, and output flops move at
       most about 100 um.
     - revision B sign-off, not started: revision B is not built yet
   * - DR14
     - The bank cluster was wider than the middle third, and the rotator had
       no room.
     - Minor
     - The floorplan was redrawn with coordinates and a 200 um channel
       between the bank rows.
     - CI floorplan check
   * - DR15
     - The core size left out the tap cells.
     - Minor
     - The core is sized from cells, taps and macros.
     - CI floorplan check (45.0% counted as cells, taps and macros)
   * - DR16
     - The addr1 pins are spread over three edges of the port 1 corner,
       about 480 um from the lane logic.
     - Minor
     - The wire is counted in P1's budget.
     - routed timing at ss, P1 to addr1 +4.71 ns by the router's estimate
       (runs/layout_finish.rst)
   * - S1
     - Two status requests while groups are open. If the parser waited for
       room for the second, the chunks behind it could not reach the open
       groups, the first reply could not be produced, and the input bus
       would hang.
     - Serious
     - One request may be outstanding. A second is dropped and sets
       ``flag_error``, and the parser never waits on a request.
     - protocol (case status2)
   * - S2
     - A band width that is not a multiple of four. The last group of a row
       has tiles past the band's edge, and their beats would overwrite the
       start of the next line.
     - Serious
     - Tiles outside the band are decoded and emit no beats.
     - rotations (band widths 5, 6, 7 and 9 tiles)
   * - S3
     - The specification did not say whether the band position and size
       describe the band before or after rotation, so a 90 degree case had
       two readings.
     - Minor
     - Position, width and height describe the unrotated band, and the
       mapping of each angle is stated.
     - rotations (90 degrees with an 8 x 2 band)
   * - S4
     - The west-to-east clock spine with taps along it gave west taps the
       clock about 1.1 ns before east ones, about twice the 0.6 ns skew
       limit.
     - Serious
     - A trunk without taps to the centre of the core, then equal branches
       west and east, so every tap sees the same trunk length.
     - clock check script (runs/layout_clock3.rst)
