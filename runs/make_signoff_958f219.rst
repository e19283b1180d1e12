make signoff, commit 958f219
============================

* Command: ``make signoff FLOW_THREADS=8 SIGNOFF_CORES=8`` in a fresh clone of commit ``958f219`` with an empty build folder, on a 15-core machine.
* Wall time: 6,712 s (1 h 52 min) in all: synthesis and both levels to GDS about 4 min, ``lpm_pipe`` sign-off 491 s, ``lpm_top`` sign-off about 1 h 40 min with the own checks beside it, then the measures.
* Exit status 2: every part passed but ``make measure``, which failed on the agreement of the flow's FF setup with sign-off's (``runs/flow_signoff_agreement.rst``). make stopped the measures at the partition's failure; ``make -k measure`` in the same clone then ran the top's measures on the same layouts, and only the two agreement measures failed.
* ``runs/signoff.csv`` holds both levels' records from this run (``--record``).
* The clone lay outside the workplace that holds the locked limits, so sign-off's ``lock`` check was not applicable there; ``signoff run --only lock`` in the main checkout, whose limits files are the same, passed at both levels.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

* ``lpm_pipe``: setup +12.6 ps (SS), hold +5.6 ps (FF), port skew 7.6 ps, clock slew 30.6 ps (TT), IR 0.351 % VDD and 0.343 % VSS, 59.8 mW, 22,725 cells, utilisation 57.48 %.
* ``lpm_top``: setup +38.8 ps (SS), hold +4.0 ps (FF), port skew 39.2 ps (bar 44.4 ps), clock slew 54.8 ps (TT, bar 60 ps), IR 1.917 % (VSS) at the partitions' pins, 293.9 mW, 23,812 cells, DRC on 708 of 3,536 windows.

Own checks
----------

.. code-block:: text

   check-flow      passed   utilisation, SLVT share, bus plan and outline on the placed layouts
   check-routed    passed   bus plan, outline, bump points and bus routes on the routed layouts
   check-scan      passed   shift through all ten chains
   check-reset     passed   four-state reset check
   equiv-final     passed   both final netlists equal to the RTL
   flat-timing     passed   func and shift at SS and FF, port budgets held
   measure         FAILED   flow against sign-off: FF setup 13.6 ps (lpm_pipe), 13.3 ps (lpm_top) apart

* Flat timing, worst slack (setup / hold): func SS 14.3 ps (an L3 memory read, estimate; 22.4 ps extracted inside a partition) / 26.9 ps; func FF 233.6 / 7.0 ps; shift SS 7,367.5 / 26.9 ps; shift FF 7,645.0 / 7.0 ps.
* Measures: IR both levels added VDD 1.990 %, VSS 2.259 % (limit 3 %); port registers within 7.1 ps (partition, FF) of the mean; SLVT 0 %; utilisation partition 56.38 % at start, 57.48 % final, top strip 16.21 % and 16.64 %; cells 114,712 as placed (23,812 + 4 x 22,725), 2.8 % under 118,000; 56 memories.

Failed and fixed on the way
---------------------------

* Commit ``45e9f5f``: the partition failed sign-off's constraint check, which holds every input's -min at or under 0 ps; the lookup, update and reset inputs had a hold figure of 20 ps. ``958f219`` sets it back to 0 ps and the update figure to 660 ps. The run was stopped and started again.
* The flow's own clock slew aim (45 ps at SS) is missed on 32 register clock pins of the top, at up to 60.9 ps (``runs/top_clock_slew.rst``); sign-off's 60 ps bar at TT holds, at 54.8 ps.
