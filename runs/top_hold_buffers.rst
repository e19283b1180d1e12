Top, hold buffers
=================

The routed top of commit ``a51869d`` holds 26,365 cells against the 14,000 estimate (review finding DR-9).
This record says where its hold buffers stand and why.
No change to the design or the flow came of it.

Counts
------

* Cells named by the repair that added them, in ``build/flow/lpm_top/6_final.v``: 6,448 ``rebuffer*`` (long wires), 4,314 ``hold*``, 1,373 ``load_slew*``.
* The clock-tree stage added 2,772 hold buffers on 591 endpoints (``4_cts.log``: worst -83.2 ps at ``u_req_west.data_out[311]$_DFF_P_/D`` at FF before repair).
* The repair on global routes added 1,530 more (``5_route.log``): the router's repair pads 1,576 endpoints that meet hold too narrowly for coupling and variation (RSZ-9495).
* ``python3 scripts/hold_chains.py build/flow/lpm_top/6_final.v`` gives 1,432 chains ending at 1,331 pins:

.. code-block:: text

   hold_chains: 4314 hold buffers in 1432 chains, 1331 pins at their ends
        331  (top).A          inverters that turn a scan flop's QN into Q
        325  u_req_west.D     the request registers behind the west ports
        203  u_counters.D
        121  u_counters.SI
        115  u_ahb.SI
         62  u_tag_line.D
         61  u_update.SI
   starts: 535 top cells, 324 ports, 143 u_rsp_east, 141 u_counters, 119 u_rt, 115 u_ahb, ...

* Each of the 320 request registers ``u_req_west.data_out[*]`` takes a chain of 5 to 9 hold buffers from its port (12, 53, 114, 122 and 19 registers): 2,323 of the 4,314.

Cause at the request ports
--------------------------

* The port budgets count from the register nearest the mean clock arrival at every corner (the constraints' ``at_mean_arrival``).
* At the clock-tree stage, with wires estimated from placement, that register arrives 21.6 ps before the mean at FF (292.8 ps against 314.4 ps), and the request registers at the west edge up to 27 ps after it (341.8 ps).
* A request bit then needs about 65 ps of delay at FF for hold: the 49 ps between the two registers, 8 ps of hold uncertainty and the flop's hold time.
* On the extracted layout the request registers lie within 8 ps of the mean (``make measure``: the ``clk`` port registers within 5.9 ps at FF, 11.7 ps at SS), and sign-off takes ``u_req_west.data_out[13]$_DFF_P_/CLK`` as these ports' reference pin at FF.

A trial that was not kept
-------------------------

* Reading the constraints after the placement estimate of the wires in every stage (in the stage reader and at the tree) was run in a scratch build from the same placement.
* The clock-tree stage came out the same (25,106 cells, SS setup -126.6 ps, FF hold 6.3 ps), and global route nearly so (26,397 cells against 26,365 routed before): the tree stage already estimated the wires before it read the constraints.
* The padding belongs to the tree's spread at the placement estimate, not to the order of reading.

Open
----

* The next pass can draw the request registers' leaves to the mean at the tree stage (a leaf of their own, or a tighter skew bound on the port registers) and judge the hold buffers at global route.
* The router's padding for coupling (RSZ-9495) stays: sign-off's worst hold at FF is +1.3 ps.
* The stage reader still reads the constraints before any wire estimate. On the routed top at FF that picks ``u_rt3.output_err$_DFF_P_/CLK`` as the ``clk`` reference (284.6 ps, against an extracted mean of 337.3 ps), and the view sessions of ``make handoff`` report -6.3 ps of hold at FF where sign-off finds +1.3 ps.
