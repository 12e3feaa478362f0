Metal-only change of the error flag
===================================

Revisions A1 and B1 are to be revisions A and B of release 1.4 with one
functional change made in metal alone: a status reply reports ``flag_error``
in bit 12 and clears it at the edge at which the reply is first offered on
``out_*`` (the specification's section Error report). The base layers of
release 1.4 stay as they are. This record gives what stands so far. The
change is not built by make and not signed off.

The change
----------

The patches in ``eco/`` apply, in this order, to copies of the released files:

==============================  ===========================================
Patch                           Contents
==============================  ===========================================
``flag_clear_model.patch``      reference model: bit 12, the flag's end
                                value, outcomes that bus timing decides
``flag_clear_rtl.patch``        output skid buffer and top level: bit 12 of
                                a status word at the output register's load,
                                the flag's clear term, three assertions
``flag_clear_gen.patch``        case generator: reply marks, the interval
                                rule, requests sent while a reply is held
``flag_clear_cases.patch``      case files: status2 and seven new cases
``flag_clear_tb.patch``         bench checks and four new runs
==============================  ===========================================

No register is added or renamed. Two next states change: bit 12 of the
output register takes ``flag_error`` where a status word loads, and
``flag_error`` becomes ``~rst & (errors | flag_error & ~report)``, where
``report`` is that load of a status word.

The specification changed first (Status request, Error report, Errors,
Reset, and the interface's Flags and Requests that meet), and the change had
its design review (doc/design_review.rst, rows E1 to E12). The bench for it
was written from the specification by an engineer other than the patch's
author.

Bench
-----

Runs of the bench copies, one at a time, on patched copies of the released
files:

=====================================  ======================================================
Run                                    Result
=====================================  ======================================================
Patched bench, released RTL            10 of 16 pass. The 6 that fail stop at the first reply
                                       after an error case: bit 12 is 0 with flag_error 1
Patched bench, patched RTL             16 of 16 pass, no RTL assertion fires
Locked bench, patched RTL              11 of 12 pass. The protocol run fails at status2 on
                                       "flag_error fell without reset", the released rule
Mutant: clear at the transfer          6 runs of the patched bench fail
Mutant: clear at every held edge       2 runs fail (held_reply, and error_report at drop_held)
=====================================  ======================================================

Not run yet: coverage and mutants of sign-off on the patched RTL and bench,
the mutant that takes bit 12 after the edge, gate-level runs and the
four-state reset check on the changed netlists.

Mapping onto the spares
-----------------------

``flow/eco_flag_map.tcl`` reads a routed database of release 1.4, finds the
change's signals by query (the pin of ``flag_error``'s next-state cone that
reads its own output, the output register's load mux of bits 12 and 89 and
its load enable) and maps the patch onto the nearest free spares. It lifts
and restores the spares' keep, destroys the wires of the touched nets only,
and routes them globally. ``flow/eco_flag_route.tcl`` routes them in detail.

On both revisions it uses 10 spares: ``mux2_2`` for bit 12 beside the
output register, ``nand2_2`` for the report term, four ``buf_4`` on the two
900 um nets between the output skid buffer and the flag, and near
``flag_error`` a ``nand2_2``, two ``nor2_2`` and an ``inv_2`` after the old
last gate. The flag's own term in the old next-state gates goes to the tie
cell of the spare group that gave the inverter. The old last gate then gives
``~rst & errors``, and the spares add ``~rst & flag_error & ~report`` to it.

Three mappings were tried on release 1.4's databases (setup of
``flag_error``'s next state at ss):

======================================  ==============  ================  ==============
Mapping                                 A, estimates    A, routed         B, estimates
======================================  ==============  ================  ==============
clear ANDed into the flag's own term    -0.191 ns       not routed        not run
AND-OR-invert in place of the last      +1.016 ns       +1.28 ns, but     -0.952 ns
gate                                                    1.22 ns of slew
two NORs and an inverter after the      +0.821 ns       +1.13 ns          -1.114 ns
last gate (kept)
======================================  ==============  ================  ==============

The first kept the old gates and put the clear five gates before the flop.
The second met timing but left the old ``nor4_1`` driving 51 um of wire to
the spare, 1.22 ns of slew against the 0.75 ns limit. The third keeps every
weak old gate on its short wire. "Routed" is the flow's extraction after the
detailed route and the finish stage.

Revision A's change (the third mapping) routed in detail with 0 violations
and 0 antenna violations and needed no diode. The finish stage read setup
+0.617 ns and hold +0.059 ns for the whole design, as before the change, with
``flag_error`` at +1.13 ns setup and +0.49 ns hold, bit 12 at +2.71 ns, and no
slew or capacitance miss. Sign-off timing, the frozen check and the
equivalence proofs have not been run on it.

Revision B misses because ``out_ready`` arrives with 6.5 ns of input delay
through the repeaters from its east pin, and the report term must then cross
900 um to ``flag_error``. Revision B's worst path is already ``out_ready``
into the output register (+0.321 ns). The specification's wording (the clear
at the first offer on ``out_*``) therefore cannot be met on revision B from
these spares, and review row E2 stays open. The review's fallback, the
report and clear where the band placer's output register loads the reply,
reads flops only but changes the specification's definition, and needs the
requester's agreement.

The patched RTL synthesizes (``make flag-synth``, 13,541 registers as the
released RTL) and the equivalence tool proves that netlist equal to the
patched RTL (``make flag-equivalence``). That netlist is the one sign-off is
to compare revisions A1 and B1 with.

Open
----

- Revision B1's timing (E2), above.
- The make rules for the ECO stages, the finish stage and the hand-off
  views (the patched copies and their synthesis are in
  ``flow/eco_flag.mk``), the configurations of revisions A1 and B1 with
  their ``[frozen]`` tables, the chain of equivalence proofs, and sign-off.
