Worst paths of the routed levels
================================

Excerpts of the flow's final setup reports at SS (``build/flow/lpm_pipe/reports/6_final_setup_ss.rpt`` and ``build/flow/lpm_top/reports/6_final_setup_ss.rpt``), from the layouts of commit ``e963dfb``, whose working tree held uncommitted flow changes: the new power grid above M5 and the router settings.
The partition layout is the same as the one built at commit ``064a9ff`` (same netlist and SPEF), so its report is unchanged.
The timing is the flow's own, with extracted parasitics, 5 % OCV, 35 ps setup uncertainty and 10 % on the memories' typical-only views, so paths through a memory are estimates.
After placement, on the layouts of commit ``064a9ff``, the worst paths were an L3 memory read into its correct stage in the partition (+20.8 ps) and a result-table read into its correct stage at the top (``runs/top_route.rst``).

Partition: L3 memory read into the uncorrectable flag
------------------------------------------------------

.. code-block:: text

   Startpoint: g_l3[2].u_bank1.u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_l3.correct_uncorrectable$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: ss
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         249.5  249.5   clock network delay (propagated)
                   20.7    0.0  249.5 ^ g_l3[2].u_bank1.u_macro/clk (fakeram_256x128)
        1    6.0    9.5  239.8  489.3 v g_l3[2].u_bank1.u_macro/rd_out[26] (fakeram_256x128)
        1    5.8   58.3   61.4  550.6 v _25608_/Y (AO32x1_ASAP7_75t_L)
        1    1.0   15.1   50.7  601.3 ^ _25609_/Y (XOR2x2_ASAP7_75t_L)
        1    1.7   16.5   33.3  634.7 v _25610_/Y (XOR2x2_ASAP7_75t_L)
        1    1.6   22.7   32.2  666.9 v _25611_/Y (XOR2x1_ASAP7_75t_L)
        1    1.0   20.0   31.9  698.7 v _25612_/Y (XOR2x1_ASAP7_75t_L)
        4    3.2   23.1   39.4  738.2 v _25613_/Y (XOR2x2_ASAP7_75t_L)
        1    1.3   26.5   21.9  760.0 ^ _25628_/Y (NAND2x1_ASAP7_75t_L)
       10    7.8   21.3   27.6  787.6 ^ rebuffer1675/Y (BUFx6f_ASAP7_75t_L)
        6    4.8   50.5   31.0  818.6 v _25646_/Y (NOR2x1_ASAP7_75t_L)
        2    1.8   38.2   29.9  848.4 ^ _25647_/Y (NAND2x1_ASAP7_75t_L)
        2    1.4   26.8   42.4  890.8 ^ _25651_/Y (AND4x1_ASAP7_75t_L)
        1    0.8   19.8   36.4  927.2 ^ _35902_/Y (AND4x1_ASAP7_75t_L)
        1    1.0   19.1   30.2  957.5 ^ _35903_/Y (AND3x1_ASAP7_75t_L)
        1    3.0   26.1   36.2  993.7 ^ remap4376/Y (AO31x2_ASAP7_75t_L)
        1    1.4   19.8   16.2 1009.9 v remap4106/Y (AOI21x1_ASAP7_75t_L)
        1    0.6   18.5   16.8 1026.7 ^ _35906_/Y (NAND2x1_ASAP7_75t_L)
                   18.5    0.0 1026.8 ^ u_l3.correct_uncorrectable$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                               1026.8   data arrival time
   
                         888.8  888.8   clock clk (rise edge)
                         204.0 1092.8   clock network delay (propagated)
                         -35.0 1057.8   clock uncertainty
                           9.2 1067.0   clock reconvergence pessimism
                               1067.0 ^ u_l3.correct_uncorrectable$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -30.8 1036.1   library setup time
                               1036.1   data required time
   -------------------------------------------------------------------------
                               1036.1   data required time
                               -1026.8   data arrival time
   -------------------------------------------------------------------------
                                  9.4   slack (MET)

Top: east response register to a response port
-----------------------------------------------

The output hold check at FF put two hold buffers on this path, which is why the east register's output is slow.
The top's final stage reported 34.7 ps setup at SS and 8.6 ps hold at FF; on the layouts of commit ``064a9ff`` the same kind of path had 5.6 ps.

.. code-block:: text

   Startpoint: u_rsp_east.data_out[85]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: rsp1_ptr[17] (output port clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: ss
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         541.3  541.3   clock network delay (propagated)
                   38.5    0.0  541.3 ^ u_rsp_east.data_out[85]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.8   53.3   85.6  627.0 v u_rsp_east.data_out[85]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    6.3  101.5   66.6  693.6 ^ _14669_/Y (INVx1_ASAP7_75t_R)
        1    6.1   35.8   77.3  770.9 ^ hold16361/Y (BUFx4_ASAP7_75t_R)
        1    7.0   58.8   58.5  829.4 ^ hold19554/Y (BUFx2_ASAP7_75t_R)
                   59.3    3.2  832.6 ^ rsp1_ptr[17] (out)
                                832.6   data arrival time
   
                         888.8  888.8   clock clk (rise edge)
                         480.3 1369.1   clock network delay (propagated)
                         -35.0 1334.1   clock uncertainty
                          13.2 1347.3   clock reconvergence pessimism
                               1347.3 ^ u_rt0.address_index[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -480.0  867.3   output external delay
                                867.3   data required time
   -------------------------------------------------------------------------
                                867.3   data required time
                               -832.6   data arrival time
   -------------------------------------------------------------------------
                                 34.7   slack (MET)

Flat timing: the port delay reference
-------------------------------------

The flat run on the layouts of commit ``064a9ff`` failed one figure, the ``shift`` FF hold of the top's port class, by 2.1 ps.
The path, reproduced with a copy of the script that takes the reference as before:

.. code-block:: text

   Startpoint: ahb_hwdata[24] (input port clocked by hclk)
   Endpoint: u_ahb.image[5].value[24]$_DFF_P_
                 17.5    2.4  286.8 ^ u_ahb.snapshot_pending$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                         0.0  286.8 v input external delay
                              343.8   data arrival time
                 21.1    4.8  330.1 ^ u_ahb.image[5].value[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         8.0  338.1   clock uncertainty
                         7.8  345.9   library hold time
                               -2.1   slack (VIOLATED)

Cause.
The SDC sets each port delay against the register nearest the mean clock arrival, taken when it is read over every register that the clock reaches.
The flat session held the registers of both levels and the memories, and in ``shift`` the SDC's own ``scan_en`` case closed the clock gates while it was read.
The ``clk`` reference became ``u_pipe3/update_data[243]``, a partition register, and the ``hclk`` reference ``u_ahb.snapshot_pending``, taken over the 56 ungated ``hclk`` registers instead of all 571.
That register's clock arrives 8.8 ps earlier (early arrival) than ``u_ahb.image[3].value[15]``, the reference over all 571 at 295.6 ps, and the hold check above lost that margin.
The earlier record put the miss on ``req3_valid`` into ``u_req_west.control_out[3]``, which is the first path of the same report and has 12.1 ps.

Fix.
The top's ports belong to the top, so their delays now count from the reference of the top's own sign-off: the mean clock arrival of the top's registers, clock gates and memories left out, at each corner and mode.
While the SDC is read, ``scripts/flat_timing.tcl`` disables the clock input of each partition and the memories' clock pins, and in ``shift`` holds the clock gates' ``SE`` pins at 0.
It fails when a top port delay counts from any other register.
The sets then hold 4,728 ``clk`` and 571 ``hclk`` registers in both modes, the counts of the top's sign-off.

Before and after, same layouts (commit ``064a9ff``), port class, worst slack in ps:

=================== ========= ========= ========= ========= ========= ========= ========= =========
Reference           func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF
                    setup     hold      setup     hold      setup     hold      setup     hold
=================== ========= ========= ========= ========= ========= ========= ========= =========
before              18.5      30.9      209.3     6.8       7,133.4   12.9      7,561.2   -2.1
top registers       19.9      30.9      215.5     6.8       7,157.6   30.9      7,572.5   6.8
=================== ========= ========= ========= ========= ========= ========= ========= =========

The other four classes did not change.

On the latest layouts (commit ``e963dfb`` with the grid and router changes) every class passes in both modes at SS and FF:

============ ============ ============ ============ ============
Class        SS setup     SS hold      FF setup     FF hold
============ ============ ============ ============ ============
top (a)      41.6         29.7         305.1        8.6
into (b)     77.2         175.3        387.8        79.0
out_of (c)   102.1        86.5         378.9        35.1
inside (d)   9.5          37.9         277.4        11.2
ports (e)    74.0         43.8         235.2        14.6
============ ============ ============ ============ ============

These are the ``func`` figures. ``shift`` has the same hold figures and more than 7 ns of setup slack.
The worst path of each class is listed in the flat timing guide (``doc/flat_timing.rst``, Results).

Not run: TT, and the top's own sign-off timing on the latest layouts.
The comparison with the top's sign-off used its record on the layouts of commit ``064a9ff``.
There the flow's SPEF puts the ``clk`` reference mean 3.3 ps earlier at FF than the sign-off's own extraction (347.2 ps against 350.5 ps).
