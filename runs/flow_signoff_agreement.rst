Flow and sign-off slacks side by side
=====================================

The port budgets count from the register nearest the mean clock arrival, picked as the constraints are read.
Before commit ``24fa03f`` the flow read the constraints before any wire estimate, in one session for SS and FF (TT too at the final stage), so its reference register came from arrivals without wires.
Sign-off reads one corner a session, on parasitics that it extracts itself.

The fix
-------

* Every stage that repairs or reports reads the constraints again once the wire estimate or the extracted parasitics are in (``read_stage`` and ``reread_constraints`` in ``flow/corners.tcl``).
* The flow's final timing is read as sign-off reads it: one session for each mode and corner, on the final database and its parasitics, with the mode's case analysis (``flow/timing.tcl``, run by ``make flow-pipe`` and ``make flow-top``).
* ``make measure`` sets those slacks beside sign-off's figures and fails above 5 ps on hold in both modes and on setup in ``func``, at SS and FF (``scripts/measure_agreement.py``).

Before: the layouts of ``a51869d``
----------------------------------

The flow's figures are its final stage's (``reports/6_final_summary.tsv``, SS, TT and FF in one session) and, for hold at the top, its view sessions (one corner each, constraints read before extraction, no driving cells). Sign-off's are from ``signoff run`` on the same layouts, ``func`` mode.

.. code-block:: text

   level     corner check   flow      sign-off  difference
   lpm_pipe  SS     setup     9.4 ps    10.3 ps    -0.9 ps
   lpm_pipe  SS     hold     37.9 ps    36.0 ps    +1.9 ps
   lpm_pipe  FF     setup   218.8 ps   265.9 ps   -47.1 ps
   lpm_pipe  FF     hold     11.2 ps    11.1 ps    +0.1 ps
   lpm_top   SS     setup    36.6 ps    25.4 ps   +11.2 ps
   lpm_top   SS     hold     31.0 ps    20.4 ps   +10.6 ps
   lpm_top   FF     setup   213.1 ps   221.1 ps    -8.0 ps
   lpm_top   FF     hold     10.7 ps     1.3 ps    +9.4 ps
   lpm_top   FF     hold     -6.3 ps     1.3 ps    -7.6 ps   (view session)
   lpm_top   TT     hold     -4.6 ps     9.4 ps   -14.0 ps   (view session)

* The same layouts read with ``flow/timing.tcl`` (constraints after the parasitics, one corner a session) gave the top 25.0 ps setup at SS and 1.8 ps hold at FF, within 0.5 ps of sign-off, and the partition within 2.2 ps at SS and FF.

After: the layouts of ``958f219`` (the ``make signoff`` run)
------------------------------------------------------------

``make measure`` (``scripts/measure_agreement.py``), ``func`` mode; shift agrees the same way on hold.

.. code-block:: text

   level     corner check   flow      sign-off  difference
   lpm_pipe  SS     setup    12.6 ps    12.6 ps    -0.0 ps
   lpm_pipe  SS     hold     27.1 ps    27.1 ps    -0.0 ps
   lpm_pipe  FF     setup    86.2 ps    99.8 ps   -13.6 ps   over the 5 ps aim
   lpm_pipe  FF     hold      7.0 ps     5.6 ps    +1.4 ps
   lpm_top   SS     setup    34.9 ps    38.8 ps    -3.9 ps
   lpm_top   SS     hold     26.9 ps    26.1 ps    +0.8 ps
   lpm_top   FF     setup   220.3 ps   233.6 ps   -13.3 ps   over the 5 ps aim
   lpm_top   FF     hold      7.1 ps     4.0 ps    +3.1 ps

* Hold at both corners and setup at SS now agree within 3.9 ps at both levels; the top's hold at FF was 9.4 ps apart (7.6 ps in the view sessions) and is 3.1 ps.
* Setup at FF misses the aim by 8 ps at both levels, with over 86 ps of slack.
* Cause, read at the partition: the flow's FF session takes ``u_l3.correct_boundaries[164]`` as the reference register (145.43 ps midway against its mean of 145.43 ps), sign-off takes ``root_node[463]``, which stands behind the root's clock gate, on its own extraction (mean 145.16 ps). The worst FF setup path, an error flag's output port, counts from that register, whose early arrival differs by about 13 ps between the two picks.
* The aim was left open in ``signoff/pending`` for that run (row ``flow_agreement``).
* Not judged: TT, and setup in ``shift`` (over 4.7 ns of slack), where the two extractions of the long scan wires differ by up to 22 ps.

Second fix: the final timing in openroad, on openroad's extraction
------------------------------------------------------------------

Three causes were found by timing the layouts of ``958f219`` again in scratch sessions, one change at a time, each against sign-off's ``report.json`` of the ``make signoff`` run:

* The timer. The router lacks OpenSTA's inner commands, so the constraints' mean-arrival helper takes its reduced form there and ranks the registers on other arrivals. Read in openroad with the flow's SPEF, the partition's FF setup went from 86.2 to 98.9 ps (sign-off 99.8 ps); the reference register became ``u_l1.out_side[19]``.
* The clock gates' Liberty. The kit's ``ICG*`` cells condition their CLK to GCLK arcs on ``(ENA) + (!ENA * SE)``; with ``scan_en`` held at 1, openroad dropped those arcs and left every register behind a gate untimed in ``shift`` (7,225 unconstrained endpoints on the partition; shift setup at SS read 9,125 ps against sign-off's 4,781 ps). The final timing now reads run-time copies of the sequential libraries with that condition taken off the GCLK arcs only (``flow/icg_libs.py``); they equal the copies that sign-off times with, blank lines aside.
* The extraction. The router's extractor gave the partition 62.6 pF of net capacitance where openroad, extracting the final DEF with the kit's rules and via resistances, gave 59.3 pF, equal to sign-off's SPEF on every net (capacitance and resistance totals equal). ``6_final.spef`` is now openroad's extraction of the DEF (``flow/extract.tcl``); the final stage keeps the router's extraction for its own reports only.

``make flow-pipe flow-top`` in a scratch build of the layouts of ``958f219`` (the final stage rerun, same layout; ``reports/timing.tsv``), against sign-off's figures of the ``make signoff`` run of ``958f219``:

.. code-block:: text

   level     mode   corner  setup flow / sign-off     hold flow / sign-off
   lpm_pipe  func   SS         12.6 /   12.6 ps        27.1 / 27.1 ps
   lpm_pipe  func   TT         71.9 /   71.9 ps        15.2 / 15.2 ps
   lpm_pipe  func   FF         99.8 /   99.8 ps         5.6 /  5.6 ps
   lpm_pipe  shift  SS       4780.9 / 4780.9 ps        27.1 / 27.1 ps
   lpm_pipe  shift  FF       4875.0 / 4875.0 ps         5.6 /  5.6 ps
   lpm_top   func   SS         38.8 /   38.8 ps        26.1 / 26.1 ps
   lpm_top   func   TT        178.1 /  178.1 ps        15.6 / 15.6 ps
   lpm_top   func   FF        233.6 /  233.6 ps         4.0 /  4.0 ps
   lpm_top   shift  SS       7359.8 / 7359.8 ps        26.1 / 26.1 ps
   lpm_top   shift  FF       7625.4 / 7625.4 ps         4.0 /  4.0 ps

* Every judged figure agrees to 0.1 ps at both levels.
* The stages before the final one still repair on the router's timer and extraction. On the top that extraction read FF hold 3.7 ps above sign-off's (7.7 against 4.0 ps); the flow's hold margin has to cover it.
* Flat timing and the hand-off SPEF take the new ``6_final.spef`` too.
