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

Commit crossing fix, ``879fd3f``
--------------------------------

* The top's RTL changed for both grades (design review, DR-16 and DR-17): the AHB reset drops the commit request only while the AHB side sees the core in reset, ``INJECT`` clears only with no request up, and the engine waits for ``core_seen_running``.
* The grade's partition layout is unchanged; its top was laid out again by the same flow, ECO stage included, and run through sign-off in a closure run of ``879fd3f`` (``runs/make_signoff_1250_879fd3f.rst``): the partition SIGNOFF PASS with its figures unchanged; the top without a verdict (the run was stopped in ``faults``), with 28 checks passed and ``slack`` failed alone, where the token bit now meets hold (FF +1.1 ps worst at a request data bit) and its pending row held nothing; flat timing misses FF hold by 0.2 ps on ``req3_key[13]`` into ``u_req_west.data_out[253]``.
* The tables below are from the closure run of ``6e09330``, on the RTL before the fix, unless a row names ``879fd3f``.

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
Request ports                    -12.0        +1.8         ECO stage; open: token bit hold -17.8 ps at FF
Responses to the ports           +18.8        +100.6       none
================================ ============ ============ ===================================================

Request ports
-------------

* At 800 ps the west register's inputs have a narrow window: the input delays count from the mean clock arrival, a port path gets no reconvergence credit, and the 5 % derates act on about 580 ps of latency at SS and 320 ps at FF. Without delay cells the data bits read about +190 ps of SS setup, -120 ps of SS hold and -83 ps of FF hold, so a pad must give a ps of FF hold for at most about 2.1 ps of SS setup.
* Three attempts in the flow (SLVT on the class, buffers in place of delay cells, the west register's clock one tree level earlier) left the class open; the tree stage's RVT delay cells cost about 2.5 ps of SS setup for a ps of FF hold in these paths.
* The ECO stage on the routed top takes the 2,217 delay cells out and pads again with LVT buffers (about 1.8 ps for a ps), then trims the padding on extracted wires. In the final timing, one corner a session, every request endpoint meets but the token bit: SS setup +2.3 ps, data bits' FF hold +1.7 ps and up. The stage also pads one scan input that the router's extraction read 13 ps better than the final extraction.
* The token bit ``u_req_west.control_out[4]`` stays open: FF hold -17.6 ps, TT -8.1 ps (SS +4.2 ps). Its setup path is a valid bit's fall through ``OR5x1`` (about 67 ps at SS), its hold path another valid bit's rise (14 ps at FF), and the window would need a pad of SS to FF ratio under 1.3. The plan's other lever for the idle-slot logic, a split behind the grade's define, is beyond the class's three attempts. It stands in ``tb/pending``.

SLVT and hold cells
-------------------

============ ======= =============== =================== ===========================================
Level        Cells   SLVT            Hold cells          Run
============ ======= =============== =================== ===========================================
lpm_pipe     23,239  4,491 (19.3 %)  1,177               ``runs/pipe_1250.rst``, A7
lpm_top      26,243  359 (1.4 %)     769 and 2,515 pads  ``runs/top_1250_eco.rst``, layout of ``834f5b5``
============ ======= =============== =================== ===========================================

* The top's pads are the ECO stage's LVT buffers on the request inputs (1,983 ``BUFx2``, 430 ``HB1xp67``, 101 ``BUFx3`` on the layout of ``8ed7100``) and one on a scan input; the tree and route stages' hold cells number 769. Before the ECO stage the routed top of this tree carried 2,985 hold cells, 2,217 of them on the request inputs.
* No hold cell of either level stands on an endpoint that an SLVT cell reaches; the lowest FF hold of such an endpoint at the top is 23.7 ps (flow figure).
* FF hold, flat, of the layouts of ``834f5b5``: top registers +6.5 ps, inside the partitions +7.2 ps, result-table memories +17.1 ps (estimate), request ports -17.8 ps (token bit).
* Port budgets held in flat timing at SS and FF in both modes; nearest: ``scan_in`` 529.6 of 565 ps, ``flags`` 569.8 of 620 ps, ``lookup`` 429.0 of 495 ps.
* Base grade for comparison: 22,725 and 23,812 cells, no SLVT, 1,533 hold buffers at the top.

Sign-off, IR and power
----------------------

Closure run of commit ``6e09330``: ``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=4 SIGNOFF_CORES=12`` in a fresh clone with an empty build folder (``runs/make_signoff_1250_6e09330.rst``). Its layouts equal those of ``834f5b5``.

* ``lpm_pipe_1250``: SIGNOFF PASS, 28 checks passed: setup +16.4 ps SS, hold +6.4 ps FF, clock slew 30.8 ps TT, IR VDD 0.259 % and VSS 0.264 % (share 0.7 %), 64.36 mW.
* ``lpm_top_1250``: SIGNOFF OPEN, not signed off: 29 checks passed, ``slack`` open on the token bit alone (hold -17.6 ps FF, -8.1 ps TT, 1 of 13,077 endpoints; the row of ``tb/pending``); setup +2.3 ps SS; ``levels``, ``ir``, ``power``, ``clocks``, ``electrical`` and ``faults`` passed; 316.95 mW; 5.0 G lookups/s.
* ``record`` wrote the grade's first record in ``runs/signoff.csv`` (15 figures of the partition, 17 of the top). No release run of the grade: the release bars fail on the open item.
* Static IR drop (``make measure``): top at the partitions' pins VDD 1.764 %, VSS 2.062 % (share 2.3 %); both levels VDD 2.023 %, VSS 2.326 % (at most 3 %). Base grade: top 1.639 % and 1.916 %, both levels 1.990 % and 2.259 %.
* Power by class, sign-off's figures at TT (base: release run of ``6e09330``; grade: the closure run above). The top counts each partition with the power of its own run. The class figures are sign-off's ``*_power_mw`` as reported, which do not add up to the total.

  ============== ============ ============ ============ ============
  Class (mW)     ``lpm_pipe`` ``lpm_pipe`` ``lpm_top``  ``lpm_top``
                 base         1,250 MHz    base         1,250 MHz
  ============== ============ ============ ============ ============
  Clock          1.061        1.173        3.338        3.970
  Sequential     1.483        1.646        4.542        5.876
  Combinational  1.110        1.359        1.431        1.720
  Macro          56.145       60.181       284.475      305.385
  Leakage        1.564        1.636        1.042        1.048
  Total          59.798       64.359       293.785      316.951
  ============== ============ ============ ============ ============

* The memories' power is their Liberty view's and the configuration's estimate per macro, so the macro class and the totals are estimates; the macro class grows with the clock (60.2 against 56.1 mW a partition).
* Clocks (``make measure``): ``clk`` port registers within 6.1 ps (partition) and 11.7 ps (top, FF) of their mean arrival against 40 ps; ``hclk`` within 41.8 ps (top, SS) against 125 ps; slew at register, gate and memory clock pins at most 39.9 ps (partition) and 44.5 ps (top, ``u_tag_line1.tag_line[168]``) at SS against the flow's 45 ps aim. Sign-off's ``clocks``: slew 34.4 ps at TT, port skew 41.8 ps (``hclk``). No early clock on the east response register.
* The flow's final slacks equal sign-off's at both levels (0.0 ps), the token bit's included.

Own checks on the grade's layouts
---------------------------------

In the closure run of ``6e09330``, beside the top's sign-off: ``check-flow``, ``check-routed`` (bus plan, floorplan and outline, bump points, bus routes with ``plan/bus_routes_1250.tsv``), ``check-scan`` (all ten chains shift), ``check-reset``, ``equiv-final`` (both final netlists against the RTL with the grade's defines) and every measure (utilisation, clocks, SLVT share, cells, IR of both levels and summed, agreement) passed.
``flat-timing`` failed on the token bit alone: FF hold -17.8 ps in func and shift; func and shift at SS passed, and the port budgets held at SS and FF.

* Utilisation: partition 56.50 % at the start (56 +- 0.5 %), 57.63 % final; top 16.36 % at the start.
* Cells as placed: 119,199 (26,243 + 4 x 23,239), 1.0 % over the plan's 118,000; 56 memories.

Hand-off
--------

* ``make handoff GRADE=1250 HANDOFF_REBUILD=0`` on the layouts of the closure run of ``6e09330``: PASS, 13 files (225 MB) for ``lpm_pipe`` and 21 files (1,053 MB) for ``lpm_top`` in ``build/handoff_1250``. Its flat timing summary carries the token bit's miss.
* ``make check-views-reference GRADE=1250 VIEWS_REFERENCE_lpm_pipe=build/signoff/lpm_pipe_1250/timing VIEWS_REFERENCE_lpm_top=build/signoff/lpm_top_1250/timing``: PASS at both levels in both modes. The target's default folders are the base grade's, so the grade's must be named.
* The timing views are written in the router on the final extraction, one corner a session, with no driving cell on the inputs; the SDC files in openroad, whose port delays name sign-off's reference registers.

Open
----

* The request ports' token bit at 800 ps (above), in ``tb/pending``; the grade's top is not signed off.
* The grade's release run (``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--release``): not run; it fails while the token bit is open.
* Bus routes: the update rows and the ``pipe1-RT1`` indices of ``plan/bus_routes_1250.tsv`` are set from one routed top of the grade (``37d3bf6``), where the base grade's rule took three layouts; its other rows are the base grade's.
* The router's extraction and the final extraction differ by up to 13 ps on some clock paths; the ECO stage pads one scan input of ``u_tag_line3`` for it.
