Design review
=============

The plan of Panpipe-LPM was reviewed before design work by reading it against the requirements (Panpipe-LPM requirements).
Each finding below names its failing case, its severity, the fix now in the specification, and the test or run that
shows it. The state column says what has been run on the current design: the bench runs of both levels in Verilator and in the four-state simulator, and the routed layouts of both levels.

First review
------------

Three reviews by reading, each aimed at one kind of failure: ordinary operation, limits and mode changes, and budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - A root, L1 or L2 update spans both 256-bit macro words. With one beat per idle slot, lookups between the beats
       read a half-new node and get a wrong child with valid check bits.
     - high
     - Node buffer in each partition. The commit token ``lk_upd`` writes every macro of the node in one cycle.
     - ``lpm_top_tb`` run ``update`` (rewrites under full-rate lookups)
     - passes
   * - DR-2
     - Tags delayed by ``LAT_PIPE`` alone join the response of the request three cycles later.
     - high
     - Tag delay is ``LAT_PIPE`` + ``LAT_RT``. Both constants are in ``rtl/lpm_params.vh`` and asserted by both benches.
     - ``lpm_top_tb`` run ``tags``
     - passes
   * - DR-3
     - A corrected error inside a partition never reaches the counters in the top.
     - medium
     - ``ix_corr`` beside ``ix_index``, now one bit per level (see R2-6).
     - ``lpm_top_tb`` runs ``errors`` and ``vectors_errors``
     - passes
   * - DR-4
     - An 8-bit update address cannot reach leaves above 255.
     - high
     - The top's branch of the update bus carries the 12-bit leaf index.
     - ``lpm_top_tb`` runs ``tags`` and ``vectors_update`` (leaves 0, 2047, 2048 and 4095 on every pipe)
     - passes
   * - DR-5
     - ``hresetn`` during a commit clears staging and sends zero boundaries with valid check bits to every replica.
     - high
     - The engine copies image, target and mask into ``clk`` registers. Staging data has no reset. ``req`` holds
       through ``hresetn`` alone, and ``INJECT`` clears only with ``req`` low. The ``hclk`` side reads busy until the
       acknowledge is low.
     - ``lpm_top_tb`` runs ``commit_resets`` and ``ahb_reset``
     - passes
   * - DR-6
     - A staging write while busy changes a commit in flight.
     - high
     - Staging writes and COMMIT get ERROR while busy.
     - ``lpm_top_tb`` runs ``commit_resets`` and ``registers``
     - passes
   * - DR-7
     - ``rst_n`` alone clears the root flops, and every key then takes child ``NB`` with ``hit`` = 1.
     - high
     - Table, root and buffer data flops have no reset.
     - ``lpm_top_tb`` run ``core_reset``
     - passes
   * - DR-8
     - A synchronous reset does not reach a register behind a closed clock gate.
     - medium
     - Each gated register with a reset has its gate enable ORed with the reset.
     - ``lpm_top_tb`` run ``ahb_reset`` in the four-state simulator
     - passes
   * - DR-9
     - Repeaters every 100 um push the top over its cell estimate.
     - medium
     - One driver per hop of at most one partition pitch, counted bottom-up; hold repair with the kit's delay cells, padding only the ends that miss the margin.
     - Cells by class at synthesis and after routing (the specification, section Size; ``runs/top_hold_buffers.rst``)
     - closed at commit ``958f219``: 14,281 cells at synthesis against 14,000; routed 23,812 (was 26,365), within the 28,000-cell ceiling of the limits. Hold buffers 1,533 (was 4,314), 681 of them on the 320 request inputs (was 2,326): one delay cell where a chain of five to nine ``BUFx2`` stood. What remains on the request inputs is the 5 % derate on about 300 ps of clock latency at FF, with no reconvergence credit on a port path. The long buses carry 6,498 repeaters, held to the bus route plan (``plan/bus_routes.tsv``).
   * - DR-10
     - Twelve macros in side columns leave no room for the L3 pin channels.
     - medium
     - L3 row on the north edge as four facing pairs, L1 and L2 in the south corners.
     - Floorplan and global route of ``lpm_pipe``
     - closed: global route without overflow, routed with no router violation

Second review
-------------

A second reading of the plan against the requirements, with six cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R2-1
     - A staging write right behind a COMMIT gets OKAY and changes staging while the core copies it, so a mixed
       image with valid check bits reaches every replica.
     - high
     - Every staging write and COMMIT gets ERROR while busy. The decision is made in the first data-phase cycle, so
       the transfer right behind an accepted COMMIT already sees busy.
     - ``lpm_top_tb`` runs ``registers`` and ``commit_resets``
     - passes
   * - R2-2
     - The next update can fill a buffer before the previous token has reached pipe 3, which then never gets the
       first update.
     - high
     - The acknowledge rises only 19 edges after the token leaves, once pipe 3's result table is written. The
       engine starts no beat before that.
     - ``lpm_top_tb`` runs ``commit_resets`` (commits back to back without polling) and ``update``
     - passes
   * - R2-3
     - An asynchronously asserted reset reaches synchronous resets and gate enables at any time in the cycle and
       can leave half of a root write done.
     - high
     - Each reset passes three flops of its own clock, so assertion and release are both synchronous.
     - ``lpm_top_tb`` runs ``core_reset`` and ``both_resets``, and static timing of the reset tree
     - passes
   * - R2-4
     - A core reset during an update stops the token between pipes, and the replicas then differ for good.
     - high
     - The commit request stays high in ``hclk``, so after the core reset ends the engine runs the same commit
       again from unchanged staging. With both resets together, where the AHB reset drops the request, the
       specification tells software to rewrite the node.
     - ``lpm_top_tb`` runs ``commit_resets`` (``rst_n`` in each cycle of a commit) and ``both_resets``
     - passes
   * - R2-5
     - The 3 % IR-drop limit is not shared between the levels, whose drops add.
     - medium
     - Shares of 1 % inside ``lpm_pipe`` and 2 % for the top. Sign-off holds each level to the full 3 % only, since a
       configuration cannot tighten a locked bar, so the project's own check must hold the shares and their sum.
     - Own IR-sum measure at the partitions' supply pins (``make measure``, ``scripts/measure_ir.py``)
     - passes: the specification's limits now hold each level to its share; both levels added, VDD 1.990 %, VSS 2.259 % (``make signoff`` run of commit ``6701e6d``)
   * - R2-6
     - One-bit ``ix_err`` and ``ix_corr`` cannot tell the top which level's counter to raise.
     - medium
     - ``ix_err`` and ``ix_corr`` are four bits each, one per level. An event is one lookup with an error at that level.
     - ``lpm_top_tb`` runs ``errors`` and ``vectors_errors``; ``lpm_pipe_tb`` run ``errors``
     - passes

Third review
------------

A reading of the plan as changed by the two rounds above, by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R3-1
     - ``hresetn`` while the engine waits for an idle slot clears the ``hclk`` side. A new COMMIT is accepted, and the
       old update's acknowledge then completes it without a broadcast.
     - high
     - ``req`` holds through ``hresetn`` alone, and the engine's active state crosses to ``hclk``. Busy holds until
       the engine is idle and the acknowledge is low.
     - ``lpm_top_tb`` run ``commit_resets`` (``hresetn`` at each step of a commit)
     - passes
   * - R3-2
     - The plan did not fix when COMMIT and SNAPSHOT set busy, so a transfer right behind them could be decided on
       old state (a torn copy, a torn count, or a COMMIT checked against the old TARGET).
     - high
     - Each transfer is decided in its first data-phase cycle, from the registers as they stand after the previous
       transfer.
     - ``lpm_top_tb`` run ``registers`` (each back-to-back pair at zero wait)
     - passes
   * - R3-3
     - Both resets during a commit leave the replicas different with no sign in STATUS.
     - medium
     - The specification states the outcome: software rewrites that node or leaf.
     - ``lpm_top_tb`` run ``both_resets``
     - passes
   * - R3-4
     - SNAPSHOT and COUNT were accepted while the core is in reset or a snapshot runs.
     - medium
     - SNAPSHOT gets ERROR while ``snap_busy`` or while the core is in reset, and COUNT gets ERROR while ``snap_busy``.
       Snapshot registers have no reset and change only at a copy.
     - ``lpm_top_tb`` runs ``registers`` and ``vectors_errors``
     - passes
   * - R3-5
     - 364 partition pins do not fit in 17 um of the south edge at one pin per M5 track.
     - medium
     - Pins spread over the centre of the south edge at a two-track pitch, grouped by bus.
     - Bus-plan check on the placed design
     - passes the bus-plan check: 364 pins over 35 um at a two-track pitch
   * - R3-6
     - Hold at the SRAM pins at FF is not budgeted, about 2,160 pins in the partition.
     - medium
     - No hold exception: hold repair pads the memory inputs at FF like any other endpoint.
     - Hold repair after the clock tree; flat timing's memory classes at FF
     - passes: flat hold at FF into and out of the partition's memories +14.7 ps (estimate, typical-only view), sign-off hold of ``lpm_pipe`` +5.6 ps (``make signoff`` run of commit ``6701e6d``)
   * - R3-7
     - One synchronised core reset register drives flops across the whole die in one cycle.
     - medium
     - The core reset is staged at each request station.
     - Top placement timing of the reset paths
     - fixed: the reset paths met timing at placement and routing
   * - R3-8
     - One update station at the middle seam gives hops of 380 to 460 um.
     - medium
     - Kept as one station while placement meets timing on these paths. Stations at every seam are the fix if
       routed timing misses.
     - Top placement timing of the update bus
     - met at routing with one station
   * - R3-9
     - The IR-drop limit is not split between the levels (as R2-5).
     - medium
     - As R2-5.
     - As R2-5
     - passes, as R2-5
   * - R3-10
     - Scan chain 6 holds both of ``u_pipe3``'s chains, about 1.6 times a balanced chain.
     - low
     - None. Shift time rises by that factor, and the port count stays as planned.
     - Chain lengths from the scan stitch
     - accepted

Speed grade 1,250 MHz
---------------------

One review by reading of the speed grade plan (Panpipe-LPM architecture, section Speed grade 1,250 MHz) against the budgets, with the release 1.0 figures.
The state column gives what has been run on the grade's layouts of this tree (run records ``runs/grade_1250_baseline.rst``, ``runs/pipe_1250.rst``, ``runs/top_1250.rst``, ``runs/top_1250_eco.rst``, ``runs/make_signoff_1250_6e09330.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-11
     - Four flat classes fail at 800 ps and the first plan named none of them: root decode, flags into ``u_counters``,
       update encoder, ``req0_valid`` into the idle-slot logic.
     - high
     - Each class or hop under 88.8 ps of slack at 888.8 ps is an item with its own lever. The plan classes of flat
       timing (``plan/path_classes.tsv``) time each of them at every attempt.
     - Flat timing of the release layouts at 800 ps (``runs/grade_1250_baseline.rst``), then of each grade layout
     - done: ten items listed, among them L1 and L2 reads (-56.6, -58.3 ps) and result-table reads (-50.0 ps), which
       the plan's table lacked; all met in flat timing of the grade's closure run of ``6e09330`` but the request
       ports' token bit (hold -17.8 ps at FF; ``runs/make_signoff_1250_6e09330.rst``); in the top laid out again at
       ``879fd3f`` the token bit meets, and one request data bit missed FF hold by 0.2 ps flat
       (``runs/make_signoff_1250_879fd3f.rst``); with one more ECO pad on each request endpoint under 5 ps of
       hold (``5e032dd``), every class meets flat, request ports FF hold +2.0 ps
       (``runs/make_signoff_1250_5e032dd.rst``)
   * - DR-12
     - M7 cannot carry an east-west bus or the clock spine; the update hops miss by 30.3, 4.7 and 1.8 ps.
     - high
     - Update stations at seams 1 and 3 behind ``LPM_UPDATE_SEAM_STATIONS``, chained from seam 1 to seam 3; long
       buses stay on M2 to M6, with M7 for vertical drops only. Assertions in ``lpm_top`` that no beat reaches a
       partition or result table in its token's cycle or the 16 after.
     - Both locked benches with the assertions; the fault ``tests/faults/update_slot_before_settle.patch`` fails
       the bench; bus route check on the grade's routed top
     - assertions pass in both grades and fail on the fault (0 of 12 runs; sign-off's ``faults`` check passed on the
       grade's top); update hops +102.6 ps or more in flat timing of the grade; bus route check of the grade passes
   * - DR-13
     - The macro clock lever is mostly derate: at most about 15 ps comes back on the L3 read.
     - medium
     - SLVT by endpoint on the decode and compare cones of L1, L2, L3 and the root, kept off cells that reach an
       endpoint under 26 ps of FF hold in the partition (20 ps flat).
     - Partition flow of the grade, SLVT cells and FF hold per class (``runs/pipe_1250.rst``)
     - met: memory clock pins already at their registers' arrival (3 ps to gain); SLVT 4,491 cells (19.3 %), L3
       +23.3 ps flat, root +38.3 ps flat
   * - DR-14
     - The port-skew figure 39.2 ps is ``hclk``'s, compared with ``clk``'s 44.4 ps bar; an early clock on the east
       response register would take FF hold from ``rsp*`` and the scan links.
     - medium
     - Bars per clock: ``clk`` 40 ps, ``hclk`` 125 ps at the grade; no early clock on the east register.
     - Sign-off's ``clocks`` item and the clock measure, per clock, on the grade's layouts
     - passed in the grade's closure run of ``6e09330``: ``clk`` port registers within 11.7 ps (top, FF) and 6.1 ps
       (partition), ``hclk`` within 41.8 ps (top, SS); sign-off's ``clocks`` passed at both levels; no early clock on
       the east register (``runs/make_signoff_1250_6e09330.rst``)
   * - DR-15
     - The grade's RTL and bench moves could break the base grade.
     - high
     - RTL differences only behind defines that the grade's design files set; bench locked with the pending row
       ``*``; open items in ``tb/pending``.
     - Base synthesis byte-identical to release 1.0's; equivalence of the release's final netlists with the new RTL;
       the base grade's ``make signoff`` under the release bars
     - passes: synthesis identical, both final netlists EQUIVALENT; closure run of ``c9ef6e2`` and release run of
       ``6e09330`` SIGNOFF PASS at both levels (``runs/make_signoff_6e09330.rst``); after the commit crossing fix
       in the top's RTL (``879fd3f``), the release run of ``12b9afa`` SIGNOFF PASS at both levels
       (``runs/make_signoff_12b9afa.rst``)

Commit crossing under resets
----------------------------

Two faults of the commit crossing under resets, reported after release 1.1. Both lie
in the top's RTL, which both grades share. The state column gives the runs of the fix at commit ``879fd3f``
(``runs/commit_crossing_879fd3f.rst``), the base grade's release run of ``12b9afa`` on its layouts
(``runs/make_signoff_12b9afa.rst``) and the 1,250 MHz grade's closure run of ``5e032dd``
(``runs/make_signoff_1250_5e032dd.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-16
     - A commit that the engine has taken meets ``hresetn`` and then ``rst_n``: ``hresetn`` clears ``req`` and
       ``rst_n`` the engine, so no side holds the commit, ``busy`` falls and every pipe keeps the old leaf.
     - high
     - The AHB reset drops ``req`` only while the AHB side sees the core in reset (both resets). The engine starts
       a commit only once it sees ``core_seen_running``, which rises an ``hclk`` edge after the last edge that can
       drop ``req``, so it never takes a dropped request.
     - ``lpm_top_commit_tb`` runs ``hresetn_then_rst_n`` and ``both_resets_drop``; ``lpm_top_tb`` runs
       ``commit_resets`` and ``both_resets``
     - passes, also in sign-off's ``bench`` check of both grades' tops; both new runs fail on the RTL before the
       fix (all 4 rounds lose the leaf; both resets run the dropped commit)
   * - DR-17
     - ``hresetn`` acting one ``hclk`` edge after a ``COMMIT``'s data phase clears ``INJECT`` before the engine's
       copy at about one ``hclk``-to-``clk`` phase in five at 888.8 ps: the leaf lands without its flips.
     - high
     - ``INJECT`` clears at the first ``hclk`` edge in or after the AHB reset with ``req`` low (``inject_clear``),
       so no staging bit changes between ``req`` and the engine's copy.
     - ``lpm_top_commit_tb`` run ``inject_at_reset`` (16 phases)
     - passes, also in sign-off's ``bench`` check of both grades' tops; fails on the RTL before the fix in the 3
       rounds whose copy edge falls after the AHB reset acts
