Worst paths of the routed levels
================================

Excerpts of the flow's final setup reports at SS (``build/flow/lpm_pipe/reports/6_final_setup_ss.rpt`` and ``build/flow/lpm_top/reports/6_final_setup_ss.rpt``), from the layouts built at commit ``064a9ff`` by ``make flow-pipe flow-top``.
The timing is the flow's own, with extracted parasitics, 5 % OCV, 35 ps setup uncertainty and 10 % on the memories' typical-only views, so paths through a memory are estimates.
The placed worst paths were of the same kinds: an L3 memory read into its correct stage in the partition (+20.8 ps), and at the top a result-table read into its correct stage (``runs/top_route.rst``).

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

The output hold check at FF put four hold buffers on this path, which is why the east register's output is slow.

.. code-block:: text

   Startpoint: u_rsp_east.data_out[57]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: rsp1_tag[5] (output port clocked by clk)
   Path Group: clk
   Path Type: max
   Corner: ss
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         656.4  656.4   clock network delay (propagated)
                   36.2    0.0  656.4 ^ u_rsp_east.data_out[57]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.5   56.0   84.1  740.4 ^ u_rsp_east.data_out[57]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.8   15.1   50.8  791.2 ^ hold10858/Y (BUFx4_ASAP7_75t_R)
        1    1.6   17.4   13.5  804.7 v _14765_/Y (INVx1_ASAP7_75t_L)
        1    0.9   12.2   32.1  836.8 v hold21078/Y (BUFx2_ASAP7_75t_R)
        1    0.6   10.7   28.8  865.7 v hold21927/Y (BUFx2_ASAP7_75t_R)
        1    1.0   12.5   29.5  895.2 v hold22682/Y (BUFx2_ASAP7_75t_R)
        1    7.3   46.5   47.8  943.0 v hold21385/Y (BUFx2_ASAP7_75t_R)
                   47.0    2.7  945.7 v rsp1_tag[5] (out)
                                945.7   data arrival time
   
                         888.8  888.8   clock clk (rise edge)
                         560.3 1449.1   clock network delay (propagated)
                         -35.0 1414.1   clock uncertainty
                          17.1 1431.3   clock reconvergence pessimism
                               1431.3 ^ u_rt1.address_index[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        -480.0  951.3   output external delay
                                951.3   data required time
   -------------------------------------------------------------------------
                                951.3   data required time
                               -945.7   data arrival time
   -------------------------------------------------------------------------
                                  5.6   slack (MET)
