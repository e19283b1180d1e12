Closure run of the 1,250 MHz grade, commit 6e09330
===================================================

The grade's first closure run: both levels built from an empty build folder and signed off with ``--record``, which wrote the grade's rows of ``runs/signoff.csv``.

* Clone: a fresh clone of commit ``6e09330``, with ``build`` linked to an empty folder.
* Flow: ``make flow-pipe flow-top GRADE=1250 FLOW_THREADS=4`` built both levels to GDS, views and final timing in 20 min, the top's ECO stage among them.
* Hand-off: ``make handoff GRADE=1250 HANDOFF_REBUILD=0 FLOW_THREADS=4`` in the same folder (10 min), before the sign-off.
* Sign-off: ``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=4 SIGNOFF_CORES=12`` in the same folder; make rebuilt nothing and went straight to sign-off. 7,619 s (2 h 7 min): ``lpm_pipe_1250`` 371 s, ``lpm_top_1250`` with the own checks beside it 7,065 s, then the measures. Exit status 1, on ``flat-timing`` (below).
* The flow ran beside the base grade's release run (``runs/make_signoff_6e09330.rst``); the sign-off started once that run's sign-off had ended.
* The layouts equal those of ``834f5b5`` built in a scratch clone with the same thread count (``runs/top_1250_eco.rst``): both levels' final DEFs are byte-identical (SHA-256), and so are the committed pictures.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     figures: setup_slack_ns=0.016393 hold_slack_ns=0.006371 power_mw=64.359 cell_area_um2=3677.9 wire_length_um=3.6337e+05
   SIGNOFF OPEN lpm_top_1250 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, record
     OPEN  slack  32 of 36 items passed
       fail hold/func/TT: -0.008127 ns, req1_valid to u_req_west.control_out[4]$_SDFF_PP0_/D; 1 of 13077 endpoints miss
       fail hold/func/FF: -0.017601 ns, req1_valid to u_req_west.control_out[4]$_SDFF_PP0_/D; 1 of 13077 endpoints miss
       fail hold/shift/TT, hold/shift/FF: the same
     figures: setup_slack_ns=0.002327 hold_slack_ns=-0.017601 power_mw=316.95 cell_area_um2=3901.5 wire_length_um=8.1163e+05 lookups_g_per_s=5
     drc: the deck ran on 708 of the die's 3536 windows
   signoff: check-flow passed
   signoff: check-routed passed
   signoff: check-scan passed
   signoff: check-reset passed
   signoff: equiv-final passed
   signoff: flat-timing FAILED
     flat: FAIL func_ff ports hold slack -17.8 ps
     flat: FAIL shift_ff ports hold slack -17.8 ps
   measure: PASS every measure of both levels
   signoff: failed: flat-timing

* ``lpm_top_1250`` is open on one item, the row of ``tb/pending`` for the request ports' token bit; every other check passed, ``levels``, ``ir``, ``power``, ``clocks``, ``electrical`` and ``faults`` among them.
* ``record`` is not applicable in a closure run: it wrote 15 figures of the partition and 17 of the top, which the grade's release run compares with.
* ``flat-timing`` fails on the same endpoint only; func and shift at SS pass.

Figures
-------

* Setup at SS: partition +16.4 ps, top +2.3 ps (a request input). Hold at FF: partition +6.4 ps, top -17.6 ps (the token bit); top at TT -8.1 ps.
* Throughput 5.0 G lookups/s (4 lookups per cycle at 800 ps); latency 20 cycles, spread 0.
* IR (``make measure``): partition VDD 0.259 %, VSS 0.264 % (share 0.7 %); top at the partitions' pins VDD 1.764 %, VSS 2.062 % (share 2.3 %); both levels VDD 2.023 %, VSS 2.326 % (at most 3 %).
* Power at TT, sign-off's figures (mW): partition clock 1.173, sequential 1.646, combinational 1.359, macro 60.181, leakage 1.636, total 64.359; top clock 3.970, sequential 5.876, combinational 1.720, macro 305.385, leakage 1.048, total 316.951 (each partition counted with 64.36 mW).
* Clocks (``make measure``): ``clk`` port registers within 6.1 ps (partition, SS) and 11.7 ps (top, FF) of their mean arrival, bar 40 ps; ``hclk`` port registers within 41.8 ps (top, SS), bar 125 ps; slew at register, gate and memory clock pins at most 39.9 ps (partition) and 44.5 ps (top, ``u_tag_line1.tag_line[168]``) at SS against the flow's 45 ps aim. Sign-off's ``clocks``: slew 34.4 ps at TT, port skew 41.8 ps (``hclk``; its bar 125 ps), ``clk`` 11.7 ps (bar 40 ps).
* SLVT: partition 4,491 of 23,239 cells (19.3 %), top 359 of 26,243 (1.4 %).
* Cells as placed: 119,199 (26,243 + 4 x 23,239), 1.0 % over the plan's 118,000; 56 memories.
* Utilisation: partition 56.50 % at the start, 57.63 % final; top 16.36 % at the start.
* Agreement: the flow's final slacks equal sign-off's at both levels (0.0 ps), the token bit's -17.6 ps included.
* Views: ``make check-views-reference GRADE=1250 VIEWS_REFERENCE_lpm_pipe=build/signoff/lpm_pipe_1250/timing VIEWS_REFERENCE_lpm_top=build/signoff/lpm_top_1250/timing`` PASS at both levels in both modes. The target's default folders are the base grade's, so the grade's must be named.

Not run: the grade's release run (``SIGNOFF_RUN_FLAGS=--release``). It fails while the token bit is open, since the release bars fail on any open item.
