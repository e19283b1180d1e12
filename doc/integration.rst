Integration notes
=================

Panpipe-LPM is delivered as one hard macro, ``lpm_top``, that holds four placed copies of the search partition ``lpm_pipe``.
This chapter tells you what you need to place it in the chip, connect it and bring it up.
The function is in the specification chapter and the ports and registers in the interface chapter.

Views
-----

``make flow-pipe flow-top`` builds these views under ``build/``. None is committed. The top's own abstract and timing views are not written yet.

.. list-table::
   :header-rows: 1

   * - view
     - ``lpm_pipe``
     - ``lpm_top``
   * - netlist
     - ``build/flow/lpm_pipe/6_final.v``
     - ``build/flow/lpm_top/6_final.v``
   * - layout
     - ``build/flow/lpm_pipe/6_final.gds``
     - ``build/flow/lpm_top/6_final.gds``
   * - abstract
     - ``build/flow/lpm_pipe/views/lpm_pipe.lef``
     - not built yet
   * - timing views
     - ``build/flow/lpm_pipe/views/lpm_pipe_{ss,tt,ff}.lib``
     - not built yet
   * - parasitics
     - ``build/flow/lpm_pipe/6_final.spef``
     - ``build/flow/lpm_top/6_final.spef``
   * - constraints
     - ``constraints/lpm_pipe.sdc``
     - ``constraints/lpm_top.sdc``

The SRAM timing views of the kit are typical only. Every path through an SRAM is timed with a 10 % derate on that view, and its slack is an estimate.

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
