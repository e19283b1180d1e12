Release run of the base grade, commit 932baef
=============================================

The base grade's release run after the bench joined the lock and ``tb/pending`` became the one list of open items.

* Command: ``make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=8`` in a clone of commit ``932baef`` under the workplace, on a 15-core machine.
* Build folder: a copy of the release run's build folder of ``6701e6d``. Every stage's stamp matched its inputs' content, so make rebuilt nothing and sign-off read the release layouts.
* Wall time: 8,985 s (2 h 30 min): ``lpm_pipe`` sign-off 537 s, ``lpm_top`` sign-off 7,909 s with the own checks beside it (other runs shared the machine), then the measures.
* Exit status 0: both levels SIGNOFF PASS under the release bars, every own check and every measure passed.
* ``tb/pending`` was empty; ``signoff/pending`` no longer exists.
* CI (``bash .ci/run`` in a fresh clone of ``932baef``, empty HOME) passed in 850 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   measure: PASS every measure of both levels
   signoff: every level and every own check passed

* Figures equal those of the release run of ``6701e6d``: ``lpm_pipe`` setup +12.6 ps, hold +5.6 ps; ``lpm_top`` setup +38.8 ps, hold +4.0 ps, 4.5005 G lookups/s.
