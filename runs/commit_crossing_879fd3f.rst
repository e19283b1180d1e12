Commit crossing under resets, commit 879fd3f
============================================

Bench runs of the commit crossing fix (design review DR-16 and DR-17) on the RTL of ``879fd3f`` and on the RTL before it (``0ac46bf``).

* Bench: ``tests/lpm_top_commit_tb.sv``, built in Verilator with the design's file search (``-Irtl -y rtl -y sim/macros -y sim/cells``), top ``lpm_top_commit_tb``; each run with ``+test=NAME``.
* Clocks: ``clk`` 888.8 ps (the bench's default, the base grade), ``hclk`` 2.5 ns. The 1,250 MHz grade's defines (``LPM_UPDATE_SEAM_STATIONS``, ``LPM_UPDATE_ENCODER_SPLIT``) were also built and run, at 888.8 ps and at 800 ps, on ``879fd3f`` only.
* Sign-off runs the bench as an extra bench of both tops (``[[extra_bench]]`` in ``signoff/lpm_top.toml`` and ``signoff/lpm_top_1250.toml``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - ``0ac46bf``
     - ``879fd3f``
   * - ``hresetn_then_rst_n``
     - 4 rounds: a leaf commit with every slot full; ``hresetn`` 8 ``hclk`` cycles, 2 to 7 cycles after the ``COMMIT``; ``STATUS`` 20 cycles later; ``rst_n`` 16 ``clk`` cycles; then an idle slot every third cycle. Rounds 1 and 3 with two flips in the leaf word.
     - BENCH FAIL: every round's leaf lost on all four pipes (old pointer, ``err`` 0); 16 errors
     - BENCH PASS: new pointer on all four pipes; ``err`` 1 where the flips were asked for
   * - ``inject_at_reset``
     - 16 rounds, one per sixteenth of the ``clk`` period: ``COMMIT`` with its data phase ending at X + 2, where the AHB reset first acts at X + 3; two flips in the leaf word
     - BENCH FAIL: rounds 13, 14 and 15 (first ``clk`` edge 749, 805 and 860 ps after X + 2, copy edge after X + 3) land the leaf without its flips (``err`` 0 on all four pipes); 12 errors
     - BENCH PASS: ``err`` 1 on all four pipes in every round; ``INJECT`` reads 0 after ``busy`` clears
   * - ``both_resets_drop``
     - 3 rounds: a taken leaf commit with every slot full; ``rst_n`` released so that the core's reset ends between H0 + 3 and H0 + 4, where ``hresetn`` falls right after ``hclk`` edge H0
     - BENCH FAIL: the engine, out of reset, takes the request that the AHB reset drops at H0 + 4, and the leaf lands; 12 errors
     - BENCH PASS: the commit is lost on all four pipes, ``busy`` clears, ``INJECT`` reads 0, and the next commit lands

* With the grade's defines on ``879fd3f``: all three runs pass at 888.8 ps and at 800 ps. At 800 ps no round of ``inject_at_reset`` puts the copy edge after X + 3, so that run does not reach the fault at the grade's clock; at 888.8 ps 3 of 16 rounds do.
* Locked top bench on ``879fd3f`` at 888.8 ps: ``commit_resets``, ``ahb_reset``, ``both_resets``, ``core_reset``, ``update`` and ``registers`` pass. In ``commit_resets`` all 138 commits that meet a reset end new in all four pipes; in ``both_resets`` 6 of 12 commits are lost and 6 land.
* Sign-off's source checks of ``lpm_top`` on ``879fd3f`` (``--only lock,design,bench,coverage,mutants``): all passed; 16 bench items; lines 99.4 %, branches 98.5 % by the locked bench alone; mutants passed, with survivors 99, 100 and 101. Mutant 23 (``~reset_n`` stuck at 0 in ``request_drop``) was caught by ``both_resets_drop``.
* Four-state reset check of the top RTL (``make check-reset-top``): RESET PASS.
