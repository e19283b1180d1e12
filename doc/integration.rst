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
Each folder holds the files below, where ``LEVEL`` is the name of the folder.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner
     - mode
   * - ``LEVEL.gds``
     - final layout with the kit's cells and the memories, which are drawn from their abstracts because the kit has no layout for them; ``lpm_top`` holds the layout of ``lpm_pipe`` four times
     - none
     - none
   * - ``LEVEL.lef``
     - abstract with the signal pins and the supply pins ``VDD`` and ``VSS``, and every layer in use blocked over the outline
     - none
     - none
   * - ``LEVEL_ss.lib``
     - timing model
     - SS, 0.63 V, 100 C
     - functional clocks, ``scan_en`` free
   * - ``LEVEL_tt.lib``
     - timing model
     - TT, 0.70 V, 25 C
     - functional clocks, ``scan_en`` free
   * - ``LEVEL_ff.lib``
     - timing model
     - FF, 0.77 V, 0 C
     - functional clocks, ``scan_en`` free
   * - ``LEVEL.v``
     - final netlist, fill and tap cells included
     - none
     - none
   * - ``LEVEL.spef``
     - parasitics extracted from the final layout
     - every corner, since the kit has one set of extraction rules
     - none
   * - ``LEVEL_func.sdc``
     - constraints as the timer reads them on the extracted layout
     - SS
     - ``func``
   * - ``LEVEL_shift.sdc``
     - constraints as the timer reads them on the extracted layout
     - SS
     - ``shift``
   * - ``bus_plan.tsv``
     - bus plan of both levels: route, layer, stations, repeaters and pins of each bus
     - none
     - none
   * - ``flat_timing_summary.txt``
     - worst slack of flat timing across both levels with extracted parasitics
     - SS and FF
     - ``func`` and ``shift``
   * - ``manifest.tsv``
     - name, size in bytes and SHA-256 of every other file in the folder
     - none
     - none

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that loads only its own corner.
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
Those names come from the final netlist, so read each SDC with the ``LEVEL.v`` in the same folder.

The input and output delays of ``lpm_pipe_func.sdc`` are the port budgets of the partition, one set for all four placements.

Parasitics
~~~~~~~~~~

``lpm_top.spef`` covers the nets of the top only.
For flat timing, read ``lpm_pipe.spef`` once for each of ``u_pipe0`` to ``u_pipe3``.

Checks
~~~~~~

``make handoff`` fails if a file is missing.
It also checks each level against its final netlist:

- The signal pins of the LEF are exactly the ports of the netlist (364 bits for ``lpm_pipe`` and 662 for ``lpm_top``).
- The LEF has the supply pins ``VDD`` and ``VSS``.
- The open timer reads every timing model, and the pins of each model are exactly the ports of the netlist.

``make handoff-demo`` shows that this check fails on a LEF with one pin removed and on a Liberty file that is cut short.

If the inputs of flat timing have changed, ``make handoff`` runs ``make flat-timing`` again.
A timing miss does not stop the copy, and the summary shows the miss.
A timing session that ends without a verdict fails the target.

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
