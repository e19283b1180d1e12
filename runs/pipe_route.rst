Partition, clock tree to final layout
=====================================

The partition was taken from its placement through the clock tree, timing repair at SS and FF, global and detailed routing, fill, the final GDS and its views.
You rebuild it with ``make flow-pipe``, which runs ``flow/4_cts.tcl``, ``flow/5_route.tcl``, ``flow/6_final.tcl``, ``flow/stream.py`` and ``flow/views.tcl`` on 8 threads.
The whole flow from the floorplan takes about one minute of wall time.

Every stage from the clock tree on times SS and FF in one session, with 5 % OCV, 35 ps setup and 8 ps hold uncertainty, and 10 % on the memories.
``scan_en`` is left free in the flow, so that the functional and the shift paths are repaired together.
Hold is repaired to 5 ps, which flat timing at the top will take back.

Global route
------------

The first global route kept back a quarter of each layer's capacity, as the kit's own flow does.
It ended with overfull edges just north of the pin field, between the L1 and L2 macros, where the input buses turn towards their registers:

.. code-block:: text

   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   Total          3275760        646230           19.73%             3 /  1 / 18

Less reserve did not clear it, since the router stops once every overfull edge still has real tracks.
With no reserve the route has no overflow, and the detailed route that follows is clean, so the flow keeps no reserve.

============== ========= ============ =========== ==========
Reserve        Overflow  SS setup     FF hold     Detailed
============== ========= ============ =========== ==========
0.25           18        12.3 ps      11.7 ps     not run
0.20           4         10.5 ps      12.1 ps     not run
0.15           6         10.8 ps      12.3 ps     not run
0              0         11.6 ps      12.1 ps     0 violations
============== ========= ============ =========== ==========

Clock slew
----------

The tree builder held the slew at the register clock pins to 45 ps at SS, but not at the inner buffers.
Behind the clock gate of the L2 correct stage one BUFx12 drove 14 leaf buffers over 116 um, and the far ones saw 69 ps at TT, over the 60 ps limit.
The flow now sets a 45 ps bound on every clock path before the tree is built, so the trunks are buffered too.
The worst clock-pin slew at TT fell to 36 ps.

Port buffers
------------

The first sign-off run of the routed partition failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 88 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: lk_upd, lk_valid, up_valid

These inputs feed the reset gating of their valid registers.
The clock-tree stage now puts a BUFx2 behind each input that meets logic (four ports) and keeps it from later repair.
The second run passed that item.

Results
-------

Flow figures are from ``build/flow/lpm_pipe/reports``; slacks are the worst of both modes, with ``scan_en`` free.
Hold is the worst at FF, setup the worst at SS.

======================= ========= ========= ========= ======== ============ ====== ========= ========
Stage                   SS WNS    SS TNS    FF hold   Cells    Area (um2)   SLVT   Overflow  DRC
======================= ========= ========= ========= ======== ============ ====== ========= ========
Placement (ideal)       21.5 ps   0 ps      not run   21,433   3,474.4      0      0         not run
Clock tree              11.4 ps   0 ps      7.4 ps    23,067   3,630.1      0      not run   not run
Global route            11.4 ps   0 ps      12.0 ps   23,703   3,696.7      0      0         not run
Detailed route          12.6 ps   0 ps      11.4 ps   23,703   3,696.7      0      0         0
Final, filled           12.6 ps   0 ps      11.4 ps   23,703   3,696.7      0      0         0
======================= ========= ========= ========= ======== ============ ====== ========= ========

* FF setup is 231.1 ps and TT setup 174.4 ps on the final layout.
* 9,753 cells (41 %) are LVT and none is SLVT. Repair may use RVT and LVT only.
* The tree has 180 buffers, a latency of 214 to 230 ps at SS and a skew of 16 ps.
* The kit has no antenna rules, so the antenna checks count 0 by construction.

The sign-off run (timing and layout checks only) read the final DEF and GDS.

============================== ================ ================
Figure                         Sign-off         Limit
============================== ================ ================
Setup, func, SS                14.9 ps          0
Hold, func and shift, FF       11.7 ps          0
Hold, func and shift, SS       34.8 ps          0
Setup, shift, SS               9,126 ps         0
Clock-pin slew at TT           29.4 ps          60 ps
Port-register skew             6.8 ps           44 ps
Clock skew                     19.6 ps
Router violations              0                0
Static IR drop                 0.37 %           1.0 % (share of 3 %)
============================== ================ ================

The worst setup path runs from the L3 macro read data into ``u_l3.correct_uncorrectable`` (``g_l3[3].u_bank0.u_macro/rd_out[72]``).
The worst hold path is a shift path, ``u_l2.out_side[66]`` into the scan input of ``u_l2.g_read.side_q[72]``.

Views
-----

Each corner's view is written in its own session from the final layout, with the constraints read without driving cells.
The LEF abstract closes every layer up to M6 over the die but the pins.

======= ============ ========== ================= ===================
Corner  Setup        Hold       Clock-pin slew    Port register off
======= ============ ========== ================= ===================
SS      12.6 ps      32.8 ps    46.8 ps           6.0 ps
TT      186.9 ps     19.8 ps    35.9 ps           4.4 ps
FF      237.4 ps     12.0 ps    31.7 ps           4.1 ps
======= ============ ========== ================= ===================

What was not run
----------------

* The DRC and LVS decks were not run on the GDS.
* The memories have no layout in the kit. Their GDS cells are made from their abstracts (outline and pins), so the decks see them as black boxes.
* The top was not placed or timed against the routed views, and flat timing across both levels was not run.
* Every path through a memory rests on its typical-only view with 10 % derate, so those slacks are estimates.
