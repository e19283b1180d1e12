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
``summary.txt``                   input hashes, worst slack per class, port delay reference, annotation, clock latency
``paths_MODE_CORNER.txt``         worst setup and hold path of every class, clock paths expanded
``worst_MODE_CORNER.txt``         one line per class and check: slack, estimate or extracted, start and end
``port_groups_MODE_CORNER.txt``   worst slack and outside delay of each partition port group
``ports_MODE_CORNER.txt``         worst setup and hold path through each partition port group
``reference_MODE_CORNER.txt``     reference register of each clock, its clock arrival, and the register set it is taken over
``constraints_MODE_CORNER.sdc``   the constraints as the session holds them, port delays with their reference pins
``clock_MODE_CORNER.txt``         clock latency by level, and the timer's own skew report
``hops_MODE_CORNER.txt``          worst setup and hold slack of every bus hop in ``plan/bus_routes.tsv``
``unannotated_MODE_CORNER.txt``   drivers that the parasitics leave out
``MODE_CORNER.log``               the session's log
================================= ================================================================

The target fails when a class has negative slack or no path at all, when an input file is missing, when the parasitics cover less than 99 % of the nets of any level or instance, when a path outside the seven classes is worse than every class, or when a register gets no rising clock edge.
It also fails when a top port delay counts from anything but a register of the top's reference set (see Port delay reference).
A session that stops without a verdict fails too, and so does a bus hop with no setup or no hold path (see the bus plan chapter).

``make flat-timing FLAT_TOP=0`` times the partition alone with its own constraints and writes to ``build/flat/partition``.
``make flat-timing-demo`` runs the check on two bad inputs and passes only when both fail for the expected reason.
``make flat-excerpt FLAT_LAYOUT_COMMIT=COMMIT`` writes ``runs/flat_timing_excerpt.txt`` from the latest run: the verdicts, input hashes, worst slack and worst path of each class, and the port groups.
The build folder does not record which commit built the layouts, so the target fails unless ``FLAT_LAYOUT_COMMIT`` names it.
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
The SPEF files are read before the SDC, so that the SDC measures the port budgets on the extracted tree.
``clock_tree_built`` is set, ``LPM_VIEWS`` is left unset, and every clock is propagated.
The SDC sets 5 % early and late derates on cells and nets and 10 % on ``fakeram7_2048x39``.
The script adds 10 % on ``fakeram7_64x256`` and ``fakeram_256x128``, which the top's SDC does not name.

Port delay reference
--------------------

The top's ports (``req*``, ``rsp*``, ``ahb_*``, ``scan_*``) belong to the top.
Their input and output delays therefore count from the reference that the top's own sign-off uses: the mean clock arrival of the top's own registers, in each corner and mode.
The partition port paths are register-to-register paths in the flat netlist and need no reference.

The SDC sets each port delay against the register whose clock arrival lies nearest the mean, and takes that mean when it is read, over every register that the clock reaches.
The arrival of a register is midway between its early and late arrival.
The reference follows the extracted tree: the register is chosen again at each corner, and the port delays move with its clock arrival.
In the top's sign-off each partition and each memory is a macro, and the mean is taken over the top's standard-cell registers alone.
The flat session holds the registers of both levels, so the script does the following while the SDC is read:

* It disables the input of the first clock buffer inside each ``u_pipe`` instance (4 pins) and the ``clk`` pins of the 56 memories, so that no partition register or memory gets a clock arrival.
* In ``shift`` it holds the ``SE`` pins of the clock gates at 0, so that the registers behind a gate count, as they do in the top's sign-off (see Registers behind clock gates in shift).

The script enables these pins again before any path is timed.
It then reads the port delays back with ``write_sdc`` and fails unless every one of them counts from a register of the top's set.

========= ============================== ======================================================
Clock     Register set                   Count (latest run)
========= ============================== ======================================================
``clk``   top registers on ``clk``       4,728 (clock gates and the 8 result-table memories left out)
``hclk``  top registers on ``hclk``      571
========= ============================== ======================================================

The top's sign-off records the same counts, 4,728 and 571, on the layouts of commit ``064a9ff``.

Comparison with the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off extracts its own parasitics from the layout, with its own via resistance settings, while the flat session reads the flow's SPEF.
On the layouts of commit ``064a9ff`` (func, FF) this was compared directly:

==================================================== ============== ========================================== ==============
Session                                              ``clk`` mean   ``clk`` reference register                 ``hclk`` mean
==================================================== ============== ========================================== ==============
top's sign-off (its own record)                      350.5 ps       ``u_update.beat_data[196]`` (350.5 ps)     317.3 ps
flat, the sign-off's extracted top SPEF              350.5 ps       ``u_req_station2.data_out[90]`` (350.6 ps) 317.3 ps
flat, the flow's top SPEF (``make flat-timing``)     347.2 ps       ``u_tag_line3.tag_line[221]`` (347.2 ps)   316.7 ps
==================================================== ============== ========================================== ==============

With the same parasitics the mean and the register set agree, and the ``hclk`` reference is the same register (``u_ahb.image[7].value[21]``).
The two ``clk`` references lie 0.015 ps apart in the sign-off's record, so they are a tie.
With the flow's SPEF the mean is 3.3 ps earlier at FF, and 2.2 ps earlier at SS (607.8 ps against 610.0 ps).

Path classes
------------

Registers include the clock gates, whose enables are checked against the clock.
The memories form classes of their own, because their typical-only view makes every path that starts or ends at one an estimate.
A register or memory belongs to the partition when its name starts with a ``u_pipe`` instance.

======== ========================================= ====================================== =====================================
Class    Name in the reports                       From                                   To
======== ========================================= ====================================== =====================================
a        ``top``                                   top registers                          top registers
b        ``into``                                  top registers                          partition registers (``lk_*``, ``up_*``, ``rst_n``, ``scan_in``)
c        ``out_of``                                partition registers                    top registers (``ix_*``, ``scan_out``)
d        ``inside``                                partition registers                    partition registers
e        ``mem_pipe``                              partition memories, or any register    any register, or partition memories
f        ``mem_top``                               result-table memories, or any register any register, or result-table memories
g        ``ports``                                 top input ports                        top output ports
======== ========================================= ====================================== =====================================

Classes (e), (f) and (g) take the worst of their paths from and their paths to.
The worst path of the whole design is also compared with the worst class, so that a path that lies in no class cannot hide.
Each class line in ``worst_MODE_CORNER.txt`` says ``estimate`` when its path starts or ends at a memory and ``extracted`` otherwise.

Partition port groups
~~~~~~~~~~~~~~~~~~~~~

Each port group of the partition is also timed through the pins of all four instances at once, since one set of budgets serves every placement.
The groups are ``lookup`` (``lk_*``), ``update`` (``up_*``), ``reset`` (``rst_n``), ``scan_en``, ``scan_in``, ``index`` (``ix_valid``, ``ix_index``), ``flags`` (``ix_err``, ``ix_corr``) and ``scan_out``.
Beside the worst slack, the script gives the outside delay of the worst path: the part of it that lies in the top, counted as ``constraints/lpm_pipe.sdc`` counts its budget.

* For an input, it runs from the instance's mean clock arrival to the first cell input inside the partition.
* For an output, it runs from the last cell output inside the partition to the required time, less the period (setup) or from the required time to the mean arrival (hold).
* The mean clock arrival is taken over the instance's registers, clock gates and memories left out, midway between early and late.
* The figure includes the partition's own wire to that cell, so it errs on the high side.

The budget holds when the setup figure is at most 426.9 ps and the hold figure at least 0 ps.
The script reports the figures and does not fail on them.
The integration chapter holds the table of budgets and figures.

Results
-------

Latest run
~~~~~~~~~~

This is the run on the layouts of commit ``a51869d``, with the classes above.
``make flat-timing FLOW_THREADS=4`` took 180 s of wall time for the four sessions.
``build/flat/summary.txt`` keeps the input hashes: netlist copies ``052c3d7b`` (partition) and ``4c925fc4`` (top), SPEF ``3fec8c3b`` (partition) and ``51168d2b`` (top).
``runs/flat_timing_excerpt.txt`` is the committed excerpt of this run.

Every class of every mode and corner has a path, and every class meets setup and hold. All four sessions pass.

Worst slack in ps (figures marked E start or end at a memory and are estimates):

============ ========= ========= ========= ========= ========= ========= ========= =========
Class        func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF
             setup     hold      setup     hold      setup     hold      setup     hold
============ ========= ========= ========= ========= ========= ========= ========= =========
top (a)      46.8      31.0      400.5     10.7      8,300.1   31.0      9,101.3   10.7
into (b)     41.1      183.0     352.1     72.2      9,152.3   183.0     9,463.4   72.2
out_of (c)   105.3     79.5      394.3     35.8      9,216.5   79.5      9,505.5   35.8
inside (d)   37.9      37.9      409.4     11.2      9,149.1   37.9      9,520.6   11.2
mem_pipe (e) 9.5 E     125.5 E   277.4 E   24.8 E    9,120.7 E 125.5 E   9,388.6 E 24.8 E
mem_top (f)  45.8 E    94.3 E    306.9 E   13.7 E    9,157.0 E 94.3 E    9,418.1 E 13.7 E
ports (g)    25.1      18.0      221.4     1.7       7,390.1   18.0      7,657.8   1.7
============ ========= ========= ========= ========= ========= ========= ========= =========

The port delays counted from these registers, the same in ``func`` and ``shift``:

====== ======== ======================================== ============ ============ ============
Corner Clock    Reference register                       Set mean     Early        Late
                                                         (ps)         (ps)         (ps)
====== ======== ======================================== ============ ============ ============
SS     ``clk``  ``u_req_west.data_out[313]``             508.5        467.7        549.3
SS     ``hclk`` ``u_ahb.image[4].value[16]``             478.9        447.5        510.2
FF     ``clk``  ``u_rsp_east.data_out[160]``             314.4        292.5        336.4
FF     ``hclk`` ``u_ahb.image[9].value[1]``              290.1        271.8        308.5
====== ======== ======================================== ============ ============ ============

The parasitics annotated every net that has a load: 27,309 nets of the top and 26,418 of each partition instance, none left out.

The worst path of each class and check, ``func`` mode:

============ ====== ====================================================== =========================================================== =========
Class        Check  Start                                                  End                                                         Slack
============ ====== ====================================================== =========================================================== =========
top (a)      setup  ``u_update.step[0]`` (SS)                              ``u_update.check_bits[49]``                                 46.8
top (a)      hold   ``u_rsp_east.data_out[64]`` (FF)                       ``u_rsp_east.data_out[154]``                                10.7
into (b)     setup  ``u_update_station2.data_out[183]`` (SS)               ``u_pipe3/update_data[183]``                                41.1
into (b)     hold   ``u_update.beat_data[52]`` (FF)                        ``u_pipe0/update_data[52]``                                 72.2
out_of (c)   setup  ``u_pipe3/ix_err[0]`` (SS)                             ``u_counters.level_uncorrectable_held[12]``                 105.3
out_of (c)   hold   ``u_pipe3/ix_index[3]`` (FF)                           ``u_rt3.address_index[3]``                                  35.8
inside (d)   setup  ``u_pipe3/l3_read_bank`` (SS)                          ``u_pipe3/u_l3.correct_uncorrectable``                      37.9
inside (d)   hold   ``u_pipe0/u_root.out_side[35]`` (FF)                   ``u_pipe0/u_l1.g_read.side_q[35]``                          11.2
mem_pipe (e) setup  ``u_pipe3/g_l3[2].u_bank1.u_macro`` (SS)               ``u_pipe3/u_l3.correct_uncorrectable``                      9.5 E
mem_pipe (e) hold   ``u_pipe0/g_slice[3].slice[22]`` (FF)                  ``u_pipe0/u_l1_high.u_macro``                               24.8 E
mem_top (f)  setup  ``u_rt0.u_ram_high.u_macro`` (SS)                      ``u_rt0.table_uncorrectable``                               45.8 E
mem_top (f)  hold   ``u_rt1.address_index[3]`` (FF)                        ``u_rt1.u_ram_low.u_macro``                                 13.7 E
ports (g)    setup  ``req3_key[45]`` (SS)                                  ``u_req_west.data_out[285]``                                25.1
ports (g)    hold   ``ahb_hwdata[20]`` (FF)                                ``u_ahb.image[12].value[20]``                               1.7
============ ====== ====================================================== =========================================================== =========

The worst setup path of the whole design is the L3 memory read into its correct stage (9.5 ps at SS), an estimate.
The worst extracted setup path is the top's own port path ``req3_key[45]`` (25.1 ps), and the worst extracted hold path an AHB data input at FF (1.7 ps); its input delay counts from the ``hclk`` reference register above.
In ``shift`` the same hold paths are worst, with more than 7 ns of setup slack in every class.

The earlier runs on the same layouts counted the memories as registers, so their classes (a) to (d) mixed memory paths with extracted ones.
The totals are unchanged: the worst setup (9.5 ps) and hold (1.7 ps) are the same paths.

Change of the port delay reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs before took the mean clock arrival over every register that the clock reached when the SDC was read: the registers of both levels and the memories, and in ``shift`` the ungated registers alone, since ``scan_en`` closed the gates at that moment.
On the layouts of commit ``064a9ff`` the ``shift`` FF references were then ``u_pipe3/update_data[243]`` on ``clk`` and ``u_ahb.snapshot_pending`` on ``hclk``, the latter taken over 56 ungated ``hclk`` registers.
The port class failed by 2.1 ps in hold on ``ahb_hwdata[24]`` into ``u_ahb.image[5].value[24]``, whose input delay counted from ``u_ahb.snapshot_pending`` at 286.8 ps.
The earlier record named ``req3_valid`` into ``u_req_west.control_out[3]``, the first path of that report; that path had 12.1 ps.

The same layouts were timed again with the top's reference. Only the port class changed:

=================== ========= ========= ========= ========= ========= ========= ========= =========
Port class (e)      func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF
                    setup     hold      setup     hold      setup     hold      setup     hold
=================== ========= ========= ========= ========= ========= ========= ========= =========
reference before    18.5      30.9      209.3     6.8       7,133.4   12.9      7,561.2   **-2.1**
top registers       19.9      30.9      215.5     6.8       7,157.6   30.9      7,572.5   6.8
=================== ========= ========= ========= ========= ========= ========= ========= =========

With the top's reference the ``shift`` FF ``hclk`` reference is ``u_ahb.image[3].value[15]`` (clock at 295.6 ps, early), taken over all 571 ``hclk`` registers, and the same ``ahb_hwdata[24]`` path has 6.8 ps, as in ``func``.
``runs/worst_paths.rst`` keeps the record of the change.

Registers behind clock gates in shift
-------------------------------------

In ``shift`` the SDC holds ``scan_en`` at 1.
The timer then disables the unconditional ``CLK`` to ``GCLK`` arc of the ``ICGx`` clock gates, because one of their conditional falling arcs is true, so only the falling edge passes a gate.
Every register behind a clock gate would get no active edge and would not be timed in ``shift``: 15,960 of 20,572 registers on ``clk`` and 515 of 571 on ``hclk`` in the first flat run (partition netlist copy ``37a1a4d6``, top ``a5f9543d``).
The script therefore moves the case from the ``scan_en`` port onto the ``SE`` pins of the scan flops once the SDC is read, and the gates keep their enables.
Every register then gets its rising edge.

Clock latency
-------------

Latency is the propagated arrival of the rising ``clk`` edge at the register clock pins, with the derates.
Clock gates and memories are left out, as in the port delay reference.
The last column is the level's mean late latency less that of the top's registers.
Figures from the latest run (``build/flat/clock_func_ss.txt`` and ``clock_func_ff.txt``, layouts of commit ``a51869d``):

======== ========== ============ ============ ============ ========== ============ ============ ============ ==========
Level    Registers  SS early     SS late      SS late      SS vs top  FF early     FF late      FF late      FF vs top
                    min (ps)     mean (ps)    max (ps)     (ps)       min (ps)     mean (ps)    max (ps)     (ps)
======== ========== ============ ============ ============ ========== ============ ============ ============ ==========
lpm_top  4,728      453.2        546.4        585.3        0.0        277.4        337.3        363.6        0.0
u_pipe0  3,947      485.1        574.4        581.2        28.0       300.7        355.5        361.6        18.2
u_pipe1  3,947      470.2        552.6        559.4        6.2        283.5        332.4        338.5        -4.9
u_pipe2  3,947      452.5        533.8        540.6        -12.6      277.1        326.3        332.4        -11.0
u_pipe3  3,947      450.7        531.5        538.3        -14.9      277.0        326.0        332.1        -11.3
======== ========== ============ ============ ============ ========== ============ ============ ============ ==========

The partitions' mean late latency lies within 28 ps of the top's at SS and within 19 ps at FF.

Failure demonstration
---------------------

``make flat-timing-demo`` ran two bad inputs on the layouts of commit ``a51869d``, with the seven classes:

============================================== ============================ ===================================================
Bad input                                      Run                          Result
============================================== ============================ ===================================================
``tests/cases/flat_tight_period.sdc``          partition alone, func SS     fails, class d setup -62.1 ps and class e -90.5 ps
``u_pipe3`` left out of ``FLAT_INSTANCES``     both levels, func SS         fails, ``u_pipe3`` parasitics cover 2.06 %, under 99 %
============================================== ============================ ===================================================

The reference check was shown to fail once by hand, on the layouts of commit ``064a9ff`` in ``shift`` at FF, with a copy of the script in which the clock pins were not disabled and the gates not opened.
That copy takes the old ``clk`` reference, ``u_pipe3/update_data[243]``, and fails on all 1,084 ``clk`` port delays (542 ports, ``-min`` and ``-max``) because that register is not a top register.
It also reproduces the 2.1 ps port hold miss.
On the latest layouts the same copy picks a top register, ``u_req_west.data_out[26]`` over 3,044 ungated registers, so the check alone would not catch it there.

What is not covered
-------------------

* TT is not timed. Both modes are timed at SS and FF only.
* Every path through a memory rests on a typical-only view with 10 % derate, so those slacks are estimates.
* The parasitics are the flow's, one RC set without coupling, so crosstalk is not timed. The top's sign-off extracts its own, which moves the reference mean by about 3 ps (see Comparison with the top's sign-off).
* Slew, capacitance, fanout and pulse width are not checked flat.
* The partition's timing view is not compared with these flat figures.
* ``scan_en`` has no timed path: the SDC holds it by case analysis in each mode.
* The port groups' outside delays are reported, not checked. At SS the ``update``, ``scan_in``, ``flags`` and ``scan_out`` groups take more than their 426.9 ps budget (integration chapter, Port budgets of the partition).
