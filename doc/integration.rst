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

Each timing model is written in a router session that loads only its own corner, on the final extraction (``6_final.spef``, the one the hand-off carries and sign-off reads); release 1.0's models used the router's own extraction, about 5 % more net capacitance.
The router writes the arcs with the constraints' 5 % derates; openroad's writer leaves them out (its setup and hold arcs came out 12 to 21 ps optimistic at SS on the release partition), so the models stay in the router.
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
openroad reads that file on the final DEF and ``6_final.spef`` at SS and writes it out again with the driving cells, loads, port delays and exceptions in place.
The reference pin of each port delay is the register clock pin nearest the mean clock arrival at SS, picked by the full mean-arrival helper as sign-off picks it; ``make check-views-reference`` compares every port delay's reference pin with sign-off's effective SDC and fails on a difference.
In release 1.0 the pick was made in the router's session, where the helper takes a reduced form, and named other registers at the mean arrival.
``make check-views-reference-demo`` shows the check failing on bad inputs: the partition's port delays with the router's pick, against the effective SDC of the base grade's closure run (4 of 4 port delays name another register), and a sign-off folder that does not exist.
``make check-views-reference`` passed at both levels in both modes on the base grade's layouts of the release run of ``6e09330`` and on the 1,250 MHz grade's of its closure run of ``6e09330``; with ``GRADE=1250``, name the grade's sign-off folders (``VIEWS_REFERENCE_lpm_pipe``, ``VIEWS_REFERENCE_lpm_top``), since the defaults are the base grade's.
Those names come from the final netlist, so read each SDC with the ``LEVEL.v`` in the same folder.

The input and output delays of ``lpm_pipe_func.sdc`` are the port budgets of the partition, one set for all four placements.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, for typical wires.
Each level is therefore extracted once, and the SPEF of every corner is a copy of that extraction under the corner's name.
The extraction is openroad's, from the final DEF (``flow/extract.tcl``): on the layouts of commit ``958f219`` it equalled sign-off's own extraction on every net, in capacitance and resistance.
The router's extractor, which the layout stages use, gave the same partition about 5 % more net capacitance (62.6 against 59.3 pF).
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

``constraints/lpm_pipe.sdc`` gives each port group of ``lpm_pipe`` its own budget, one set for all four placements, in the table ``port_budgets``.
A budget is the delay outside the partition, counted from the mean clock arrival at the partition's registers.
Each group has three figures: the outside delay for setup (``-max``) in ``func`` and in ``shift``, and the earliest outside delay for hold (``-min``).
The inputs are driven through a ``BUFx4_ASAP7_75t_R`` and every output carries 6 fF.
``scan_en`` is held by case analysis (0 in ``func``, 1 in ``shift``), so it has no timed path.

Budgets in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Dir
     - Bits
     - Setup, ``func``
     - Setup, ``shift``
     - Hold
     - Basis
   * - lookup
     - ``lk_valid``, ``lk_upd``, ``lk_key``
     - in
     - 66
     - 540.0
     - 540.0
     - 0.0
     - top's side measured 403 to 474 ps at SS, plus margin
   * - update
     - ``up_valid``, ``up_level``, ``up_beat``, ``up_addr``, ``up_data``
     - in
     - 270
     - 660.0
     - 660.0
     - 0.0
     - top's side measured 562 to 658 ps; at 660 ps the partition keeps about 13 ps of setup after its hold padding
   * - reset
     - ``rst_n``
     - in
     - 1
     - 540.0
     - 540.0
     - 0.0
     - top's side measured 361 to 476 ps, plus margin
   * - scan_en
     - ``scan_en``
     - in
     - 1
     - 426.9
     - 426.9
     - 0.0
     - half period less half the setup uncertainty; no timed path
   * - scan_in
     - ``scan_in``
     - in
     - 2
     - 620.0
     - 4,982.5
     - 0.0
     - ``func``: top's side measured 512 to 577 ps, plus margin; ``shift``: half the 10 ns scan period less half the setup uncertainty
   * - index
     - ``ix_valid``, ``ix_index``
     - out
     - 13
     - 426.9
     - 426.9
     - -10.0
     - half period less half the setup uncertainty (top's side measured 182 to 226 ps); the top is up to 3 ps short on hold, so the partition holds the outputs 10 ps after the mean arrival
   * - flags
     - ``ix_err``, ``ix_corr``
     - out
     - 8
     - 700.0
     - 700.0
     - -10.0
     - top's side measured 626 to 647 ps, plus margin; hold as for index
   * - scan_out
     - ``scan_out``
     - out
     - 2
     - 600.0
     - 4,982.5
     - -20.0
     - ``func``: top's side measured 462 to 545 ps, plus margin; ``shift`` as for scan_in; held 20 ps by the partition

The half-period split, 888.8 / 2 - 35 / 2 = 426.9 ps, was the first budget for every group.
The top's side of most groups runs far along its strip and took more.
Each raised figure lies above the largest outside delay that flat timing measured at SS over seven layouts of the top (the ranges in the table), and the partition keeps more than its side of each path took.
The ``update`` figure is bound from both sides: the top's side took up to 658 ps, and the partition needs about 120 ps of hold padding on these inputs at SS.
The specification's limits let no input count on the top for hold, so every input has a hold figure of 0 ps and the partition pads its input paths for the whole hold.

The top's sign-off times these pins on the partition's timing view, which holds the partition's real delays, not these budgets.
Flat timing therefore holds the top to the budgets.
It times each group through the pins of all four instances at once.
The outside delay is the part of the group's worst path that lies in the top, in the partition's terms: from the instance's mean clock arrival to the first cell input inside the partition, or from the last cell output inside to the required time.
It includes the partition's own wire to that cell, so it is slightly pessimistic.
Flat timing fails when a group's setup outside delay is above its figure for the mode, or its hold outside delay is below its hold figure.
It judges the worst-slack path of each group and check only.
A worst path that runs from a partition back into itself by a bare wire (scan chain 6 on ``u_pipe3``) is listed as ``loop``, has no outside part and is held to no budget.

Figures from the ``make signoff`` run of commit ``6701e6d`` (``build/flat/summary.txt``, section Partition port groups; committed excerpt ``runs/flat_timing_excerpt.txt``).
Each cell gives the worst slack and, after the slash, the outside delay of that path with its instance, in ps.
``func`` mode:

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - lookup
     - 284.8 / 430.1 (``u_pipe0``)
     - 231.5 / 150.3 (``u_pipe3``)
     - 567.6 / 220.3 (``u_pipe0``)
     - 103.1 / 67.1 (``u_pipe3``)
   * - update
     - 58.5 / 610.4 (``u_pipe3``)
     - 166.3 / 77.8 (``u_pipe0``)
     - 355.3 / 398.8 (``u_pipe1``)
     - 75.9 / 35.8 (``u_pipe0``)
   * - reset
     - 219.7 / 403.8 (``u_pipe2``)
     - 228.7 / 128.5 (``u_pipe0``)
     - 514.1 / 220.8 (``u_pipe2``)
     - 109.8 / 64.5 (``u_pipe0``)
   * - scan_en
     - no path
     - no path
     - no path
     - no path
   * - scan_in
     - 88.2 / 567.0 (``u_pipe0``)
     - 196.9 / loop
     - 336.2 / 402.8 (``u_pipe0``)
     - 93.2 / 75.7 (``u_pipe1``)
   * - index
     - 561.5 / 165.4 (``u_pipe3``)
     - 50.5 / 11.7 (``u_pipe0``)
     - 698.5 / 108.9 (``u_pipe3``)
     - 16.9 / 1.6 (``u_pipe0``)
   * - flags
     - 65.5 / 678.6 (``u_pipe3``)
     - 90.1 / 42.2 (``u_pipe0``)
     - 355.8 / 456.0 (``u_pipe3``)
     - 37.1 / 15.7 (``u_pipe0``)
   * - scan_out
     - 252.6 / 409.2 (``u_pipe2``)
     - 176.6 / 84.7 (``u_pipe2``)
     - 528.0 / 244.4 (``u_pipe2``)
     - 94.4 / loop

``shift`` mode, setup (the hold figures are those of ``func``):

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - FF setup
   * - lookup
     - 9,396.0 / 430.1 (``u_pipe0``)
     - 9,678.8 / 220.3 (``u_pipe0``)
   * - update
     - 9,169.7 / 610.4 (``u_pipe3``)
     - 9,466.5 / 398.8 (``u_pipe1``)
   * - reset
     - 9,330.9 / 403.8 (``u_pipe2``)
     - 9,625.3 / 220.8 (``u_pipe2``)
   * - scan_en
     - no path
     - no path
   * - scan_in
     - 7,377.1 / 2,389.3 (``u_pipe0``)
     - 7,625.1 / 2,225.0 (``u_pipe0``)
   * - index
     - 9,672.7 / 165.4 (``u_pipe3``)
     - 9,809.7 / 108.9 (``u_pipe3``)
   * - flags
     - 9,176.7 / 678.6 (``u_pipe3``)
     - 9,467.0 / 456.0 (``u_pipe3``)
   * - scan_out
     - 9,363.8 / 409.2 (``u_pipe2``)
     - 9,639.2 / 244.4 (``u_pipe2``)

Every group is within its budget in both modes at SS and FF, and flat timing passes all four sessions.
The largest outside delays lie at SS.
The closest groups are ``flags``, 678.6 ps against 700.0 ps (21.4 ps in hand), and ``update``, 610.4 ps against 660.0 ps (49.6 ps in hand).
The closest hold figure is ``index`` at FF, 1.6 ps against -10.0 ps.
In ``shift`` the scan inputs take 2,389.3 ps at SS against 4,982.5 ps.
The ``scan_in`` hold at SS and the ``scan_out`` hold at FF are the loop of scan chain 6, so no budget is checked on them in this run.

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
- After power-up, hold ``rst_n`` and ``hresetn`` low together for at least 8 ``hclk`` cycles, release them in either order, and load the table before you send lookups.
- 8 ``hclk`` cycles (20 ns) also cover the 16 ``clk`` cycles that ``rst_n`` needs.
- Flops power up at random values. The AHB reset drops a ``req`` that powers up at 1 only at an edge where ``STATUS.core_reset`` reads 1; after an AHB reset alone, the core reset runs it as a commit of the power-up ``TARGET``, staging and ``INJECT``, and ``busy`` reads 1.
- Macro contents are unknown at power-up.

Bring-up
--------

1. Release both resets. Start the AHB master's first transfer at the 4th rising ``hclk`` edge after ``hresetn`` rises or later, for example by releasing the master's reset 3 ``hclk`` cycles later. A transfer before that, or one whose data phase ends at an edge where the AHB reset acts, gets OKAY and is dropped, so repeat a ``COMMIT`` that may have met the reset.
2. Read ``ID`` and check ``NB`` in its low byte.
3. For each node, write ``IMAGE``, then ``TARGET``, then ``COMMIT``, and poll ``STATUS.busy`` until it reads 0.
4. Write each leaf the same way with ``LEAF`` in place of ``IMAGE``.
5. Start the lookups. Responses leave 20 ``clk`` cycles after their requests on every pipe.

An update needs an idle slot, a cycle with no request on any pipe. With full traffic on all four pipes a commit waits.
A commit accepted before ``hresetn`` or ``rst_n`` alone completes; poll ``STATUS.busy`` as usual. After ``hresetn`` and ``rst_n`` together, rewrite the last node or leaf that you committed, since it may be lost and may have reached only some pipes.

Scan
----

- Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.
- Chains 0 to 5 each hold one partition chain and a segment of top ``clk`` flops.
- Chain 6 holds both chains of ``u_pipe3`` and a segment of top ``clk`` flops.
- Chain 7 holds only ``hclk`` flops.
- The chains of the ASAP7 scan flops invert, because the scan cells have only an inverted output.
