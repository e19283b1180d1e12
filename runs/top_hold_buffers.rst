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

* The port budgets count from the register nearest the mean clock arrival at every corner (the constraints' ``at_mean_arrival``), midway between early and late.
* A hold check on an input launches at that register's early arrival and captures at the request register's late arrival, with the 5 % derates on both, and the timer gives no reconvergence credit for the common trunk (``clock reconvergence pessimism 0.0`` in the path report).
* At the clock-tree stage, with wires estimated from placement, the reference register's early arrival at FF was 292.8 ps and the request registers' late arrival up to 341.8 ps, against a mean of 314.4 ps.
* A request bit then needed about 65 ps of delay at FF: the 49 ps between the two arrivals, 8 ps of hold uncertainty and the flop's 7.9 ps hold time.
* About 30 ps of the 49 ps is the derate on the top's clock latency of about 300 ps at FF, which is as deep as it is because the top's registers are balanced to the partitions' inside registers.
* On the extracted layout the request registers lie within 8 ps of the mean (``make measure``: the ``clk`` port registers within 5.9 ps at FF, 11.7 ps at SS), and sign-off takes ``u_req_west.data_out[13]$_DFF_P_/CLK`` as these ports' reference pin at FF.

A trial that was not kept
-------------------------

* Reading the constraints after the placement estimate of the wires in every stage (in the stage reader and at the tree) was run in a scratch build from the same placement.
* The clock-tree stage came out the same (25,106 cells, SS setup -126.6 ps, FF hold 6.3 ps), and global route nearly so (26,397 cells against 26,365 routed before): the tree stage already estimated the wires before it read the constraints.
* The padding belongs to the tree's spread at the placement estimate, not to the order of reading.

Open
----

* The next pass can shorten the top's clock latency or draw the request registers' leaves earlier at the tree stage, and judge the hold buffers at global route.
* The router's padding for coupling (RSZ-9495) stays: sign-off's worst hold at FF is +1.3 ps.
* The stage reader still reads the constraints before any wire estimate. On the routed top at FF that picks ``u_rt3.output_err$_DFF_P_/CLK`` as the ``clk`` reference (305.5 ps midway, 9 ps before the extracted mean of 314.5 ps), and the view sessions of ``make handoff`` report -6.3 ps of hold at FF where sign-off finds +1.3 ps.
