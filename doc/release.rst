Release notes
=============

Panpipe-LPM is a longest-prefix-match engine for the IPv6 /64 forwarding stage, with four search partitions ``lpm_pipe`` under one top ``lpm_top``, in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C).
These notes describe release 1.0 of the hard macro and list what was run on its layouts and what was not.

Version
-------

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
--------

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
-------------------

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

``make handoff HANDOFF_REBUILD=0`` on the layouts of the release run passed: 13 files (222 MB) for ``lpm_pipe`` and 21 files (1,055 MB) for ``lpm_top``. Its checks: each LEF and the three timing views match the netlist's ports (364 and 662 bits), and the SDC of both modes reads on the netlist without a warning.

Known limitations
-----------------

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
