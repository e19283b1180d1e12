Sign-off trial runs of the 1,250 MHz grade
==========================================

Whole sign-off runs of both grade levels on the layouts of commit ``37d3bf6``, each into a folder of its own; trials, not closure runs (no ``--record``, not from a fresh clone).

Partition
---------

* Command: ``LPM_GRADE=1250 signoff run signoff/lpm_pipe_1250.toml -j 8 --out build/signoff/trial_pipe_1250``, 517 s of checks.
* Verdict: ``SIGNOFF FAIL lpm_pipe_1250 (not signed off): 28 passed; failed: record``. The record check fails because ``runs/signoff.csv`` has no row for the grade yet; every other check passed.
* Figures: setup +16.4 ps (SS), hold +6.4 ps (FF), port skew 6.5 ps (``clk``, bar 40 ps), clock slew 30.8 ps (TT, bar 60 ps), IR VDD 0.259 % and VSS 0.264 % (share 0.7 %), 64.4 mW, 19,160 synthesised cells.

Top
---

* Command: ``LPM_GRADE=1250 signoff run signoff/lpm_top_1250.toml -j 8 --out build/signoff/trial_top_1250``, about 6,000 s of checks beside other runs.
* Verdict: ``SIGNOFF FAIL lpm_top_1250 (not signed off): 25 passed; failed: power, ir, slack, electrical, levels, record``.

.. code-block:: text

   slack       setup/func/SS -2.3 ps (req3_key[2] into u_req_west.data_out[242]), 10 endpoints
               hold/func/FF -29.1 ps (req1_valid into u_req_west.control_out[4]), 311 endpoints; SS -13.7 ps, TT -22.2 ps
               the same in shift
   electrical  port_buffers: rst_n meets logic with no buffer (the core reset synchroniser's first stage, a plain flop)
   power, ir, levels   error: no report of the partition at build/signoff/lpm_pipe_1250 (the partition's trial ran elsewhere)
   record      error: no row for lpm_top_1250 in runs/signoff.csv

* Passed: lock, size, structure, equiv, design, coverage, rtl, gatesim, bench (16 of 16), placement, mutants (96.7 % and 85.0 % by the locked bench), grid, crossings, lvs, drc (708 of 3,536 windows), parasitics, corners, macros, constrained, clocks (16 of 16), exceptions, sdc, routing, goals (5.0 G lookups/s), faults (the update order fault fails the bench).
* The slack rows are in ``tb/pending``. The electrical finding is fixed in the flow at ``e1db43c`` (a port buffer on an input into a plain flop); the grade's top is not yet rebuilt with it in this folder.
* A build of ``cae25c9`` in a scratch clone (``e1db43c`` included) put the port buffer on ``rst_n`` and moved the request ports the other way: at global route SS setup -61.5 ps, FF hold +0.8 ps; the route stage stopped. The request ports' outcome follows the order of repair, not a margin.
