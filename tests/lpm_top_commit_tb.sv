// Commit crossing under resets: testbench
// Three runs, each on a leaf that the lookups of key 0 reach on all four pipes.
// +test=hresetn_then_rst_n: a COMMIT that the engine has taken, with every slot full, meets hresetn and then rst_n;
//   the leaf must reach all four replicas with its INJECT flips, and busy must read 1 until then.
// +test=inject_at_reset: a COMMIT whose data phase ends one hclk edge before the AHB reset acts, at 16 phases of
//   hclk against clk; the leaf must land with both INJECT flips (err 1 on every pipe), and INJECT must read 0
//   once busy has cleared. At 888.8 ps the engine's copy edge falls after the AHB reset acts in 3 of the 16
//   rounds; at 800 ps it falls before it in all of them.
// +test=both_resets_drop: a taken commit meets both resets, with the AHB reset first acting after the core's
//   reset has ended but while the AHB side still sees the core in reset; the commit must be lost on every pipe.
// clk comes from +period_ns (default 0.8888 ns, the base grade); hclk is 2.5 ns.

`timescale 1ns/1ps
`include "lpm_params.vh"

module lpm_top_commit_tb;

  localparam int NB = `LPM_NB;
  localparam logic [31:0] ADDRESS_STATUS = 32'h04;
  localparam logic [31:0] ADDRESS_TARGET = 32'h08;
  localparam logic [31:0] ADDRESS_COMMIT = 32'h0C;
  localparam logic [31:0] ADDRESS_INJECT = 32'h10;
  localparam logic [31:0] ADDRESS_LEAF = 32'h20;
  localparam logic [31:0] ADDRESS_IMAGE = 32'h40;
  // two flips in the 39-bit leaf word, positions 3 and 17: an uncorrectable leaf
  localparam logic [31:0] INJECT_TWO = {1'b1, 6'd0, 9'd17, 1'b1, 6'd0, 9'd3};
  localparam int PHASES = 16;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [3:0] req_valid = '0;
  logic [15:0] req_tag = '0;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [7:0] scan_out;
  wire [3:0] rsp_valid;
  wire [3:0] rsp_hit;
  wire [3:0] rsp_err;
  wire [31:0] rsp_ptr [4];
  wire [15:0] rsp_tag [4];

  lpm_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .req0_valid(req_valid[0]),
    .req0_key(64'd0),
    .req0_tag(req_tag),
    .req1_valid(req_valid[1]),
    .req1_key(64'd0),
    .req1_tag(req_tag),
    .req2_valid(req_valid[2]),
    .req2_key(64'd0),
    .req2_tag(req_tag),
    .req3_valid(req_valid[3]),
    .req3_key(64'd0),
    .req3_tag(req_tag),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ptr(rsp_ptr[0]),
    .rsp0_tag(rsp_tag[0]),
    .rsp0_hit(rsp_hit[0]),
    .rsp0_err(rsp_err[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ptr(rsp_ptr[1]),
    .rsp1_tag(rsp_tag[1]),
    .rsp1_hit(rsp_hit[1]),
    .rsp1_err(rsp_err[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_ptr(rsp_ptr[2]),
    .rsp2_tag(rsp_tag[2]),
    .rsp2_hit(rsp_hit[2]),
    .rsp2_err(rsp_err[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_ptr(rsp_ptr[3]),
    .rsp3_tag(rsp_tag[3]),
    .rsp3_hit(rsp_hit[3]),
    .rsp3_err(rsp_err[3]),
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

  // clocks
  // hclk_stretch lengthens one high phase of hclk, which moves hclk against clk by that much.
  real period_ns = 0.8888;
  real hclk_stretch = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever begin
      #1.25 hclk = 1'b1;
      #(1.25 + hclk_stretch) hclk = 1'b0;
      hclk_stretch = 0.0;
    end
  end

  // edge counts
  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int hcycle = 0;
  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // failures
  int failures = 0;
  task automatic fail(string text);
    failures++;
    $display("ERROR t=%0t cycle=%0d %s", $time, cycle, text);
  endtask

  // watchdog
  initial begin
    #(400000.0);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // AHB-Lite transfer, one at a time; the response is read in the last cycle of the data phase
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

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("AHB read %h refused", address));
  endtask

  // poll STATUS until busy reads 0; cleared is 0 if it never does
  task automatic wait_idle(int polls, output bit cleared);
    logic [31:0] data;
    cleared = 0;
    for (int i = 0; i < polls && !cleared; i++) begin
      ahb_read(ADDRESS_STATUS, data);
      cleared = (data[0] === 1'b0);
    end
  endtask

  task automatic commit_now();
    bit cleared;
    ahb_write(ADDRESS_COMMIT, 32'h1);
    wait_idle(200, cleared);
    if (!cleared)
      fail("STATUS busy did not clear");
  endtask

  // lookups
  // While stream_on, every pipe sends key 0 in every cycle, but with idle_every > 0 every idle_every-th cycle
  // is idle on all four, which is the token's slot. Stream tags have bit 15 clear; a probe has it set.
  bit stream_on = 0;
  int idle_every = 0;
  bit probe_on = 0;
  logic [15:0] probe_tag = 16'h8000;
  logic [3:0] probe_seen;
  logic [31:0] probe_ptr [4];
  logic [3:0] probe_hit;
  logic [3:0] probe_err;

  always @(negedge clk) begin
    if (probe_on) begin
      req_valid = 4'hF;
      req_tag = probe_tag;
    end else begin
      req_valid = (stream_on && !(idle_every > 0 && cycle % idle_every == 0)) ? 4'hF : 4'h0;
      req_tag = 16'(cycle) & 16'h7FFF;
    end
    for (int p = 0; p < 4; p++)
      if (rsp_valid[p] && rsp_tag[p] == probe_tag) begin
        probe_seen[p] = 1'b1;
        probe_ptr[p] = rsp_ptr[p];
        probe_hit[p] = rsp_hit[p];
        probe_err[p] = rsp_err[p];
      end
  end

  // one lookup of key 0 on all four pipes, with the stream stopped and drained
  task automatic probe(string label, logic [31:0] expected, bit expect_err);
    stream_on = 0;
    repeat (30) @(negedge clk);
    probe_tag = probe_tag + 16'd1;
    if (probe_tag == 16'h0)
      probe_tag = 16'h8000;
    probe_seen = '0;
    probe_on = 1;
    @(negedge clk);
    probe_on = 0;
    repeat (30) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      if (!probe_seen[p])
        fail($sformatf("%s: pipe %0d gave no answer", label, p));
      else if (expect_err && probe_err[p] !== 1'b1)
        fail($sformatf("%s: pipe %0d gives err %b hit %b ptr %h, expected err 1 (both flips)", label, p,
                       probe_err[p], probe_hit[p], probe_ptr[p]));
      else if (!expect_err && (probe_err[p] !== 1'b0 || probe_hit[p] !== 1'b1 || probe_ptr[p] !== expected))
        fail($sformatf("%s: pipe %0d gives err %b hit %b ptr %h, expected err 0 hit 1 ptr %h", label, p,
                       probe_err[p], probe_hit[p], probe_ptr[p], expected));
    end
  endtask

  // both resets at their minimum lengths, then the table path
  // Every node all ones sends key 0 to interval 0, whose leaf is leaf 0.
  task automatic load_path(logic [31:0] pointer);
    for (int i = 0; i < NB; i++) begin
      ahb_write(ADDRESS_IMAGE + 8 * i, 32'hFFFF_FFFF);
      ahb_write(ADDRESS_IMAGE + 8 * i + 4, 32'hFFFF_FFFF);
    end
    for (int kind = 0; kind < 4; kind++) begin
      ahb_write(ADDRESS_TARGET, {13'd0, 3'(kind), 16'd0});
      commit_now();
    end
    ahb_write(ADDRESS_LEAF, pointer);
    ahb_write(ADDRESS_TARGET, {13'd0, 3'd4, 16'd0});
    commit_now();
    probe("path loaded", pointer, 0);
  endtask

  // run: hresetn_then_rst_n
  // Each round writes a new pointer to leaf 0, with or without both flips, while all four pipes look up in
  // every cycle. hresetn pulses hresetn_at hclk cycles after the COMMIT's data phase, rst_n 20 hclk cycles
  // after hresetn rises; then every third cycle is idle.
  task automatic run_hresetn_then_rst_n();
    logic [31:0] pointer;
    logic [31:0] data;
    bit flips;
    bit cleared;
    int hresetn_at [4] = '{4, 4, 2, 7};
    for (int round = 0; round < 4; round++) begin
      pointer = 32'h0000_2000 + round;
      flips = round % 2;
      ahb_write(ADDRESS_INJECT, flips ? INJECT_TWO : 32'h0);
      ahb_write(ADDRESS_LEAF, pointer);
      ahb_write(ADDRESS_TARGET, {13'd0, 3'd4, 16'd0});

      // every slot full
      idle_every = 0;
      stream_on = 1;
      repeat (30) @(negedge clk);
      ahb_write(ADDRESS_COMMIT, 32'h1);
      ahb_read(ADDRESS_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("round %0d: busy reads %b right after the COMMIT", round, data[0]));

      // hresetn for 8 hclk cycles
      repeat (hresetn_at[round] - 2) @(negedge hclk);
      hresetn = 1'b0;
      repeat (8) @(negedge hclk);
      hresetn = 1'b1;
      repeat (20) @(negedge hclk);
      ahb_read(ADDRESS_STATUS, data);
      if (data[0] !== 1'b1)
        fail($sformatf("round %0d: busy reads %b 20 hclk cycles after hresetn, with every slot still full", round,
                       data[0]));

      // rst_n for 16 clk cycles
      @(negedge clk);
      rst_n = 1'b0;
      repeat (16) @(negedge clk);
      rst_n = 1'b1;

      // every third cycle idle
      idle_every = 3;
      repeat (10) @(negedge clk);
      wait_idle(200, cleared);
      if (!cleared)
        fail($sformatf("round %0d: STATUS busy did not clear", round));
      probe($sformatf("round %0d (%s)", round, flips ? "two flips" : "no flips"), pointer, flips);
      $display("[commit] hresetn_then_rst_n round %0d: pointer %h, %s, hresetn %0d hclk cycles after the COMMIT",
               round, pointer, flips ? "two flips" : "no flips", hresetn_at[round]);
    end
    ahb_write(ADDRESS_INJECT, 32'h0);
  endtask

  // run: inject_at_reset
  // In each round hresetn falls so that edge X is the first to sample it low; the COMMIT's address phase is at
  // X + 1 and its data phase ends at X + 2, one edge before the AHB reset first acts at X + 3. Each round moves
  // hclk by a sixteenth of the clk period, and reports where the first clk edge after X + 2 falls.
  task automatic run_inject_at_reset();
    logic [31:0] pointer;
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;
    bit cleared;
    realtime edge_x2;
    realtime phase_ps;
    realtime p0;
    realtime d0;
    realtime clk_ns;
    real target_ps;
    real stretch;
    int late;
    string where;

    // the clk period as simulated, in whole picoseconds
    @(posedge clk);
    p0 = $realtime;
    @(posedge clk);
    clk_ns = $realtime - p0;
    late = 0;
    for (int round = 0; round < PHASES; round++) begin
      pointer = 32'h0000_3000 + round;
      ahb_write(ADDRESS_INJECT, INJECT_TWO);
      ahb_write(ADDRESS_LEAF, pointer);
      ahb_write(ADDRESS_TARGET, {13'd0, 3'd4, 16'd0});
      idle_every = 3;
      stream_on = 1;

      // set the phase: edge X + 2 below is the 6th rising hclk edge after p0, and every hclk edge after the
      // stretched high phase moves by the stretch, so the first clk edge after X + 2 comes target ps after it
      @(posedge hclk);
      p0 = $realtime;
      @(posedge clk);
      d0 = $realtime - p0;
      target_ps = (real'(round) + 0.5) * clk_ns * 1000.0 / PHASES;
      stretch = d0 - 6.0 * 2.5 - target_ps / 1000.0;
      while (stretch < 0.0)
        stretch = stretch + clk_ns;
      @(negedge hclk);
      if ($realtime - p0 > 1.3)
        fail("phase setting: the falling hclk edge came late");
      #0.1;
      hclk_stretch = stretch;
      repeat (3) @(negedge hclk);

      // hresetn falls; the next rising edge is X
      hresetn = 1'b0;
      @(posedge hclk);
      ahb_transfer(1'b1, ADDRESS_COMMIT, 32'h1, rdata, error);
      @(posedge hclk);
      edge_x2 = $realtime;
      @(posedge clk);
      phase_ps = ($realtime - edge_x2) * 1000.0;
      if (error)
        fail($sformatf("round %0d: the COMMIT got ERROR", round));
      if (phase_ps < target_ps - 2.0 || phase_ps > target_ps + 2.0)
        fail($sformatf("round %0d: first clk edge %0.0f ps after X + 2, the phase set was %0.0f ps", round, phase_ps,
                       target_ps));
      // the engine copies staging at the 3rd clk edge after the request rises at X + 2
      if (phase_ps + 2000.0 * clk_ns > 2500.0)
        late++;
      repeat (6) @(negedge hclk);
      hresetn = 1'b1;
      repeat (4) @(negedge hclk);

      wait_idle(200, cleared);
      if (!cleared)
        fail($sformatf("round %0d: STATUS busy did not clear", round));
      ahb_read(ADDRESS_INJECT, data);
      if (data !== 32'h0)
        fail($sformatf("round %0d: INJECT reads %h after the AHB reset and the commit, expected 0", round, data));
      probe($sformatf("round %0d, first clk edge %0.0f ps after X + 2", round, phase_ps), pointer, 1);
      where = (phase_ps + 2000.0 * clk_ns > 2500.0) ? "after" : "before";
      $display("[commit] inject_at_reset round %0d: first clk edge %0.0f ps after X + 2, copy edge %s X + 3", round,
               phase_ps, where);
    end
    $display("[commit] inject_at_reset: %0d of %0d rounds put the engine's copy edge after the AHB reset acts", late,
             PHASES);
  endtask

  // run: both_resets_drop
  // A commit that the engine has taken, with every slot full, meets both resets. hresetn falls right after hclk
  // edge H0, so the AHB reset first acts at H0 + 4; rst_n rises so that the core's reset last acts between
  // H0 + 3 and H0 + 4. The AHB side still sees the core in reset at H0 + 4 and drops the request, while the
  // engine is already out of reset with the request still high in its synchroniser. The commit must be lost:
  // busy clears, every pipe keeps the old pointer, and INJECT reads 0.
  task automatic run_both_resets_drop();
    logic [31:0] pointer;
    logic [31:0] previous;
    logic [31:0] data;
    bit cleared;
    realtime h0;
    realtime release_at;
    previous = 32'h0000_1000;
    for (int round = 0; round < 3; round++) begin
      pointer = 32'h0000_4000 + round;
      ahb_write(ADDRESS_INJECT, INJECT_TWO);
      ahb_write(ADDRESS_LEAF, pointer);
      ahb_write(ADDRESS_TARGET, {13'd0, 3'd4, 16'd0});
      idle_every = 0;
      stream_on = 1;
      repeat (30) @(negedge clk);
      ahb_write(ADDRESS_COMMIT, 32'h1);
      repeat (10) @(negedge hclk);

      // rst_n low, then hresetn low right after H0
      @(negedge clk);
      rst_n = 1'b0;
      repeat (20) @(negedge clk);
      @(posedge hclk);
      h0 = $realtime;
      #0.1;
      hresetn = 1'b0;

      // the core's reset last acts at the 3rd rising clk edge after rst_n rises, 2.5 clk periods after the
      // falling edge that releases it
      release_at = h0 + 3.0 * 2.5 - 2.5 * period_ns + 0.5 * round;
      #(release_at - $realtime);
      @(negedge clk);
      rst_n = 1'b1;
      while ($realtime < h0 + 9.0 * 2.5)
        @(negedge hclk);
      hresetn = 1'b1;

      idle_every = 3;
      repeat (10) @(negedge hclk);
      wait_idle(200, cleared);
      if (!cleared)
        fail($sformatf("round %0d: STATUS busy did not clear", round));
      ahb_read(ADDRESS_INJECT, data);
      if (data !== 32'h0)
        fail($sformatf("round %0d: INJECT reads %h after both resets, expected 0", round, data));
      probe($sformatf("round %0d: lost commit of %h", round, pointer), previous, 0);
      $display("[commit] both_resets_drop round %0d: commit of %h lost, pointer %h kept", round, pointer, previous);

      // the next commit lands
      ahb_write(ADDRESS_INJECT, 32'h0);
      commit_now();
      probe($sformatf("round %0d: commit after both resets", round), pointer, 0);
      previous = pointer;
    end
  endtask

  // main
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "hresetn_then_rst_n";

    // both resets
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (20) @(negedge hclk);
    load_path(32'h0000_1000);
    $display("[commit] path loaded at cycle %0d, clk period %0.4f ns", cycle, period_ns);

    case (test)
      "hresetn_then_rst_n": run_hresetn_then_rst_n();
      "inject_at_reset": run_inject_at_reset();
      "both_resets_drop": run_both_resets_drop();
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
