Flat timing
===========

Panpipe-LPM is built at two levels.
The search partition ``lpm_pipe`` is hardened once and placed four times as ``u_pipe0`` to ``u_pipe3``, and the top ``lpm_top`` holds the stations, the update engine, the result tables and the AHB slave.
The sign-off command times each level alone, and the top sees the partition only through its timing view.
Flat timing reads the final netlists and parasitics of both levels into one timer session.
The paths across the partition pins and the clock tree from the ``clk`` port down to every partition register are then timed with extracted wires on both sides (Panpipe-LPM requirements, sections I/O budgets and Targets for the bus job).

Running it
----------

You run the check with ``make flat-timing`` once both levels have a final layout.
It starts four timer sessions at once, one for each mode (``func``, ``shift``) and corner (SS, FF).
Each session runs on one thread, since the timer has no thread option.
The results go to ``build/flat``:

================================= ================================================================
File                              Contents
================================= ================================================================
``summary.txt``                   input hashes, worst slack per class, annotation, clock latency
``paths_MODE_CORNER.txt``         worst setup and hold path of every class, clock paths expanded
``clock_MODE_CORNER.txt``         clock latency by level, and the timer's own skew report
``unannotated_MODE_CORNER.txt``   drivers that the parasitics leave out
``MODE_CORNER.log``               the session's log
================================= ================================================================

The target fails when a class has negative slack or no path at all, when an input file is missing, when the parasitics cover less than 99 % of the nets of any level or instance, when a path outside the five classes is worse than every class, or when a register gets no rising clock edge.
A session that stops without a verdict fails too.

``make flat-timing FLAT_TOP=0`` times the partition alone with its own constraints and writes to ``build/flat/partition``.
``make flat-timing-demo`` runs the check on two bad inputs and passes only when both fail for the expected reason.
The timer is OpenSTA's ``sta`` command, named by ``STA`` (default ``sta -no_splash -exit``).
OpenROAD's hierarchical link was tried first and dropped the top's part of the 1,364 nets that enter the partitions, so it is not used.

What is read
------------

====================== ======================================================================= ==========================================
Input                  File                                                                    Use
====================== ======================================================================= ==========================================
Cell timing            the kit's NLDM views AO, INVBUF, OA, SIMPLE and SEQ, RVT, LVT and SLVT   SS (0.63 V, 100 C) or FF (0.77 V, 0 C)
Memory timing          ``fakeram7_64x256``, ``fakeram_256x128``, ``fakeram7_2048x39``          one typical view at both corners
Partition netlist      ``build/flow/lpm_pipe/6_final.v``                                       linked into each ``u_pipe`` instance
Top netlist            ``build/flow/lpm_top/6_final.v``                                        top module ``lpm_top``
Top parasitics         ``build/flow/lpm_top/6_final.spef``                                     top nets
Partition parasitics   ``build/flow/lpm_pipe/6_final.spef``                                    ``read_spef -path u_pipe0`` to ``u_pipe3``
Constraints            ``constraints/lpm_top.sdc``                                             ``LPM_MODE`` set to the mode
====================== ======================================================================= ==========================================

The partition's Liberty view is not read, so each ``lpm_pipe`` instance links to the partition's own netlist and the hierarchy is kept.
The make rules copy both netlists and both SPEF files into ``build/flat/netlist`` first.
The netlist copies leave out fill and tap cells, which have no pins and make up 99 % of the top's instances.
The copies also keep the inputs fixed while the flow rewrites a level.

The flow extracts one SPEF per level, since the kit has one RC set, so SS and FF read the same parasitics.
The SPEF files are read before the SDC, so that the SDC measures the port budgets from the mean clock arrival of the extracted tree.
``clock_tree_built`` is set, ``LPM_VIEWS`` is left unset, and every clock is propagated.
The SDC sets 5 % early and late derates on cells and nets and 10 % on ``fakeram7_2048x39``.
The script adds 10 % on ``fakeram7_64x256`` and ``fakeram_256x128``, which the top's SDC does not name.

Path classes
------------

Registers include the memories and the clock gates, whose enables are checked against the clock.
A register belongs to the partition when its name starts with a ``u_pipe`` instance.

======== ========================================= ====================================== =====================================
Class    Name in the reports                       From                                   To
======== ========================================= ====================================== =====================================
a        ``top``                                   top registers                          top registers
b        ``into``                                  top registers                          partition registers (``lk_*``, ``up_*``, ``rst_n``, ``scan_in``)
c        ``out_of``                                partition registers                    top registers (``ix_*``, ``scan_out``)
d        ``inside``                                partition registers                    partition registers
e        ``ports``                                 top input ports                        top output ports
======== ========================================= ====================================== =====================================

Class (e) takes the worst of the paths from every input and the paths to every output.
The worst path of the whole design is also compared with the worst class, so that a path that lies in no class cannot hide.

Results
-------

Latest run
~~~~~~~~~~

``make flat-timing`` on the layouts of commit ``064a9ff`` (both levels rebuilt by ``make flow-pipe flow-top``), with the shift case on the scan flops' SE pins, took 199 s.
Every class of every mode and corner has a path. The run fails on one figure, the shift FF hold of the port class.

============ ========= ========= ========= ========= ========= ========= ========= =========
Class        func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF
             setup     hold      setup     hold      setup     hold      setup     hold
============ ========= ========= ========= ========= ========= ========= ========= =========
top (a)      14.7      30.6      288.5     10.8      8,312.1   30.6      9,113.7   10.8
into (b)     13.9      192.4     430.4     78.2      9,125.1   192.4     9,541.6   78.2
out_of (c)   103.9     70.2      412.2     40.2      9,215.1   70.2      9,523.4   40.2
inside (d)   9.5       37.9      277.4     11.2      9,120.7   37.9      9,388.6   11.2
ports (e)    18.5      30.9      209.3     6.8       7,133.4   12.9      7,561.2   **-2.1**
============ ========= ========= ========= ========= ========= ========= ========= =========

The failing path runs from ``req3_valid`` into ``u_req_west.control_out[3]``.
Its input delay counts from a reference register inside ``u_pipe3`` (clock at 318.5 ps), since the flat session takes the mean clock arrival over the registers of both levels, while the west register's clock arrives later.
The top's own sign-off counts from the mean over the top's registers. Which reference a flat run should use is open.

First run
~~~~~~~~~

The run below read the partition layout whose netlist copy hashes to ``37a1a4d6`` and SPEF to ``72693cd2``, and the top layout whose netlist copy hashes to ``a5f9543d`` and SPEF to ``419744fd`` (``build/flat/summary.txt`` keeps the full hashes).
The top's own final stage reported 1.9 ps setup at SS and 6.5 ps hold at FF for that layout, with the partition as a timing view.
The four sessions took 196 s of wall time together (9.4 min of processor time).

Worst slack in ps.

============ ========= ========= ========= ========= ========= ========= ========= =========
Class        func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF
             setup     hold      setup     hold      setup     hold      setup     hold
============ ========= ========= ========= ========= ========= ========= ========= =========
top (a)      37.7      31.9      292.7     11.4      8,264.9   31.9      9,111.6   11.4
into (b)     2.8       155.3     411.9     61.2      9,114.0   155.3     9,524.8   61.2
out_of (c)   107.9     56.6      384.0     37.0      9,219.1   56.6      9,495.2   37.0
inside (d)   12.7      37.4      275.5     12.3      9,298.1   38.1      9,622.4   13.0
ports (e)    **-1.4**  39.3      189.7     5.1       7,392.8   36.1      7,654.2   1.1
============ ========= ========= ========= ========= ========= ========= ========= =========

The parasitics annotated every net that has a load: 33,141 nets of the top and 26,243 of each partition instance, none left out.
The run fails in two ways.
The ``func`` SS port class misses by 1.4 ps, and in ``shift`` most registers get no rising clock edge, so the shift columns cover only the ungated registers.

The worst paths of each class:

============ ====== ====================================================== =========================================================
Class        Check  Start                                                  End
============ ====== ====================================================== =========================================================
top (a)      setup  ``u_update.beat_data[7]`` (func SS)                    ``u_update_station2.data_out[7]``
top (a)      hold   ``u_rsp_east.data_out[116]`` (func FF)                 ``u_rsp_east.data_out[65]``
into (b)     setup  ``u_update_station2.data_out[222]`` (func SS)          ``u_pipe3/update_data[222]``
into (b)     hold   ``u_update_station2.data_out[68]`` (func FF)           ``u_pipe2/update_data[68]``
out_of (c)   setup  ``u_pipe2/ix_err[1]`` (func SS)                        ``u_counters.level_uncorrectable_held[9]``
out_of (c)   hold   ``u_pipe0/ix_index[10]`` (func FF)                     ``u_rt0.address_index[10]``
inside (d)   setup  ``u_pipe1/g_l3[2].u_bank1.u_macro`` (func SS)          ``u_pipe1/u_l3.correct_uncorrectable``
inside (d)   hold   ``u_pipe0/u_l2.out_side[25]`` (func FF)                ``u_pipe0/u_l3.g_read.side_q[25]``
ports (e)    setup  ``req3_valid`` (func SS)                               ``u_req_west.control_out[4]``
ports (e)    hold   ``req2_valid`` (shift FF)                              ``u_req_west.control_out[4]``
============ ====== ====================================================== =========================================================

Port path at SS
~~~~~~~~~~~~~~~

The ``req3_valid`` input delay of 450 ps counts from the register that the SDC takes as the mean clock arrival.
In the flat session that mean is taken over the registers of both levels, 20,572 on ``clk``, and the SDC picks ``u_counters.counters[5].count[13]``, whose late clock arrival is 673.4 ps.
The west request register ``u_req_west.control_out[4]`` sees its clock at 554.9 ps (early), about 119 ps ahead of that reference:

.. code-block:: text

   673.4  673.4 ^ u_counters.counters[5].count[13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   450.0 1123.4 v input external delay
   ...
         1381.3   data arrival time
         1443.7 ^ u_req_west.control_out[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   -28.8 1379.9   library setup time
           -1.4   slack (VIOLATED)

The top's own sign-off takes the mean over the top's registers only.

Registers without a rising edge in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` the SDC holds ``scan_en`` at 1.
The timer then disables the unconditional ``CLK`` to ``GCLK`` arc of the ``ICGx`` clock gates, because one of their conditional falling arcs is true, so only the falling edge passes a gate.
Every register behind a clock gate gets no active edge and is not timed in ``shift``: 15,960 of 20,572 registers on ``clk`` and 515 of 571 on ``hclk``.
OpenROAD's timer does the same, and reports 7,225 unconstrained endpoints in the partition alone in ``shift``.
In a trial on the partition alone, holding the ``SE`` pins of the scan flops at 1 in place of the ``scan_en`` port gave every register its rising edge.

Clock latency
-------------

Latency is the propagated arrival of the rising ``clk`` edge at the register clock pins, with the derates.
Clock gates are left out.
The last column is the level's mean late latency less that of the top's registers.

======== ========== ============ ============ ============ ========== ============ ============ ============ ==========
Level    Registers  SS early     SS late      SS late      SS vs top  FF early     FF late      FF late      FF vs top
                    min (ps)     mean (ps)    max (ps)     (ps)       min (ps)     mean (ps)    max (ps)     (ps)
======== ========== ============ ============ ============ ========== ============ ============ ============ ==========
lpm_top  4,736      542.2        671.6        707.2        0.0        310.8        392.3        421.1        0.0
u_pipe0  3,959      542.1        666.6        685.7        -5.0       327.9        405.0        419.6        12.7
u_pipe1  3,959      543.1        669.4        688.5        -2.3       325.5        402.5        417.2        10.2
u_pipe2  3,959      559.4        684.3        703.4        12.7       325.2        398.7        413.3        6.3
u_pipe3  3,959      551.8        676.8        695.9        5.2        325.8        400.7        415.4        8.4
======== ========== ============ ============ ============ ========== ============ ============ ============ ==========

The partitions' mean latency lies within 13 ps of the top's at both corners.
The timer's own skew report (``report_clock_skew``) gives 261.8 ps of setup skew on ``clk`` at SS.
Its target there is the clock pin of the gate ``u_counters.u_snapshot_gate``, which sits part way up the tree, so that figure is not a register-to-register skew.

Failure demonstration
---------------------

``make flat-timing-demo`` ran two bad inputs:

============================================== ============================ ===================================================
Bad input                                      Run                          Result
============================================== ============================ ===================================================
``tests/cases/flat_tight_period.sdc``          partition alone, func SS     fails, class d setup -87.3 ps
``u_pipe3`` left out of ``FLAT_INSTANCES``     both levels, func SS         fails, ``u_pipe3`` parasitics cover under 99 %
============================================== ============================ ===================================================

What is not covered
-------------------

* TT is not timed. Both modes are timed at SS and FF only.
* Every path through a memory rests on a typical-only view with 10 % derate, so those slacks are estimates.
* The parasitics are one RC set without coupling, so crosstalk is not timed.
* Slew, capacitance, fanout and pulse width are not checked flat.
* The partition's timing view is not compared with these flat figures.
* The timer counts the memories' clock pins into the mean clock arrival. The sign-off session leaves them out, which moves the mean by well under 1 ps with 56 memories among 20,572 registers.
* The paths of the registers behind clock gates in ``shift`` are not timed, as described above.
