Closure run of the 1,250 MHz grade, commit 5e032dd
==================================================

The grade's closure run after the commit crossing fix (``879fd3f``) and one more ECO pad on each request endpoint under 5 ps of hold (``5e032dd``).

* Flow: at ``5e032dd`` in the clone of the closure run of ``879fd3f``, ``make flow-top GRADE=1250 FLOW_THREADS=4`` built the top again from its floorplan (the grade's flow settings changed); the partition was unchanged. Floorplan to routing repeated the layout of ``879fd3f`` (thread count pinned); the ECO stage then padded 43 request endpoints whose FF hold in its session was under 5 ps.
* Before the sign-off, ``make flat-timing GRADE=1250``: PASS in both modes at SS and FF.
* Sign-off: ``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=4 SIGNOFF_CORES=12`` in the same folder; make rebuilt nothing. ``tb/pending`` empty. Wall time 8,220 s: ``lpm_pipe_1250`` 425 s, ``lpm_top_1250`` with the own checks beside it 7,816 s, then the measures. Exit status 0. CI (``.ci/run`` at ``fd27130``) ran beside it.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     figures: setup_slack_ns=0.016393 hold_slack_ns=0.006371 power_mw=64.359 cell_area_um2=3677.9 wire_length_um=3.6337e+05
   PASS  faults       1 of 1 items passed, 570 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lpm_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, record
     figures: synth_cells=15821 cell_area_um2=3877.5 wire_length_um=8.6621e+05 power_mw=316.97 setup_slack_ns=0.010875 hold_slack_ns=0.003314 timed_endpoints=27704 excepted_endpoints=2224 lookups_g_per_s=5
   signoff: check-flow passed
   signoff: check-routed passed
   signoff: check-scan passed
   signoff: check-reset passed
   signoff: equiv-final passed
   signoff: flat-timing passed
   measure: PASS every measure of both levels
   signoff: every level and every own check passed

* Both levels of the grade pass sign-off in a closure run (``--record``), which wrote the grade's record: ``runs/signoff.csv`` changed in 8 rows of ``lpm_top_1250`` (cell area, excepted endpoints, hold and setup slack, power, synthesised cells, timed endpoints, wire length); the partition's rows are unchanged.
* No release run of the grade was made; the record written here is what a release run would compare.
* ``lpm_top_1250`` timing in sign-off: setup +10.9 ps (SS, the token bit ``u_req_west.control_out[4]``), hold +3.3 ps (FF, ``u_req_west.data_out[124]``), TT hold +14.7 ps, SS hold +26.8 ps.
* Mutants (this run counts the extra benches): ``lpm_pipe_1250`` 30 of 30 and 19 of 20; ``lpm_top_1250`` 30 of 30 and 17 of 20 (control survivors 99, 100 and 101). Coverage: ``lpm_top_1250`` 99.361 % lines (311 of 313) and 98.485 % branches (130 of 132) by the locked bench alone.
* Power at TT: ``lpm_pipe_1250`` 64.359 mW (clock 1.173, sequential 1.646, combinational 1.359, macro 60.181, leakage 1.636); ``lpm_top_1250`` 316.970 mW (clock 4.031, sequential 5.887, combinational 1.664, macro 305.388, leakage 1.043).

Measures and own checks
-----------------------

* Flat timing (``make flat-timing GRADE=1250``): every class met in both modes; worst setup +13.5 ps (request ports, SS), +16.4 ps (memory read into the partition, estimate), +38.3 ps extracted (inside the partition); worst hold +2.0 ps (request ports, FF), +5.1 ps (FF, top registers); the layout of ``879fd3f`` missed FF hold by 0.2 ps at ``u_req_west.data_out[253]``.
* IR: partition VDD 0.259 %, VSS 0.264 % (share 0.7 %); top at the partitions' pins VDD 1.764 %, VSS 2.062 % (share 2.3 %); both levels VDD 2.023 %, VSS 2.326 % (at most 3 %).
* Clocks: ``clk`` port registers within 6.1 ps (partition, SS), 4.7 ps (partition, FF), 8.3 ps (top, SS) and 8.6 ps (top, FF) of their mean arrival, bar 40 ps; ``hclk`` within 33.1 ps (top, SS) and 12.8 ps (top, FF), bar 125 ps; clock slew at register, gate and memory clock pins at most 39.9 ps (partition) and 40.2 ps (top) at SS, aim 45 ps.
* Cells: 119,139 as placed (26,183 + 4 x 23,239), 1.0 % over the 118,000 planned, top under its 28,000; 56 memories. SLVT: partition 19.3 % (4,491 of 23,239), top 0 %. Top hold buffers 2,809, of them 2,112 pads of the ECO stage.
* Utilisation: partition 56.50 % at the start, 57.63 % final; top 16.36 % at the start, 16.84 % final.
* The flow's final slacks equal sign-off's at both levels in both modes at SS, TT and FF (difference 0.0 ps).

Hand-off
--------

* After the run, in the same folder: ``make handoff GRADE=1250 HANDOFF_REBUILD=0 FLOW_THREADS=4`` PASS, 13 files (225 MB) for ``lpm_pipe`` and 21 files (1,062 MB) for ``lpm_top``; the LEF and the three timing views of each level match its netlist's ports (364 and 662), and each level's SDC of both modes reads on its netlist without a warning.
* ``make check-views-reference GRADE=1250 VIEWS_REFERENCE_lpm_pipe=build/signoff/lpm_pipe_1250/timing VIEWS_REFERENCE_lpm_top=build/signoff/lpm_top_1250/timing``: PASS at both levels in both modes (726 and 1,314 port delays naming sign-off's reference pins).
