Release sign-off of both revisions
==================================

Release 1.0 holds both revisions. Each has its own sign-off configuration
(``signoff/tile_engine.toml`` and ``signoff/tile_engine_revb.toml``) on the
same locked limits. The layouts are those that ``make`` builds at commit
8712f4e. A clean clone of that commit with an empty build folder gave the
same synthesized, placed and routed netlists, DEFs, SPEF and Liberty views,
byte for byte, and the same GDS but for the dates in its headers, and
``make ci`` passed 7 of 7 steps there.

The release runs
----------------

Each configuration had one whole run with ``--release`` on these layouts,
one at a time, after the runs with ``--record`` that wrote the figures into
runs/signoff.csv (``reva_record``, ``revb_record``; every check but DRC)::

  signoff run signoff/tile_engine.toml --release        build/signoff/reva_release
  SIGNOFF PASS tile_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/tile_engine_revb.toml --release   build/signoff/revb_release
  SIGNOFF PASS tile_engine-revb: 31 passed; not applicable: rebuilt, levels, faults

runs/signoff_release_excerpt.txt has every check line of both. DRC took about 36
minutes of each run, and every check of both passed, the record check too
(figures within 2% of runs/signoff.csv). Revision B's run read its
configuration before the port budget item below was found. The file it read
differs from the committed one in a comment and in nothing else, and the row
``revb_port_budgets`` of ``signoff/pending`` was added after both runs, so
neither verdict shows it.

The project's own checks passed on both layouts: the floorplan check on
revision A's placed design, and the clock (insertion 3.443 ns, skew 0.386 ns
at ss), SRAM input slew (0.144 ns at ss), scan shift (8 chains, 13,543 flops)
and four-state reset checks on each revision, and the port budget check on
revision B.

Runs on the way
---------------

Each of these runs decided a change. The layouts are described in
runs/layout_cells.rst.

==============================  ===========  =====================================================
Run                             Layout of    Result
==============================  ===========  =====================================================
``reva_1``                      d79aaf0      FAIL clocks: clock pin slew 158.15 ps at tt on 66
                                             tile writer pins (limit 150 ps)
``reva_2``                      bfcc144      FAIL electrical: 0.927 ns slew at ss on 12 threshold
                                             register inputs behind one tie cell (limit 0.75 ns)
``reva_quick``                  baf2533      FAIL clocks: 150.34 ps at tt on 6 pins
``reva_quick2``                 f141579      clocks, electrical and slack pass; hold +0.005 ns
``reva_3``                      f141579      FAIL lvs: the GDS was older than the DEF, since
                                             only ``make route`` had run; the run was stopped
``quick_c3``, ``quick_a4``      trials       clocks, electrical and slack pass; hold +0.007 and
                                             +0.051 ns
``reva_record`` (``--record``)  8712f4e      every check but DRC passed, figures recorded
``revb_record`` (``--record``)  8712f4e      every check but DRC passed but rtl, which ended
                                             with an error when two runs ran out of memory
``reva_release``, first         8712f4e      stopped: its rtl check ended with the same error
``revb_release``, first         8712f4e      SIGNOFF PASS, 31 passed, on the configuration whose
                                             6.5 ns port entry came after the locked 5.0 ns one
==============================  ===========  =====================================================

The revision B configuration first held its 6.5 ns port targets in the file
itself. The locked limits, which it includes, then came first, and their
5.0 ns entry bound. A copy of the project with the revision B budgets at
6.4 ns passed the sdc check, which shows that the 6.5 ns entry bound nothing.
The targets now stand in ``signoff/tile_engine_revb.targets.toml``, included
ahead of the locked limits.

That move did not help either. With the revision B SDCs at 6.4 ns the sdc
check still passed, and at 4.9 ns it failed with ``max at least 5``: sign-off
binds the locked 5.0 ns entry wherever the revision B entry stands, in the
configuration or in a file included ahead of the locked limits. The entry is
back in the configuration with a comment, and the item stands in
``signoff/pending`` as a fault of the command (row ``revb_port_budgets``,
reason starting with ``tool:``). The project's own check
``make check-port-budgets``, run for revision B by ``make revb-checks``,
reads every wide-bus input and output delay of the revision B SDCs as the
timer applies them and holds them to 6.5 ns in func and capture. It passes
on revision B (67 inputs and 92 outputs in each mode) and failed on the
6.4 ns copy and on revision A's 5.0 ns constraints.
