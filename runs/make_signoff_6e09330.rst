Release run of the base grade, commit 6e09330
=============================================

The base grade's release run on the record of the closure run of ``c9ef6e2`` (``runs/make_signoff_c9ef6e2.rst``).
Commits after ``c9ef6e2`` change ``flow/flow.mk`` and ``flow/6_final.tcl``, which both grades use, for the 1,250 MHz grade's ECO stage; this run shows that the base grade still passes under the release bars with them.

* Command: ``make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=10`` in the clone of the closure run, reset to commit ``6e09330``, in its build folder of that run.
* The flow ran again from the final stage on: both levels' ``6_final``, stream, views, extraction and final timing, on the new stamps of ``flow/flow.mk`` and ``flow/6_final.tcl``; every earlier stage was up to date. Final figures equal the closure run's: partition 22,725 cells, SS setup +12.5 ps in the flow's router session; top as below.
* Wall time 6,917 s (1 h 55 min) for the sign-off part: ``lpm_pipe`` 431 s, ``lpm_top`` with the own checks beside it 6,359 s, then the measures; 130 min with the flow's final stages. Exit status 0.
* The 1,250 MHz grade's flow (``FLOW_THREADS=4``) and its hand-off ran in another clone during the first 30 minutes of this run; no other sign-off ran beside it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     figures: setup_slack_ns=0.012627 hold_slack_ns=0.005579 power_mw=59.798 cell_area_um2=3620.4 wire_length_um=3.6388e+05
     drc: the deck ran on 78 of the die's 390 windows
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     figures: setup_slack_ns=0.035764 hold_slack_ns=0.005444 power_mw=293.78 cell_area_um2=3489.6 wire_length_um=8.3157e+05 lookups_g_per_s=4.5005
     drc: the deck ran on 708 of the die's 3536 windows
   signoff: check-flow passed
   signoff: check-routed passed
   signoff: check-scan passed
   signoff: check-reset passed
   signoff: equiv-final passed
   signoff: flat-timing passed
   measure: PASS every measure of both levels
   signoff: every level and every own check passed

Figures
-------

* ``record`` passed at both levels (17 and 19 items): every figure matches the closure run of ``c9ef6e2``.
* IR: partition VDD 0.351 %, VSS 0.343 %; top at the partitions' pins VDD 1.639 %, VSS 1.916 %; both levels VDD 1.990 %, VSS 2.259 % (at most 3 %).
* Clocks (``make measure``): ``clk`` port registers within 7.6 ps (partition, FF) and 7.7 ps (top, SS) of their mean arrival, bar 44.4 ps; ``hclk`` port registers within 31.0 ps (top, SS), bar 125 ps; clock slew at register, gate and memory clock pins at most 39.3 ps (partition) and 43.5 ps (top) at SS against the flow's 45 ps aim.
* SLVT 0 % at both levels; top 23,409 cells.
* The flow's final slacks equal sign-off's at both levels (agreement 0.0 ps).
