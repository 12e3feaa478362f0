A lane ahead of an older open group
===================================

The input bus is one in-order bus for every lane. A lane holds the groups of
its tile sets (two with three or four lanes, one with five), a pending group
start, and 12 payload words in its chunk FIFO. The rotator takes the groups in
the order of their starts, so a set holding a younger group is not released
until every older group has been read. With the interface's old rule that the
order between lanes is free, a controller could send a lane so far ahead of
another lane's open group that the lane's chunk words filled its FIFO, the
next word for it held the bus, and the open group's chunks behind that word
never arrived.

We ran the order below on the RTL of release 1.5 with the bench built at 3, 4
and 5 lanes (case ``past_bound``, made by ``model/gen_cases.py`` only when
named, so no make target runs it). Rotation 0, W 16, H 4, ``out_ready`` at 1:
lane 0's group start, lane 1's tile sets filled with whole groups, lane 1's
next group start and chunks 0 to 7 (four lanes) or 0 to 3 (five lanes), then
lane 0's 32 chunks.

=====  ===========================================================================
Lanes  Bench result
=====  ===========================================================================
3      ``BENCH FAIL watchdog: no transfer for 6000 cycles, 342 of 615 words sent``
4      ``BENCH FAIL watchdog: no transfer for 6000 cycles, 342 of 615 words sent,
       0 of 512 beats received``
5      ``BENCH FAIL watchdog: no transfer for 6000 cycles, 172 of 456 words sent,
       0 of 384 beats received``
=====  ===========================================================================

No finite buffer takes a lead of any size, so the interface now states a bound
that a controller can count (interface specification, Requests that meet, A
lane ahead of an older open group). While a group is open, each other lane may
be sent the chunks of at most S groups started after it, S being its tile
sets, and one more group start with none of its chunks. Within the bound a
lane absorbs the groups in its sets and holds the next start as its pending
start, so the RTL drains every such order without a change. A lead past the
bound does not always stop the block: a version of the order above whose
chunks 0 to 7 held only 12 payload words drained.

Tests
-----

- Case ``lane_ahead`` in the protocol run (``tb/runs.txt``): lane 1 alone at
  the furthest lead over lane 0, then every other lane at the furthest lead
  over lane 0, then over the highest lane, each with the open group's 32
  chunks last. It passes on the RTL with ``out_ready`` random (seed 2), and
  every beat matches the model.
- ``make lanes-bench`` (in ``make`` and ``make ci``) builds copies of the bench
  at 3 and 5 lanes, runs ``lane_ahead`` made for that count with ``out_ready``
  random and always at 1, and at five lanes the workload below. All pass.
- The case generator checks every case it writes against the bound. The model
  test sees the check pass ``lane_ahead`` and fail ``past_bound`` at the first
  chunk of lane 1's third group. It is run by hand
  (``python3 model/test_model.py``, 23 passed), not by make or CI.

Five lanes
----------

A five-lane lane waits after every group until the rotator has read its only
set. On the workload of 24 groups per lane fed in lane turns, every tile in
the band and ``out_ready`` at 1:

=======================================  ===========
Workload                                 Mpixel/s
=======================================  ===========
Four lanes, ``workload`` (main bench)    308.3
Five lanes, ``workload_five``            270.4
Five lanes, 12-bit codes on every slot   239.7
=======================================  ===========

The lanes bench holds ``workload_five`` to 260 Mpixel/s
(``LANES5_MPIXEL_FLOOR``), and a floor of 280 was seen to fail it. The 12-bit
figure comes from one run of the five-lane copy on case
``workload_five_worst`` (``gen_cases.py --lanes 5 workload_five_worst``),
which no make target runs. The three-lane copy runs no workload, so its floor
is not used.
