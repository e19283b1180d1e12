Release notes
=============

Panpipe-LPM is a longest-prefix-match engine for the IPv6 /64 forwarding stage, with four search partitions ``lpm_pipe`` under one top ``lpm_top``, in ASAP7.
Release 1.1 adds a 1,250 MHz speed grade of the same hard macro to the base grade of release 1.0 (1.125 GHz, SS, 0.63 V, 100 C).
Release 1.2 mends the commit crossing under resets in both grades.
These notes list what was run on each grade's layouts and what was not.

Release 1.2
-----------

Release 1.2 mends two faults of the commit crossing under resets that release 1.1 carries (design review, DR-16 and DR-17), in the top's RTL, which both grades share (commit ``879fd3f``); both tops were laid out again.

Version
~~~~~~~

============================ ==========================================================================
Item                         Value
============================ ==========================================================================
Version                      1.2
Base grade                   layouts of the flow of ``879fd3f``; release run at ``12b9afa``, whose base inputs
                             equal ``879fd3f``'s; later commits change the 1,250 MHz grade's ECO stage, records
                             and documents, none of them an input of the base grade's build
Base grade release run       ``make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=10``
                             (``runs/make_signoff_12b9afa.rst``)
Base grade record compared   ``runs/signoff.csv``: the closure run of ``c9ef6e2``, with the top's cell area and
                             excepted endpoints renewed after the fix (``runs/make_signoff_879fd3f.rst``)
1,250 MHz grade closure run  ``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=4 SIGNOFF_CORES=12``
                             at ``5e032dd`` (``runs/make_signoff_1250_5e032dd.rst``)
1,250 MHz grade release run  not run
============================ ==========================================================================

Verdicts
~~~~~~~~

* Base grade: signed off. Both levels pass under the release bars at ``12b9afa``, and ``record`` matched at both.
* 1,250 MHz grade: both levels SIGNOFF PASS in the closure run of ``5e032dd``, which wrote the grade's record. No release run of the grade was made: it is not signed off under the release bars.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Main figures
   * - ``lpm_pipe``
     - release run of ``12b9afa``
     - SIGNOFF PASS, 29 checks passed, none failed
     - setup +12.6 ps (SS), hold +5.6 ps (FF), IR 0.351 %, 59.8 mW; the layout of release 1.1
   * - ``lpm_top``
     - release run of ``12b9afa``
     - SIGNOFF PASS, 30 checks passed, none failed
     - setup +26.7 ps (SS), hold +5.4 ps (FF), IR 1.916 % (VSS, at the partitions' pins), 293.7 mW
   * - ``lpm_pipe_1250``
     - closure run of ``5e032dd``
     - SIGNOFF PASS, 28 checks passed, none failed; its layout and figures are those of release 1.1
     - setup +16.4 ps (SS), hold +6.4 ps (FF), IR 0.264 % (VSS), 64.4 mW
   * - ``lpm_top_1250``
     - closure run of ``5e032dd``
     - SIGNOFF PASS, 30 checks passed, none failed; ``record`` wrote the grade's record
     - setup +10.9 ps (SS, the token bit), hold +3.3 ps (FF, a request data bit), IR 2.062 % (VSS, at the partitions' pins), 317.0 mW

* Not applicable at every level: ``frozen``, ``antenna``, ``rebuilt``; ``faults`` at both base levels and at ``lpm_pipe_1250``; ``levels`` at the partitions; ``record`` at the grade's levels, where the closure run writes it.
* Both runs passed every own check (``check-flow``, ``check-routed``, ``check-scan``, ``check-reset``, ``equiv-final``, ``flat-timing``) and every measure.

Targets and results
~~~~~~~~~~~~~~~~~~~

Base results are from the release run of ``12b9afa``, the 1,250 MHz grade's from its closure run of ``5e032dd``, unless the row names another source. Targets as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Base: result
     - 1,250 MHz: result
     - Source
   * - Core clock at SS, each level's sign-off (888.8 ps; 800 ps)
     - ``lpm_pipe`` setup +12.6 ps, hold +5.6 ps; ``lpm_top`` setup +26.7 ps, hold +5.4 ps
     - ``lpm_pipe_1250`` setup +16.4 ps, hold +6.4 ps; ``lpm_top_1250`` setup +10.9 ps, hold +3.3 ps
     - ``signoff run``
   * - Throughput (4.5 G; 5.0 G lookups/s)
     - 4.50 G lookups/s
     - 5.0 G lookups/s
     - sign-off ``goals``
   * - Latency, west request register to east response register; spread over the pipes
     - 20 cycles; 0
     - 20 cycles; 0
     - ``lpm_top_tb``, every run
   * - Every path, flat, SS and FF, both modes
     - met: worst setup +18.7 ps (memory read, estimate), +32.0 ps extracted; worst hold +5.4 ps (FF, top)
     - met: worst setup +13.5 ps (request ports, SS), +16.4 ps (memory read, estimate); worst hold +2.0 ps (request ports, FF), +5.1 ps (FF, top)
     - ``make flat-timing``
   * - Partition port budgets, flat
     - held; nearest ``scan_in`` 564.7 of 620 ps, ``flags`` 634.5 of 700 ps
     - held; nearest ``scan_in`` 542.6 of 565 ps, ``flags`` 509.8 of 620 ps
     - ``make flat-timing``
   * - Static IR drop per rail: partition, top, both added
     - partition VDD 0.351 %, VSS 0.343 %; top VDD 1.639 %, VSS 1.916 %; added VDD 1.991 %, VSS 2.259 %
     - partition VDD 0.259 %, VSS 0.264 %; top VDD 1.764 %, VSS 2.062 %; added VDD 2.023 %, VSS 2.326 %
     - sign-off ``ir``, ``make measure``
   * - SLVT share per level (at most 35 %)
     - 0 %, 0 %
     - partition 19.3 % (4,491 of 23,239 cells), top 0 %
     - ``make measure``
   * - Port registers from their mean clock arrival
     - ``clk`` 7.6 ps (partition, FF), 9.5 ps (top, SS); ``hclk`` 28.4 ps (top, SS)
     - ``clk`` 6.1 ps (partition, SS), 8.6 ps (top, FF); ``hclk`` 33.1 ps (top, SS)
     - ``make measure``
   * - Clock slew at register, gate and memory clock pins, SS (the flow's 45 ps aim)
     - 39.3 ps (partition), 40.2 ps (top)
     - 39.9 ps (partition), 40.2 ps (top)
     - ``make measure``
   * - Cells as placed
     - 114,237 (4 x 22,725 + 23,337), 3.2 % under 118,000
     - 119,139 (4 x 23,239 + 26,183), top under 28,000
     - ``make measure``
   * - Outline, bus plan and bus routes, equivalence, scan shift, four-state reset
     - pass
     - pass
     - ``make check-routed equiv-final check-scan check-reset``
   * - Flow's final slack against sign-off, SS and FF (within 5 ps)
     - 0.0 ps at both levels
     - 0.0 ps at both levels
     - ``make measure``
   * - Mutants caught (release bars 85 % and 70 %)
     - ``lpm_pipe`` 30 of 30, 19 of 20; ``lpm_top`` 28 of 30, 17 of 20 (the locked bench alone)
     - ``lpm_pipe_1250`` 30 of 30, 19 of 20; ``lpm_top_1250`` 30 of 30, 17 of 20 (with the extra benches)
     - sign-off ``mutants``

Power by class
~~~~~~~~~~~~~~

Sign-off's figures at TT on the bench's ``workload`` run; base from the release run of ``12b9afa``, 1,250 MHz from the closure run of ``5e032dd``; counted as in release 1.1.

============== ============ ============ ============ ============
Class (mW)     ``lpm_pipe`` ``lpm_pipe`` ``lpm_top``  ``lpm_top``
               base         1,250 MHz    base         1,250 MHz
============== ============ ============ ============ ============
Clock          1.061        1.173        3.255        4.031
Sequential     1.483        1.646        4.547        5.887
Combinational  1.110        1.359        1.425        1.664
Macro          56.145       60.181       284.476      305.388
Leakage        1.564        1.636        1.041        1.043
Total          59.798       64.359       293.703      316.970
============== ============ ============ ============ ============

Hand-off files
~~~~~~~~~~~~~~

* Base grade, layouts of the release run of ``12b9afa``: ``make handoff HANDOFF_REBUILD=0`` PASS, 13 files (222 MB) for ``lpm_pipe`` and 21 files (1,045 MB) for ``lpm_top``; ``make check-views-reference`` PASS at both levels in both modes against that run's sign-off folders.
* 1,250 MHz grade, layouts of the closure run of ``5e032dd``: ``make handoff GRADE=1250 HANDOFF_REBUILD=0`` PASS, 13 files (225 MB) for ``lpm_pipe`` and 21 files (1,062 MB) for ``lpm_top``; ``make check-views-reference GRADE=1250``, with the grade's sign-off folders named on the command line, PASS at both levels in both modes.

Known limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* 1,250 MHz grade: no release run. Its closure run passed at both levels and wrote the record that a release run would compare.
* The request inputs of the 1,250 MHz top carry 2,112 LVT pads of the ECO stage; flat timing leaves them +13.5 ps of SS setup and +2.0 ps of FF hold. The ECO stage's session reads these endpoints up to 3 ps better in FF hold than flat timing; its 5 ps floor allows for that.
* Mutants under the release bars count the locked bench alone: ``lpm_top`` survivors 0 and 23 are caught only by the extra benches (``lpm_top_slot_tb``, ``lpm_top_commit_tb`` run ``both_resets_drop``); survivors 99, 100 and 101 show at no port within the specification.
* 1,250 MHz grade: the update rows and the ``pipe1-RT1`` indices of ``plan/bus_routes_1250.tsv`` are set from one routed top of the grade (``37d3bf6``); its other rows are the base grade's.
* Every path through a memory is timed on a typical-only view with a 10 % derate; those slacks are estimates.
* The DRC deck judges a draw of windows: 78 of the partition's 390 and 708 of the top's 3,536.
* The kit ships no memory layout; the memories in the GDS are drawn from their abstracts, and their insides are neither drawn nor checked.
* The kit has one set of extraction rules: the SPEF of every corner is the same extraction. Crosstalk is not timed. Flat timing covers SS and FF only.
* ``scan_en`` has no timed path in either mode: the constraints hold it by case analysis.
* The tops' flow times the partition pins against the partition's timing view, not against the port budgets; flat timing holds the tops to the budgets.
* Hold margins are thin: base top +5.4 ps and partition +5.6 ps at sign-off (FF); 1,250 MHz partition +6.4 ps and top +3.3 ps.

Release 1.1
-----------

Version
~~~~~~~

============================ ==========================================================================
Item                         Value
============================ ==========================================================================
Version                      1.1
Commit                       ``6e09330`` (layouts and runs); later commits add run records, the grade's record in ``runs/signoff.csv`` and documents
Base grade release run       ``make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=10``
                             (``runs/make_signoff_6e09330.rst``)
Base grade record compared   ``runs/signoff.csv``, the closure run of commit ``c9ef6e2``
                             (``runs/make_signoff_c9ef6e2.rst``)
1,250 MHz grade closure run  ``make signoff GRADE=1250 SIGNOFF_RUN_FLAGS=--record FLOW_THREADS=4 SIGNOFF_CORES=12``
                             in a fresh clone with an empty build folder (``runs/make_signoff_1250_6e09330.rst``)
1,250 MHz grade release run  not run
============================ ==========================================================================

Verdicts
~~~~~~~~

* Base grade: signed off. Both levels pass under the release bars at ``6e09330``, and ``record`` matched the closure run of ``c9ef6e2`` at both.
* 1,250 MHz grade: not signed off. Its closure run wrote the grade's record; the top is open on one item in ``tb/pending`` (the request ports' token bit, FF hold), and no release run of the grade was made. The release bars fail on any open item.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Main figures
   * - ``lpm_pipe``
     - release run of ``6e09330``
     - SIGNOFF PASS, 29 checks passed, none failed
     - setup +12.6 ps (SS), hold +5.6 ps (FF), IR 0.351 %, 59.8 mW
   * - ``lpm_top``
     - release run of ``6e09330``
     - SIGNOFF PASS, 30 checks passed, none failed
     - setup +35.8 ps (SS), hold +5.4 ps (FF), IR 1.916 % (VSS, at the partitions' pins), 293.8 mW
   * - ``lpm_pipe_1250``
     - closure run of ``6e09330``
     - SIGNOFF PASS, 28 checks passed, none failed; ``record`` wrote the grade's first record
     - setup +16.4 ps (SS), hold +6.4 ps (FF), IR 0.264 % (VSS), 64.4 mW
   * - ``lpm_top_1250``
     - closure run of ``6e09330``
     - SIGNOFF OPEN (not signed off), 29 checks passed, open: ``slack`` (the token bit, in ``tb/pending``); ``record`` wrote the grade's first record
     - setup +2.3 ps (SS), hold -17.6 ps (FF, the token bit; every other endpoint met), IR 2.062 % (VSS, at the partitions' pins), 317.0 mW

* Not applicable at every level: ``frozen`` (the configurations freeze nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view); ``faults`` at both base levels and at ``lpm_pipe_1250`` (none listed); ``levels`` at the partitions (no hardened block inside).
* The base grade's release run also passed every own check and measure (6,917 s). The grade's closure run: ``check-flow``, ``check-routed``, ``check-scan``, ``check-reset``, ``equiv-final`` and every measure passed; ``flat-timing`` failed on the token bit alone (``runs/make_signoff_1250_6e09330.rst``).

Targets and results
~~~~~~~~~~~~~~~~~~~

The targets are those of the Panpipe-LPM requirements and of the specification's limits; the 1,250 MHz grade's come from the Panpipe-LPM architecture, section Speed grade 1,250 MHz.
Base results are from the release run of ``6e09330``, the 1,250 MHz grade's from its closure run of ``6e09330``, unless the row names another source.

.. list-table::
   :header-rows: 1

   * - Target
     - Base: limit
     - Base: result
     - 1,250 MHz: limit
     - 1,250 MHz: result
     - Source
   * - Core clock at SS, each level's sign-off
     - 888.8 ps
     - ``lpm_pipe`` setup +12.6 ps, hold +5.6 ps; ``lpm_top`` setup +35.8 ps, hold +5.4 ps
     - 800 ps
     - ``lpm_pipe_1250`` setup +16.4 ps, hold +6.4 ps; ``lpm_top_1250`` setup +2.3 ps, hold -17.6 ps (token bit, open)
     - ``signoff run``
   * - Throughput
     - 4.5 G lookups/s
     - 4.50 G lookups/s
     - 5.0 G lookups/s
     - 5.0 G lookups/s (4 per cycle at 800 ps)
     - ``lpm_top_tb`` run ``workload``, sign-off ``goals``
   * - Latency, west request register to east response register; spread over the pipes
     - at most 25 cycles; 0
     - 20 cycles; 0
     - at most 25 cycles; 0
     - 20 cycles; 0
     - ``lpm_top_tb``, every run
   * - Every path, flat, SS and FF, both modes
     - met
     - met: worst setup +18.7 ps (memory read, estimate), +32.0 ps extracted; worst hold +5.4 ps (FF, top)
     - met
     - not met: request port token bit, hold -17.8 ps (FF); all else met: setup +1.8 ps (request ports, SS), +16.4 ps
       (memory read, estimate); hold +3.7 ps (request ports, SS), +6.5 ps (FF, top)
     - ``make flat-timing``
   * - Partition port budgets, flat, SS and FF, both modes
     - held
     - held; nearest ``flags`` 651.8 of 700 ps
     - held
     - held; nearest ``scan_in`` 529.6 of 565 ps, ``flags`` 569.8 of 620 ps
     - ``make flat-timing``
   * - Static IR drop per rail: partition, top, both levels added
     - 1.0 %, 2.0 %, 3 %
     - partition VDD 0.351 %, VSS 0.343 %; top VDD 1.639 %, VSS 1.916 %; added VDD 1.990 %, VSS 2.259 %
     - 0.7 %, 2.3 %, 3 %
     - partition VDD 0.259 %, VSS 0.264 %; top VDD 1.764 %, VSS 2.062 %; added VDD 2.023 %, VSS 2.326 %
     - sign-off ``ir``, ``make measure``
   * - SLVT share per level
     - at most 35 %
     - 0 %, 0 %
     - at most 35 %
     - partition 19.3 % (4,491 of 23,239 cells), top 1.4 % (359 of 26,243)
     - ``make measure``
   * - Port registers from their mean clock arrival
     - 44.4 ps (5 %)
     - ``clk`` 7.6 ps (partition), 7.7 ps (top, SS); ``hclk`` 31.0 ps (top, SS)
     - ``clk`` 40 ps, ``hclk`` 125 ps
     - ``clk`` 6.1 ps (partition), 11.7 ps (top, FF); ``hclk`` 41.8 ps (top, SS)
     - ``make measure``
   * - Clock slew at register, gate and memory clock pins, SS (the flow's aim)
     - 45 ps
     - 39.3 ps (partition), 43.5 ps (top)
     - 45 ps
     - 39.9 ps (partition), 44.5 ps (top)
     - ``make measure``
   * - Outline, die area, channels
     - as release 1.0
     - 1,038.69 x 338.31 um; 37,782 um2 and 351,399 um2; 4.0 um
     - as release 1.0
     - the same
     - ``make check-routed``, sign-off ``goals``
   * - Bus plan and bus routes matched by the routed layouts
     - matched
     - PASS
     - matched
     - PASS, with ``plan/bus_plan_1250.tsv`` and ``plan/bus_routes_1250.tsv``
     - ``make check-routed``
   * - Cells as placed
     - about 118,000 in all
     - 114,309 (4 x 22,725 + 23,409), 3.1 % under
     - top at most 28,000
     - 119,199 (4 x 23,239 + 26,243)
     - ``make measure``
   * - Equivalence, scan shift through all ten chains, four-state reset
     - pass
     - pass
     - pass
     - pass
     - ``make equiv-final check-scan check-reset``
   * - Flow's final slack against sign-off, SS and FF
     - within 5 ps
     - 0.0 ps at both levels
     - within 5 ps
     - 0.0 ps at both levels
     - ``make measure``
   * - Hand-off views of both levels, on the final extraction, one corner a session
     - written and checked
     - PASS (``make handoff HANDOFF_REBUILD=0``); reference registers equal sign-off's (``make check-views-reference``)
     - written and checked
     - PASS (``make handoff GRADE=1250 HANDOFF_REBUILD=0``); reference registers equal sign-off's (``make check-views-reference GRADE=1250`` with the grade's sign-off folders named)
     - ``make handoff``

Power by class
~~~~~~~~~~~~~~

Sign-off's figures at TT on the bench's ``workload`` run; base from the release run of ``6e09330``, 1,250 MHz from the closure run of ``6e09330``.
The top's figures count each partition with the power of its own run.
The class figures are sign-off's ``*_power_mw`` as reported; they do not add up to the total.

============== ============ ============ ============ ============
Class (mW)     ``lpm_pipe`` ``lpm_pipe`` ``lpm_top``  ``lpm_top``
               base         1,250 MHz    base         1,250 MHz
============== ============ ============ ============ ============
Clock          1.061        1.173        3.338        3.970
Sequential     1.483        1.646        4.542        5.876
Combinational  1.110        1.359        1.431        1.720
Macro          56.145       60.181       284.475      305.385
Leakage        1.564        1.636        1.042        1.048
Total          59.798       64.359       293.785      316.951
============== ============ ============ ============ ============

* The memories' power is what their Liberty view and the configuration's estimate per macro give, so the macro class and the totals are estimates.

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes ``build/handoff/LEVEL/`` for the base grade and ``build/handoff_1250/LEVEL/`` with ``GRADE=1250``; the files are those of release 1.0 (list below), for each grade.

* Base grade, layouts of the release run of ``6e09330``: ``make handoff HANDOFF_REBUILD=0`` PASS, 13 files (222 MB) for ``lpm_pipe`` and 21 files (1,059 MB) for ``lpm_top``; ``make check-views-reference`` PASS at both levels in both modes against that run's sign-off folders.
* 1,250 MHz grade, layouts of the closure run of ``6e09330``: ``make handoff GRADE=1250 HANDOFF_REBUILD=0`` PASS, 13 files (225 MB) for ``lpm_pipe`` and 21 files (1,053 MB) for ``lpm_top``; its flat timing summary carries the token bit's miss. ``make check-views-reference GRADE=1250``, with the grade's sign-off folders named on the command line, PASS at both levels in both modes.
* Release 1.0's open item on the views is closed in both grades: each timing model is written in a session of its own corner on the final extraction (the one sign-off reads), without a driving cell on the inputs, and each SDC's port delays name sign-off's reference registers.

Known limitations of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Both grades: a commit that the engine had taken is lost when ``hresetn`` and then ``rst_n`` meet it, and an AHB reset acting one ``hclk`` edge after a ``COMMIT``'s data phase can clear ``INJECT`` before the engine's copy (design review, DR-16 and DR-17). Fixed at ``879fd3f``, released in 1.2.

* 1,250 MHz grade: not signed off. The token bit ``u_req_west.control_out[4]`` of the request register misses FF hold by 17.6 ps (TT 8.1 ps) in final timing and by 17.8 ps flat; it stands in ``tb/pending``. Its setup path is a valid bit's fall through a five-input OR and its hold path another valid bit's rise; the window needs a delay cell that gives a ps of FF hold for under 1.3 ps of SS setup.
* 1,250 MHz grade: no release run. The release bars fail on the open item above.
* The request inputs of the 1,250 MHz top carry 2,515 LVT pads of the ECO stage, and their SS setup margin is +1.8 ps flat.
* 1,250 MHz grade: the update rows and the ``pipe1-RT1`` indices of ``plan/bus_routes_1250.tsv`` are set from one routed top of the grade (``37d3bf6``), where the base grade's rule took three layouts; its other rows are the base grade's.
* Every path through a memory is timed on a typical-only view with a 10 % derate; those slacks are estimates, among them the grade's L2 read (+16.4 ps flat).
* The DRC deck judges a draw of windows: 78 of the partition's 390 and 708 of the top's 3,536.
* The kit ships no memory layout; the memories in the GDS are drawn from their abstracts, and their insides are neither drawn nor checked.
* The kit has one set of extraction rules: the SPEF of every corner is the same extraction. Crosstalk is not timed. Flat timing covers SS and FF only.
* ``scan_en`` has no timed path in either mode: the constraints hold it by case analysis.
* The tops' flow times the partition pins against the partition's timing view, not against the port budgets; flat timing holds the tops to the budgets.
* Hold margins are thin: base top +5.4 ps and partition +5.6 ps at sign-off (FF); 1,250 MHz partition +6.4 ps.

Release 1.0
-----------

Release 1.0 is the base grade alone, signed off at commit ``6701e6d``. Its notes below are as released.

Version
~~~~~~~

============================ ==========================================================================
Item                         Value
============================ ==========================================================================
Version                      1.0
Release commit               ``6701e6d``
Release run                  ``make signoff SIGNOFF_RUN_FLAGS=--release FLOW_THREADS=8 SIGNOFF_CORES=8``
                             in a fresh clone with an empty build folder (``runs/make_signoff_6701e6d.rst``)
Record compared              ``runs/signoff.csv``, the closure run of commit ``958f219``, whose layouts
                             the flow rebuilds unchanged
RTL freeze                   commit ``3660728``
============================ ==========================================================================

Verdicts
~~~~~~~~

Both levels were signed off under the release bars (``signoff run --release``), which fail on any open item and compare the figures with the committed record.
``signoff/pending`` is empty, and there is no ``tb/pending``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Main figures
   * - ``lpm_pipe``
     - SIGNOFF PASS, 29 checks passed, none failed
     - setup +12.6 ps (SS), hold +5.6 ps (FF), port skew 7.6 ps, clock slew 30.6 ps (TT), IR 0.351 %, 59.8 mW
   * - ``lpm_top``
     - SIGNOFF PASS, 30 checks passed, none failed
     - setup +38.8 ps (SS), hold +4.0 ps (FF), port skew 39.2 ps, clock slew 54.8 ps (TT), IR 1.917 %, 293.9 mW

* Not applicable at both levels: ``frozen`` (no ECO), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view), ``faults`` (none listed); at ``lpm_pipe`` also ``levels`` (it holds no hardened block).
* The same run passed every own check: ``check-flow``, ``check-routed``, ``check-scan``, ``check-reset``, ``equiv-final``, ``flat-timing`` and ``make measure``. It took 7,962 s (2 h 13 min) and exited 0.
* The record that the release bars compared with is ``runs/signoff.csv`` from the closure run of commit ``958f219``; the flow rebuilt the same layouts at ``6701e6d``.

Targets and results
~~~~~~~~~~~~~~~~~~~

The targets are those of the Panpipe-LPM requirements (sections Floorplan, Targets for the bus job and Hand-off) and of the specification's limits.
Every result is from the release run unless its row names another source.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Source
   * - Latency, west request register to east response register
     - at most 25 cycles
     - 20 cycles
     - ``lpm_top_tb``, every run
   * - Latency spread over the four pipes
     - identical
     - 0 cycles
     - ``lpm_top_tb``, every run
   * - Throughput
     - 4.5 G lookups/s
     - 4.50 G lookups/s (4.000 lookups per cycle)
     - ``lpm_top_tb`` run ``workload``
   * - Core clock at SS, each level's sign-off
     - 888.8 ps
     - ``lpm_pipe`` setup +12.6 ps, hold +5.6 ps; ``lpm_top`` setup +38.8 ps, hold +4.0 ps
     - ``signoff run --release``
   * - Top register-to-register paths, flat, SS and FF
     - setup and hold met
     - met: setup +67.6 ps (SS), hold +4.8 ps (FF)
     - ``make flat-timing`` (``runs/flat_timing_excerpt.txt``)
   * - Every path, flat, SS and FF, both modes
     - met
     - met: worst setup +18.7 ps (func SS, memory read, estimate), worst extracted setup +32.0 ps, worst hold +4.2 ps (FF)
     - ``make flat-timing``
   * - Partition port budgets, flat
     - held
     - held in every group at SS and FF (integration chapter, Port budgets of the partition)
     - ``make flat-timing``
   * - Bus plan matched by the layout (route, layers, stations, repeaters, pins)
     - matched
     - PASS on the routed layouts (bus plan chapter)
     - ``make check-routed``
   * - Feedthroughs identical in all four partitions
     - identical
     - no feedthrough; one partition layout placed four times
     - ``make check-routed``
   * - Static IR drop per rail, both levels added
     - at most 3 % (1.0 % partition, 2.0 % top)
     - VDD 1.990 %, VSS 2.259 % (partition 0.351 % and 0.343 %, top 1.639 % and 1.917 %)
     - ``make measure`` on sign-off's ``ir`` of both levels
   * - SLVT share
     - at most 35 %
     - 0 % at both levels
     - ``make measure``
   * - Partition utilisation at the start
     - 56 %
     - 56.38 %
     - ``make measure``
   * - Channels between partitions
     - at most 8 um
     - 4.0 um
     - ``plan/outline.tsv``, ``make check-routed``
   * - Die aspect and area
     - about 3:1; at most 37,782 um2 and 351,400 um2
     - 1,038.69 x 338.31 um (3.07); 37,782 um2 and 351,399 um2
     - ``plan/outline.tsv``, sign-off ``goals``
   * - Cells as placed, all levels
     - about 118,000
     - 114,712 (4 x 22,725 + 23,812), 2.8 % under
     - ``make measure``
   * - Flow's final slack against sign-off
     - within 5 ps
     - 0.0 ps at both levels
     - ``make measure``
   * - Hand-off views of both levels
     - GDS, LEF, Liberty, netlist, SPEF, SDC
     - written and checked
     - ``make handoff HANDOFF_REBUILD=0``
   * - Sign-off of both levels from one clean build
     - SIGNOFF PASS
     - SIGNOFF PASS at both levels, every own check passed
     - ``make signoff SIGNOFF_RUN_FLAGS=--release``

Hand-off files
~~~~~~~~~~~~~~

``make handoff`` writes ``build/handoff/lpm_pipe/`` and ``build/handoff/lpm_top/``.
The integration chapter (Hand-off views) gives each file's source and the checks that read it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - final layout
   * - ``LEVEL.lef``
     - abstract with signal and supply pins
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models, one corner each
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics, one extraction copied for each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - ``bus_plan.tsv``
     - bus plan of both levels
   * - ``flat_timing_summary.txt``
     - flat timing summary
   * - ``flat_timing_paths_MODE_CORNER.txt``
     - worst path of each class (``lpm_top`` only)
   * - ``flat_timing_ports_MODE_CORNER.txt``
     - worst path through each partition port group (``lpm_top`` only)
   * - ``manifest.tsv``
     - size and SHA-256 of every file

``make handoff HANDOFF_REBUILD=0`` on the layouts of the release run passed: 13 files (222 MB) for ``lpm_pipe`` and 21 files (1,055 MB) for ``lpm_top``. Its checks: each LEF and the three timing views match the netlist's ports (364 and 662 bits), and the SDC of both modes reads on the netlist without a warning.

Known limitations of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The DRC deck judges a draw of windows: 78 of the partition's 390 and 708 of the top's 3,536.
* The kit ships no memory layout. The memories in the GDS are drawn from their abstracts, and their insides are neither drawn nor checked.
* The memories have a typical-only timing view, read at every corner with a 10 % derate. Every path that starts or ends at a memory is an estimate, among them the worst flat setup path.
* The kit has one set of extraction rules. The SPEF of every corner is the same extraction, and no corner scales wire resistance or capacitance. Crosstalk is not timed.
* The timing models and the hand-off SDC are written in the router's sessions, on the router's extraction (about 5 % more net capacitance than the final SPEF), and the SDC's reference registers are picked by the mean-arrival helper's reduced form there.
* Flat timing covers SS and FF only. TT is not timed flat.
* ``scan_en`` has no timed path in either mode: the constraints hold it by case analysis.
* The top's flow times the partition pins against the partition's timing view, not against the port budgets; flat timing holds the top to the budgets.
* The flow's own clock-slew aim (45 ps at SS) is missed on 32 register clock pins of ``u_ahb.leaf`` at up to 60.9 ps (``runs/top_clock_slew.rst``); sign-off's limit of 60 ps at TT holds.
* Hold margins are thin: +4.0 ps at the top and +5.6 ps in the partition at sign-off (FF), +4.2 ps flat.
* The request inputs carry 681 hold cells on 320 bits (``runs/top_hold_buffers.rst``).
