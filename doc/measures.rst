Layout measures
===============

Panpipe-LPM places four copies of the search partition ``lpm_pipe`` under the top ``lpm_top``, and each level is signed off on its own.
A few targets of the specification span both levels or are not measured by the sign-off command, so the project measures them on the routed layouts (Panpipe-LPM requirements, sections Floorplan and Verification and sign-off).
You run them with ``make measure`` (both levels), ``make measure-pipe`` or ``make measure-top``, whose targets are in ``scripts/measure.mk``.
Every measure prints its figures and PASS or FAIL, and exits 1 on a failure or when an input is missing.
The measures read the layouts as the flow left them and never start the flow.

Measures
--------

============================= ===================================================== =============================================
Script                        Figure                                                Bar
============================= ===================================================== =============================================
``check_utilisation.tcl``     cells, taps and macros over the core after the scan   partition 56 +- 0.5 %, top strip at most 70 %
                              swap (start)
``measure_utilisation.tcl``   the same on the final layout, fill and decap left out between 0 and 100 % (sanity only)
``measure_clock.tcl``         latency and spread at register and macro clock pins,  port registers within 5 % of the period
                              at SS and FF in ``func``, from the final DEF and SPEF  (44.4 ps on ``clk``) of the mean arrival;
                              slew at register, gate and memory clock pins at SS     slew at most 45 ps at SS (the flow's aim)
``check_vt.tcl``              SLVT share of the final cells                         at most 35 %
``measure_cells.tcl``         cells by class, and 4 x partition plus top            none (about 118,000 planned)
``measure_ir.py``             static IR drop per rail from the sign-off reports     partition 1.0 %, top 2.0 %, sum 3 %
``measure_agreement.py``      the flow's final setup and hold against sign-off's,   within 5 ps
                              per mode and corner
============================= ===================================================== =============================================

Clock sinks are the clock pins of edge-triggered registers and macros. Clock gates are not sinks.
A sink's latency is taken midway between its early and late arrival, so the 5 % derate does not count as skew.
The mean arrival is the mean over the registers of that clock, the reference from which the port budgets count.
Port registers are those that end a timed path from an input or start one to an output. Scan ports are left out, and so are the top's resets.
The timer's own ``report_clock_skew`` is printed as well. It takes the clock gates' own checks as endpoints, so it reads far more than the register spread.

The IR measure takes each rail's worst drop from the partition's sign-off report, which must have been made from the present ``6_final.def``.
By default it reads the reports that ``make signoff`` writes (``build/signoff/lpm_pipe`` and ``build/signoff/lpm_top``), and ``MEASURE_SIGNOFF_lpm_pipe`` or ``MEASURE_SIGNOFF_lpm_top`` names another.
At the top it takes the worst voltage at the partition instances' supply pins from the top's solution (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of its sign-off run), and adds the partition's drop.
Where the top's solution lists no partition pin, the top's worst drop anywhere stands in, and the measure says so.
The 3 % limit per rail is shared out between the levels, since their drops add.
The partition gets 1.0 % from its M6 pins, and the top 2.0 % from its bumps to the partitions' pins.

Results
-------

The figures are from the ``make signoff`` run of commit ``6701e6d`` (``runs/make_signoff_6701e6d.rst``): the final layouts of that run, with their extracted SPEF (openroad's extraction of the final DEF, ``flow/extract.tcl``), and the sign-off reports of both levels from the same run.
The top's IR figures are its drop at the partitions' pins, read by ``make measure-ir-lpm_top`` from that run's ``report.json``, ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``; each rail's supply comes from its voltage file and its reported percentage (0.700 V for both rails).
At the top, the utilisation is that of the south strip, and ``hclk`` has a bar of 125 ps (5 % of 2.5 ns).

==================================== ===================== ===================== ==============
Figure                               ``lpm_pipe``          ``lpm_top``           Bar
==================================== ===================== ===================== ==============
Utilisation at the start             56.38 %               16.21 %               56 +- 0.5 %,
                                                                                 at most 70 %
Utilisation, final                   57.48 %               16.64 %               0 to 100 %
``clk`` register latency, SS         238.2 to 252.5 ps     545.9 to 596.7 ps
``clk`` register spread, SS          14.3 ps               50.9 ps
``clk`` macro pin latency, SS        244.6 to 252.8 ps     330.3 to 588.2 ps
``clk`` port registers, SS           7.0 ps                8.5 ps                44.4 ps
``clk`` register latency, FF         137.6 to 149.8 ps     330.0 to 378.2 ps
``clk`` register spread, FF          12.2 ps               48.2 ps
``clk`` macro pin latency, FF        142.6 to 155.9 ps     211.2 to 369.2 ps
``clk`` port registers, FF           7.6 ps                15.0 ps               44.4 ps
``hclk`` register latency, SS        none                  450.6 to 506.2 ps
``hclk`` port registers, SS          none                  39.2 ps               125 ps
``hclk`` port registers, FF          none                  22.7 ps               125 ps
Timer's ``clk`` setup skew, SS       187.4 ps              318.7 ps
Timer's ``clk`` setup skew, FF       120.2 ps              208.6 ps
SLVT share                           0.0 %                 0.0 %                 at most 35 %
Cells as placed                      22,725                23,812
Static IR drop, VDD                  0.351 %               1.639 %               1.0 % and 2.0 %
Static IR drop, VSS                  0.343 %               1.917 %               1.0 % and 2.0 %
Static IR drop, both levels          VDD 1.990 %, VSS 2.259 %                    3 %
Flow's final slack against sign-off  0.0 ps                0.0 ps                5 ps
==================================== ===================== ===================== ==============

Latencies are midway between early and late arrival, and port registers are given as their largest distance from the mean arrival.
At the top, the macro pins are the partitions' ``clk`` pins and the result tables' clock pins.
The partitions' pins see 330.3 to 339.0 ps at SS, and with the partition's own 238.2 to 252.5 ps their registers lie near the top's mean arrival of 566.0 ps.
The result tables' pins see 568.4 to 588.2 ps at SS.
The timer's skew counts the clock gates' own checks as endpoints, so it reads far more than the register spread.
The last row is ``make measure-agreement``: the flow's final timing (``flow/timing.tcl``) against sign-off's figures, setup in ``func`` and hold in both modes, at SS and FF (``runs/flow_signoff_agreement.rst``).

Cells by class:

=============== ============ ============ =====================
Class           ``lpm_pipe`` ``lpm_top``  Design, 4 x partition
                                          and top
=============== ============ ============ =====================
Flops           3,947        5,299        21,087
Clock gates     17           35           103
Clock buffers   221          641          1,525
Buffers         5,677        13,299       36,007
Logic           12,825       4,538        55,838
Tie cells       38           0            152
All             22,725       23,812       114,712
Taps            4,771        20,797
Memories        12           8            56
=============== ============ ============ =====================

The design holds 114,712 cells as placed, 2.8 % under the planned 118,000, and 56 memories as planned.
Clock buffers are buffers and inverters that drive a clock net; the other buffers and inverters were added by repair or by synthesis.
The specification (section Size) splits the top's buffers by the step that added them.

Failure demonstrations
----------------------

``make measure-demos`` runs each measure once on a bad input and passes only when each fails with its own finding.

====================== ================================================ =====================================================
Measure                Bad input                                        Finding
====================== ================================================ =====================================================
Utilisation, final     ``tests/cases/measure_utilisation_overfull.def`` 525 %, outside 0 to 100 %
Clock                  ``tests/cases/measure_clock_late_branch.sdc``    a port register 101.8 ps from the mean, over 44.4 ps
Clock slew             ``tests/cases/measure_clock_heavy_leaf.sdc``     15 clock pins over 45 ps at SS, worst 198.8 ps
SLVT share             ``tests/cases/flow_vt_slvt.def``                 75 % SLVT, over 35 %
Cells                  ``tests/cases/measure_cells_no_partitions.def``  a top with no partition
IR drop                ``tests/cases/measure_ir_over_share.json``       partition VDD 1.4 %, over its 1.0 % share
Agreement              ``tests/cases/agreement``                        a judged slack of the top 8.1 ps from sign-off's, over 5 ps
====================== ================================================ =====================================================

The findings are those of ``make measure-demos`` on the layouts of the ``make signoff`` run of commit ``6701e6d``.

The late clock branch is the partition's final layout with 80 fF added to the clock leaf net of the register behind ``lk_valid``.
The heavy clock leaf is the same layout with 60 fF on that net; its finding is that of ``make measure-demos`` on the base grade's layouts rebuilt at commit ``6bd268d`` (``runs/base_rebuild_6bd268d.rst``), where the slew measure itself read at most 43.5 ps (top) and 39.3 ps (partition).
