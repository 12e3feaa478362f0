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
     - revision B sign-off of release 1.5, clock pin slew 114.9 ps at tt
       (runs/signoff_release_15.rst)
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

Error report change
-------------------

We reviewed the specification change that makes a status reply report
``flag_error`` in bit 12 and clear it, which is meant for a metal-only revision
of revisions A and B. We read the change in the specification (sections Status
request, Errors, Error report, Cases set at two units, Idle, Throughput and
Reset) and in the interface specification (sections Flags, Reset at the ports
and Requests that meet), and the integration notes. We read the RTL of the
flags, the skid buffer, the band placer, the parser's error and request logic,
the code unpacker and the rotator's wait for a group's tile set only to judge
whether the text can be met and is complete, and the bench's flag and reply
checks to judge what it must change. We ran no simulation, synthesis or
timing, and this checkout holds no layout, so the slack below comes from the
sign-off records. The RTL does not carry the change yet, so no row is covered
by a run.

Each row gives what the text says now and what we ask the author to change.
The author changes the specifications, and a row stays open until then. Rows
E10 and E11 need no change. The last column gives the author's answer and the
commit that carries it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 15 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Disposition
   * - E1
     - A controller built to the changed text is connected to revision A or
       B, or to the 85 MHz grade, none of which carries the change. There bit
       12 is 0 in every reply and ``flag_error`` stays 1 until reset, so the
       controller reads every reply as clean while the pin says otherwise,
       and waits for a clear that never comes. Both specifications now state
       the new behaviour for the block as a whole and name no revision. Only
       the sign-off limits name revisions A1 and B1.
     - Serious, closed
     - Name the revisions that carry the error report, in a section of the
       specification next to Revision B and in the interface specification's
       section Revision B. Say that revisions A and B and the 85 MHz grade
       keep the flag until reset with bit 12 at 0. The integration notes
       should say how the controller knows which it has, since the reply
       carries no revision. A constant reply bit would tell it, but only if
       the requester lets bits 15:13 change.
     - No run yet
     - Closed in 763a0b2. The specification has a section Revisions A1 and
       B1 after Revision B, with a table of bit 12 and the flag's fall per
       revision, and its reply table and section Errors name the revisions.
       The interface specification names them in Flags and in a section of
       its own, and the integration notes in a section Error report. The
       controller cannot tell the revisions from a reply, so the top level's
       configuration tells it. No constant reply bit was added, since bits
       15:13 stay 0.
   * - E2
     - The clear is tied to the edge at which the output register loads the
       reply, and that load depends on ``out_ready`` in the same cycle (the
       register loads when ``out_ready`` is 1 or ``out_valid`` is 0). The new
       next state of ``flag_error`` therefore takes ``out_ready`` through
       about four spare gates. In revision B, ``out_ready`` into the output
       skid buffer is already the worst setup path, at +0.374 ns at ss
       (Release 1.2 sign-off; Release 1.3 sign-off gives the same slack). One
       spare ``nand2_2`` on a 250 um wire takes about 0.36 ns at ss
       (specification, section Spare cells), and the flag flop drives a
       west-edge pin, so the wire to it may add more. The path from the flag
       flop to bit 12 of the output register spans the same distance, but
       has a whole cycle.
     - Serious, closed
     - Before the text is accepted, time both paths on the routed revision A
       and B layouts with the spare groups that the change would use. If
       revision B does not meet, report at the edge at which the band
       placer's output register loads the reply, which registered state alone
       decides, and carry bit 12 from there. The port text then reads: the
       flag clears at an edge one or more cycles before the first offer, and
       a setting after that edge goes to the next reply. That departs from
       the request's wording and needs the requester's agreement.
     - The change's finish stage on the extracted wires of both routed
       layouts, and sign-off timing of revisions A1 and B1 (Metal-only change
       of the error flag, in the run records).
     - Closed without the fallback. The first mappings took the report term
       from the output register's load and missed by 1.1 ns on revision B, as
       feared. The mapping now takes ``out_ready`` from its repeated net, ahead
       of the load's gates, into one ``o21ai_2`` beside the output skid
       buffer, whose other inputs (``out_valid`` inverted, and word and status
       select ANDed) are registered state. The report term then leaves at
       11.3 ns in place of 13.5 ns, and ``flag_error``'s next state meets on
       both revisions at the specification's wording. The tap adds one load to
       the ``out_ready`` repeater, which costs revision B's worst port path
       34 ps on the flow's extraction.
   * - E3
     - A chunk header names three payload words and the sender sends five,
       with ``in_last`` on the fifth. The parser flags the third word (no
       ``in_last`` on the word that length names), sends three words to the
       lane as the chunk and discards two. The codes need all five, so a
       slot runs past the chunk's last word and the lane flags the case
       again, many cycles later. The section Cases set at two units lists
       only the two short chunk cases and says that every other case sets
       the flag once.
     - Minor, closed
     - Add a row: chunk without ``in_last`` on the word that its length
       names; first setting by the parser at that word; second by the
       chunk's lane at the first slot whose code runs past that word, if the
       codes do not fit. In the row of the chunk header with ``in_last``,
       write "the chunk's first slot (slot 32j of the group)" for "slot 0".
     - No run yet
     - Closed in 763a0b2. The row of the chunk without ``in_last`` on the
       word that its length names is added, and the empty chunk's second
       setting is at the chunk's first slot (slot 32j of the group).
   * - E4
     - A group start for a lane whose group is open is discarded. The
       controller then sends that group's 32 chunks: those the open group
       still lacks close it with the wrong codes, which can give code
       errors, and the rest are chunks to a lane with no open group, one
       setting per chunk. One mistake thus shows in several replies, over as
       many request intervals as its chunks span. A discarded chunk of an
       open group does the same. Each later setting is a case of its own,
       and the text does not say that one case can lead to others.
     - Minor, closed
     - Add to the section Cases set at two units that a case can lead to
       later cases, each a setting of its own, with these two examples, so
       that the controller and the bench expect them.
     - No run yet
     - Closed in 763a0b2. A section Cases that lead to later cases gives
       the discarded group start and the discarded chunk, and code errors of
       later chunks of a group after a code error or a short chunk.
   * - E5
     - The section Errors now says that the controller can learn of an error
       and go on without a reset. After a discarded chunk (unknown kind,
       length not allowed, lane of LANES or more, or words discarded behind a
       missing ``in_last``), its group stays open with fewer than 32 chunks.
       Every reply to a later request waits for that group, so a controller
       built to the sentence waits for a reply that cannot come, where it
       would have reset before.
     - Serious, closed
     - Limit the sentence to cases that discard no chunk and no group start:
       a dropped second request, a short configuration, code errors, chunks
       cut short by an early ``in_last``, and chunks whose words past their
       length run only to their own ``in_last`` (the group emits wrong pixels
       and can be sent again). Say that any
       other case leaves the lanes' chunk counts unknown to the controller,
       that no reply behind the open group comes, and that the controller
       resets. Repeat it in the integration notes.
     - No run yet
     - Closed in 763a0b2. The claim is now the section Recovery without
       reset, limited to the five cases that discard no chunk and no group
       start. Any other case needs a reset, and since bit 12 does not name
       the case the controller goes on only where it knows what it sent. The
       integration notes repeat it.
   * - E6
     - The third bullet of the section Error report says that any other
       setting is reported "by this reply or a later one". The design
       reports a setting by the first reply first offered after its edge.
       Since the parser answers a request only if it takes it after the
       reply before it is transferred, a setting caused by words accepted
       between two answered requests k-1 and k (a code error counts with its
       chunk's words) is
       reported by reply k-1 or reply k, never by another. The second bullet
       also says "every setting made by a word accepted no later than the
       last word of such a group's 32nd chunk". That fails for a code error
       in a chunk of a group accepted after the request, which can be
       decoded after the first offer.
     - Minor, closed
     - Write "by the first reply first offered after the edge of the
       setting, or the next one if the setting is at that edge". Add the
       interval rule as the one the controller and the bench use. In the
       second bullet, write "every setting that the parser makes at a word
       accepted no later than".
     - No run yet
     - Closed in 763a0b2. The section Error report gives the first reply
       first offered after the setting's edge and the interval rule (reply
       k-1 or k), and its second bullet covers the parser's settings only.
       The model is unchanged. It predicts at most one reply per case, and
       its test of a setting before the reply already follows both
       rules.
   * - E7
     - Which reply reports a dropped second request? The drop, and its
       setting, happen when the parser takes the request, one or more cycles
       after its transfer, and the parser tests the outstanding request
       then. A request transferred before the outstanding reply is
       transferred but taken after it is answered, not dropped, though both
       specifications say it is dropped. When the outstanding reply is
       already on the bus, held by ``out_ready`` at 0, the drop is reported
       by the next reply, not by the outstanding one. The interface row says
       only "if it is first offered after it".
     - Minor, closed
     - In the specification's section Status request and the interface row
       Two status requests, say that the parser decides the drop when it
       takes the request, and that a request sent before the previous reply
       is transferred may be answered or dropped. Say that the outstanding
       reply reports the drop only if it is first offered after that take,
       as it is with a group open, and otherwise the next reply does. The
       controller also sees the drop as a tag without a reply, ahead of the
       reply to its next request.
     - No run yet
     - Closed in 763a0b2. The section Status request and the row Two status
       requests say that the parser decides at its take, that an early
       request may be answered or dropped, which reply reports the drop, and
       that the drop shows as a tag without a reply. The model drops a
       request only while a group ahead of the outstanding one is open, so it
       is unchanged.
   * - E8
     - A controller that reads ``flag_error`` only when ``flag_idle`` is 1,
       as the sticky flag allowed, now misses every setting that a reply
       reported in between. Neither the integration notes nor the
       interface's ``flag_idle`` entry was changed.
     - Minor, closed
     - In the integration notes, say that the flag clears when a reply
       reports it (in the revisions of E1), that the controller checks bit 12
       of every reply it takes, and that while ``flag_idle`` is 1,
       ``flag_error`` holds exactly the settings that no reply has reported,
       so a request at idle reports and clears them. Put the last statement
       in the interface's section Flags too, where a bench can check it, and
       name the error bit in the section Registers, where it lists what the
       reply carries.
     - No run yet
     - Closed in 763a0b2. The specification's section Idle, the interface's
       Flags and Registers, and the integration notes' section Error
       report.
   * - E9
     - The interface's Flags table ends with "Otherwise it stays 1 until
       reset", which reads as if a setting at the edge of a first offer stays
       until reset. Its second bullet, "flag_error is 0 in the cycle of the
       first offer, unless a case set it at that edge", cannot be checked at
       the ports, since the edge of a setting is not specified.
     - Minor, closed
     - Write "It stays 1 until the first offer of a reply, or until reset".
       Replace the second bullet by checks that hold at the ports: the flag
       falls only at the edge of a first offer or in reset, and a 1 in the
       cycle of a first offer gives bit 12 at 1 in the next reply, or a flag
       still at 1 at the end. The setting at the same edge cannot be forced
       from the ports, so we ask for an assertion in the RTL on the flag's
       next state.
     - Lint and the bench on a copy with the RTL patch. No assertion fires,
       and 11 of 12 runs pass. The protocol run stops at status2, which the
       bench still checks against the old behaviour, so its last case did
       not run. A mutant without bit 12 and one that clears at the transfer each fire
       an assertion in the reset run.
     - Closed in 763a0b2 and afaf38c. The Flags entry reads "until the first
       offer of a reply, or until reset", and the bullets are checks that
       hold at the ports. The RTL patch asserts the flag's next state
       (``error_set_wins``, ``error_falls_at_report``,
       ``error_bit_reported``).
   * - E10
     - Can the text be met without a new register? Bit 12 takes a new next
       state in an existing flop, bit 12 of the output register: at a load,
       ``flag_error`` when the beat loaded is a reply (status bit of the skid
       entry or of the band placer's register), the data bit otherwise. The
       flag's next state loses its hold term at the load of a reply. That is
       about eight gates with two ``mux2_2``, more than one control group
       holds, near the output skid buffer and the flags, and repeaters
       between them. The skid entry's and the band placer's status bits have
       no reset.
     - None, accepted as is
     - No change to the text. The clear term must be gated by the load
       condition, so that the unreset status bits cannot make the flag
       unknown after reset, and the four-state reset check must pass on the
       changed netlist. The timing is E2.
     - Lint and the bench on a copy with the RTL patch. No assertion fires,
       and 11 of 12 runs pass. The protocol run stops at status2, which the
       bench still checks against the old behaviour, so its last case did
       not run. A mutant without bit 12 and one that clears at the transfer each fire
       an assertion in the reset run.
     - Accepted. The clear is gated by the load, since the patch's
       ``report_load`` includes the output register's ``load`` and a beat to
       load. The assertions of E9 were added in afaf38c. The four-state reset
       check runs on the ECO netlist with the ECO.
   * - E11
     - We looked for a second reading and found none. A beat is never
       withdrawn, so each reply has one first offer, and a reply that waits
       in the skid entry is first offered when it reaches the output
       register, as the text says. Bit 12 comes from a flop, so its cycle is
       defined. Tag, LANES and the group count in bits 31:16 are built as
       before, bits 63:32 and 15:13 stay 0, pixel beats are untouched, and a
       held reply keeps bit 12 with the rest of the beat. A setting at the
       same edge or while the reply is held is not lost, reset between a
       case and its reply is as stated, two units setting the flag at one
       edge give one setting as stated, and nothing stalls, so the section
       Throughput holds.
     - None, accepted as is
     - No change.
     - No run yet
     - Accepted, no change.
   * - E12
     - The bench compares every reply with the model's, bit 12 included,
       fails when ``flag_error`` falls without reset, and checks one flag
       value per case at its end. All three fail on a correct
       implementation, and a bench that only masks bit 12 would miss a
       clear at the transfer, which loses the settings made while a reply is
       held.
     - Minor, closed
     - The interface should list what a bench checks: bit 12 against the
       flag before each first offer, falls only at a first offer or reset,
       the interval rule of E6 per case, one reply per case sent alone and
       one or two for the cases at two units, and the flag at idle (E8).
       Directed cases: a reply held by ``out_ready`` while a malformed packet
       is sent, a drop with a group open and a drop with the reply held,
       cut-short and unterminated chunks, and reset between a case and its
       reply. Mutants: clear at the transfer, clear at every held edge, bit
       12 taken after the edge.
     - The bench patches on a copy with the RTL patch, its assertions
       compiled in: 16 of 16 runs pass and no assertion fires. On the
       released RTL 6 runs fail, each at its first reply after an error
       case. The clear at the transfer fails 6 runs and the clear at every
       held edge fails 2, the error_report run at drop_held and the
       held_reply run, with the RTL's assertions removed so that only the
       bench judges. After the runs were folded into the 12 that sign-off
       takes (bd6acf1), 12 of 12 pass on the patched RTL and 3 fail on the
       released RTL; the clear at the transfer fails 3 runs, the clear at
       every held edge 2 (reset, and error_report at drop_held), and bit 12
       taken after the edge 3.
     - Closed. The mutant with bit 12 taken after the edge was run after
       the fold and is caught. The rest is in ef22cdc, 0f1493a and 400f166. The bench checks the ports as the interface specification lists
       them, and the interval rule per pair of replies and at the end. The
       cases drop_held (the drop with the reply held, where status2 is the
       drop with a group open), long_chunk (the third case set at two
       units) and later_cases (a discarded group start whose chunks span
       three request intervals) join report, short_chunk, error_timing and
       report_reset. The case marks come from the model through the case
       generator, not from the RTL patch.
