Closure run of the base grade, commit c9ef6e2
=============================================

Files that both grades use changed after the release run of ``932baef`` (the gated clock leaves in their region, timing views on the final extraction, the constraints' grade switch, the RTL's update order assertions, a port buffer on inputs into plain flops), and the base grade's layouts moved with them.
This closure run renews the base grade's record in ``runs/signoff.csv``.

* Command: ``make signoff SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=8`` in a fresh clone of commit ``c9ef6e2`` under the workplace, with an empty build folder, on a 15-core machine.
* First attempt (``SIGNOFF_CORES=8``): the flow rebuilt both levels to GDS in about 9 minutes; ``lpm_pipe`` SIGNOFF PASS (631 s); the own checks beside the top passed; the top's sign-off passed 19 checks, slack among them, and its process, then holding 18 GB, was killed by the kernel for lack of memory (status 137) while runs of the 1,250 MHz grade shared the machine. The measures then failed on the missing top report.
* Second attempt, the same command with ``SIGNOFF_CORES=12`` in the same folder, the machine otherwise quiet: make rebuilt nothing, and the run took 7,551 s (2 h 6 min): ``lpm_pipe`` 380 s, ``lpm_top`` with the own checks beside it 7,033 s, then the measures. Exit status 0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: check-flow, check-routed, check-scan, check-reset, equiv-final, flat-timing passed
   measure: PASS every measure of both levels
   signoff: every level and every own check passed

Figures against the record of ``958f219`` (release 1.0)
--------------------------------------------------------

============================ =============== ===============
Figure                       Release 1.0     ``c9ef6e2``
============================ =============== ===============
``lpm_pipe`` setup, SS       +12.6 ps        +12.6 ps
``lpm_pipe`` hold, FF        +5.6 ps         +5.6 ps
``lpm_pipe`` power           59.80 mW        59.80 mW
``lpm_top`` setup, SS        +38.8 ps        +35.8 ps
``lpm_top`` hold, FF         +4.0 ps         +5.4 ps
``lpm_top`` power            293.9 mW        293.8 mW
``lpm_top`` cell area        3,507.7 um2     3,489.6 um2
``lpm_top`` wire length      835,562 um      831,567 um
============================ =============== ===============

* The partition's layout is the same as release 1.0's; only the top's rows of the record changed.
* Top: 23,409 placed cells, no SLVT; port skew 31.0 ps (``hclk``; ``clk`` port registers within 7.7 ps at SS and 7.1 ps at FF of their mean arrival); clock slew 32.8 ps at TT, and at most 43.5 ps at SS at register, gate and memory clock pins against the flow's 45 ps aim (release 1.0: 60.9 ps at ``u_ahb.leaf``).
* IR: partition VDD 0.351 %, VSS 0.343 %; top at the partitions' pins VDD 1.639 %, VSS 1.916 %; both levels VDD 1.990 %, VSS 2.259 % (at most 3 %).
* Power by class, top, at TT: clock 3.338, sequential 4.542, combinational 1.431, macro 284.475, leakage 1.042 mW.
* The flow's final slacks equal sign-off's at both levels (agreement 0.0 ps).

Not run: the release run (``SIGNOFF_RUN_FLAGS=--release``) on this record. Commits after ``c9ef6e2`` change ``flow/flow.mk`` and ``flow/6_final.tcl`` for the grade's ECO stage; the base grade's final stage reads the same routed database as before, and its stages run again on their new stamps.
