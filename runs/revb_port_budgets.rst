Revision B's wide-bus budgets in sign-off
=========================================

Revision B gives the ``in_*`` and ``out_*`` ports 6.5 ns outside the block in
func and capture, where the locked limits give 5.0 ns. The revision B SDCs set
6.5 ns. The question is whether sign-off holds them to 6.5 ns, so that an SDC
that gives the buses less would fail its sdc check. Sign-off decides bindings
key by key, the first matching entry binding each key, and the locked wide-bus
entry sets ``input_ns`` and ``output_ns`` only.

Attempts
--------

Each attempt was judged by two runs of ``signoff run
signoff/tile_engine_revb.toml --only sdc -v``, one on the project and one on a
copy whose ``constraints/revb/budgets.tcl`` sets 6.4 ns, both on the revision B
layout of commit 8712f4e. A binding 6.5 ns entry would fail the copy.

=========================================================  ==============  ==============  ========
Revision B entry                                           SDC at 6.5 ns   SDC at 6.4 ns   Binds
=========================================================  ==============  ==============  ========
``input_ns``/``output_ns`` = [0.0, 6.5], configuration     passed          passed          no
The same, in a file included ahead of the locked limits    passed          passed          no
``input_pct``/``output_pct`` = [0.0, 52.0], configuration  passed (288 s)  passed (366 s)  no
Revision B's own locked limits, included alone             passed (537 s)  failed (541 s)  yes
=========================================================  ==============  ==============  ========

The first two attempts are recorded in the release 1.0 sign-off record. With
the SDCs at 4.9 ns the sdc check failed with ``max at least 5``, so the locked
5.0 ns entry is the one that binds. The third attempt ran on 2026-12-26, out
folders ``revb_sdc_65`` and ``revb_sdc_64`` outside the build. Both printed::

  PASS  sdc          29 of 29 items passed
          pass input_delay/func: holds at 3 corners
          pass output_delay/func: holds at 3 corners
          pass input_delay/capture: holds at 3 corners
          pass output_delay/capture: holds at 3 corners

and the constraints as read in the second held the 6.4 ns value::

  set_input_delay 6.400000 -clock clocks:clk -max -add_delay -reference_pin ... ports:in_data[0]

The ``-v`` output names no entry, so which entry bound is inferred from the
6.4 ns and 4.9 ns copies. The 6.4 ns copy of the third attempt carried the
``_pct`` keys alone. Release 1.1 then held both forms, which was not run
with a 6.4 ns copy.

Fourth attempt
--------------

Revision B now has locked limits of its own, ``signoff/tile_engine_revb.limits.toml``,
equal to revision A's but for the wide-bus entry, which gives ``input_ns`` and
``output_ns`` of [0.0, 6.5] in func and capture. The file is a byte-equal copy
of the locked one (``signoff lock``: 0 of 84 locked files missing or changed).
``signoff/tile_engine_revb.toml`` includes it alone, in place of revision A's
limits, and no longer carries a wide-bus ``[[timing.port]]`` entry of its own;
its ``[frozen]`` table and the ``eco_cells`` goal stay.
``signoff run signoff/tile_engine_revb.toml --only lock`` passed (3 of 3 items).

The two runs of ``signoff run signoff/tile_engine_revb.toml --only sdc -v -j 4``
ran on the revision B layout of release 1.1 (commit 61e2bbf), out folders
``revb_sdc_65`` and ``revb_sdc_64`` outside the build, on 2026-12-26. With the
committed revision B SDCs at 6.5 ns it passed (537 s)::

  PASS  sdc          29 of 29 items passed, 537 s
          pass input_delay/func: holds at 3 corners
          pass output_delay/func: holds at 3 corners
          pass input_delay/capture: holds at 3 corners
          pass output_delay/capture: holds at 3 corners

On a copy whose ``constraints/revb/budgets.tcl`` sets 6.4 ns it failed (541 s)::

  FAIL  sdc          25 of 29 items passed, 541 s
          fail input_delay/func: in_data[0], in_data[10], in_data[11] and 64 more: [0, 6.4] ns
            against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 6.5)
          fail output_delay/func: in_ready, out_addr[0], out_addr[10] and 89 more: [0, 6.4] ns
            against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 6.5)
          fail input_delay/capture: (the same 67 inputs, max at least 6.5)
          fail output_delay/capture: (the same 92 outputs, max at least 6.5)

The same run on revision A's configuration, with its committed 5.0 ns
constraints and revision A's locked limits, still passed (505 s, out folder
``reva_sdc_50``)::

  PASS  sdc          29 of 29 items passed, 505 s
          pass input_delay/func: holds at 3 corners
          pass output_delay/func: holds at 3 corners

Result
------

Revision B's own locked limits bind: sign-off holds its wide buses to 6.5 ns in
func and capture, and an SDC that gives them less fails the sdc check. The row
``revb_port_budgets`` has left ``signoff/pending``, and the project's own port
budget check (``make check-port-budgets``, with scripts/check_port_budgets.py
and its Tcl) has left the project, since sign-off now makes that check. The
first three attempts above and the record of the own check failing once
(runs/checks_failing_once.rst) stay as they were.
