Integration notes
=================

Panpipe-LPM is delivered as one hard macro, ``lpm_top``, that holds four placed copies of the search partition ``lpm_pipe``.
This chapter tells you what you need to place it in the chip, connect it and bring it up.
The function is in the specification chapter and the ports and registers in the interface chapter.

Hand-off views
--------------

``make handoff`` builds both levels from the checkout and writes the views that chip integration needs.
It then copies them into ``build/handoff/lpm_pipe/`` and ``build/handoff/lpm_top/``.
None of these files is committed.
``make handoff HANDOFF_REBUILD=0`` takes the routed layouts already in ``build/flow`` as they stand and runs no layout stage.
The views, the SDC files and flat timing are still made again when their own inputs have changed.

Each folder holds the files below, where ``LEVEL`` is the name of the folder.
The second column gives the file that is copied and the step that wrote it, and the third the checks that have read it.

.. list-table::
   :header-rows: 1

   * - file
     - written from
     - read by
   * - ``LEVEL.gds``
     - ``build/flow/LEVEL/6_final.gds``, streamed by ``flow/stream.py`` from the final DEF with the kit's cell layouts; the memories are drawn from their abstracts, since the kit has no layout for them; ``lpm_top`` holds the layout of ``lpm_pipe`` four times
     - sign-off's DRC and LVS (the ``gds`` entry of the level's sign-off configuration names the same file)
   * - ``LEVEL.lef``
     - ``build/flow/LEVEL/views/LEVEL.lef``, written by ``flow/views.tcl`` in the SS session from the final database
     - the hand-off check (pins against the netlist); for ``lpm_pipe`` also the top's layout flow, the top's GDS stream and the top's sign-off
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``build/flow/LEVEL/views/``, written by ``flow/views.tcl``, one corner per session, from the final database with extracted parasitics
     - the hand-off check (the timer reads each, pins against the netlist); for ``lpm_pipe`` also the top's layout flow and the top's sign-off
   * - ``LEVEL.v``
     - ``build/flow/LEVEL/6_final.v``, written by ``flow/6_final.tcl``, fill and tap cells included
     - the hand-off check (its ports are the reference), ``make equiv-final`` (equivalence with the RTL), flat timing (a copy without fill and taps)
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - ``build/flow/LEVEL/6_final.spef``, extracted by ``flow/extract.tcl`` in openroad from the final DEF with the kit's one set of extraction rules and its via resistances; the three files are byte copies of that one extraction
     - the flow's final timing (``flow/timing.tcl``), flat timing at SS and FF (the hand-off fails unless the flat timing summary lists the file's SHA-256)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``build/flow/LEVEL/views/``, written by ``flow/views.tcl`` from ``constraints/LEVEL.sdc`` with ``LPM_MODE`` set, on the layout extracted at SS
     - the hand-off check (the timer reads each on ``LEVEL.v``, for the top with ``lpm_pipe_ss.lib``, and fails on a warning)
   * - ``bus_plan.tsv``
     - ``plan/bus_plan.tsv``
     - ``make check-routed`` (the routed layouts against the plan) and the floorplan script
   * - ``flat_timing_summary.txt``
     - ``build/flat/summary.txt``, written by ``make flat-timing``
     - the hand-off check (every session ended with a verdict, and the SPEF files are among its inputs)
   * - ``flat_timing_paths_MODE_CORNER.txt`` (``lpm_top`` only)
     - ``build/flat/paths_MODE_CORNER.txt``: the worst setup and hold path of each path class
     - none beyond flat timing's own verdict
   * - ``flat_timing_ports_MODE_CORNER.txt`` (``lpm_top`` only)
     - ``build/flat/ports_MODE_CORNER.txt``: the worst setup and hold path through each port group of the partitions
     - none beyond flat timing's own verdict
   * - ``manifest.tsv``
     - name, size in bytes and SHA-256 of every other file in the folder
     - none

Corners and modes:

========== ============================ =====================================================
Corner     Conditions                   Files
========== ============================ =====================================================
SS         0.63 V, 100 C                ``LEVEL_ss.lib``, ``LEVEL_ss.spef``, both SDC files
TT         0.70 V, 25 C                 ``LEVEL_tt.lib``, ``LEVEL_tt.spef``
FF         0.77 V, 0 C                  ``LEVEL_ff.lib``, ``LEVEL_ff.spef``
========== ============================ =====================================================

The timing models use the functional clocks with ``scan_en`` free.
The SDC files hold one mode each: ``func`` (``clk`` 888.8 ps, ``hclk`` 2.5 ns) and ``shift`` (both clocks 10 ns).

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that loads only its own corner, on the router's extraction of the final layout.
With several corners loaded, the FF model would take the SS clock-to-output times and hide hold misses at the level above.
The models are written from the constraints without their driving cells, because a driving cell on the clock port adds its delay to every arc.
They use the functional clock periods (888.8 ps for ``clk`` and 2.5 ns for ``hclk``) with ``scan_en`` left free, so their arcs cover the shift paths as well.

The memories have a typical timing view only.
Every corner's model times them on that view with the 10 % derate, so the arcs through a memory are estimates.

The ``lpm_pipe`` files are the same views that ``lpm_top`` was placed and routed against.

Abstracts
~~~~~~~~~

- ``lpm_pipe.lef`` has its supply pins on M6, where the M7 straps of the top land.
- ``lpm_top.lef`` has its supply pins on the M9 straps, where the chip's power grid connects.
- Every layer in use is blocked over the outline of each block, except at its pins.

Constraints
~~~~~~~~~~~

The SDC files come from the level's file in ``constraints/`` with ``LPM_MODE`` set to the mode.
The timer reads that file on the layout extracted at SS and writes it out again with the driving cells, loads, port delays and exceptions in place.
The reference pin of each port delay is the register clock pin nearest the mean clock arrival at SS.
That pick is made in the router's session, where the mean-arrival helper takes its reduced form, so the named register can differ from the one that sign-off's timer picks; both lie at the mean arrival.
Those names come from the final netlist, so read each SDC with the ``LEVEL.v`` in the same folder.

The input and output delays of ``lpm_pipe_func.sdc`` are the port budgets of the partition, one set for all four placements.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, for typical wires.
Each level is therefore extracted once, and the SPEF of every corner is a copy of that extraction under the corner's name.
The extraction is openroad's, from the final DEF (``flow/extract.tcl``): on the layouts of commit ``958f219`` it equalled sign-off's own extraction on every net, in capacitance and resistance.
The router's extractor, which the layout stages and the timing models use, gave the same partition about 5 % more net capacitance (62.6 against 59.3 pF).
The three files of a level are byte-identical, as their SHA-256 in ``manifest.tsv`` shows.
No corner scales wire resistance or capacitance, so the SS and FF figures differ from typical only in the cells.

``lpm_top_*.spef`` covers the nets of the top only.
For flat timing, read ``lpm_pipe_*.spef`` once for each of ``u_pipe0`` to ``u_pipe3``.

Checks
~~~~~~

``make handoff`` fails if a file is missing.
It also checks each level against its final netlist:

- The signal pins of the LEF are exactly the ports of the netlist (364 bits for ``lpm_pipe`` and 662 for ``lpm_top``).
- The LEF has the supply pins ``VDD`` and ``VSS``.
- The open timer reads every timing model, and the pins of each model are exactly the ports of the netlist.
- The open timer reads each SDC file on the netlist, and no line of it draws a warning (an object that the netlist does not hold).

``make handoff-demo`` shows that this check fails on a LEF with one pin removed, on a Liberty file that is cut short and on an SDC file that names a port the partition does not have.

If the inputs of flat timing have changed, ``make handoff`` runs ``make flat-timing`` again.
A timing miss does not stop the copy, and the summary shows the miss.
A timing session that ends without a verdict fails the target.

Port budgets of the partition
-----------------------------

``constraints/lpm_pipe.sdc`` gives every port of ``lpm_pipe`` the same budget, in both modes and for all four placements.
Each side of a port gets half the ``clk`` period less half the setup uncertainty: 888.8 / 2 - 35 / 2 = 426.9 ps for the outside, counted from the mean clock arrival at the partition's registers.
The inputs are driven through a ``BUFx4_ASAP7_75t_R`` and every output carries 6 fF.
``scan_en`` is held by case analysis (0 in ``func``, 1 in ``shift``), so it has no timed path.

Flat timing times each group through the pins of all four instances at once.
The outside delay is the part of the worst setup path that lies in the top, in the partition's terms: from the instance's mean clock arrival to the first cell input inside the partition, or from the last cell output inside to the required time.
It includes the partition's own wire to that cell, so it is slightly pessimistic.
Figures from ``make flat-timing`` on the layouts of commit ``a51869d``, ``func`` mode, in ps (``build/flat/summary.txt``, section Partition port groups; committed excerpt ``runs/flat_timing_excerpt.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Bits
     - Budget max
     - Budget min
     - SS setup slack
     - SS outside delay of that path
     - FF hold slack
     - FF outside delay of the worst setup path
   * - lookup
     - ``lk_valid``, ``lk_upd``, ``lk_key``
     - in
     - 66
     - 426.9
     - 0
     - 236.8
     - 403.1
     - 108.8
     - 216.0
   * - update
     - ``up_valid``, ``up_level``, ``up_beat``, ``up_addr``, ``up_data``
     - in
     - 270
     - 426.9
     - 0
     - 41.1
     - **568.2**
     - 72.2
     - 377.2
   * - reset
     - ``rst_n``
     - in
     - 1
     - 426.9
     - 0
     - 127.2
     - 393.0
     - 145.4
     - 220.4
   * - scan_en
     - ``scan_en``
     - in
     - 1
     - case analysis
     - case analysis
     - no path
     - none
     - no path
     - none
   * - scan_in
     - ``scan_in``
     - in
     - 2
     - 426.9
     - 0
     - 141.7
     - **520.7**
     - 118.5
     - 374.9
   * - index
     - ``ix_valid``, ``ix_index``
     - out
     - 13
     - 426.9
     - 0
     - 532.4
     - 182.0
     - 35.8
     - 106.4
   * - flags
     - ``ix_err``, ``ix_corr``
     - out
     - 8
     - 426.9
     - 0
     - 105.3
     - **647.1**
     - 44.5
     - 423.0
   * - scan_out
     - ``scan_out``
     - out
     - 2
     - 426.9
     - 0
     - 195.6
     - **461.5**
     - 106.7
     - 257.4

The SS hold slack and the FF setup slack of each group are in the excerpt.
Every group meets setup and hold in flat timing at both corners, and no group's hold outside delay is below 0.

Four groups take more of the cycle in the top than their budget at SS (in bold).
Their flat paths pass only because the partition's side of each path is shorter than its half.
The top's sign-off times these pins on the partition's timing view, which holds the partition's real delays, not the budget, so it passes as well.
A new partition layout that used its full budget on these ports would therefore fail at the top even though it passed its own sign-off.
Flat timing reports these figures but does not fail on them.

Placement in the chip
---------------------

- The outline, pin edges and layers are in the floorplan chapter.
- Requests enter on the west edge, responses leave on the east edge, and the AHB port, scan, clocks and resets use the south edge.
- The block routes signals on M1 to M7. Keep chip-level signal routing off M1 to M7 over the block.
- Power enters on the M8 and M9 mesh. The bump points used for the IR-drop check are listed in ``signoff/lpm_top.toml``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``clk``
     - core clock, 888.8 ps, and 10 ns in scan shift
   * - ``hclk``
     - AHB clock, 2.5 ns, asynchronous to ``clk``; 10 ns in scan shift
   * - ``rst_n``
     - core reset, active low, asynchronous input, at least 16 ``clk`` cycles
   * - ``hresetn``
     - AHB reset, active low, asynchronous input, at least 8 ``hclk`` cycles
   * - ``scan_en``
     - high in scan shift, low in functional mode

- Port budgets count from the mean clock arrival at the block's registers: requests 450 ps of input delay, responses 480 ps of output delay, and the AHB port 1.1 ns each way.
- The request parser must abut the west edge, since 450 ps of the 888.8 ps period are its own.
- Reset the core after power-up and load the table before you send lookups. Macro contents are unknown at power-up.

Bring-up
--------

1. Release both resets.
2. Read ``ID`` and check ``NB`` in its low byte.
3. For each node, write ``IMAGE``, then ``TARGET``, then ``COMMIT``, and poll ``STATUS.busy`` until it reads 0.
4. Write each leaf the same way with ``LEAF`` in place of ``IMAGE``.
5. Start the lookups. Responses leave 20 ``clk`` cycles after their requests on every pipe.

An update needs an idle slot, a cycle with no request on any pipe. With full traffic on all four pipes a commit waits.
After ``hresetn`` and ``rst_n`` together, rewrite the last node or leaf that you committed, since it may have reached only some pipes.

Scan
----

- Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.
- Chains 0 to 5 each hold one partition chain and a segment of top ``clk`` flops.
- Chain 6 holds both chains of ``u_pipe3`` and a segment of top ``clk`` flops.
- Chain 7 holds only ``hclk`` flops.
- The chains of the ASAP7 scan flops invert, because the scan cells have only an inverted output.
