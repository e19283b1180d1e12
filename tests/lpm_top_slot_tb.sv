// Token slot testbench

`timescale 1ns/1ps
`include "lpm_params.vh"

module lpm_top_slot_tb;

  localparam int NB = `LPM_NB;
  localparam logic [31:0] ADDRESS_STATUS = 32'h04;
  localparam logic [31:0] ADDRESS_TARGET = 32'h08;
  localparam logic [31:0] ADDRESS_COMMIT = 32'h0C;
  localparam logic [31:0] ADDRESS_LEAF = 32'h20;
  localparam logic [31:0] ADDRESS_IMAGE = 32'h40;
  localparam logic [31:0] POINTER_OLD = 32'h0000_1000;
  localparam logic [31:0] POINTER_NEW = 32'h0000_2002;
  localparam logic [31:0] POINTER_SIDE = 32'h0000_3001;
  localparam int LAST_OFFSET = 80;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic req0_valid = 1'b0;
  logic [63:0] req0_key = '0;
  logic [15:0] req0_tag = '0;
  wire rsp0_valid;
  wire [31:0] rsp0_ptr;
  wire [15:0] rsp0_tag;
  wire rsp0_hit;
  wire rsp0_err;
  wire [31:0] rsp1_ptr;
  wire [31:0] rsp2_ptr;
  wire [31:0] rsp3_ptr;
  wire [15:0] rsp1_tag;
  wire [15:0] rsp2_tag;
  wire [15:0] rsp3_tag;
  wire [2:0] rsp_other_valid;
  wire [2:0] rsp_other_hit;
  wire [2:0] rsp_other_err;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0] scan_out;

  lpm_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .req0_valid(req0_valid),
    .req0_key(req0_key),
    .req0_tag(req0_tag),
    .req1_valid(1'b0),
    .req1_key(64'd0),
    .req1_tag(16'd0),
    .req2_valid(1'b0),
    .req2_key(64'd0),
    .req2_tag(16'd0),
    .req3_valid(1'b0),
    .req3_key(64'd0),
    .req3_tag(16'd0),
    .rsp0_valid(rsp0_valid),
    .rsp0_ptr(rsp0_ptr),
    .rsp0_tag(rsp0_tag),
    .rsp0_hit(rsp0_hit),
    .rsp0_err(rsp0_err),
    .rsp1_valid(rsp_other_valid[0]),
    .rsp1_ptr(rsp1_ptr),
    .rsp1_tag(rsp1_tag),
    .rsp1_hit(rsp_other_hit[0]),
    .rsp1_err(rsp_other_err[0]),
    .rsp2_valid(rsp_other_valid[1]),
    .rsp2_ptr(rsp2_ptr),
    .rsp2_tag(rsp2_tag),
    .rsp2_hit(rsp_other_hit[1]),
    .rsp2_err(rsp_other_err[1]),
    .rsp3_valid(rsp_other_valid[2]),
    .rsp3_ptr(rsp3_ptr),
    .rsp3_tag(rsp3_tag),
    .rsp3_hit(rsp_other_hit[2]),
    .rsp3_err(rsp_other_err[2]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks: clk from +period_ns in whole picoseconds, hclk 2.5 ns
  // Both clocks return to the same phase every align_cycles clk cycles, so a commit started at that
  // phase reaches the engine in the same clk cycle every time.
  real period_ns = 0.8;
  int half_ps;
  longint align_ps;
  int align_cycles;

  function automatic longint gcd(longint a, longint b);
    longint r;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
    half_ps = int'(period_ns * 500.0);
    align_ps = (2 * half_ps) * 2500 / gcd(2 * half_ps, 2500);
    align_cycles = int'(align_ps / (2 * half_ps));
    forever #(real'(half_ps) / 1000.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // edge count
  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // failures
  int failures = 0;
  task automatic fail(string text);
    failures++;
    $display("ERROR t=%0t cycle=%0d %s", $time, cycle, text);
  endtask

  // watchdog
  initial begin
    #(100000.0);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // AHB-Lite transfer, one at a time
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout)
      @(negedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("AHB write %h refused", address));
  endtask

  // wait for busy 0
  task automatic wait_idle();
    logic [31:0] data;
    bit error;
    int polls;
    polls = 0;
    do begin
      ahb_transfer(1'b0, ADDRESS_STATUS, 32'h0, data, error);
      polls++;
    end while (data[0] !== 1'b0 && polls < 200);
    if (data[0] !== 1'b0)
      fail("STATUS busy did not clear");
  endtask

  // stage and commit
  // Boundaries 1 to NB - 1 stay all ones once loaded; only boundary 0 changes.
  task automatic stage_boundary0(logic [63:0] boundary0);
    ahb_write(ADDRESS_IMAGE, boundary0[31:0]);
    ahb_write(ADDRESS_IMAGE + 4, boundary0[63:32]);
  endtask

  task automatic stage_node_ones();
    for (int i = 0; i < NB; i++) begin
      ahb_write(ADDRESS_IMAGE + 8 * i, 32'hFFFF_FFFF);
      ahb_write(ADDRESS_IMAGE + 8 * i + 4, 32'hFFFF_FFFF);
    end
  endtask

  task automatic stage_target(int kind, int address);
    ahb_write(ADDRESS_TARGET, {13'd0, 3'(kind), 4'd0, 12'(address)});
  endtask

  task automatic commit_now();
    ahb_write(ADDRESS_COMMIT, 32'h1);
    wait_idle();
  endtask

  // lookups on pipe 0
  // While the stream runs, pipe 0 sends key 0 in every cycle but idle_cycle, so that cycle is the only
  // idle slot. The tag is the cycle count at the driving edge.
  bit stream_on = 0;
  int idle_cycle = -1;
  logic [31:0] answer [65536];
  bit answered [65536];

  always @(negedge clk) begin
    req0_valid = stream_on && (cycle != idle_cycle);
    req0_key = 64'd0;
    req0_tag = 16'(cycle);
    if (rsp0_valid) begin
      answer[rsp0_tag] = rsp0_ptr;
      answered[rsp0_tag] = 1'b1;
      if (!rsp0_hit || rsp0_err)
        fail($sformatf("lookup %0d: hit %b err %b", rsp0_tag, rsp0_hit, rsp0_err));
    end
  end

  // one lookup alone
  task automatic lookup_check(logic [31:0] expected);
    int tag;
    @(negedge clk);
    tag = cycle;
    idle_cycle = -1;
    stream_on = 1;
    @(negedge clk);
    stream_on = 0;
    answered[16'(tag)] = 1'b0;
    repeat (30) @(negedge clk);
    if (!answered[16'(tag)] || answer[16'(tag)] !== expected)
      fail($sformatf("key 0 gives %h, expected %h", answer[16'(tag)], expected));
  endtask

  // one commit with a single idle slot at offset clk cycles after the aligned start
  // taken is 1 when the lookup right after the slot sees the new value.
  task automatic trial(int offset, logic [31:0] old_value, logic [31:0] new_value, output bit taken);
    int tag;
    idle_cycle = -1;
    stream_on = 1;
    repeat (4) @(negedge clk);
    @(negedge clk);
    while (cycle % align_cycles != 0)
      @(negedge clk);
    idle_cycle = cycle + offset;
    tag = idle_cycle + 1;
    answered[16'(tag)] = 1'b0;
    ahb_write(ADDRESS_COMMIT, 32'h1);
    while (cycle <= tag + 2)
      @(negedge clk);
    stream_on = 0;
    wait_idle();
    repeat (30) @(negedge clk);
    if (!answered[16'(tag)])
      fail($sformatf("offset %0d: no answer to the lookup after the slot", offset));
    else if (answer[16'(tag)] === new_value)
      taken = 1;
    else if (answer[16'(tag)] === old_value)
      taken = 0;
    else
      fail($sformatf("offset %0d: key 0 gives %h", offset, answer[16'(tag)]));
  endtask

  // earliest offset whose slot the token takes
  // Each trial commits the other of two values, so the table toggles and no trial needs a restore.
  task automatic earliest_slot(int kind, output int earliest);
    bit taken;
    bit toggled;
    logic [31:0] old_value;
    logic [31:0] new_value;
    earliest = -1;
    toggled = 0;
    for (int offset = 0; offset <= LAST_OFFSET && earliest < 0; offset++) begin
      if (kind == 4) begin
        old_value = toggled ? POINTER_NEW : POINTER_OLD;
        new_value = toggled ? POINTER_OLD : POINTER_NEW;
        ahb_write(ADDRESS_LEAF, new_value);
        stage_target(4, 0);
      end else begin
        old_value = toggled ? POINTER_SIDE : POINTER_OLD;
        new_value = toggled ? POINTER_OLD : POINTER_SIDE;
        stage_boundary0(toggled ? 64'hFFFF_FFFF_FFFF_FFFF : 64'd0);
        stage_target(3, 0);
      end
      taken = 0;
      trial(offset, old_value, new_value, taken);
      toggled = !toggled;
      if (taken)
        earliest = offset;
    end
    if (earliest < 0)
      fail($sformatf("kind %0d: the token took no slot up to offset %0d", kind, LAST_OFFSET));

    // put the old value back
    if (toggled) begin
      if (kind == 4) begin
        ahb_write(ADDRESS_LEAF, POINTER_OLD);
        stage_target(4, 0);
      end else begin
        stage_boundary0(64'hFFFF_FFFF_FFFF_FFFF);
        stage_target(3, 0);
      end
      commit_now();
    end
  endtask

  // main
  initial begin
    int earliest_leaf;
    int earliest_l3;

    // reset both domains
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(negedge hclk);
    $display("[slot] reset done at cycle %0d, clk period %0d ps, phase repeats every %0d cycles", cycle, 2 * half_ps, align_cycles);

    // load one path: every node all ones, so key 0 reaches interval 0
    // L3 node 0 with boundary 0 at zero sends key 0 to interval 1 instead.
    stage_node_ones();
    for (int kind = 0; kind < 4; kind++) begin
      stage_target(kind, 0);
      commit_now();
    end
    ahb_write(ADDRESS_LEAF, POINTER_OLD);
    stage_target(4, 0);
    commit_now();
    ahb_write(ADDRESS_LEAF, POINTER_SIDE);
    stage_target(4, 1);
    commit_now();
    lookup_check(POINTER_OLD);
    $display("[slot] path loaded, key 0 gives %h", POINTER_OLD);

    // find the first slot the token can take after a leaf commit and after an L3 commit
    earliest_slot(4, earliest_leaf);
    $display("[slot] leaf commit (1 beat): earliest token slot at offset %0d", earliest_leaf);
    earliest_slot(3, earliest_l3);
    $display("[slot] L3 commit (4 beats): earliest token slot at offset %0d", earliest_l3);
    lookup_check(POINTER_OLD);

    // the engine sends one beat per cycle and then waits a fixed count, so the slot moves with the beats
    if (earliest_leaf >= 0 && earliest_l3 >= 0 && earliest_l3 - earliest_leaf != 3)
      fail($sformatf("L3 slot %0d cycles after the leaf slot, expected 3", earliest_l3 - earliest_leaf));

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
