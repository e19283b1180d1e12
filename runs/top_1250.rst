Top at 1,250 MHz
================

The top ``lpm_top`` of the 1,250 MHz grade, with the grade's partition (``runs/pipe_1250.rst``), the update stations at seams 1 and 3 and the split update encoder (defines ``LPM_UPDATE_SEAM_STATIONS`` and ``LPM_UPDATE_ENCODER_SPLIT``), SLVT by endpoint on the top's classes, and the gated clock leaves inside their registers' region (both grades).
Every run was ``make flow-pipe route-top GRADE=1250 FLOW_THREADS=8`` or ``make flow-top GRADE=1250 FLOW_THREADS=8`` in one build folder, which starts at the first stage whose inputs changed.
Stage figures come from the router's sessions, which time SS and FF together; flat timing reads both levels' final netlists and extractions one corner and one mode a session (``scripts/flat_timing.tcl`` with ``LPM_GRADE=1250``, ``plan/path_classes.tsv`` and ``plan/bus_routes_1250.tsv``).

Attempt 1: SLVT by endpoint on the failing classes
--------------------------------------------------

Commit ``ca88a94``; classes flags, counters, result tables, engine, west request register, stations; targets 15 ps; FF hold guard 20 ps.

.. code-block:: text

   4_cts_after_swap  flags +15.1, rt +15.1, stations +16.2, request +40.2 ps (SS); 359 cells swapped, none refused
   4_cts             SS setup   0.0 ps, FF hold -30.7 ps (class request); 24,309 cells, SLVT 358 (1.5 %)
   4_cts classes     flags +47.4, counters +623.0, rt +36.9, engine +428.5, request 0.0, stations +51.8 ps (SS)
   5_route           SS setup  -0.5 ps, FF hold -32.6 ps (class request); flags +110.8, rt +23.1, stations +87.5 ps
   hold buffers      1,405 at the tree, 1,455 after routing, none on an endpoint that an SLVT cell reaches

* Every class but the request ports meets at 800 ps; the update stations and the split encoder put the update hops and the engine far above 0 ps (engine +428.5 ps at the tree, was -21.2 ps flat on the release layouts).
* No SLVT cell went to the request class: at the swap its setup was +40.2 ps, before hold repair. Hold repair then padded the west register's inputs until SS setup reached 0.0 ps and stopped with -30.7 ps of FF hold.

Request ports: the window
-------------------------

One session a corner on the routed top of attempt 2 (scratch script, not committed): for each endpoint of ``u_req_west``, the SS setup and FF hold slack with the delay of the hold cells on the path taken out.

.. code-block:: text

   endpoint                          SS setup  FF hold   (without hold cells)
   u_req_west.data_out[*], worst          ~190      ~-75
   u_req_west.control_out[4] (token)      71.5     -33.8
   u_req_west.control_out[0]              73.9     -27.9

* The input delays count from the mean clock arrival of the top's registers, and a port path gets no reconvergence credit: the 5 % derates act on the whole latency of the reference register and of the west register, about 580 ps at SS and 320 ps at FF.
* At SS the west register's clock arrives 37 ps before the reference register's, at FF 36 ps after it (nominal), so both checks lose.
* A hold cell gives a ps of FF hold for about 2.5 ps of SS delay (HB1 2.9, HB2 2.7, HB4 2.5; BUFx2 about 2.4 in these paths). The data bits need about 84 ps at FF (208 ps at SS) against about 190 ps of SS setup; the token bit 34 ps (85 ps at SS) against 71.5 ps. Neither fits.
* The release had 88.8 ps more in every setup check and met both with 4.2 ps of FF hold in flat timing.

Attempt 2 of the request ports: buffers in place of delay cells
---------------------------------------------------------------

Hold repair, then the delay cells on the west register's input cones taken out and hold repaired again with delay cells barred (not kept).

.. code-block:: text

   4_cts      649 delay cells taken out; SS setup 0.1 ps, SS hold -41.6 ps, FF hold -43.7 ps
   5_route    SS setup -1.6 ps, FF hold -39.2 ps; 2,726 hold buffers
   flat       func SS: ports setup -10.3 ps, hold -34.0 ps; func FF: ports hold -33.8 ps

* Worse: repair stops at 0 ps of SS setup whatever cell it uses.

Attempt 3 of the request ports: the west register one tree level earlier
------------------------------------------------------------------------

Each of the 16 leaf drivers of ``u_req_west`` driven from the net above its parent buffer (commit ``8ed42f2``, not kept: ``37d3bf6``).

.. code-block:: text

   4_cts       the west register's clock 12 ps earlier at FF (late), 17 ps at SS (early)
   4_cts       SS setup -5.6 ps, FF hold -31.9 ps (class request)
   5_1_groute  SS setup -28.3 ps, FF hold -15.5 ps (class request); the route stage stops under -15 ps

* One level moves the clock too little to matter at FF, and costs SS setup first; a larger move would take the west register out of the 40 ps port-register bar at SS.

Flat timing of attempt 2
------------------------

Both levels' final layouts of attempt 2 (scratch sessions, grade constraints, ``port_budgets_1250``). Every class, hop and port group but the request ports meets at SS and FF in both modes.

.. code-block:: text

   func SS plan classes  L1 +27.2, L2 +16.4, L3 +23.3, root +38.3, update engine +100.2, flags +55.7,
                         counters +74.3, result-table reads +12.1, responses to ports +95.3, request ports -10.3 ps
   func SS update hops   engine-S1 +164.4, S1-S2 +121.9, S2-S3 +137.6, S3-pipe3 +90.5 ps (release at 800 ps: -30.3 worst)
   func SS port groups   update 479.9 of 540, flags 583.5 of 620, scan_in 530.1 of 565, lookup 438.8 of 495 ps
   func FF               hold: top +3.2, inside the partitions +7.2, request ports -33.8 ps
   shift SS and FF       hold: request ports -34.0 and -33.8 ps; all else met

Kept layout: flat timing
------------------------

The layout of attempt 1's settings, rebuilt at commit ``37d3bf6`` (the same stage figures as attempt 1: routed SS setup -0.5 ps, FF hold -32.6 ps). Both levels' final layouts, scratch sessions with the grade's constraints.

.. code-block:: text

   func SS classes       top +45.7, into +85.5, out_of +61.5, inside +38.3, mem_pipe +16.4 (estimate), mem_top +21.3 (estimate),
                         ports -2.9 ps setup, -14.3 ps hold
   func SS plan classes  L1 +27.2, L2 +16.4, L3 +23.3, root +38.3, update engine +100.4, flags +61.5, counters +74.9,
                         result-table reads +21.3, responses to ports +96.3, request ports -2.9 ps
   func SS update hops   worst S3-pipe3 +102.6 ps; engine-S1 +171.8, S1-S2 +106.9, S2-S3 +134.6 ps
   func SS port groups   lookup 436.8 of 495, update 476.2 of 540, reset 436.0 of 460, scan_in 514.5 of 565,
                         flags 583.3 of 620, scan_out 442.3 of 505 ps (all held; FF held too)
   func FF hold          top +4.6, inside +7.2, mem_top +3.7 (estimate), counters +7.8, update engine +9.1,
                         request ports -29.1 ps
   shift SS and FF       only the request ports fail: hold -14.3 and -29.1 ps

Open
----

* Request ports at 800 ps: three attempts, best figure attempt 1 (routed top: SS setup -0.5 ps, FF hold -32.6 ps). What limits it: the derates on the clock latency of port paths without reconvergence credit, and the mean-arrival reference; the fix needs a shorter clock latency at the top or a reference that the top's tree tracks at both corners.
