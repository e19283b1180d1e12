Top, hold buffers
=================

The routed top of commit ``a51869d`` holds 26,365 cells against the 14,000 estimate (review finding DR-9).
This record says where its hold buffers stand and why.
No change to the design or the flow came of it.

Counts
------

* Cells named by the repair that added them, in ``build/flow/lpm_top/6_final.v``: 6,448 ``rebuffer*`` (long wires), 4,314 ``hold*``, 1,373 ``load_slew*``.
* The clock-tree stage added 2,772 hold buffers on 591 endpoints (``4_cts.log``: worst -83.2 ps at ``u_req_west.data_out[311]$_DFF_P_/D`` at FF before repair).
* The repair on global routes added 1,530 more (``5_route.log``): the router's repair pads 1,576 endpoints that meet hold too narrowly for coupling and variation (RSZ-9495).
* ``python3 scripts/hold_chains.py build/flow/lpm_top/6_final.v`` gives 1,432 chains ending at 1,331 pins:

.. code-block:: text

   hold_chains: 4314 hold buffers in 1432 chains, 1331 pins at their ends
        331  (top).A          inverters that turn a scan flop's QN into Q
        325  u_req_west.D     the request registers behind the west ports
        203  u_counters.D
        121  u_counters.SI
        115  u_ahb.SI
         62  u_tag_line.D
         61  u_update.SI
   starts: 535 top cells, 324 ports, 143 u_rsp_east, 141 u_counters, 119 u_rt, 115 u_ahb, ...

* Each of the 320 request registers ``u_req_west.data_out[*]`` takes a chain of 5 to 9 hold buffers from its port (12, 53, 114, 122 and 19 registers): 2,323 of the 4,314.

Cause at the request ports
--------------------------

* The port budgets count from the register nearest the mean clock arrival at every corner (the constraints' ``at_mean_arrival``), midway between early and late.
* A hold check on an input launches at that register's early arrival and captures at the request register's late arrival, with the 5 % derates on both, and the timer gives no reconvergence credit for the common trunk (``clock reconvergence pessimism 0.0`` in the path report).
* At the clock-tree stage, with wires estimated from placement, the reference register's early arrival at FF was 292.8 ps and the request registers' late arrival up to 341.8 ps, against a mean of 314.4 ps.
* A request bit then needed about 65 ps of delay at FF: the 49 ps between the two arrivals, 8 ps of hold uncertainty and the flop's 7.9 ps hold time.
* About 30 ps of the 49 ps is the derate on the top's clock latency of about 300 ps at FF, which is as deep as it is because the top's registers are balanced to the partitions' inside registers.
* On the extracted layout the request registers lie within 8 ps of the mean (``make measure``: the ``clk`` port registers within 5.9 ps at FF, 11.7 ps at SS), and sign-off takes ``u_req_west.data_out[13]$_DFF_P_/CLK`` as these ports' reference pin at FF.

A trial that was not kept
-------------------------

* Reading the constraints after the placement estimate of the wires in every stage (in the stage reader and at the tree) was run in a scratch build from the same placement.
* The clock-tree stage came out the same (25,106 cells, SS setup -126.6 ps, FF hold 6.3 ps), and global route nearly so (26,397 cells against 26,365 routed before): the tree stage already estimated the wires before it read the constraints.
* The padding belongs to the tree's spread at the placement estimate, not to the order of reading.

Fix at the cause (commit ``958f219``)
------------------------------------

One attempt, with three changes, judged first at the clock-tree stage of a scratch build from the ``a51869d`` placement and partition views, then on the full rebuild of ``958f219`` (the layouts of the ``make signoff`` run):

* Hold repair takes the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the bar on sub-x1 cells had kept from every repair: one delay cell gives the 20 to 40 ps at FF that a chain of ``BUFx2`` gave five to nine cells at a time.
* The repair on global routes and on extracted wires pads only the ends that miss the hold margin (``repair_timing -hold_missed_only``); the padding of ends that meet it narrowly (RSZ-9495) had added 1,530 buffers.
* Every repairing and reporting stage reads the constraints again once the wire estimate or the extracted parasitics are in (``runs/flow_signoff_agreement.rst``).

The partition's port budgets, its hold margin (7 ps, was 5) and the top's (7 ps, was 5) changed in the same commits; the partition then holds 756 hold buffers, against 2,335 at ``a51869d``.

Hold buffers of the top by class of their chain's start (``scripts/hold_chains.py`` on the netlist written from ``4_cts.odb`` and on ``6_final.v``):

.. code-block:: text

   layout                        stage    request  AHB  station  other   total
                                          inputs   inputs hops   cells
   a51869d                       4_cts     1,841     1     90     852    2,784
   a51869d                       6_final   2,326     1    344   1,643    4,314
   scratch, a51869d placement    4_cts       706     5     47     872    1,630
   958f219                       4_cts       680     0     45     806    1,531
   958f219                       6_final     681     0     44     808    1,533

* ``958f219`` at the clock-tree stage: SS setup -171.7 ps (``a51869d``: -126.6 ps), FF hold +7.8 ps (+6.3 ps); before repair -827.7 ps and -65.7 ps. Setup closes on global routes (+34.9 ps SS on the final layout, ``reports/timing_func_ss.tsv``).
* The request inputs keep 681 hold cells on 320 bits, about two a bit, since the 49 ps at FF between the reference register's early arrival and the request registers' late arrival stands: it is the 5 % derate on the top's deep clock latency, with no reconvergence credit on a port path.
* ``958f219`` hold cells by kind at the top: 588 ``HB1xp67``, 537 ``HB3xp67``, 245 ``HB2xp67``, 115 ``HB4xp67``, 48 ``BUFx2``, ``BUFx3`` and ``BUFx4``.

Cells of the routed top by class (``scripts/measure_cells.tcl`` on ``6_final.def``):

.. code-block:: text

   class                  a51869d   958f219
   flops                    5,299     5,299
   clock gates                 35        35
   logic                    4,518     4,538
   synthesis buffers        3,810     3,831
   long-wire repeaters      6,443     6,498
   slew buffers             1,373     1,391
   port buffers                38        46
   hold buffers             4,314     1,533
   clock buffers              535       641
   as placed               26,365    23,812

* The design as placed: 114,712 cells (23,812 + 4 x 22,725), 2.8 % under the 118,000 planned; at ``a51869d`` 121,877 (23,878 a partition).

Not tried
---------

* A shallower top clock tree: the 5 % derate on about 300 ps of latency at FF is most of what the request inputs still need. The top's registers are balanced to the partitions' inside registers, so a shallower top tree needs a shallower partition tree too.

