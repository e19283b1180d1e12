Release run of the base grade, commit 879fd3f
=============================================

The base grade's release run after the commit crossing fix (``879fd3f``, design review DR-16 and DR-17), which changes the top's RTL.

* Command: ``make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=10`` in a fresh clone of ``879fd3f`` under the workplace, with an empty build folder; before it, ``make flow-pipe FLOW_THREADS=8`` (at ``0ac46bf``, whose partition sources equal ``879fd3f``'s) and ``make flow-top FLOW_THREADS=8`` built both levels to GDS, views and final timing, so make rebuilt nothing.
* Record compared: ``runs/signoff.csv`` of the closure run of ``c9ef6e2`` (``runs/make_signoff_c9ef6e2.rst``).
* Wall time 7,917 s: ``lpm_pipe`` 511 s, ``lpm_top`` with the own checks beside it 7,315 s, then the measures. Exit status 2 (``lpm_top`` failed). CI (``.ci/run`` at ``2bcd0c3``, 949 s) ran beside the top's sign-off.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     figures: setup_slack_ns=0.012627 hold_slack_ns=0.005579 power_mw=59.798 cell_area_um2=3620.4 wire_length_um=3.6388e+05
   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 3624.9, recorded as 3489.6 (within 69.8)
           fail excepted_endpoints: 2224, recorded as 2220 (within 0.02)
   SIGNOFF FAIL lpm_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
     figures: synth_cells=14239 cell_area_um2=3624.9 wire_length_um=8.2682e+05 power_mw=293.7 setup_slack_ns=0.026721 hold_slack_ns=0.005443 timed_endpoints=25278 excepted_endpoints=2224 lookups_g_per_s=4.5005
   signoff: check-flow passed
   signoff: check-routed passed
   signoff: check-scan passed
   signoff: check-reset passed
   signoff: equiv-final passed
   signoff: flat-timing passed
   measure: PASS every measure of both levels

* Every check of ``lpm_top`` passed but ``record``: the top moved with its new RTL. Its cell area grew 3.9 % (3,489.6 to 3,624.9 um2; 23,409 to 23,337 cells, 4,132 of them LVT), and the new crossing flops add 4 excepted endpoints (2,220 to 2,224). The other 17 figures lie within 2 % of the record.
* The partition's layout is release 1.1's: its figures equal the record.
* The base grade is therefore not signed off on ``879fd3f`` by this run; the release bars pass only with a record that holds the moved figures.

Record renewal
--------------

* ``signoff run signoff/lpm_top.toml -j 12 --record --only placement,exceptions --out build/signoff/record_lpm_top`` in the same folder renews the two figures in ``runs/signoff.csv``, as sign-off's record rule provides for a change that moves them. It took 2,489 s, beside the 1,250 MHz grade's closure run, and ended:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 851 s
   PASS  exceptions   3 of 3 items passed, 2483 s
   N/A   record       6 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=3.514e+05 core_area_um2=1.8751e+05 cell_area_um2=3624.9 exceptions=9 excepted_endpoints=2224 max_delays_ns=13.389

* ``runs/signoff.csv`` then changed in two rows, ``cell_area_um2`` (3,489.61 to 3,624.87) and ``excepted_endpoints`` (2,220 to 2,224); the other four written figures equal the record.
* A release run on the renewed record has not been made yet.

Figures of this run
-------------------

* ``lpm_top``: setup +26.7 ps (SS), hold +5.4 ps (FF), TT hold +17.6 ps; power 293.703 mW at TT (clock 3.255, sequential 4.547, combinational 1.425, macro 284.476, leakage 1.041); port skew 28.4 ps (``hclk``); clock slew 30.2 ps (TT).
* IR: partition VDD 0.351 %, VSS 0.343 %; top at the partitions' pins VDD 1.639 %, VSS 1.916 %; both levels VDD 1.991 %, VSS 2.259 % (at most 3 %).
* Clocks (``make measure``): ``clk`` port registers within 7.0 ps (partition, SS), 7.6 ps (partition, FF), 9.5 ps (top, SS) and 5.4 ps (top, FF) of their mean arrival, bar 44.4 ps; ``hclk`` within 28.4 ps (top, SS), bar 125 ps; clock slew at register, gate and memory clock pins at most 39.3 ps (partition) and 40.2 ps (top) at SS against the flow's 45 ps aim.
* Cells: 114,237 as placed (23,337 + 4 x 22,725), 3.2 % under the 118,000 planned; SLVT 0 at both levels; top hold buffers 1,264.
* Flat timing (``make flat-timing``): worst setup +18.7 ps (memory read into the partition, estimate), +32.0 ps extracted (inside the partition), +82.3 ps top registers; worst hold +5.4 ps (FF, top registers); request ports +28.5 ps (SS); partition port budgets held, nearest ``scan_in`` 564.7 of 620 ps and ``flags`` 634.5 of 700 ps.
* The flow's final slacks equal sign-off's at both levels (agreement 0.0 ps).

Hand-off
--------

* After the run, in the same folder: ``make handoff HANDOFF_REBUILD=0 FLOW_THREADS=4`` PASS, 13 files (222 MB) for ``lpm_pipe`` and 21 files (1,045 MB) for ``lpm_top``; ``make check-views-reference`` PASS at both levels in both modes against this run's sign-off folders (``lpm_top``: 1,314 port delays name sign-off's reference pins).
