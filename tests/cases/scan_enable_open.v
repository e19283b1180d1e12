// Scan case with an open scan enable

module scan_case (clk, rst_n, data_in, scan_en, scan_in, scan_out, data_out);
 input clk;
 input rst_n;
 input [1:0] data_in;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [1:0] data_out;

 wire enable_buffered;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q1_inverted;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain1_q3;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_buffered));

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk),
    .D(data_in[0]),
    .SE(enable_buffered),
    .SI(scan_in[0]),
    .QN(chain0_q0));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .D(chain0_q0),
    .SE(enable_buffered),
    .SI(chain0_q0),
    .QN(chain0_q1));
 INVx1_ASAP7_75t_R chain0_inverter (.A(chain0_q1),
    .Y(chain0_q1_inverted));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk),
    .D(chain0_q1),
    .SE(enable_buffered),
    .SI(chain0_q1_inverted),
    .QN(chain0_q2));

 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk),
    .D(data_in[1]),
    .SE(enable_buffered),
    .SI(scan_in[1]),
    .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk),
    .D(chain1_q0),
    .SE(enable_buffered),
    .SI(chain1_q0),
    .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk),
    .D(data_in[1]),
    .SE(1'b0),
    .SI(chain1_q1),
    .QN(chain1_q2));
 SDFHx1_ASAP7_75t_R chain1_flop3 (.CLK(clk),
    .D(chain1_q2),
    .SE(enable_buffered),
    .SI(chain1_q2),
    .QN(chain1_q3));

 assign scan_out[0] = chain0_q2;
 assign scan_out[1] = chain1_q3;
 assign data_out[0] = chain0_q2;
 assign data_out[1] = chain1_q3;
endmodule
