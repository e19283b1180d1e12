Speed grade 1,250 MHz
=====================

A faster bin of the released block: ``clk`` at 800 ps (1.25 GHz), 5.0 G lookups/s, with the function, ports, pins, outline and latency of release 1.0 (Panpipe-LPM architecture, section Speed grade 1,250 MHz).
Both grades build from one tree; ``GRADE=1250`` on make's command line selects this one.

Levels and files
----------------

============================= ============================================ ============================================
Item                          Base grade (release 1.0)                     1,250 MHz grade
============================= ============================================ ============================================
Sign-off configurations       ``signoff/lpm_pipe.toml``, ``lpm_top.toml``  ``signoff/lpm_pipe_1250.toml``, ``lpm_top_1250.toml``
Design files                  ``designs/LEVEL.json``, clk 0.8888 ns        ``designs/LEVEL_1250.json``, clk 0.8 ns, defines
Constraints                   ``constraints/LEVEL.sdc``                    the same files with ``LPM_GRADE=1250``
Partition port budgets        ``port_budgets_base``                        ``port_budgets_1250``
Flow settings                 ``flow/LEVEL.cfg.tcl``                       ``flow/LEVEL_1250.cfg.tcl`` on top of the base
Bus plan and routes           ``plan/bus_plan.tsv``, ``bus_routes.tsv``    ``plan/bus_plan_1250.tsv``, ``bus_routes_1250.tsv``
Build folders                 ``build/syn``, ``build/flow``, ``build/flat`` ``build/syn_1250``, ``build/flow_1250``, ``build/flat_1250``
============================= ============================================ ============================================

What changes from release 1.0, and why
--------------------------------------

* RTL, behind defines that only ``designs/lpm_top_1250.json`` sets:

  * ``LPM_UPDATE_SEAM_STATIONS``: update stations at seams 1 and 3, chained S1 to S2 to S3, so that pipe p and result table p get the beats through p stations, as they get the token. Reason: update hops ``S2-pipe3`` (560 um) -30.3 ps, ``engine-pipe1`` (490 um) -4.7 ps, ``engine-S2`` (650 um) -1.8 ps at 800 ps on the release layouts. 542 flops.
  * ``LPM_UPDATE_ENCODER_SPLIT``: a register (``boundary_word``) between the boundary select and the check-bit tree of the update engine. Reason: ``u_update.step`` into ``u_update.check_bits`` -21.2 ps, eleven cells of logic (select fan-out 183 ps, 8-way select 122 ps, parity tree 331 ps). Commit to acknowledge takes one more cycle (32 + beats).
  * The base grade's synthesised netlists are byte-identical to release 1.0's, and its release netlists are proved equal to the new RTL.

* Assertions in ``lpm_top`` (both grades): no update beat reaches a partition or a result table in its token's cycle or the 16 cycles after. The fault ``tests/faults/update_slot_before_settle.patch`` makes every bench run fail on them.
* Partition: SLVT by endpoint at the clock-tree stage on the decode and compare cones of L1, L2, L3 and the root (``flow/vt_swap.tcl``), never on a cell that reaches an endpoint under 26 ps of FF hold in the partition (20 ps flat); repair margins 10 ps setup, 9 ps hold (``runs/pipe_1250.rst``).
* Top: SLVT by endpoint on the flags, counters, result-table, engine, request and station classes, FF hold guard 20 ps (``runs/top_1250.rst``).
* Top: an ECO stage on the routed database (``flow/eco.tcl``) lays the request ports' hold padding again with LVT buffers, and the final stage reads its database; detailed routing starts from global routes down to -80 ps of SS setup, where only the request ports miss (``runs/top_1250_eco.rst``).
* Constraints: ``clk`` 800 ps; partition port budgets re-derived from the grade's partition layout and the release layouts' flat timing at 800 ps; ``flags`` 620 ps (the plan's ceiling is 650 ps).
* Both grades: leaf drivers behind a clock gate move to their registers' centre inside their region (the 45 ps clock slew aim at ``u_ahb.leaf``); timing views in the router on the final extraction, hand-off SDC in openroad with sign-off's reference registers.

Worst paths per class, before and after
---------------------------------------

Flat timing, func, worst setup at SS; before: the release layouts at 800 ps (``runs/grade_1250_baseline.rst``); after: the grade's layouts built at commit ``834f5b5``, with the top's ECO stage (``make flat-timing GRADE=1250``; ``runs/top_1250_eco.rst``).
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

* ``lpm_pipe_1250``: a whole sign-off run on the grade's partition of ``37d3bf6`` (``signoff run signoff/lpm_pipe_1250.toml --out build/signoff/trial_pipe_1250``, not a closure run) passed every check but ``record`` (no record yet): setup +16.4 ps SS, hold +6.4 ps FF, port skew 6.5 ps (``clk``, bar 40 ps), clock slew 30.8 ps TT, IR VDD 0.259 % and VSS 0.264 % (share 0.7 %), 64.4 mW (base 59.8 mW).
* ``lpm_top_1250``: a whole sign-off trial on the layout of ``37d3bf6`` failed on slack (the request ports, in ``tb/pending``) and electrical (``rst_n`` straight into a plain flop; the flow adds a port buffer there since ``e1db43c``); power, IR, levels and record need the partition's report in its own folder and a closure run; 25 checks passed (``runs/signoff_trial_1250.rst``). Sign-off has not read the ECO layouts' slack: a run of six checks on the layout of ``8ed7100`` passed ``power`` and was stopped to give the base grade's closure run the machine's memory, and a second one on the layout of ``834f5b5`` passed ``power``, ``electrical`` and ``clocks`` and was stopped at the end of the session (``runs/top_1250_eco.rst``). The top's IR and power by class are therefore not yet measured.
* The grade's partition report for the top's checks: ``signoff run signoff/lpm_pipe_1250.toml --only power,ir --out build/signoff/lpm_pipe_1250`` on the partition's layout of this tree (the same as ``37d3bf6``'s) passed both, 64.359 mW.
* Power by class of one partition, sign-off's figures at TT (base: release run of ``932baef``; grade: the sign-off run above):

  ============== ========= ============
  Class (mW)     Base      1,250 MHz
  ============== ========= ============
  Clock          1.061     1.173
  Sequential     1.483     1.646
  Combinational  1.110     1.359
  Macro          56.145    60.181
  Leakage        1.564     1.636
  Total          59.798    64.359
  ============== ========= ============

* The total is sign-off's ``power_mw``; the class figures are its ``*_power_mw`` figures as reported, which do not add up to the total.
* Top of the base grade, closure run of ``c9ef6e2`` (``runs/make_signoff_c9ef6e2.rst``): clock 3.338, sequential 4.542, combinational 1.431, macro 284.475, leakage 1.042, total 293.785 mW; IR at the partitions' pins VDD 1.639 %, VSS 1.916 %, summed with the partition VDD 1.990 %, VSS 2.259 %. The grade's top: not yet measured.
* Static IR drop of the partition: 0.264 % at the grade (share 0.7 %), 0.351 % at the base grade (share 1.0 %), sign-off's ``ir`` figure.
* Clocks of the grade's top of ``834f5b5`` (``make measure-clock-lpm_top GRADE=1250``): ``clk`` port registers within 4.6 ps (SS) and 11.7 ps (FF) of their mean arrival, ``hclk`` within 41.8 ps (SS); slew at most 44.5 ps at SS against the 45 ps aim (``u_tag_line1.tag_line[168]``).
* Clocks of the grade's layouts (``make measure-clock-lpm_pipe measure-clock-lpm_top GRADE=1250`` at commit ``d466ebf`` on the layouts of ``37d3bf6``): ``clk`` port registers within 6.1 ps (partition) and 12.8 ps (top, FF) of their mean arrival against 40 ps; ``hclk`` port registers within 42.8 ps (top, SS) against 125 ps; slew at register, gate and memory clock pins at most 39.9 ps (partition) and 41.1 ps (top) at SS against the 45 ps aim. No early clock on the east response register.

Own checks on the grade's layouts
---------------------------------

On the layouts of ``834f5b5``: ``make check-routed GRADE=1250`` PASS (bus plan, floorplan and outline, bump points, bus routes), ``make flat-timing GRADE=1250`` as above.

On the layouts of ``37d3bf6``, at commit ``a058fdd`` or later, each with ``GRADE=1250``:

* ``check-routed`` parts (``make -f flow/flow.mk check-routed-lpm_pipe check-routed-lpm_top check-bumps``): bus plan, floorplan and outline, bump points PASS at both levels.
* ``make check-bus-routes``: PASS (layers, repeaters, lengths and stations of every hop, with ``plan/bus_routes_1250.tsv``).
* ``make check-scan``: every scan flop on its chain, all ten chains (2 in the partition, 8 at the top) shift, PASS.
* ``make check-reset``: control outputs known after reset at both levels, RTL and synthesised netlists, PASS.
* ``make check-flow-pipe``: utilisation 56.50 % at the start (56 +- 0.5 %, 0.004 points inside), SLVT, bus plan, floorplan PASS.
* ``make check-views-reference``, partition, against the partition's sign-off run: every port delay names sign-off's reference register, PASS.
* Not run on the grade: ``equiv-final`` (sign-off's own equivalence of the partition passed), ``make measure`` in full (it needs the top's sign-off report).

Hand-off
--------

* ``make handoff GRADE=1250 HANDOFF_REBUILD=0`` on the layouts of ``37d3bf6`` (at commit ``63528bb``): PASS, 13 files (225 MB) for ``lpm_pipe`` and 21 files (1,043 MB) for ``lpm_top`` in ``build/handoff_1250``. Its flat timing summary carries the request ports' misses.
* The timing views are written in the router on the final extraction, one corner a session; the SDC files in openroad, whose port delays name sign-off's reference registers.

Open
----

* The request ports' token bit at 800 ps (above), in ``tb/pending``.
* Sign-off of the ECO layouts, then the closure run (``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record``) and release run of the grade; the base grade's release run again on the same commit. The release run fails while the token bit is open, so release 1.1 would go out as not signed off.
* The grade's update hops in ``plan/bus_routes_1250.tsv`` are first figures from the base geometry, not yet set from the grade's routed top.
* The own checks and the hand-off above ran on the layouts of ``37d3bf6``; on the ECO layouts only the flow's final timing and flat timing have run.
