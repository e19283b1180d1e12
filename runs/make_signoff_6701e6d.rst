Release run, commit 6701e6d
===========================

* Command: ``make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=8`` in a fresh clone of commit ``6701e6d`` under the workplace (so that sign-off's ``lock`` check compares the limits), with an empty build folder, on a 15-core machine.
* Wall time: 7,962 s (2 h 13 min): synthesis and both levels to GDS with the final extraction and timing 903 s, ``lpm_pipe`` sign-off 513 s, ``lpm_top`` sign-off 6,032 s with the own checks beside it, then the measures 514 s.
* Exit status 0: both levels SIGNOFF PASS under the release bars, every own check and every measure passed.
* The release bars compare each level's figures with ``runs/signoff.csv``, which they cannot write. That record is the closure run of commit ``958f219``; the flow rebuilt the same layouts at ``6701e6d`` (same cell counts, slacks and stage summaries), and the record check passed at both levels.
* ``signoff/pending`` was empty; there is no ``tb/pending``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

* ``lpm_pipe``: setup +12.6 ps (SS), hold +5.6 ps (FF), port skew 7.6 ps, clock slew 30.6 ps (TT), IR 0.351 % VDD and 0.343 % VSS, 59.8 mW, 22,725 cells, DRC on 78 of 390 windows.
* ``lpm_top``: setup +38.8 ps (SS), hold +4.0 ps (FF), port skew 39.2 ps (bar 44.4 ps), clock slew 54.8 ps (TT, bar 60 ps), IR 1.917 % (VSS) at the partitions' pins, 293.9 mW, 23,812 cells, DRC on 708 of 3,536 windows.

Own checks and measures
-----------------------

.. code-block:: text

   check-flow      passed   utilisation, SLVT share, bus plan and outline on the placed layouts
   check-routed    passed   bus plan, outline, bump points and bus routes on the routed layouts
   check-scan      passed   shift through all ten chains
   check-reset     passed   four-state reset check
   equiv-final     passed   both final netlists equal to the RTL
   flat-timing     passed   func and shift at SS and FF, port budgets held
   measure         passed   utilisation, clocks, SLVT, cells, IR, flow against sign-off

* Flat timing, worst slack (setup / hold): func SS 18.7 ps (an L3 memory read, estimate; 32.0 ps extracted inside a partition) / 26.1 ps; func FF 233.7 / 4.2 ps; shift SS 7,359.8 / 26.1 ps; shift FF 7,625.1 / 4.2 ps. Closest port group: ``flags``, outside delay 678.6 ps at SS against 700 ps.
* Flow against sign-off: every judged slack equal to 0.0 ps at both levels (was up to 13.6 ps apart in the run of ``958f219``).
* IR, both levels added: VDD 1.990 %, VSS 2.259 % (limit 3 %).
* Cells: 114,712 as placed (23,812 + 4 x 22,725), 2.8 % under 118,000; 56 memories.

After the run, in the same clone and on the same layouts
--------------------------------------------------------

* ``make handoff HANDOFF_REBUILD=0``: PASS, 13 files (222 MB) for ``lpm_pipe`` and 21 files (1,055 MB) for ``lpm_top``, 130 s.
* ``make measure-demos``: every measure failed on its bad input.
* ``make flat-timing-demo``: see the flat timing chapter (Failure demonstration).
* ``make flat-excerpt FLAT_LAYOUT_COMMIT=6701e6d`` and ``make doc-bus-plan BUS_LAYOUT_COMMIT=6701e6d`` wrote ``runs/flat_timing_excerpt.txt`` and ``doc/bus_plan_tables.rst``.

Failed and fixed on the way
---------------------------

* A first attempt at commit ``4ff2581`` passed ``--release`` together with ``--record``, which sign-off refuses ("CI and releases compare figures with the record; write it in a run of your own"). It was stopped. ``6701e6d`` passes either ``--record`` (closure run) or ``--release`` (release run) through ``SIGNOFF_RUN_FLAGS``.
* Not run: TT in flat timing; crosstalk; the memories' insides (drawn from abstracts); DRC beyond the deck's drawn windows.
