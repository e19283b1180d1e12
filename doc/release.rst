Release notes
=============

Panpipe-LPM is a longest-prefix-match engine for the IPv6 /64 forwarding stage, with four search partitions ``lpm_pipe`` under one top ``lpm_top``, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).
These notes describe release 1.0 of the hard macro and list what was run on its layouts and what was not.
This is a draft. The layouts will be built again before the release, and every figure below names the report that holds it, so it can be refreshed.

Version
-------

===============.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Command
     - Source
   * - ``lpm_pipe``
     - SIGNOFF PASS, 27 checks passed, none failed
     - ``signoff run signoff/lpm_pipe.toml``
     - README (Status), ``runs/signoff.csv``
   * - ``lpm_top``
     - SIGNOFF PASS, 29 checks passed, none failed
     - ``signoff run signoff/lpm_top.toml``
     - README (Status), ``runs/signoff.csv``

* Both verdicts are on the layouts of commit ``a51869d``.
* ``make signoff``, which rebuilds both levels from a clean checkout and runs sign-off and every own check in one command: not yet run.
* Flat timing across both levels: all four sessions (``func`` and ``shift``, SS and FF) pass (``make flat-timing``, ``build/flat/summary.txt``; excerpt ``runs/flat_timing_excerpt.txt``).

Targets and results
-------------------

The targets are those of the Panpipe-LPM requirements (sections Targets for the bus job, Clocks and modes, Floorplan and Hand-off).
The results are on the layouts of commit ``a51869d``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Source
   * - Latency, west request register to east response register
     - at most 25 cycles
     - 20 cycles
     - ``lpm_top_tb``, every run (README, Targets and results)
   * - Latency spread over the four pipes
     - identical
     - 0 cycles
     - ``lpm_top_tb``, every run
   * - Bus plan matched by the layout (route, layer, stations, repeaters, pins)
     - matched
     - PASS on the routed layouts
     - ``make check-routed`` (``build/flow/checks/check_bus_plan.log``)
   * - Feedthroughs identical in all four partitions
     - identical
     - one partition layout placed four times, no feedthrough
     - ``make check-routed``
   * - Top register-to-register paths, flat, SS and FF
     - setup and hold met
     - met: top class setup 46.8 ps (SS), hold 10.7 ps (FF)
     - ``make flat-timing`` (``build/flat/summary.txt``)
   * - Every path, flat, SS and FF, both modes
     - met
     - met: worst setup 9.5 ps (SS, memory read, estimate), worst extracted setup 25.1 ps, worst hold 1.7 ps (FF)
     - ``make flat-timing``
   * - Core clock at SS, each level's sign-off
     - 888.8 ps
     - ``lpm_pipe`` setup +10.3 ps, hold +11.1 ps; ``lpm_top`` setup +25.4 ps, hold +1.3 ps
     - ``runs/signoff.csv``
   * - Throughput
     - 4.5 G lookups/s
     - 4.50 G lookups/s (4.000 lookups per cycle)
     - ``lpm_top_tb`` run ``workload``
   * - Static IR drop per rail, both levels added
     - at most 3 %
     - VDD 2.02 %, VSS 2.26 %
     - ``make measure`` on sign-off's ``ir`` of both levels
   * - SLVT share
     - at most 35 %
     - 0 % at both levels
     - ``build/flow/LEVEL/reports/6_final_summary.tsv``
   * - Partition utilisation at the start
     - 56 %
     - 56.36 %
     - ``make measure``
   * - Channels between partitions
     - at most 8 um
     - 4.0 um
     - ``plan/outline.tsv``, ``make check-routed``
   * - Die aspect
     - about 3:1
     - 1,038.69 x 338.31 um (3.07)
     - ``plan/outline.tsv``
   * - Cells as placed, all levels
     - about 118,000
     - 121,877 (4 x 23,878 + 26,365)
     - ``build/flow/LEVEL/reports/6_final_summary.tsv``
   * - Hand-off views of both levels
     - GDS, LEF, Liberty, netlist, SPEF, SDC
     - written and checked
     - ``make handoff HANDOFF_REBUILD=0``
   * - Sign-off of both levels from one clean build
     - SIGNOFF PASS
     - not yet run
     - ``make signoff``

Hand-off files
--------------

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

``make handoff HANDOFF_REBUILD=0`` on the layouts of commit ``a51869d`` passed: 13 files (140 MB) for ``lpm_pipe`` and 21 files (645 MB) for ``lpm_top``.

Known limitations
-----------------

* The DRC deck judges a draw of windows: 78 of the partition's 390 and 708 of the top's 3,536. The default draw and a second (``--seed 2``) found nothing at each level.
* The kit ships no memory layout. The memories in the GDS are drawn from their abstracts, and their insides are neither drawn nor checked.
* The memories have a typical-only timing view, read at every corner with a 10 % derate. Every path that starts or ends at a memory is an estimate, among them the worst flat setup path (9.5 ps).
* Review finding DR-9 is open: the routed top holds 26,365 cells against the 14,000 estimate, within the 28,000-cell ceiling of its limits (``signoff/pending``, ``doc/design_review.rst``).
* The kit has one set of extraction rules. The SPEF of every corner is the same extraction, and no corner scales wire resistance or capacitance. Crosstalk is not timed.
* At SS the top takes more than the partition's 426.9 ps outside budget on four port groups: ``update`` 568.2 ps, ``flags`` 647.1 ps, ``scan_in`` 520.7 ps and ``scan_out`` 461.5 ps. The flat paths pass because the partition's side is shorter than its half. A partition that used its full budget on these ports would fail at the top. Flat timing reports these figures and does not fail on them (integration chapter, Port budgets of the partition).
* Flat timing covers SS and FF only. TT is not timed flat.
* ``scan_en`` has no timed path in either mode: the constraints hold it by case analysis.
* The top's timing views are checked for their pins and read by the timer, but are not compared with flat timing. The top's view sessions report a worst hold of -4.6 ps (TT) and -6.3 ps (FF) where sign-off finds +1.3 ps at FF (README, Known weaknesses).
* ``make signoff`` has not been run as one command.
