Speed grade 1,250 MHz
=====================

A faster bin of the released block: ``clk`` at 800 ps (1.25 GHz), 5.0 G lookups/s, with the function, ports, pins, outline and latency of release 1.0 (Panpipe-LPM architecture, section Speed grade 1,250 MHz).
Both grades build from one tree; ``GRADE=1250`` on make's command line selects this one.

Levels and files
----------------

============================= ============================================= ============================================================
Item                          Base grade (release 1.0)                      1,250 MHz grade
============================= ============================================= ============================================================
Sign-off configurations       ``signoff/lpm_pipe.toml``, ``lpm_top.toml``   ``signoff/lpm_pipe_1250.toml``, ``lpm_top_1250.toml``
Design files                  ``designs/LEVEL.json``, clk 0.8888 ns         ``designs/LEVEL_1250.json``, clk 0.8 ns, defines
Constraints                   ``constraints/LEVEL.sdc``                     the same files with ``LPM_GRADE=1250``
Partition port budgets        ``port_budgets_base``                         ``port_budgets_1250``
Flow settings                 ``flow/LEVEL.cfg.tcl``                        ``flow/LEVEL_1250.cfg.tcl`` on top of the base
Bus plan and routes           ``plan/bus_plan.tsv``, ``bus_routes.tsv``     ``plan/bus_plan_1250.tsv``, ``bus_routes_1250.tsv``
Build folders                 ``build/syn``, ``build/flow``, ``build/flat`` ``build/syn_1250``, ``build/flow_1250``, ``build/flat_1250``
============================= ============================================= ============================================================

Commit crossing fix and sign-off
--------------------------------

* The top's RTL changed for both grades at ``879fd3f`` (design review, DR-16 and DR-17): the AHB reset drops the commit request only while the AHB side sees the core in reset, ``INJECT`` clears only with no request up, and the engine waits for ``core_seen_running``.
* The grade's partition layout is unchanged since ``6e09330``; its top was laid out again by the same flow, ECO stage included. At ``5e032dd`` the ECO stage pads once more each request endpoint under 5 ps of FF hold in its session (43 endpoints), since flat timing of the layout of ``879fd3f`` read ``u_req_west.data_out[253]`` 3.0 ps worse (-0.2 ps).
* Closure run of ``5e032dd`` (``runs/make_signoff_1250_5e032dd.rst``): ``lpm_pipe_1250`` and ``lpm_top_1250`` SIGNOFF PASS; every own check and measure passed. No release run of the grade.
* The worst-path table below is from the closure run of ``6e09330`` unless a row names ``5e032dd``; the sections after it are from the closure run of ``5e032dd``.

What changes from release 1.0, and why
--------------------------------------

* RTL, behind defines that only ``designs/lpm_top_1250.json`` sets:

  * ``LPM_UPDATE_SEAM_STATIONS``: update stations at seams 1 and 3, chained S1 to S2 to S3, so that pipe p and result table p get the beats through p stations, as they get the token. Reason: update hops ``S2-pipe3`` (560 um) -30.3 ps, ``engine-pipe1`` (490 um) -4.7 ps, ``engine-S2`` (650 um) -1.8 ps at 800 ps on the release layouts. 542 flops.
  * ``LPM_UPDATE_ENCODER_SPLIT``: a register (``boundary_word``) between the boundary select and the check-bit tree of the update engine. Reason: ``u_update.step`` into ``u_update.check_bits`` -21.2 ps, eleven cells of logic (select fan-out 183 ps, 8-way select 122 ps, parity tree 331 ps). Commit to acknowledge takes one more cycle (32 + beats).
  * Until ``879fd3f`` the base grade's synthesised netlists were byte-identical to release 1.0's, and its release netlists were proved equal to the RTL with the grade's defines added. ``879fd3f`` changes the top's RTL in both grades (the commit crossing fix below).

* Assertions in ``lpm_top`` (both grades): no update beat reaches a partition or a result table in its token's cycle or the 16 cycles after. The fault ``tests/faults/update_slot_before_settle.patch`` makes every bench run fail on them.
* Partition: SLVT by endpoint at the clock-tree stage on the decode and compare cones of L1, L2, L3 and the root (``flow/vt_swap.tcl``), never on a cell that reaches an endpoint under 26 ps of FF hold in the partition (20 ps flat); repair margins 10 ps setup, 9 ps hold (``runs/pipe_1250.rst``).
* Top: SLVT by endpoint on the flags, counters, result-table, engine, request and station classes, FF hold guard 20 ps (``runs/top_1250.rst``).
* Top: an ECO stage on the routed database (``flow/eco.tcl``) lays the request ports' hold padding again with LVT buffers, and the final stage reads its database; detailed routing starts from global routes down to -80 ps of SS setup, where only the request ports miss (``runs/top_1250_eco.rst``).
* Constraints: ``clk`` 800 ps; partition port budgets re-derived from the grade's partition layout and the release layouts' flat timing at 800 ps; ``flags`` 620 ps (the plan's ceiling is 650 ps).
* Both grades: leaf drivers behind a clock gate move to their registers' centre inside their region (the 45 ps clock slew aim at ``u_ahb.leaf``); timing views in the router on the final extraction, hand-off SDC in openroad with sign-off's reference registers.

Worst paths per class, before and after
---------------------------------------

Flat timing, func, worst setup at SS; before: the release layouts at 800 ps (``runs/grade_1250_baseline.rst``); after: the grade's layouts of its closure run of ``6e09330``, the same as those built at ``834f5b5``, with the top's ECO stage (``make flat-timing GRADE=1250``; ``runs/top_1250_eco.rst``, ``runs/make_signoff_1250_6e09330.rst``).
The partition's layout and its classes are those of ``37d3bf6``; the top's classes moved by at most a few ps with the rebuild.

================================ ============ ============ ===================================================
Class                            Before (ps)  After (ps)   Lever
================================ ============ ============ ===================================================
L1 read                          -56.6        +27.2        SLVT, 1,132 cells
L2 read                          -58.3        +16.4        SLVT, 1,235 cells
L3 read                          -70.1        +23.3        SLVT, 1,758 cells
Root decode                      -56.8        +38.3        SLVT, 366 cells
Result-table reads               -50.0        +33.4        SLVT, 297 cells
Update hops (worst)              -30.3        +110.0       stations at seams 1 and 3
Flags into the counters          -23.3        +68.2        SLVT repeaters, 53 cells
Update engine                    -21.2        +96.9        encoder split
Request ports (``5e032dd``)      -12.0        +13.5        ECO stage; FF hold +2.0 ps
Responses to the ports           +18.8        +100.6       none
================================ ============ ============ ===================================================

Request ports
-------------

* At 800 ps the west register's inputs have a narrow window: the input delays count from the mean clock arrival, a port path gets no reconvergence credit, and the 5 % derates act on about 580 ps of latency at SS and 320 ps at FF. Without delay cells the data bits read about +190 ps of SS setup, -120 ps of SS hold and -83 ps of FF hold, so a pad must give a ps of FF hold for at most about 2.1 ps of SS setup.
* Three attempts in the flow (SLVT on the class, buffers in place of delay cells, the west register's clock one tree level earlier) left the class open; the tree stage's RVT delay cells cost about 2.5 ps of SS setup for a ps of FF hold in these paths.
* The ECO stage on the routed top takes the tree stage's delay cells out of the request inputs (676 on the layout of ``5e032dd``) and pads again with LVT buffers (about 1.8 ps of SS setup for a ps of FF hold), trims the padding on extracted wires, then pads once more each request endpoint under 5 ps of FF hold whose setup has room. The stage also pads one scan input of ``u_tag_line3`` that the router's extraction read 13 ps better than the final extraction on the layout of ``8ed7100``.
* The token bit ``u_req_west.control_out[4]``, open in release 1.1 at FF hold -17.6 ps, meets in the top laid out at ``879fd3f`` and after: sign-off setup +10.9 ps (SS, the top's worst), and its hold no longer the worst. Its setup path is a valid bit's fall through ``OR5x1``, its hold path another valid bit's rise.
* Final timing of ``5e032dd``, one corner a session: every request endpoint meets; worst FF hold +3.3 ps (``u_req_west.data_out[124]``), TT +14.7 ps. Flat: request ports SS setup +13.5 ps, FF hold +2.0 ps.

SLVT and hold cells
-------------------

============ ======= =============== =================== ===========================================
Level        Cells   SLVT            Hold cells          Run
============ ======= =============== =================== ===========================================
lpm_pipe     23,239  4,491 (19.3 %)  1,177               ``runs/pipe_1250.rst``, A7
lpm_top      26,183  0               697 and 2,112 pads  ``runs/make_signoff_1250_5e032dd.rst``
============ ======= =============== =================== ===========================================

* The top's pads are the ECO stage's ``BUFx2`` LVT buffers on the request inputs and one on a scan input; the tree and route stages' hold cells number 697.
* FF hold, flat, of the layouts of ``5e032dd``: top registers +5.1 ps, inside the partitions +7.2 ps, top memories +8.5 ps (estimate), request ports +2.0 ps.
* Port budgets held in flat timing at SS and FF in both modes; nearest: ``scan_in`` 542.6 of 565 ps, ``flags`` 509.8 of 620 ps, ``lookup`` 427.7 of 495 ps.
* Base grade for comparison: 22,725 and 23,337 cells, no SLVT, 1,264 hold buffers at the top.

Sign-off, IR and power
----------------------

Closure run of commit ``5e032dd``: ``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=4 SIGNOFF_CORES=12`` (``runs/make_signoff_1250_5e032dd.rst``).

* ``lpm_pipe_1250``: SIGNOFF PASS, 28 checks passed: setup +16.4 ps SS, hold +6.4 ps FF, IR VDD 0.259 % and VSS 0.264 % (share 0.7 %), 64.36 mW.
* ``lpm_top_1250``: SIGNOFF PASS, 30 checks passed: setup +10.9 ps SS, hold +3.3 ps FF; ``levels``, ``ir``, ``power``, ``clocks``, ``electrical`` and ``faults`` passed; 316.97 mW; 5.0 G lookups/s.
* ``record`` wrote the grade's record in ``runs/signoff.csv`` (8 rows of the top changed; the partition's rows unchanged). No release run of the grade.
* Static IR drop (``make measure``): top at the partitions' pins VDD 1.764 %, VSS 2.062 % (share 2.3 %); both levels VDD 2.023 %, VSS 2.326 % (at most 3 %). Base grade: top 1.639 % and 1.916 %, both levels 1.991 % and 2.259 %.
* Power by class at TT: ``doc/release.rst``, release 1.2. The memories' power is their Liberty view's and the configuration's estimate per macro, so the macro class and the totals are estimates; the macro class grows with the clock (60.2 against 56.1 mW a partition).
* Clocks (``make measure``): ``clk`` port registers within 6.1 ps (partition) and 8.6 ps (top, FF) of their mean arrival against 40 ps; ``hclk`` within 33.1 ps (top, SS) against 125 ps; slew at register, gate and memory clock pins at most 39.9 ps (partition) and 40.2 ps (top) at SS against the flow's 45 ps aim. No early clock on the east response register.
* The flow's final slacks equal sign-off's at both levels (0.0 ps).

Own checks on the grade's layouts
---------------------------------

In the closure run of ``5e032dd``, beside the top's sign-off: ``check-flow``, ``check-routed`` (bus plan, floorplan and outline, bump points, bus routes with ``plan/bus_routes_1250.tsv``), ``check-scan`` (all ten chains shift), ``check-reset``, ``equiv-final`` (both final netlists against the RTL with the grade's defines), ``flat-timing`` (func and shift at SS and FF, port budgets held) and every measure (utilisation, clocks, SLVT share, cells, IR of both levels and summed, agreement) passed.

* Utilisation: partition 56.50 % at the start (56 +- 0.5 %), 57.63 % final; top 16.36 % at the start, 16.84 % final.
* Cells as placed: 119,139 (26,183 + 4 x 23,239), 1.0 % over the plan's 118,000; 56 memories.

Hand-off
--------

* ``make handoff GRADE=1250 HANDOFF_REBUILD=0`` on the layouts of the closure run of ``5e032dd``: PASS, 13 files (225 MB) for ``lpm_pipe`` and 21 files (1,062 MB) for ``lpm_top`` in ``build/handoff_1250``.
* ``make check-views-reference GRADE=1250 VIEWS_REFERENCE_lpm_pipe=build/signoff/lpm_pipe_1250/timing VIEWS_REFERENCE_lpm_top=build/signoff/lpm_top_1250/timing``: PASS at both levels in both modes. The target's default folders are the base grade's, so the grade's must be named.
* The timing views are written in the router on the final extraction, one corner a session, with no driving cell on the inputs; the SDC files in openroad, whose port delays name sign-off's reference registers.

Open
----

* The grade's release run (``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--release``): not run. The closure run of ``5e032dd`` wrote the record that it would compare.
* Bus routes: the update rows and the ``pipe1-RT1`` indices of ``plan/bus_routes_1250.tsv`` are set from one routed top of the grade (``37d3bf6``), where the base grade's rule took three layouts; its other rows are the base grade's.
* The router's extraction and the final extraction differ by up to 13 ps on some clock paths, and the ECO stage's session reads request endpoints up to 3 ps better in FF hold than flat timing: the stage pads one scan input of ``u_tag_line3`` and keeps a 5 ps hold floor on the request endpoints for it.
