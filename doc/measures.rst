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

The figures are from the final layouts with their extracted SPEF: ``build/flow/lpm_pipe/6_final.def`` (SHA-256 ``3193d5b4``) and ``build/flow/lpm_top/6_final.def`` (SHA-256 ``7a8d2297``).
The partition's IR drop is from the sign-off runs of its layout in ``build/flow/so_pipe_layout`` and ``build/signoff/lpm_pipe``, which agree.
At the top, the utilisation is that of the south strip, and ``hclk`` has a bar of 125 ps (5 % of 2.5 ns).

==================================== ===================== ===================== ==============
Figure                               ``lpm_pipe``          ``lpm_top``           Bar
==================================== ===================== ===================== ==============
Utilisation at the start             56.36 %               16.21 %               56 +- 0.5 %,
                                                                                 at most 70 %
Utilisation, final                   57.68 %               17.10 %               0 to 100 %
``clk`` register latency, SS         203.9 to 220.7 ps     596.1 to 697.0 ps
``clk`` register spread, SS          16.9 ps               100.9 ps
``clk`` macro pin latency, SS        203.3 to 231.2 ps     365.0 to 701.5 ps
``clk`` port registers, SS           6.0 ps                5.9 ps                44.4 ps
``clk`` register latency, FF         115.6 to 132.1 ps     340.9 to 393.0 ps
``clk`` register spread, FF          16.5 ps               52.0 ps
``clk`` macro pin latency, FF        121.5 to 138.2 ps     225.9 to 397.0 ps
``clk`` port registers, FF           4.0 ps                11.1 ps               44.4 ps
``hclk`` register latency, SS        none                  547.9 to 601.3 ps
``hclk`` port registers, SS          none                  35.3 ps               125 ps
``hclk`` port registers, FF          none                  23.9 ps               125 ps
Timer's ``clk`` setup skew, SS       180.7 ps              352.9 ps
Timer's ``clk`` setup skew, FF       115.2 ps              213.4 ps
SLVT share                           0.0 %                 0.0 %                 at most 35 %
Cells as placed                      23,703                32,342
Static IR drop, VDD                  0.373 %               not measured          1.0 % and 2.0 %
Static IR drop, VSS                  0.358 %               not measured          1.0 % and 2.0 %
==================================== ===================== ===================== ==============

Latencies are midway between early and late arrival, and port registers are given as their largest distance from the mean arrival.
With the derate, the partition's register latency runs from 186.2 to 239.4 ps at SS.
The timer's setup skew in the partition pairs the register ``buffer_level[0]`` with the root clock gate ``u_root_gate``, which sits near the clock pin.
At the top, the macro pins are the result tables' clock pins and the partitions' ``clk`` pins, and the partition's own latency follows its pin.
The partitions' ``clk`` pins see 365.0 to 383.4 ps at SS and 225.9 to 229.9 ps at FF, and the result tables 640.2 to 701.5 ps at SS and 379.9 to 397.0 ps at FF.
With the partition's own 203.9 to 220.7 ps added, its registers lie about 20 to 40 ps ahead of the top's mean arrival of 613.6 ps at SS.

Cells by class:

=============== ============ ============ =====================
Class           ``lpm_pipe`` ``lpm_top``  Design, 4 x partition
                                          and top
=============== ============ ============ =====================
Flops           3,947        5,299        21,087
Clock gates     17           35           103
Clock buffers   180          671          1,391
Buffers         7,229        21,699       50,615
Logic           12,291       4,637        53,801
Tie cells       39           1            157
All             23,703       32,342       127,154
Taps            4,771        20,797
Memories        12           8            56
=============== ============ ============ =====================

The design holds 127,154 cells as placed, 7.8 % over the planned 118,000, and 56 memories as planned.
Clock buffers are buffers and inverters that drive a clock net; the other buffers and inverters were added by repair.
The IR drop of both levels added is not measured yet, since the top has no sign-off report of its routed layout.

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
