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
``summary.txt``                   input hashes, worst slack per class, bus hops, port groups, port delay reference, annotation, clock latency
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
It fails as well when a partition port group's outside delay is above its setup budget or below its hold budget in ``constraints/lpm_pipe.sdc`` (see Partition port groups).

``make flat-timing FLAT_TOP=0`` times the partition alone with its own constraints and writes to ``build/flat/partition``.
``make flat-timing-demo`` runs the check on three bad inputs and passes only when each fails for the expected reason.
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
Port budgets           ``constraints/lpm_pipe.sdc``, table ``port_budgets``                     read as text (``FLAT_PIPE_SDC``)
====================== ======================================================================= ==========================================

The partition's Liberty view is not read, so each ``lpm_pipe`` instance links to the partition's own netlist and the hierarchy is kept.
The make rules copy both netlists and both SPEF files into ``build/flat/netlist`` first.
The netlist copies leave out fill and tap cells, which have no pins and make up 99 % of the top's instances.
The copies also keep the inputs fixed while the flow rewrites a level.

Each ``6_final.spef`` is openroad's extraction of the level's final DEF (``flow/extract.tcl``), with the kit's one set of extraction rules, so SS and FF read the same parasitics.
It is the same extraction that sign-off makes of the same layout.
In the ``make signoff`` run of commit ``6701e6d`` the SPEF files that sign-off wrote for both levels equal ``6_final.spef`` byte for byte apart from their date line.
Before commit ``3beb385`` ``6_final.spef`` came from the router's extractor, which gave about 5 % more net capacitance (partition of commit ``958f219``: 62.6 pF against 59.3 pF).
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

The counts below are from the ``make signoff`` run of commit ``6701e6d``, the same in both modes and at both corners (``reference_MODE_CORNER.txt``):

========= ============================== ======================================================
Clock     Register set                   Count
========= ============================== ======================================================
``clk``   top registers on ``clk``       4,728 (clock gates and the 8 result-table memories left out)
``hclk``  top registers on ``hclk``      571
========= ============================== ======================================================

The top's sign-off recorded the same counts, 4,728 and 571, on the layouts of commit ``064a9ff``.

Comparison with the top's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing and the top's sign-off read the same extraction of the top (see What is read).
The top's sign-off in the ``make signoff`` run of commit ``6701e6d`` names its reference pins in ``build/signoff/lpm_top/timing/func/CORNER/effective.sdc``.
Its ``setup.rpt`` and ``hold.rpt`` give the late and early clock arrival at a reference pin where a port path starts from it.
Its files do not give the mean itself, so the means are not compared here, only the reference registers and their arrivals (``func``, in ps):

====== ======== ========================================== ============== ========================================== ==============
Corner Clock    Sign-off reference register                Early / late   Flat reference register                    Early / late
====== ======== ========================================== ============== ========================================== ==============
FF     ``clk``  ``u_req_station2.data_out[30]``            329.4 / 375.5  ``u_rsp_station2.data_out[71]``            329.6 / 375.4
FF     ``hclk`` ``u_ahb.image[8].value[3]``                276.1 / 312.5  ``u_ahb.image[8].value[3]``                276.1 / 312.5
SS     ``clk``  ``u_update.image_data[298]``               not reported   ``u_rsp_east.data_out[97]``                529.0 / 603.1
SS     ``hclk`` ``u_ahb.image[6].value[9]``                458.2 / 521.3  ``u_ahb.image[6].value[9]``                458.2 / 521.3
====== ======== ========================================== ============== ========================================== ==============

The ``hclk`` reference is the same register at both corners, with the same arrivals.
The ``clk`` references are different registers.
At FF their arrivals lie within 0.2 ps of each other.
At SS no port path in sign-off's reports starts from its ``clk`` reference, so that arrival is not compared.

On the layouts of commit ``064a9ff`` (func, FF) the comparison was made once with the means, and is not current.
At that time the flat session read the router's SPEF, while the top's sign-off extracted its own parasitics from the layout with its own via resistance settings:

==================================================== ============== ========================================== ==============
Session                                              ``clk`` mean   ``clk`` reference register                 ``hclk`` mean
==================================================== ============== ========================================== ==============
top's sign-off (its own record)                      350.5 ps       ``u_update.beat_data[196]`` (350.5 ps)     317.3 ps
flat, the sign-off's extracted top SPEF              350.5 ps       ``u_req_station2.data_out[90]`` (350.6 ps) 317.3 ps
flat, the router's top SPEF (``make flat-timing``)   347.2 ps       ``u_tag_line3.tag_line[221]`` (347.2 ps)   316.7 ps
==================================================== ============== ========================================== ==============

With the same parasitics the mean and the register set agreed, and the ``hclk`` reference was the same register (``u_ahb.image[7].value[21]``).
The two ``clk`` references lay 0.015 ps apart in the sign-off's record, so they were a tie.
With the router's SPEF the mean was 3.3 ps earlier at FF, and 2.2 ps earlier at SS (607.8 ps against 610.0 ps).
That offset came from the router's extraction, which flat timing no longer reads.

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

Each group has its own budget in the table ``port_budgets`` of ``constraints/lpm_pipe.sdc``: an outside delay for setup in ``func``, one in ``shift``, and a hold figure.
The script reads that table and fails the session in these cases:

* The setup outside delay of a group is above the group's figure for the mode.
* The hold outside delay of a group is below the group's hold figure.
* A group has no budget in the table, or the table cannot be read.
* The worst path of a group crosses no partition pin in its report.

The figure is taken from the worst-slack path of each group and check only.
A path from a partition back into itself by a bare wire (scan chain 6, from ``scan_out[0]`` of ``u_pipe3`` into its ``scan_in[1]``) has no outside part, is listed as ``loop``, and is judged by its flat slack alone.
A group with no timed path (``scan_en``) is listed as ``none`` and is not checked.
The integration chapter holds the table of budgets and figures.

Results
-------

Latest run
~~~~~~~~~~

This is the ``make signoff`` run of commit ``6701e6d`` (layouts of that commit), which ran ``make flat-timing`` beside the top's sign-off.
The four sessions took 204 s of wall time.
``build/flat/summary.txt`` keeps the input hashes: netlist copies ``3568146d`` (partition) and ``28586aca`` (top), SPEF ``54555c4b`` (partition) and ``db50b05b`` (top).
``runs/flat_timing_excerpt.txt`` is the committed excerpt of this run.

Every class of every mode and corner has a path, and every class meets setup and hold.
Every port group is within its budget (integration chapter, Port budgets of the partition).
All four sessions pass.

Worst slack in ps (figures marked E start or end at a memory and are estimates):

============ ========= ========= ========= ========= ========= ========= ========= =========
Class        func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF
             setup     hold      setup     hold      setup     hold      setup     hold
============ ========= ========= ========= ========= ========= ========= ========= =========
top (a)      67.6      26.1      362.2     4.8       8,305.6   26.1      9,094.2   4.8
into (b)     58.5      166.3     355.3     75.9      9,169.7   166.3     9,466.5   75.9
out_of (c)   65.5      50.5      355.8     16.9      9,176.7   50.5      9,467.0   16.9
inside (d)   32.0      27.1      401.4     5.6       9,143.2   27.1      9,512.6   5.6
mem_pipe (e) 18.7 E    83.7 E    282.5 E   14.7 E    9,129.9 E 83.7 E    9,393.7 E 14.7 E
mem_top (f)  38.8 E    89.2 E    297.1 E   11.2 E    9,150.0 E 89.2 E    9,408.3 E 11.2 E
ports (g)    76.8      26.5      233.7     4.2       7,359.8   26.5      7,625.1   4.2
============ ========= ========= ========= ========= ========= ========= ========= =========

The worst figure of each mode and corner:

====== ====== ==================================================================== ==================
Mode   Corner Worst setup (ps)                                                     Worst hold (ps)
====== ====== ==================================================================== ==================
func   SS     18.7 E (``mem_pipe``); 32.0 the worst extracted (``inside``)          26.1 (``top``)
func   FF     233.7 (``ports``)                                                    4.2 (``ports``)
shift  SS     7,359.8 (``ports``)                                                  26.1 (``top``)
shift  FF     7,625.1 (``ports``)                                                  4.2 (``ports``)
====== ====== ==================================================================== ==================

The port delays counted from these registers, the same in ``func`` and ``shift``:

====== ======== ======================================== ============ ============ ============
Corner Clock    Reference register                       Set mean     Early        Late
                                                         (ps)         (ps)         (ps)
====== ======== ======================================== ============ ============ ============
SS     ``clk``  ``u_rsp_east.data_out[97]``              566.0        529.0        603.1
SS     ``hclk`` ``u_ahb.image[6].value[9]``              489.8        458.2        521.3
FF     ``clk``  ``u_rsp_station2.data_out[71]``          352.5        329.6        375.4
FF     ``hclk`` ``u_ahb.image[8].value[3]``              294.3        276.1        312.5
====== ======== ======================================== ============ ============ ============

The SDC's own mean agrees with the script's to 0.1 ps (566.1 ps against 566.0 ps for ``clk`` at SS, equal elsewhere).

The parasitics annotated every net: 24,749 nets of the top and 25,243 of each partition instance, none left out.

The worst path of each class and check, ``func`` mode:

============ ====== ====================================================== =========================================================== =========
Class        Check  Start                                                  End                                                         Slack
============ ====== ====================================================== =========================================================== =========
top (a)      setup  ``u_update.step[2]`` (SS)                              ``u_update.check_bits[50]``                                 67.6
top (a)      hold   ``u_req_west.data_out[1]`` (FF)                        ``u_req_west.data_out[57]``                                 4.8
into (b)     setup  ``u_update_station2.data_out[246]`` (SS)               ``u_pipe3/update_data[246]``                                58.5
into (b)     hold   ``u_update.beat_data[10]`` (FF)                        ``u_pipe0/update_data[10]``                                 75.9
out_of (c)   setup  ``u_pipe3/ix_err[2]`` (SS)                             ``u_counters.level_uncorrectable_held[14]``                 65.5
out_of (c)   hold   ``u_pipe0/ix_valid`` (FF)                              ``u_rt0.address_valid``                                     16.9
inside (d)   setup  ``u_pipe3/root_node[204]`` (SS)                        ``u_pipe3/u_root.correct_uncorrectable``                    32.0
inside (d)   hold   ``u_pipe0/u_l1.g_read.side_q[8]`` (FF)                 ``u_pipe0/u_l1.correct_side[5]``                            5.6
mem_pipe (e) setup  ``u_pipe0/g_l3[1].u_bank1.u_macro`` (SS)               ``u_pipe0/u_l3.correct_uncorrectable``                      18.7 E
mem_pipe (e) hold   ``u_pipe0/g_slice[1].slice[115]`` (FF)                 ``u_pipe0/u_l2_low.u_macro``                                14.7 E
mem_top (f)  setup  ``u_rt0.u_ram_high.u_macro`` (SS)                      ``u_rt0.table_corrected``                                   38.8 E
mem_top (f)  hold   ``u_rt0.leaf_word_held[26]`` (FF)                      ``u_rt0.u_ram_low.u_macro``                                 11.2 E
ports (g)    setup  ``req0_valid`` (SS)                                    ``u_req_west.control_out[4]``                               76.8
ports (g)    hold   ``req3_tag[9]`` (FF)                                   ``u_req_west.data_out[313]``                                4.2
============ ====== ====================================================== =========================================================== =========

The worst setup path of the whole design is the L3 memory read into its correct stage in ``u_pipe0`` (18.7 ps at SS), an estimate.
The worst extracted setup path lies inside the partition, from ``u_pipe3/root_node[204]`` into the root's correct stage (32.0 ps).
The worst hold path is the top's port path ``req3_tag[9]`` into ``u_req_west.data_out[313]`` at FF (4.2 ps).
Its input delay counts from the ``clk`` reference register above, ``u_rsp_station2.data_out[71]`` (early arrival 329.6 ps).
In ``shift`` the same hold paths are worst, and every class has more than 7 ns of setup slack.

Change of the port delay reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This change was made and timed once, on the layouts of commit ``064a9ff``, with the router's SPEF and five path classes, and was not repeated on later layouts.
The runs before it took the mean clock arrival over every register that the clock reached when the SDC was read: the registers of both levels and the memories, and in ``shift`` the ungated registers alone, since ``scan_en`` closed the gates at that moment.
On the layouts of commit ``064a9ff`` the ``shift`` FF references were then ``u_pipe3/update_data[243]`` on ``clk`` and ``u_ahb.snapshot_pending`` on ``hclk``, the latter taken over 56 ungated ``hclk`` registers.
The port class failed by 2.1 ps in hold on ``ahb_hwdata[24]`` into ``u_ahb.image[5].value[24]``, whose input delay counted from ``u_ahb.snapshot_pending`` at 286.8 ps.
The earlier record named ``req3_valid`` into ``u_req_west.control_out[3]``, the first path of that report; that path had 12.1 ps.

The same layouts were timed again with the top's reference. Only the port class (then class e) changed:

=================== ========= ========= ========= ========= ========= ========= ========= =========
Port class          func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF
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
In the ``make signoff`` run of commit ``6701e6d`` the case sat on 21,069 scan flop ``SE`` pins, and no register clock pin was left without a rising arrival in either mode.

Clock latency
-------------

Latency is the propagated arrival of the rising clock edge at the register clock pins, with the derates.
Clock gates and memories are left out, as in the port delay reference.
The last column is the level's mean late latency less that of the top's registers on the same clock.
Figures from the ``make signoff`` run of commit ``6701e6d`` (``build/flat/clock_func_ss.txt`` and ``clock_func_ff.txt``; ``shift`` gives the same figures):

================ ========== ============ ============ ============ ========== ============ ============ ============ ==========
Level, clock     Registers  SS early     SS late      SS late      SS vs top  FF early     FF late      FF late      FF vs top
                            min (ps)     mean (ps)    max (ps)     (ps)       min (ps)     mean (ps)    max (ps)     (ps)
================ ========== ============ ============ ============ ========== ============ ============ ============ ==========
lpm_top, clk     4,728      507.3        604.4        637.7        0.0        307.3        375.7        403.6        0.0
u_pipe0, clk     3,947      526.4        614.4        621.4        10.0       325.6        381.4        386.3        5.7
u_pipe1, clk     3,947      525.8        614.3        621.3        9.9        323.5        379.6        384.5        3.8
u_pipe2, clk     3,947      529.2        617.9        624.9        13.5       326.8        383.1        388.0        7.4
u_pipe3, clk     3,947      534.5        623.2        630.2        18.8       325.0        380.6        385.5        4.8
lpm_top, hclk    571        422.6        521.4        538.5        0.0        255.0        312.8        325.9        0.0
================ ========== ============ ============ ============ ========== ============ ============ ============ ==========

The partitions' mean late latency lies within 19 ps of the top's at SS and within 8 ps at FF, and every partition is later than the top.

Failure demonstration
---------------------

``make flat-timing-demo`` has three bad inputs:

============================================== ============================ ===================================================================
Bad input                                      Run                          Expected failure
============================================== ============================ ===================================================================
``tests/cases/flat_tight_period.sdc``          partition alone, func SS     setup slack of class ``inside`` below 0
``u_pipe3`` left out of ``FLAT_INSTANCES``     both levels, func SS         ``u_pipe3`` parasitics under 99 %
``tests/cases/flat_budget_half.sdc``           both levels, func SS         ``update`` outside delay over its budget of 426.9 ps
============================================== ============================ ===================================================================

The third input gives every group 426.9 ps, half the period less half the setup uncertainty, as the budgets stood at the RTL freeze.

Results of ``make flat-timing-demo`` on the layouts of the ``make signoff`` run of commit ``6701e6d`` (run after it in the same clone, 371 s; ``build/flat/demo``):

============================================== ============================ ===================================================================
Bad input                                      Run                          Result
============================================== ============================ ===================================================================
``tests/cases/flat_tight_period.sdc``          partition alone, func SS     fails, class ``inside`` setup -68.0 ps, ``mem_pipe`` -81.3 ps, ``ports`` -89.9 ps
``u_pipe3`` left out of ``FLAT_INSTANCES``     both levels, func SS         fails, ``u_pipe3`` parasitics cover 2.06 % and the top's 98.63 %, under 99 %; with ``u_pipe3`` unextracted, ``out_of`` hold -11.9 ps and four port groups beyond their budgets
``tests/cases/flat_budget_half.sdc``           both levels, func SS         fails, ``lookup`` 430.1 ps, ``update`` 610.4 ps, ``scan_in`` 567.0 ps and ``flags`` 678.6 ps over 426.9 ps
============================================== ============================ ===================================================================

The target passed: the check failed on all three bad inputs.

The reference check was shown to fail once by hand, on the layouts of commit ``064a9ff`` in ``shift`` at FF, with a copy of the script in which the clock pins were not disabled and the gates not opened.
That copy took the old ``clk`` reference, ``u_pipe3/update_data[243]``, and failed on all 1,084 ``clk`` port delays (542 ports, ``-min`` and ``-max``) because that register is not a top register.
It also reproduced the 2.1 ps port hold miss.
On the layouts of commit ``a51869d`` the same copy picked a top register, ``u_req_west.data_out[26]`` over 3,044 ungated registers, so the check alone would not have caught it there.
This was not repeated on later layouts.

What is not covered
-------------------

* TT is not timed. Both modes are timed at SS and FF only.
* Every path through a memory rests on a typical-only view with 10 % derate, so those slacks are estimates.
* The parasitics are one RC set without coupling, so crosstalk is not timed.
* Slew, capacitance, fanout and pulse width are not checked flat.
* The partition's timing view is not compared with these flat figures.
* ``scan_en`` has no timed path: the SDC holds it by case analysis in each mode, so its budget is not checked.
* A port group's budget is checked on the worst-slack path of the group only. Another path of the group with more slack and a larger outside delay is not checked.
* A worst path listed as ``loop`` (scan chain 6 on ``u_pipe3``) is held to no budget. In the ``make signoff`` run of commit ``6701e6d`` this was the ``scan_in`` hold at SS and the ``scan_out`` hold at FF.
* ``make flat-timing-demo`` was not run on the layouts of commit ``6701e6d``, and its third bad input has no recorded result.
