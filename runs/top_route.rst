Top, placement to final layout
==============================

The top ``lpm_top`` was taken from synthesis through placement, the clock tree, repair at SS and FF, global and detailed routing, fill and the final GDS.
It reads the routed partition's abstract and its timing views at SS, TT and FF, written from the partition's final layout.
You rebuild it with ``make flow-top``, which runs ``flow/4_cts.tcl``, ``flow/5_route.tcl``, ``flow/6_final.tcl``, ``flow/stream.py`` and the picture on 8 threads.
From the floorplan to the GDS the top takes about four minutes of wall time.

Every stage from the clock tree on times SS and FF in one session, with 5 % OCV, 35 ps setup and 8 ps hold uncertainty, and 10 % on the memories.
Hold is repaired to 5 ps.
The partition's insides are seen only through its timing view, so every figure here leaves out the paths inside the partitions.

.. image:: ../doc/img/lpm_top_route.png

Placement against the routed views
----------------------------------

The top now reads ``build/flow/lpm_pipe/views/lpm_pipe.lef`` and ``lpm_pipe_ss.lib`` up to placement, and the view of each corner from the clock tree on.
``make check-flow-top`` passed on the placed top: strip at 16.6 % of 70 %, no SLVT, pins and stations as the bus plan has them, orientations, keep-outs and layers.

The first placement missed setup by 884.3 ps on one path, in the functional mode.
Chain 6 ends in the east response register, and its last shift wire runs about 500 um to ``scan_out[6]`` in the centre of the south edge, unbuffered over most of its length:

.. code-block:: text

   u_rsp_east.data_out[99]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    58.8   58.8
   ... 7 buffers ...                                           764.5
   load_slew6929/Y (BUFx6f_ASAP7_75t_L)                 751.2 1515.8
   scan_out[6] (out)                                           1560.4
   slack (VIOLATED)                                            -884.3

Placement after the floorplan change below buffered that wire, and the worst path became the read of pipe 3's high result table into ``u_rt3.table_uncorrectable`` (-17.2 ps with ideal clocks).

Band above the result tables
----------------------------

With the tables 8.64 um below the partitions, the global route had no overflow, but the detailed route did not converge.
It stood at 187 violations after 13 passes and was stopped there.
Every one lay at the north-west corner of the low table of pipe 0 (x 103 to 110 um, y 174 to 183 um) or of pipe 1 (x 360 to 380 um).
There the request and update buses from the west meet the 8.64 um band and the partition's pin field above it.

.. code-block:: text

   violation type: Short
           srcs: net:net16222 net:net9066
           bbox = (104.2930, 174.3360) - (104.3260, 174.3680) on Layer M6

The tables now stand 2.16 um above the south edge of the core, which leaves a band of 15.12 um under the partitions.
Strip, die and outline are unchanged.
The detailed route then ended with no violation.

======================== ============= =============== ==============
Band above the tables    Overflow      Detailed route  Passes
======================== ============= =============== ==============
8.64 um                  0             187, stopped    13
15.12 um                 0             0               7
======================== ============= =============== ==============

Clock tree
----------

The tree of ``clk`` feeds 4,728 top registers, the four partitions' clock pins and the eight result-table memories.
Each partition's view gives its insertion delay at the clock pin, 226 to 235 ps at SS for the clock slews seen here, and the tree balances against it.
The memories are taken off the clock before the tree is built, as the tree would otherwise put them on the partitions' early branch.

In the first routed layout each memory was put on the leaf net of the nearest ungated register of its table.
Both memories of a pair and that leaf's registers then shared one leaf buffer with about 100 um of wire:

* the clock slew at 16 register clock pins reached 236 ps at SS.
* the memory clock of ``u_rt3.u_ram_high`` arrived at 767.2 ps, 220 ps after its capture register, and its read path missed setup by 49.2 ps before repair.

Each memory now has a leaf buffer of its own, a copy of that register's leaf driver on the same parent net, placed at the memory's clock pin.
The worst clock slew at SS fell to 67 ps, on a gated branch (``u_counters.u_snapshot_gate``), and the memory buffers' own nets to 49 ps.

In the first routed layout the clock reached ``u_pipe3/clk`` at 337.1 ps at SS, which puts the partition's inside registers near 568 ps, while the top's registers reached up to 673.0 ps.
The clock-tree stage now adds BUFx4 cells at each partition clock pin until the pin's arrival plus the view's insertion delay lies within 10 ps of the mean arrival of the top's registers, or past it.
One cell each was enough, and the partitions' inside registers now lie 3 to 21 ps after that mean.

======================== ================== ================== ==================
At the clock tree        Inside registers   Mean of the top    Delay cells
======================== ================== ================== ==================
``u_pipe0``              674.2 ps           671.2 ps           1
``u_pipe1``              676.7 ps           671.2 ps           1
``u_pipe2``              692.2 ps           671.2 ps           1
``u_pipe3``              686.0 ps           671.2 ps           1
======================== ================== ================== ==================

Register clock arrivals after the tree, midway between early and late, on placement wires:

========= ======== =========== ================ ================================
Clock     Corner   Mean        Range            Port registers from the mean
========= ======== =========== ================ ================================
``clk``   SS       613.7 ps    595.7 to 639.9   W -3.7 to 5.2 ps, E 0.1 to 9.7 ps
``clk``   FF       358.7 ps    340.4 to 381.7   W 1.7 to 6.3 ps, E -7.5 to 11.0 ps
``hclk``  SS       580.0 ps    545.8 to 598.0   AHB slave -34.2 to 18.0 ps
``hclk``  FF       329.9 ps    306.3 to 342.1   AHB slave -23.6 to 12.3 ps
========= ======== =========== ================ ================================

* The tree of ``clk`` has 579 buffers and that of ``hclk`` 119.
* The ``hclk`` tree starts at the pin in the centre of the south edge, about 450 um from the AHB slave, so its latency is about 580 ps at SS for 571 registers.
* ``scan_en`` enters through one BUFx2 and fans out over a buffer tree of 435 nets with at most 41 scan enables each, and the four partitions' pins.

Results
-------

Flow figures are from ``build/flow/lpm_top/reports``; ``scan_en`` is left free, so the functional and shift paths are repaired together.
Setup is the worst at SS, hold the worst at FF.

======================= ========= ========= ========= ======== ============ ====== ========= ========
Stage                   SS WNS    SS TNS    FF hold   Cells    Area (um2)   SLVT   Overflow  DRC
======================= ========= ========= ========= ======== ============ ====== ========= ========
Placement (ideal)       -17.2 ps  -19.8 ps  not run   21,595   3,372.8      0      0         not run
Clock tree              0.4 ps    0 ps      -42.3 ps  26,562   4,051.8      0      not run   not run
Global route            0.4 ps    0 ps      6.7 ps    32,163   4,375.9      0      0         not run
Detailed route          1.9 ps    0 ps      6.4 ps    32,228   4,377.0      0      0         0
Final, filled           1.9 ps    0 ps      6.5 ps    32,228   4,377.0      0      0         0
======================= ========= ========= ========= ======== ============ ====== ========= ========

* TT setup is 122.3 ps and TT hold 18.5 ps on the final layout; FF setup is 189.3 ps.
* 7,804 cells (24 %) are LVT and none is SLVT.
* The hold miss left by the clock-tree stage (``req2_valid`` into ``u_req_west.control_out[4]``, -42.3 ps) was repaired on the global routes.
* The worst setup paths are the response register to ``rsp0_ptr[24]`` (1.9 ps) and ``req3_valid`` into the idle-slot decision at the west register (2.4 ps).

The top grew from 21,595 cells placed to 32,228.
About 5,700 of the new cells are hold buffers, 4,000 of them added behind the clock tree.
With a clock latency of about 360 ps at FF, the 5 % derates leave 30 to 40 ps of hold to mend between registers on different leaves, and the tag lines, station registers and scan links have little logic between registers.
About 5,100 are buffers that repair puts on nets that enter or cross the partitions and memories, to sharpen their edges against switching neighbours; no limit of the specification asks for them.

=================== ============ ================================================
Stage               Wall time    Work
=================== ============ ================================================
Floorplan and scan  3 s          outline, macros, pins, regions, grid, scan flops
Placement           12 s         global placement, chains, repair, legalising
Clock tree          31 s         tree, memory leaves, partition delays, repair
Route               82 s         global route and repair, detailed route, repair
Final               14 s         fill, checks, extraction, reports
GDS and picture     about 2 min  the partition's layout merged, then the picture
=================== ============ ================================================

Sign-off
--------

The sign-off command was run on the final DEF and GDS with the timing and layout checks only (``--only timing,layout``, 8 jobs, output in ``build/flow/so_top_layout``).
The figures below are those it had written when this record was made; the run was still going.

============================== ================ ================
Figure                         Sign-off         Limit
============================== ================ ================
Setup, func, SS                -0.1 ps          0
Setup, func, TT                126.3 ps         0
Setup, func, FF                196.5 ps         0
Hold, func, FF                 1.5 ps           0
Hold, func, TT                 13.6 ps          0
Hold, func, SS                 31.3 ps          0
Setup, shift, SS               7,181 ps         0
Setup, shift, TT               7,439 ps         0
Hold, shift, SS                31.3 ps          0
Hold, shift, TT                13.6 ps          0
Placement                      4 of 4 passed
============================== ================ ================

Two request inputs miss setup at SS by 0.1 ps or less, ``req1_key[20]`` into ``u_req_west.data_out[100]`` and ``req0_tag[3]`` into ``u_req_west.data_out[67]``.
Their budget counts from the register nearest the mean clock arrival (``u_rt1.output_ptr[23]``, 671 ps at SS), and the same inputs carry six to eight hold buffers, which the FF hold check of the same ports needs (``req2_valid`` into ``u_req_west.control_out[4]`` holds by 1.5 ps).
With a tree of about 670 ps at SS, the 5 % derates take about 65 ps of the window between the request edge and the west register from both checks.
The flow read at least 1.9 ps of setup on these paths; the extraction at sign-off reads them about 2 ps worse.

The power and IR-drop items could not run and count as failed:

.. code-block:: text

   ERROR power        0 of 1 items passed, 3072 s
           error run: the parasitics do not fit the layout (instance port_buffer_ahb_haddr\[0\]9257:A not found)

The clock-tree stage named each input's buffer after its port, so bus bits gave names with brackets in the middle (``port_buffer_ahb_haddr[0]9257``), which the parasitics no longer matched.
The same nets were then left without parasitics in the timing runs too.
``flow/4_cts.tcl`` now replaces every character but letters, digits and underscores in those names; the partition's buffered ports (``lk_upd``, ``lk_valid``, ``up_valid``) keep their names.
The layout above was built before that change and was not rebuilt or signed off again.

Power grid and supply points
----------------------------

The M9 straps are those of the power grid script, unchanged since the first floorplan: 1.6 um wide, 21.6 um apart for each net, VSS at x = 3.08 + 21.6k um and VDD at x = 6.28 + 21.6k um, from y = 2.28 um to the north edge.
The supply points that the sign-off configuration gives for VDD (x = 50 + 100k um) and VSS (x = 100 + 100k um) fall on a strap only at VDD x = 50 um and VSS x = 500 um.
The other 18 columns lie 1.3 to 10.5 um beside the nearest strap of their net.

What was not run
----------------

* The DRC and LVS decks were not run on the GDS.
* Flat timing across both levels was not run.
* The partitions' layout in the top's GDS is the partition's own final GDS; its memories and the result tables are made from their abstracts.
* Every path through a memory rests on its typical-only view with 10 % derate, so those slacks are estimates.
