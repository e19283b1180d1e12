// Result table placement trial

module rt_trial (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [11:0] addr,
  input  wire [38:0] wd,
  output reg  [38:0] rd
);

  // Each macro gets its own input registers, so that every macro pin is
  // driven from a flop that the placer can keep beside it.
  reg        low_ce;
  reg        low_we;
  reg [10:0] low_addr;
  reg [38:0] low_wd;
  reg        high_ce;
  reg        high_we;
  reg [10:0] high_addr;
  reg [38:0] high_wd;
  reg        select;
  reg        select_late;

  wire [38:0] low_rd;
  wire [38:0] high_rd;
  reg  [38:0] low_data;
  reg  [38:0] high_data;

  // input registers
  always @(posedge clk) begin
    low_ce <= ce & ~addr[11];
    low_we <= we;
    low_addr <= addr[10:0];
    low_wd <= wd;
    high_ce <= ce & addr[11];
    high_we <= we;
    high_addr <= addr[10:0];
    high_wd <= wd;
    select <= addr[11];
  end

  // macros
  fakeram7_2048x39 u_ram_low (
    .clk(clk),
    .ce_in(low_ce),
    .we_in(low_we),
    .addr_in(low_addr),
    .wd_in(low_wd),
    .rd_out(low_rd)
  );

  fakeram7_2048x39 u_ram_high (
    .clk(clk),
    .ce_in(high_ce),
    .we_in(high_we),
    .addr_in(high_addr),
    .wd_in(high_wd),
    .rd_out(high_rd)
  );

  // read capture
  always @(posedge clk) begin
    low_data <= low_rd;
    high_data <= high_rd;
    select_late <= select;
  end

  // output select
  always @(posedge clk) begin
    rd <= select_late ? high_data : low_data;
  end

endmodule
