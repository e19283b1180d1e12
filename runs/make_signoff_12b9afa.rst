Release run of the base grade, commit 12b9afa
=============================================

The base grade's release run on the renewed record, after the commit crossing fix (``879fd3f``, design review DR-16 and DR-17).

* Command: ``make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=10`` at ``12b9afa`` in the clone that made the release run of ``879fd3f``; the commits after ``879fd3f`` change documents, run records, ``runs/signoff.csv`` and ``tb/pending``, so make rebuilt nothing and the layouts are those of ``runs/make_signoff_879fd3f.rst``.
* Record compared: ``runs/signoff.csv`` with the top's cell area and excepted endpoints renewed (``310511f``); every other row is that of the closure run of ``c9ef6e2``.
* Wall time 8,156 s: ``lpm_pipe`` 445 s, ``lpm_top`` with the own checks beside it 7,648 s, then the measures. Exit status 0. From 15:58 the 1,250 MHz grade's closure run of ``5e032dd`` ran beside the measures.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     figures: synth_cells=14239 cell_area_um2=3624.9 wire_length_um=8.2682e+05 power_mw=293.7 setup_slack_ns=0.026721 hold_slack_ns=0.005443 timed_endpoints=25278 excepted_endpoints=2224 lookups_g_per_s=4.5005
   signoff: check-flow passed
   signoff: check-routed passed
   signoff: check-scan passed
   signoff: check-reset passed
   signoff: equiv-final passed
   signoff: flat-timing passed
   measure: PASS every measure of both levels
   signoff: every level and every own check passed

* The base grade is signed off on the RTL with the commit crossing fix: both levels pass under the release bars, and ``record`` passed at both.
* Every figure equals that of the release run of ``879fd3f`` (same layouts): ``lpm_pipe`` setup +12.6 ps (SS), hold +5.6 ps (FF), 59.798 mW; ``lpm_top`` setup +26.7 ps (SS), hold +5.4 ps (FF), TT hold +17.6 ps, 293.703 mW (clock 3.255, sequential 4.547, combinational 1.425, macro 284.476, leakage 1.041).
* Mutants under the release bars: ``lpm_pipe`` 30 of 30 and 19 of 20 (survivor 94); ``lpm_top`` 28 of 30 and 17 of 20 (survivors 0, 23, 99, 100, 101). Coverage: ``lpm_pipe`` 100 % lines and branches; ``lpm_top`` 99.357 % lines (309 of 311) and 98.485 % branches (130 of 132), the locked bench alone.

Measures and own checks
-----------------------

* IR: partition VDD 0.351 %, VSS 0.343 %; top at the partitions' pins VDD 1.639 %, VSS 1.916 %; both levels VDD 1.991 %, VSS 2.259 % (at most 3 %).
* Clocks: ``clk`` port registers within 7.0 ps (partition, SS), 7.6 ps (partition, FF), 9.5 ps (top, SS) and 5.4 ps (top, FF) of their mean arrival, bar 44.4 ps; ``hclk`` within 28.4 ps (top, SS) and 16.7 ps (top, FF), bar 125 ps; clock slew at register, gate and memory clock pins at most 39.3 ps (partition) and 40.2 ps (top) at SS, aim 45 ps.
* Cells: 114,237 as placed (23,337 + 4 x 22,725), 3.2 % under the 118,000 planned; 56 memories; SLVT 0 at both levels; top hold buffers 1,264.
* Utilisation: partition 56.38 % at the start, 57.48 % final; top 16.21 % at the start, 16.71 % final.
* Flat timing (``make flat-timing``): worst setup +18.7 ps (memory read into the partition, estimate), +32.0 ps extracted (inside the partition), +82.3 ps (top registers); worst hold +5.4 ps (FF, top registers); request ports setup +28.5 ps (SS); partition port budgets held, nearest ``scan_in`` 564.7 of 620 ps and ``flags`` 634.5 of 700 ps.
* The flow's final slacks equal sign-off's at both levels in both modes at SS, TT and FF (difference 0.0 ps).

Hand-off
--------

* After the run, in the same folder: ``make handoff HANDOFF_REBUILD=0 FLOW_THREADS=4``, then ``make check-views-reference`` against this run's sign-off folders.
* ``make handoff HANDOFF_REBUILD=0``: PASS, 13 files (222 MB) for ``lpm_pipe`` and 21 files (1,045 MB) for ``lpm_top``; the LEF and the three timing views of each level match its netlist's ports (364 and 662), and each level's SDC of both modes reads on its netlist without a warning.
* ``make check-views-reference``: PASS at both levels in both modes (``lpm_pipe`` 726 port delays, ``lpm_top`` 1,314, each naming sign-off's reference pins).

Later commits
-------------

* At ``fd27130``, which holds the 1,250 MHz grade's ECO change (``5e032dd``), ``make flow-pipe flow-top FLOW_THREADS=8`` in the same folder changed no stage's input stamp and redid no stage: the base grade's build inputs are those of this run.
