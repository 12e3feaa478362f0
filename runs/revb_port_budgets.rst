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
``_pct`` keys alone. The configuration now holds both forms, which was not run
with a 6.4 ns copy.

Result
------

No form of the entry binds, so revision B is not signed off on its 6.5 ns
budgets. The row ``revb_port_budgets`` stays in ``signoff/pending`` with the
three attempts, and ``make check-port-budgets`` (run by ``make revb-checks``)
holds the revision B SDCs to 6.5 ns in func and capture. It fails on the
6.4 ns copy and on revision A's 5.0 ns constraints (checks that fail once).
