Closure run of the 1,250 MHz grade, commit 879fd3f
==================================================

The grade's closure run after the commit crossing fix (``879fd3f``, design review DR-16 and DR-17), which changes the top's RTL.

* Flow: ``make flow-pipe GRADE=1250 FLOW_THREADS=4`` (at ``0ac46bf``, whose partition sources equal ``879fd3f``'s) and ``make flow-top GRADE=1250 FLOW_THREADS=4`` (at ``879fd3f``) in a fresh clone with an empty build folder; the top's ECO stage among them.
* Hand-off: ``make handoff GRADE=1250 HANDOFF_REBUILD=0 FLOW_THREADS=4`` in the same folder before the sign-off: PASS, 13 files (225 MB) for ``lpm_pipe`` and 21 files (1,062 MB) for ``lpm_top``.
* Sign-off: ``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=4 SIGNOFF_CORES=10`` in the same folder at ``2bcd0c3`` (documents only after ``879fd3f``); make rebuilt nothing. The base grade's record renewal (``runs/make_signoff_879fd3f.rst``) ran beside it for about 25 minutes.
* The run was stopped at the session's time limit after 8,300 s of the top's sign-off, while ``faults`` ran; sign-off wrote no verdict line for ``lpm_top_1250`` and no record, and the measures did not run. ``routing``, the last long check, had passed at 8,026 s.
* ``tb/pending`` still held the token bit's row (``lpm_top_1250:slack:hold/*``) of the closure run of ``6e09330``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lpm_pipe_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     figures: setup_slack_ns=0.016393 hold_slack_ns=0.006371 power_mw=64.359 cell_area_um2=3677.9 wire_length_um=3.6337e+05
   FAIL  slack        36 of 37 items passed, 2798 s
           fail pending/hold/*: nothing fails under the pending row lpm_top_1250:slack:hold/*: remove the row
   (lpm_top_1250: 28 checks passed, slack failed, frozen, rebuilt and antenna not applicable; faults and record not reached)
   signoff: check-flow passed
   signoff: check-routed passed
   signoff: check-scan passed
   signoff: check-reset passed
   signoff: equiv-final passed
   signoff: flat-timing FAILED (log build/signoff_checks_1250/flat-timing.log)
   flat: FAIL func_ff ports hold slack -0.2 ps
   flat: FAIL shift_ff ports hold slack -0.2 ps
   (measures not run)

* The partition's figures equal those of the closure run of ``6e09330``: its layout is unchanged.
* The token bit ``u_req_west.control_out[4]`` meets hold in the new top layout: sign-off's ``slack`` finds no failing path under the pending row and fails that row, as sign-off does with a row that holds nothing. Every setup and hold path of the top meets in sign-off: worst FF hold +1.1 ps (``u_req_west.data_out[253]``), TT hold +11.2 ps, SS hold +26.8 ps.
* Flat timing (the partitions' extracted netlists inside the top): one request data bit, ``req3_key[13]`` into ``u_req_west.data_out[253]``, misses FF hold by 0.2 ps in both modes; sign-off times the same endpoint at +1.1 ps on the partitions' timing views. The token bit meets flat (setup +158.9 ps at FF on ``req2_valid`` into it). Every other class meets: worst setup +13.5 ps (request ports, SS), +16.4 ps (memory read into the partition, estimate); worst hold +5.1 ps (FF, top registers).
