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
                              at SS and FF in ``func``, from the final DEF and SPEF  (44.4 ps on ``clk``) of the mean arrival
``check_vt.tcl``              SLVT share of the final cells                         at most 35 %
``measure_cells.tcl``         cells by class, and 4 x partition plus top            none (about 118,000 planned)
``measure_ir.py``             static IR drop per rail from the sign-off reports     partition 1.0 %, top 2.0 %, sum 3 %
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

The figures are from the final layouts of commit ``a51869d``, with their extracted SPEF: ``build/flow/lpm_pipe/6_final.def`` (SHA-256 ``bf927d0c``) and ``build/flow/lpm_top/6_final.def`` (SHA-256 ``75e1b7c2``).
The IR drops are from the whole sign-off runs of both levels on those layouts (``build/signoff/lpm_pipe`` and ``build/signoff/lpm_top``).
The top's figures are its drop at the partitions' pins, read by ``make measure-ir-lpm_top`` from that run's ``report.json``, ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``; each rail's supply comes from its voltage file and its reported percentage (0.700 V for both rails).
At the top, the utilisation is that of the south strip, and ``hclk`` has a bar of 125 ps (5 % of 2.5 ns).

==================================== ===================== ===================== ==============
Figure                               ``lpm_pipe``          ``lpm_top``           Bar
==================================== ===================== ===================== ==============
Utilisation at the start             56.36 %               16.21 %               56 +- 0.5 %,
                                                                                 at most 70 %
Utilisation, final                   57.71 %               16.76 %               0 to 100 %
``clk`` register latency, SS         216.5 to 229.5 ps     486.8 to 544.1 ps
``clk`` register spread, SS          13.0 ps               57.2 ps
``clk`` macro pin latency, SS        217.3 to 234.9 ps     275.1 to 528.0 ps
``clk`` port registers, SS           5.4 ps                11.7 ps               44.4 ps
``clk`` register latency, FF         124.3 to 134.8 ps     297.4 to 338.3 ps
``clk`` register spread, FF          10.5 ps               40.9 ps
``clk`` macro pin latency, FF        133.4 to 144.6 ps     175.8 to 317.0 ps
``clk`` port registers, FF           3.0 ps                5.9 ps                44.4 ps
``hclk`` register latency, SS        none                  438.5 to 501.1 ps
``hclk`` port registers, SS          none                  40.4 ps               125 ps
``hclk`` port registers, FF          none                  21.6 ps               125 ps
Timer's ``clk`` setup skew, SS       188.6 ps              307.8 ps
Timer's ``clk`` setup skew, FF       121.7 ps              200.6 ps
SLVT share                           0.0 %                 0.0 %                 at most 35 %
Cells as placed                      23,878                26,365
Static IR drop, VDD                  0.382 %               1.641 %               1.0 % and 2.0 %
Static IR drop, VSS                  0.342 %               1.918 %               1.0 % and 2.0 %
Static IR drop, both levels          VDD 2.023 %, VSS 2.261 %                    3 %
==================================== ===================== ===================== ==============

Latencies are midway between early and late arrival, and port registers are given as their largest distance from the mean arrival.
At the top, the macro pins are the partitions' ``clk`` pins and the result tables' clock pins.
The partitions' pins see 275.1 to 314.4 ps at SS, and with the partition's own 216.5 to 229.5 ps their registers lie within about 20 ps of the top's mean arrival of 508.5 ps.
The result tables' pins see 502.1 to 528.0 ps at SS.
The timer's skew counts the clock gates' own checks as endpoints, so it reads far more than the register spread.

Cells by class:

=============== ============ ============ =====================
Class           ``lpm_pipe`` ``lpm_top``  Design, 4 x partition
                                          and top
=============== ============ ============ =====================
Flops           3,947        5,299        21,087
Clock gates     17           35           103
Clock buffers   192          535          1,303
Buffers         7,385        15,978       45,518
Logic           12,299       4,518        53,714
Tie cells       38           0            152
All             23,878       26,365       121,877
Taps            4,771        20,797
Memories        12           8            56
=============== ============ ============ =====================

The design holds 121,877 cells as placed, 3.3 % over the planned 118,000, and 56 memories as planned.
Clock buffers are buffers and inverters that drive a clock net; the other buffers and inverters were added by repair.

Failure demonstrations
----------------------

``make measure-demos`` runs each measure once on a bad input and passes only when each fails with its own finding.

====================== ================================================ =====================================================
Measure                Bad input                                        Finding
====================== ================================================ =====================================================
Utilisation, final     ``tests/cases/measure_utilisation_overfull.def`` 525 %, outside 0 to 100 %
Clock                  ``tests/cases/measure_clock_late_branch.sdc``    a port register 61.1 ps from the mean, over 44.4 ps
SLVT share             ``tests/cases/flow_vt_slvt.def``                 75 % SLVT, over 35 %
Cells                  ``tests/cases/measure_cells_no_partitions.def``  a top with no partition
IR drop                ``tests/cases/measure_ir_over_share.json``       partition VDD 1.4 %, over its 1.0 % share
====================== ================================================ =====================================================

The late clock branch is the partition's final layout with 80 fF added to the clock leaf net of the register behind ``lk_valid``.
