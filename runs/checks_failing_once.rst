Project checks seen failing on bad inputs
=========================================

Each of the project's own checks was run once on a bad input, made from the
final layout of commit 5e7ca68, to show that it fails. The bad inputs lie
under ``build/checks/bad`` and are not committed. The spare cell rows and the
rows of release 1.5's change (spares after a change, GDS layer compare, reset
check assertions) use the layouts named in them.

==========================  =================================================  ==================================================
Check                       Bad input                                          Result
==========================  =================================================  ==================================================
Floorplan, pin order        rev A order file with in_data[2] and in_data[3]    ``FAIL north order, middle: 159 pins west to east
                            swapped                                            as north_swapped.txt``
Floorplan, utilization      settings asking for 40% utilization                ``FAIL utilization: 45.8 % ... target 40.0 %``
Floorplan, pin sides        DEF whose die is twice as tall, so the north pins  ``FAIL pin sides: 159 north on met2 ...``
                            no longer sit on the north edge
Floorplan, orientation      DEF with bank B1 turned to MX                      ``FAIL B1 orientation`` (runs/layout_first_place.rst)
Clock                       an SDC with a clock-path slew limit of 0.10 ns     ``FAIL func ss_100C_1v60: clock slew 0.588 ns over
                                                                               0.1`` (runs/layout_route.rst)
Clock, corner parasitics    release 1.2's revision A (c90540e) against         ``FAIL func ss_100C_1v60: insertion 3.476 ns over
                            3.40 ns, which the check on nominal wires passed   3.4``, and ``FAIL missing input`` without a SPEF
                            at 3.346 ns; a missing SPEF                        (runs/clock_check_corners.rst)
Scan shift                  netlist copies with chain 3 cut, bypassed,         every fault caught, on every run of the check
                            lengthened, or crossed with chain 4
Four-state reset            RTL copy with the reset of flag_error removed      caught, on every run of the check
SRAM input slew             the layout of 5e7ca68, before the layout repaired  ``FAIL``: 399 of 456 SRAM input pins over 0.20 ns
                            SRAM inputs                                        at ss, worst 0.602 ns on bank 3's din0[18]
SRAM input slew             a missing SPEF, a SPEF cut in half, a wrong SRAM   each fails (a pin whose driver has no parasitics,
                            name, a SPEF without one SRAM net, edited logs     no count line, a line not understood)
ECO clock tree guard        the ECO script with one trunk inverter moved by    ``the ECO changed 1 cells of the clock tree``
                            0.46 um before the comparison
Finish stage slack guard    the routed database timed with an 11.0 ns period   ``worst setup -0.118746337890625 ns``, stage fails
Wide-bus budgets            revision B SDCs at 6.4 ns, and revision A's at     ``FAIL func: input delay of in_data[25] is 6.4 ns,
                            5.0 ns, held to 6.5 ns                             under 6.5 ns``, 159 problems each
SRAM antenna gate area      the run-time LEF with 0.7 um2 on each input, and   ``FAIL``, gate area above the netlist's on 59
                            the kit's LEF, which has none                      inputs, and ``FAIL``, no ANTENNAGATEAREA on 59
                                                                               inputs
Power breakdown             sign-off's per-instance table cut at 5 MB, and an  ``instances_cut.tsv:54138: 5 fields``, and
                            activity file with one garbled line                ``activity_bad.tcl:219874: unread line``
Stage power                 a netlist without one antenna diode, a netlist     ``53983 cells in the layout, 53982 in the
                            without buffer _3587_, an activity file cut to a   netlist``; ``simulation failed (exit status 1)``;
                            quarter of its nets, no simulator command          ``only 25.03 % of pins got activity, under 95 %``;
                                                                               ``no simulator command for activity``
Spare cells, reach and      release 1.3's 85 MHz grade after detailed          ``FAIL spare share: 0 spare cells in 0 groups`` and
share                       placement, which has no spare cells                ``FAIL spare reach: 0 groups, 13543 registers``
Spare cells, ties           revision A's routed DEF of release 1.4's flow      ``FAIL spare ties: ... ['spare_5_nand2_2_0/Y drives
                            with spare_5_nand2_2_0/Y added to net42000         net42000']``
Spare cells after a change  revision A1's DEF without the change's list, and   ``FAIL spare ties`` on the taken spares' pins
                            with the list less its tie line                    (``spare_0_mux2_2_0/A0 on _0614_``), and on the
                                                                               new tie load (``spare_5_tie_lo reaches``)
GDS layer compare           revision B's GDS of release 1.4 against revision   ``layer compare: FAIL`` on the moved and added
                            A's (cells moved and added)                        cells (``instances of ... buf_2 differ``)
Reset check, RTL            the fault copy of revision A1's patched RTL,       before the change an ``ERROR`` (the simulation
assertions                  whose own assertions fire once ``flag_error``      did not finish), after it the fault is caught,
                            loses its reset                                    with 46 assertion reports among its problems
==========================  =================================================  ==================================================

Each run exits with status 1 (2 for the scan check's fault copies and the
flow stages), and the clean inputs pass. The later rows were made on
other layouts (the SRAM slew check on that of 5e7ca68, the guards
on trial layouts of commit e3d00cf, the budget check on the revision B
layout of 8712f4e, the two power scripts on release 1.1's revision A). The
wide-bus budget check left the project in release 1.1.1, when sign-off took
over that check (runs/revb_port_budgets.rst).
