Case padding: chunks with whole padding words
=============================================

The specification (Chunk) says that bits after the code of a chunk's 32nd slot
are padding and are ignored, and a chunk may have up to six payload words. The
code unpacker drops the words that hold no code one per cycle and ends the
drop at the word marked last. Until this case, no case of the bench sent a
chunk with a whole padding word, so a fault that ends the drop at the wrong
word passed every run in CI: in ``rtl/code_unpacker.sv``, line 122,

::

    old: if (word_last[0]) result.drop = 1'b0;
    new: if (word_last[1]) result.drop = 1'b0;

The case
--------

``model/gen_cases.py`` makes case ``padding``: four lanes with two groups
each in lane turns (one mixed contone group and one flat group per lane,
rotation 1, band 8 by 2). Each chunk gets 0 to 5 padding words, as many as
fit in six payload words, each word all zeros, all ones or random bits. The
last chunk of each lane's first group gets 1, 2, 1 and 5 padding words on
lanes 0 to 3, so the next group's chunks follow a padded last chunk. The
generator checks that every count from 0 to 5 occurs, that a chunk of two or
more words gets two or more padding words, and that a first group's last
chunk gets one and another gets more; the model decodes every group to its
tiles and sets no error. Its line in the generator's table:

::

    case          words   beats   pixel error    bus   code   cycles  notes
    padding        1381    1024    1024     0   8.69   3.96     2060  padding words 489 of 1112, chunks padded 222

Where it runs
-------------

Sign-off's bench check takes the runs of ``tb/runs.txt``, which is locked
with the limits and holds the most runs the design check takes (12). A
version of the change that put ``padding`` into the worst-case run of that
list failed sign-off's lock check (``2 of 87 locked files are missing or
changed: design.json, tb/runs.txt``), so the case runs from a second list,
``tb/runs_more.txt``, on the same bench binary: ``make bench-more``, in
``make`` and in ``make ci``.

=================  ==========================================================
Run                Settings
=================  ==========================================================
``padding``        ``out_ready`` random (seed 4), input gaps of up to 2 cycles
``padding_flow``   ``out_ready`` always 1, no gaps, so a lane's next chunk
                   waits in its FIFO behind the padding
=================  ==========================================================

Results
-------

Runs of 2026-12-28 on commit 49de3a5 with this change (bench built with 4
threads).

===================================  ==================  ====================
Source                               ``tb/runs.txt``     ``tb/runs_more.txt``
===================================  ==================  ====================
RTL as is                            12 of 12 pass       2 of 2 pass
Fault at line 122                    12 of 12 pass       0 of 2 pass
Probe: no drop after a code error    12 of 12 pass       2 of 2 pass
===================================  ==================  ====================

The fault's two failures:

::

    padding       BENCH FAIL flag_error set by a case that expects none (case padding, edge 71, 881.2 ns)
    padding_flow  BENCH FAIL flag_error set by a case that expects none (case padding, edge 68, 843.8 ns)

The drop ends one word early after a chunk with two or more padding words,
so the last padding word is decoded as the next chunk's first; before the
case went into a list, the fault also failed it alone under the settings of
the stalls, toggle, worst and backpressure runs. With ``+test=workload`` the
bench also applies its 300 Mpixel/s floor, which this short case of two groups
per lane does not reach on the RTL as is (240.5), so no run uses that setting.

The probe is a copy in which a code error never starts a drop (line 99,
``result.drop = ~word_last[0]`` made ``1'b0``). It passes both lists, so no
case has payload words after a code error in its chunk and that use of the
drop is not exercised. This is listed as open; no case was added for it.

Checks of the check
-------------------

The generator's checks were each seen to fail on a copy of the generator with
one change:

=============================================  =================================================
Change to the copy                             Message
=============================================  =================================================
At most one padding word per chunk             ``a count of padding words is missing: [0, 1]``
At most one padding word after a longer chunk  ``no longer chunk padded twice``
Last chunks of first groups padded 2, 2, 3, 5  ``no first group's last chunk with one and with
                                               more padding words``
=============================================  =================================================

Revisions A1 and B1
-------------------

The patched copy's generator (``eco/flag_clear_gen.patch``, renewed for the
new table line) writes ``padding`` and every other case of the copy byte for
byte as committed (35 cases), and the patched model's tests pass (24 of 24).
The patched bench's run list is unchanged.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of 3bf9e32: 13 steps passed,
0 failed, in 858 s (run padding_ci in ``runs/runs.csv``). Sign-off's lock,
design, bench, mutants and coverage checks passed on the released and the
patched RTL, with the same four survivors as before, since the locked run
list is unchanged.
