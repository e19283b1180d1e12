// Lookup engine testbench

`timescale 1ns/1ps
`include "lpm_params.vh"

module lpm_top_tb;

  localparam int NB = `LPM_NB;
  localparam int FANOUT = NB + 1;
  localparam int LATENCY = 20;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ANY = 2;

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic req_valid [4];
  logic [63:0] req_key [4];
  logic [15:0] req_tag [4];
  wire rsp_valid [4];
  wire [31:0] rsp_ptr [4];
  wire [15:0] rsp_tag [4];
  wire rsp_hit [4];
  wire rsp_err [4];
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  wire ahb_hready;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // single slave: hready is its own hreadyout
  assign ahb_hready = ahb_hreadyout;

  lpm_top dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .req0_valid(req_valid[0]),
    .req0_key(req_key[0]),
    .req0_tag(req_tag[0]),
    .req1_valid(req_valid[1]),
    .req1_key(req_key[1]),
    .req1_tag(req_tag[1]),
    .req2_valid(req_valid[2]),
    .req2_key(req_key[2]),
    .req2_tag(req_tag[2]),
    .req3_valid(req_valid[3]),
    .req3_key(req_key[3]),
    .req3_tag(req_tag[3]),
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
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "lpm_tb_ecc.svh"

  // clocks: clk from +period_ns, hclk 2.5 ns with an offset
  real period_ns = 0.8888;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end
  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // edge count
  int unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // failures
  int failures = 0;
  task automatic fail(string text);
    failures++;
    if (failures <= 40)
      $display("ERROR t=%0t cycle=%0d %s", $time, cycle, text);
  endtask

  // table shadow, one per pipe
  logic [511:0] node_shadow [4][4][512];
  bit node_written [4][4][512];
  logic [38:0] leaf_shadow [4][4096];
  bit leaf_written [4][4096];

  // staging shadow
  logic [31:0] stage_image [16];
  bit stage_image_known [16];
  logic [31:0] stage_leaf;
  logic [31:0] stage_target;
  logic [31:0] stage_inject = '0;
  bit stage_leaf_known = 0;
  bit stage_target_known = 0;

  // commit in flight: old and new answers both allowed
  bit pending_on = 0;
  int pending_kind;
  int pending_address;
  logic [511:0] pending_image;
  logic [38:0] pending_leaf;
  bit busy_known = 1;

  // counters shadow
  longint unsigned count_shadow [10];
  bit count_valid = 1;

  // new-answer and old-answer matches per pipe, for resolving a commit
  int seen_new [4];
  int seen_old [4];

  // address of the node a search meets at a level
  function automatic int node_address(int level, logic [11:0] path);
    case (level)
      0: return 0;
      1: return int'(path[11:9]);
      2: return int'(path[11:6]);
      default: return int'(path[11:3]);
    endcase
  endfunction

  // reference lookup: pointer, hit, err and error events
  function automatic bit predict(input int pipe, input logic [63:0] key, input bit use_pending,
                                 output logic [31:0] pointer, output bit hit, output bit err,
                                 output logic [9:0] events);
    logic [11:0] index;
    logic [2:0] child;
    logic [511:0] image;
    logic [38:0] word;
    logic [31:0] data;
    bit c;
    bit u;
    int address;
    index = '0;
    events = '0;
    pointer = '0;
    hit = 0;
    err = 0;
    for (int level = 0; level < 4; level++) begin
      address = node_address(level, index);
      if (use_pending && pending_kind == level && pending_address == address)
        image = pending_image;
      else if (node_written[pipe][level][address])
        image = node_shadow[pipe][level][address];
      else
        return 0;
      node_search(image, key, NB, child, c, u);
      events[2 * level] = c;
      events[2 * level + 1] = u;
      index[11 - 3 * level -: 3] = child;
    end
    if (use_pending && pending_kind == 4 && pending_address == int'(index))
      word = pending_leaf;
    else if (leaf_written[pipe][index])
      word = leaf_shadow[pipe][index];
    else
      return 0;
    ecc39_decode(word, data, c, u);
    events[8] = c;
    events[9] = u;
    err = (events[1] | events[3] | events[5] | events[7] | events[9]);
    if (!err && data != 32'hFFFF_FFFF) begin
      hit = 1;
      pointer = data;
    end
    return 1;
  endfunction

  // apply the commit in flight to chosen pipes
  task automatic apply_pending(bit [3:0] pipes);
    for (int p = 0; p < 4; p++)
      if (pipes[p]) begin
        if (pending_kind == 4) begin
          leaf_shadow[p][pending_address] = pending_leaf;
          leaf_written[p][pending_address] = 1;
        end else begin
          node_shadow[p][pending_kind][pending_address] = pending_image;
          node_written[p][pending_kind][pending_address] = 1;
        end
      end
    pending_on = 0;
  endtask

  // request work and expectations
  typedef struct {
    logic [63:0] key;
    logic [15:0] tag;
    bit from_file;
    logic [31:0] file_pointer;
    bit file_hit;
    bit file_err;
  } work_t;
  typedef struct {
    logic [63:0] key;
    logic [15:0] tag;
    logic [31:0] pointer [2];
    bit hit [2];
    bit err [2];
    logic [9:0] events [2];
    int options;
    bit discriminates;
    int unsigned issued;
  } expect_t;
  work_t work_queue [4][$];
  expect_t expect_queue [4][$];

  // traffic and reset controls
  int traffic_percent = 0;
  int idle_every = 0;
  bit verbose = 0;
  int focus_count = 0;
  int focus_level [$];
  int focus_address [$];
  int core_reset_request = 0;
  int core_reset_left = 0;
  int core_post = 0;
  bit core_reset_busy = 1;
  bit accepting = 0;
  bit probe_armed = 0;
  bit checking = 0;
  logic [15:0] next_tag [4];
  int lookups_issued = 0;
  int responses_seen = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  bit window_on = 0;
  int window_count = 0;

  // intervals whose path and leaf are loaded
  int loaded_interval [$];

  // path of interval n
  function automatic logic [11:0] interval_path(int n);
    return table_index(NB, n);
  endfunction

  // random loaded key, through a focus node when one is set
  function automatic logic [63:0] random_key();
    int n;
    logic [11:0] path;
    if (loaded_interval.size() == 0)
      return 64'h0;
    for (int attempt = 0; attempt < 64; attempt++) begin
      n = loaded_interval[$urandom % loaded_interval.size()];
      path = interval_path(n);
      if (focus_level.size() == 0)
        break;
      if (focus_level[0] == 4 && int'(path) == focus_address[0])
        break;
      if (focus_level[0] < 4 && node_address(focus_level[0], path) == focus_address[0])
        break;
    end
    case ($urandom % 8)
      0: return (n == 0) ? 64'h0 : table_list[n - 1];
      default: return table_key(NB, n);
    endcase
  endfunction

  // issue one request at the falling edge and queue its expectation
  task automatic issue(int pipe, work_t work, bit expected);
    expect_t entry;
    logic [31:0] pointer;
    bit hit;
    bit err;
    logic [9:0] events;
    bit known;
    req_valid[pipe] = 1'b1;
    req_key[pipe] = work.key;
    req_tag[pipe] = work.tag;
    if (!expected)
      return;
    entry.key = work.key;
    entry.tag = work.tag;
    entry.issued = cycle + 1;
    entry.discriminates = 0;
    known = predict(pipe, work.key, 0, pointer, hit, err, events);
    entry.pointer[0] = pointer;
    entry.hit[0] = hit;
    entry.err[0] = err;
    entry.events[0] = events;
    entry.options = known ? 1 : 0;
    if (known && pending_on) begin
      if (predict(pipe, work.key, 1, pointer, hit, err, events)) begin
        entry.pointer[1] = pointer;
        entry.hit[1] = hit;
        entry.err[1] = err;
        entry.events[1] = events;
        entry.options = 2;
        entry.discriminates = (entry.pointer[0] != pointer || entry.hit[0] != hit || entry.err[0] != err);
      end else begin
        entry.options = 0;
      end
    end
    if (work.from_file) begin
      if (entry.options > 0) begin
        bit agrees;
        agrees = 0;
        for (int o = 0; o < entry.options; o++)
          if (entry.pointer[o] == work.file_pointer && entry.hit[o] == work.file_hit && entry.err[o] == work.file_err)
            agrees = 1;
        if (!agrees)
          fail($sformatf("vector file and bench reference disagree on key %h: file %h/%0d/%0d, bench %h/%0d/%0d",
                         work.key, work.file_pointer, work.file_hit, work.file_err,
                         entry.pointer[0], entry.hit[0], entry.err[0]));
      end
      entry.pointer[0] = work.file_pointer;
      entry.hit[0] = work.file_hit;
      entry.err[0] = work.file_err;
      entry.events[0] = (entry.options == 1) ? entry.events[0] : 10'h0;
      if (entry.options != 1)
        count_valid = 0;
      entry.options = 1;
      entry.discriminates = 0;
    end else if (entry.options == 0) begin
      fail($sformatf("bench: key %h on pipe %0d meets an unloaded node or leaf", work.key, pipe));
      entry.options = 1;
    end
    expect_queue[pipe].push_back(entry);
    lookups_issued++;
  endtask

  // drive one clk cycle
  always @(negedge clk) begin
    work_t work;

    // core reset sequence; the 4th rising edge after release takes the first request
    if (core_reset_request > 0 && core_reset_left == 0 && core_post == 0) begin
      rst_n = 1'b0;
      $display("[top] rst_n low at cycle %0d for %0d cycles", cycle, core_reset_request);
      core_reset_busy = 1;
      accepting = 0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        core_post = 1;
        for (int p = 0; p < 4; p++)
          expect_queue[p].delete();
        for (int k = 0; k < 10; k++)
          count_shadow[k] = 0;
        count_valid = 1;
      end
    end else if (core_post > 0) begin
      core_post++;
      if (core_post == 4) begin
        core_post = 0;
        accepting = 1;
        core_reset_busy = 0;
      end
    end

    // requests
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_key[p] = '0;
      req_tag[p] = '0;
      if (probe_armed && (core_post == 3 || (accepting && core_post == 0 && !core_reset_busy))) begin
        work.key = random_key();
        work.tag = next_tag[p];
        work.from_file = 0;
        next_tag[p] = next_tag[p] + 1;
        issue(p, work, accepting);
      end else if (accepting && work_queue[p].size() != 0) begin
        work = work_queue[p].pop_front();
        issue(p, work, 1);
      end else if (traffic_percent > 0 && ($urandom % 100) < traffic_percent
                   && !(idle_every > 0 && cycle % idle_every == 0)) begin
        work.key = random_key();
        work.tag = next_tag[p] ^ 16'(cycle * 40503);
        work.from_file = 0;
        next_tag[p] = next_tag[p] + 1;
        issue(p, work, accepting);
      end
    end
    if (probe_armed && accepting)
      probe_armed = 0;
  end

  // check responses
  always @(negedge clk) begin
    expect_t entry;
    int latency;
    bit match [2];
    for (int p = 0; p < 4; p++) begin
      if (!checking) begin
      end else if (rsp_valid[p] === 1'b0) begin
        if (rsp_ptr[p] !== '0 || rsp_tag[p] !== '0 || rsp_hit[p] !== 1'b0 || rsp_err[p] !== 1'b0)
          fail($sformatf("pipe %0d: response fields not zero while valid is 0: ptr %h tag %h hit %b err %b", p,
                         rsp_ptr[p], rsp_tag[p], rsp_hit[p], rsp_err[p]));
      end else if (rsp_valid[p] !== 1'b1) begin
        fail($sformatf("pipe %0d: rsp_valid unknown", p));
      end else if (expect_queue[p].size() == 0) begin
        fail($sformatf("pipe %0d: response with no request in flight (tag %h)", p, rsp_tag[p]));
      end else begin
        entry = expect_queue[p].pop_front();
        responses_seen++;
        if (window_on)
          window_count++;
        latency = cycle - entry.issued;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency != LATENCY)
          fail($sformatf("pipe %0d: latency %0d cycles, expected %0d (tag %h)", p, latency, LATENCY, entry.tag));
        if (rsp_tag[p] !== entry.tag)
          fail($sformatf("pipe %0d: tag %h, expected %h", p, rsp_tag[p], entry.tag));
        match[0] = 0;
        match[1] = 0;
        for (int o = 0; o < entry.options; o++)
          match[o] = (rsp_ptr[p] === entry.pointer[o] && rsp_hit[p] === entry.hit[o] && rsp_err[p] === entry.err[o]);
        if (!match[0] && !match[1])
          fail($sformatf("pipe %0d key %h tag %h: ptr %h hit %b err %b, expected ptr %h hit %0d err %0d%s", p,
                         entry.key, entry.tag, rsp_ptr[p], rsp_hit[p], rsp_err[p], entry.pointer[0], entry.hit[0],
                         entry.err[0], entry.options > 1 ? $sformatf(" or ptr %h hit %0d err %0d", entry.pointer[1],
                                                                    entry.hit[1], entry.err[1]) : ""));

        // counters and commit resolution
        if (match[0] && match[1] && entry.events[0] != entry.events[1])
          count_valid = 0;
        for (int k = 0; k < 10; k++)
          if (match[0] ? entry.events[0][k] : (match[1] && entry.events[1][k]))
            count_shadow[k]++;
        if (entry.discriminates && verbose)
          $display("[top] pipe %0d key %h issued at %0d: %s", p, entry.key, entry.issued,
                   match[1] ? "new" : (match[0] ? "old" : "neither"));
        if (entry.discriminates) begin
          if (match[1])
            seen_new[p]++;
          else if (match[0])
            seen_old[p]++;
        end
      end
    end
  end

  // wait helpers
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hcycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  // wait until every queued request is issued and answered
  task automatic drain();
    int guard;
    bit busy;
    guard = 0;
    do begin
      busy = 0;
      for (int p = 0; p < 4; p++)
        if (work_queue[p].size() != 0 || expect_queue[p].size() != 0)
          busy = 1;
      if (busy)
        @(negedge clk);
      guard++;
    end while (busy && guard < 20000);
    if (busy)
      fail("requests not answered");
  endtask

  task automatic wait_issued();
    bit busy;
    do begin
      busy = 0;
      for (int p = 0; p < 4; p++)
        if (work_queue[p].size() != 0)
          busy = 1;
      if (busy)
        @(negedge clk);
    end while (busy);
  endtask

  // queue one bench lookup
  task automatic lookup(int pipe, logic [63:0] key);
    work_t work;
    work.key = key;
    work.tag = next_tag[pipe];
    work.from_file = 0;
    next_tag[pipe] = next_tag[pipe] + 1;
    work_queue[pipe].push_back(work);
  endtask

  task automatic lookup_all(logic [63:0] key);
    for (int p = 0; p < 4; p++)
      lookup(p, key);
  endtask

  // lookup on every pipe only where the bench knows the path
  task automatic lookup_known(logic [63:0] key);
    logic [31:0] pointer;
    bit hit;
    bit err;
    logic [9:0] events;
    if (predict(0, key, 0, pointer, hit, err, events))
      lookup_all(key);
  endtask

  // AHB-Lite master: one process runs every transfer, so the bench code around it stays small
  localparam int COMMAND_TRANSFER = 0;
  localparam int COMMAND_RESET = 1;
  localparam int COMMAND_WAIT = 2;
  localparam int COMMAND_IDLE = 3;
  typedef struct {
    int kind;
    bit write;
    logic [31:0] address;
    logic [31:0] wdata;
    int expected;
    logic [2:0] size;
    int length;
  } ahb_command_t;
  ahb_command_t ahb_commands [$];
  int ahb_issued = 0;
  int ahb_done = 0;
  logic [31:0] ahb_result_data;
  bit ahb_result_error;

  // one transfer from a falling hclk edge to the falling edge before it completes
  task automatic ahb_execute_transfer(ahb_command_t command);
    bit first_ready;
    bit first_resp;
    bit error;
    int waits;
    string name;
    name = $sformatf("AHB %s %h", command.write ? "write" : "read", command.address);

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = command.address;
    ahb_hwrite = command.write;
    ahb_hsize = command.size;
    @(negedge hclk);

    // data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = command.write ? command.wdata : 32'h0;
    first_ready = ahb_hreadyout;
    first_resp = ahb_hresp;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      @(negedge hclk);
      waits++;
    end
    error = (ahb_hresp === 1'b1);
    ahb_result_error = error;
    ahb_result_data = ahb_hrdata;

    // response form: OKAY with no wait, or the two-cycle ERROR
    if (waits >= 16)
      fail({name, ": hreadyout stuck low"});
    else if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
      fail({name, ": hresp unknown"});
    else if (error && !(first_ready == 0 && first_resp == 1 && waits == 1))
      fail({name, ": ERROR not in two cycles"});
    else if (!error && waits != 0)
      fail($sformatf("%s: OKAY with %0d wait states", name, waits));
    if (command.expected == OKAY && error)
      fail($sformatf("%s data %h: ERROR, expected OKAY", name, command.wdata));
    if (command.expected == ERROR && !error)
      fail($sformatf("%s data %h: OKAY, expected ERROR", name, command.wdata));
    if (!command.write && error && ahb_result_data !== 32'h0)
      fail($sformatf("%s refused but returns %h", name, ahb_result_data));
    if (!command.write && !error && ^ahb_result_data === 1'bx)
      fail({name, ": data unknown"});
  endtask

  // hresetn low for a number of hclk cycles, released at a falling edge
  task automatic ahb_execute_reset(int length);
    hresetn = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("hreadyout low or hresp high during hresetn");
    end
    hresetn = 1'b1;
  endtask

  // IDLE or BUSY with hsel high: OKAY, no wait
  task automatic ahb_execute_idle(logic [1:0] trans);
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = 32'h08;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'hFFFF_FFFF;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("htrans %b: not OKAY with no wait", trans));
    @(negedge hclk);
  endtask

  // command server; a queued command starts 1 ps after the edge that ends the last one
  initial begin
    ahb_command_t command;
    forever begin
      @(negedge hclk);
      while (ahb_commands.size() != 0) begin
        command = ahb_commands.pop_front();
        case (command.kind)
          COMMAND_TRANSFER: ahb_execute_transfer(command);
          COMMAND_RESET: ahb_execute_reset(command.length);
          COMMAND_IDLE: ahb_execute_idle(command.size[1:0]);
          default: repeat (command.length) @(negedge hclk);
        endcase
        ahb_done++;
        #0.001;
      end
    end
  end

  // queue one command and wait for it
  task automatic ahb_command(int kind, bit write, logic [31:0] address, logic [31:0] wdata, int expected,
                             logic [2:0] size, int length);
    ahb_command_t command;
    int ticket;
    command.kind = kind;
    command.write = write;
    command.address = address;
    command.wdata = wdata;
    command.expected = expected;
    command.size = size;
    command.length = length;
    ahb_commands.push_back(command);
    ahb_issued++;
    ticket = ahb_issued;
    while (ahb_done < ticket)
      @(ahb_done);
  endtask

  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              input int expected, output logic [31:0] rdata, output bit error,
                              input logic [2:0] size = 3'b010);
    ahb_command(COMMAND_TRANSFER, write, address, wdata, expected, size, 0);
    rdata = ahb_result_data;
    error = ahb_result_error;
  endtask

  // register write with staging shadow
  task automatic ahb_write(logic [31:0] address, logic [31:0] data, int expected = OKAY);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1, address, data, expected, rdata, error);
    if (!error)
      shadow_write(address, data);
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data, input int expected = OKAY);
    bit error;
    ahb_transfer(0, address, 32'h0, expected, data, error);
  endtask

  task automatic ahb_check(logic [31:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("AHB read %h: %h, expected %h", address, data & mask, value & mask));
  endtask

  // staging and commit shadow of an accepted write
  task automatic shadow_write(logic [31:0] address, logic [31:0] data);
    logic [63:0] boundary [8];
    int kind;
    if (address == 32'h08) begin
      stage_target = data;
      stage_target_known = 1;
    end else if (address == 32'h10) begin
      stage_inject = data;
    end else if (address == 32'h20) begin
      stage_leaf = data;
      stage_leaf_known = 1;
    end else if (address >= 32'h40 && address < 32'h40 + 8 * NB) begin
      stage_image[(address - 32'h40) >> 2] = data;
      stage_image_known[(address - 32'h40) >> 2] = 1;
    end else if (address == 32'h0C) begin
      kind = int'(stage_target[18:16]);
      pending_kind = kind;
      pending_address = int'(stage_target[11:0]);
      for (int i = 0; i < 8; i++)
        boundary[i] = (i < NB) ? {stage_image[2 * i + 1], stage_image[2 * i]} : 64'h0;
      pending_image = node_encode(boundary, NB);
      pending_leaf = ecc39_encode(stage_leaf);
      if (stage_inject[15]) begin
        pending_image[stage_inject[8:0]] = ~pending_image[stage_inject[8:0]];
        if (stage_inject[8:0] < 39)
          pending_leaf[stage_inject[8:0]] = ~pending_leaf[stage_inject[8:0]];
      end
      if (stage_inject[31]) begin
        pending_image[stage_inject[24:16]] = ~pending_image[stage_inject[24:16]];
        if (stage_inject[24:16] < 39)
          pending_leaf[stage_inject[24:16]] = ~pending_leaf[stage_inject[24:16]];
      end
      pending_on = 1;
      busy_known = 1;
      for (int p = 0; p < 4; p++) begin
        seen_new[p] = 0;
        seen_old[p] = 0;
      end
    end
  endtask

  // poll STATUS until a bit clears
  task automatic poll_clear(int bit_index, int limit, output bit cleared);
    logic [31:0] data;
    cleared = 0;
    for (int i = 0; i < limit && !cleared; i++) begin
      ahb_read(32'h04, data);
      cleared = (data[bit_index] === 1'b0);
    end
  endtask

  // wait for a commit to end and apply it
  task automatic finish_commit(int limit = 400);
    bit cleared;
    poll_clear(0, limit, cleared);
    if (!cleared)
      fail("commit: STATUS busy did not clear");
    if (pending_on)
      apply_pending(4'hF);
  endtask

  // write the staging image words that differ
  task automatic stage_node(logic [511:0] image);
    for (int i = 0; i < NB; i++)
      for (int h = 0; h < 2; h++)
        if (!stage_image_known[2 * i + h] || stage_image[2 * i + h] != image[72 * i + 32 * h +: 32])
          ahb_write(32'h40 + 8 * i + 4 * h, image[72 * i + 32 * h +: 32]);
  endtask

  task automatic stage_target_to(int kind, int address);
    logic [31:0] value;
    value = {13'h0, 3'(kind), 4'h0, 12'(address)};
    if (!stage_target_known || stage_target != value)
      ahb_write(32'h08, value);
  endtask

  task automatic stage_inject_to(logic [31:0] value);
    if (stage_inject != value)
      ahb_write(32'h10, value);
  endtask

  // commit one node (image data fields only) or one leaf
  task automatic commit_node(int level, int address, logic [511:0] image, bit wait_end = 1);
    stage_node(image);
    stage_target_to(level, address);
    ahb_write(32'h0C, 32'h1);
    if (wait_end)
      finish_commit();
  endtask

  task automatic commit_leaf(int index, logic [31:0] pointer, bit wait_end = 1);
    if (!stage_leaf_known || stage_leaf != pointer)
      ahb_write(32'h20, pointer);
    stage_target_to(4, index);
    ahb_write(32'h0C, 32'h1);
    if (wait_end)
      finish_commit();
  endtask

  // tree helpers
  function automatic bit node_exists(int level, int address);
    for (int l = 1; l <= level; l++)
      if (((address >> (3 * (level - l))) & 7) > NB)
        return 0;
    return 1;
  endfunction

  function automatic int interval_of_index(int index);
    return (((index >> 9) & 7) * FANOUT * FANOUT * FANOUT) + (((index >> 6) & 7) * FANOUT * FANOUT) +
           (((index >> 3) & 7) * FANOUT) + (index & 7);
  endfunction

  // load a part of the table: runs of neighbouring L3 nodes, with every node and leaf on their paths
  logic [31:0] leaf_pointer [4096];
  int l3_loaded [$];

  function automatic bit is_loaded_l3(int address);
    foreach (l3_loaded[i])
      if (l3_loaded[i] == address)
        return 1;
    return 0;
  endfunction

  // L3 node after a given one in key order
  function automatic int next_l3(int address);
    int c [3];
    c[0] = (address >> 6) & 7;
    c[1] = (address >> 3) & 7;
    c[2] = address & 7;
    for (int l = 2; l >= 0; l--) begin
      if (c[l] < NB) begin
        c[l]++;
        break;
      end
      c[l] = 0;
    end
    return (c[0] << 6) | (c[1] << 3) | c[2];
  endfunction

  task automatic add_l3(int address);
    if (node_exists(3, address) && !is_loaded_l3(address))
      l3_loaded.push_back(address);
  endtask

  function automatic bit interval_reachable(int n);
    int f4;
    f4 = FANOUT * FANOUT * FANOUT * FANOUT;
    return n == 0 || n == f4 - 1 || table_list[n] > table_list[n - 1];
  endfunction

  task automatic load_table(int runs);
    int l3;
    bit l1_done [8];
    bit l2_done [64];
    int leaves;

    // fixed nodes: both ends, a run across a root boundary, a run across an L1 boundary
    l3_loaded.delete();
    add_l3(0);
    add_l3(1);
    add_l3(NB);
    add_l3(1 << 3);
    add_l3((3 << 6) | (NB << 3) | NB);
    add_l3(4 << 6);
    add_l3((NB << 6) | (NB << 3) | NB);
    for (int r = 0; r < runs; r++) begin
      do
        l3 = $urandom % 512;
      while (!node_exists(3, l3));
      add_l3(l3);
      add_l3(next_l3(l3));
    end
    for (int i = 0; i < 8; i++)
      l1_done[i] = 0;
    for (int i = 0; i < 64; i++)
      l2_done[i] = 0;

    // nodes
    commit_node(0, 0, table_image(NB, 0, 0));
    foreach (l3_loaded[i]) begin
      l3 = l3_loaded[i];
      if (!l1_done[l3 >> 6]) begin
        commit_node(1, l3 >> 6, table_image(NB, 1, l3 >> 6));
        l1_done[l3 >> 6] = 1;
      end
      if (!l2_done[l3 >> 3]) begin
        commit_node(2, l3 >> 3, table_image(NB, 2, l3 >> 3));
        l2_done[l3 >> 3] = 1;
      end
      commit_node(3, l3, table_image(NB, 3, l3));
    end

    // leaves: distinct pointers, one no-route code per node
    leaves = 0;
    loaded_interval.delete();
    foreach (l3_loaded[i]) begin
      l3 = l3_loaded[i];
      for (int c3 = 0; c3 <= NB; c3++) begin
        leaf_pointer[l3 * 8 + c3] = (c3 == 2) ? 32'hFFFF_FFFF : {4'(c3), 16'($urandom), 12'(l3 * 8 + c3)};
        commit_leaf(l3 * 8 + c3, leaf_pointer[l3 * 8 + c3]);

        // intervals between equal padding boundaries hold no key
        if (interval_reachable(interval_of_index(l3 * 8 + c3)))
          loaded_interval.push_back(interval_of_index(l3 * 8 + c3));
        leaves++;
      end
    end
    $display("[top] table loaded: %0d L3 nodes, %0d leaves at cycle %0d", l3_loaded.size(), leaves, cycle);
  endtask

  // a loaded key through a node (level 4: through a leaf)
  function automatic logic [63:0] key_through(int level, int address);
    logic [11:0] path;
    int n;
    int candidates [$];
    foreach (loaded_interval[i]) begin
      path = interval_path(loaded_interval[i]);
      if ((level == 4 && int'(path) == address) || (level < 4 && node_address(level, path) == address))
        candidates.push_back(loaded_interval[i]);
    end
    if (candidates.size() == 0)
      return 64'h0;
    n = candidates[$urandom % candidates.size()];
    return table_key(NB, n);
  endfunction

  // a loaded node of a level
  function automatic int loaded_node(int level);
    int l3;
    l3 = l3_loaded[$urandom % l3_loaded.size()];
    case (level)
      0: return 0;
      1: return l3 >> 6;
      2: return l3 >> 3;
      3: return l3;
      default: return int'(interval_path(loaded_interval[$urandom % loaded_interval.size()]));
    endcase
  endfunction

  // image with moved boundaries and a clean code; a boundary moves only where the keys it hands over stay loaded
  logic [63:0] window_keys [$];
  function automatic bit path_loaded(int level, int address, logic [511:0] image, logic [63:0] key);
    logic [31:0] pointer;
    bit hit;
    bit err;
    logic [9:0] events;
    int saved_kind;
    int saved_address;
    logic [511:0] saved_image;
    bit known;
    saved_kind = pending_kind;
    saved_address = pending_address;
    saved_image = pending_image;
    pending_kind = level;
    pending_address = address;
    pending_image = image;
    known = predict(0, key, 1, pointer, hit, err, events);
    pending_kind = saved_kind;
    pending_address = saved_address;
    pending_image = saved_image;
    return known;
  endfunction

  function automatic logic [511:0] moved_image(int level, int address);
    logic [63:0] boundary [8];
    logic [63:0] moved [8];
    logic [63:0] delta;
    logic [63:0] low;
    logic [63:0] high;
    window_keys.delete();
    for (int i = 0; i < 8; i++) begin
      boundary[i] = (i < NB) ? table_boundary(NB, level, address, i) : 64'h0;
      moved[i] = boundary[i];
    end
    for (int i = 0; i < NB; i++) begin
      delta = 64'(1 + $urandom % 256);
      low = (i == 0) ? 64'h0 : boundary[i - 1];
      high = (i == NB - 1) ? 64'hFFFF_FFFF_FFFF_FFFF : boundary[i + 1];
      if (boundary[i] == 64'hFFFF_FFFF_FFFF_FFFF)
        continue;

      // down: keys just below the old boundary go to the right child
      moved[i] = boundary[i] - delta;
      if (moved[i] > low && path_loaded(level, address, node_encode(moved, NB), moved[i])
          && path_loaded(level, address, node_encode(boundary, NB), moved[i])) begin
        window_keys.push_back(moved[i]);
        continue;
      end

      // up: keys at the old boundary go to the left child
      moved[i] = boundary[i] + delta;
      if (moved[i] < high && path_loaded(level, address, node_encode(moved, NB), boundary[i])
          && path_loaded(level, address, node_encode(boundary, NB), boundary[i])) begin
        window_keys.push_back(boundary[i]);
        continue;
      end
      moved[i] = boundary[i];
    end
    return node_encode(moved, NB);
  endfunction

  // keys that tell the old and new node apart
  task automatic discriminating_lookups(int level, int address, int per_pipe);
    logic [63:0] key;
    logic [31:0] pointer [2];
    bit hit [2];
    bit err [2];
    logic [9:0] events;
    int found;
    found = 0;
    for (int attempt = 0; attempt < 400 && found < per_pipe; attempt++) begin
      if (level < 4 && window_keys.size() != 0 && attempt % 2 == 0)
        key = window_keys[$urandom % window_keys.size()];
      else
        key = key_through(level, address);
      if (predict(0, key, 0, pointer[0], hit[0], err[0], events) && predict(0, key, 1, pointer[1], hit[1], err[1], events)
          && (pointer[0] != pointer[1] || hit[0] != hit[1] || err[0] != err[1])) begin
        lookup_all(key);
        found++;
      end
    end
    if (found == 0)
      fail($sformatf("bench: no key tells node %0d/%0d apart", level, address));
  endtask

  // a commit that differs from the table: moved boundaries, or a double error where none can move
  task automatic commit_changed(int level, int address);
    logic [511:0] image;
    if (level == 4) begin
      commit_leaf(address, {$urandom}, 0);
      return;
    end
    image = moved_image(level, address);
    if (window_keys.size() == 0) begin
      image = table_image(NB, level, address);
      stage_inject_to({1'b1, 6'h0, 9'd70, 1'b1, 6'h0, 9'd6});
    end else begin
      stage_inject_to(32'h0);
    end
    commit_node(level, address, image, 0);
  endtask

  // commit the table's own node or leaf
  task automatic commit_clean(int level, int address);
    stage_inject_to(32'h0);
    if (level == 4)
      commit_leaf(address, leaf_pointer[address]);
    else
      commit_node(level, address, table_image(NB, level, address));
  endtask

  // resolve a commit that may be lost: each pipe must show old or new, never both
  task automatic resolve_commit(int level, int address, bit same_in_all, bit must_be_new);
    bit [3:0] newer;
    if (!pending_on)
      return;

    // count only lookups issued after the commit settled
    drain();
    for (int p = 0; p < 4; p++) begin
      seen_new[p] = 0;
      seen_old[p] = 0;
    end
    discriminating_lookups(level, address, 4);
    drain();
    newer = '0;
    for (int p = 0; p < 4; p++) begin
      if (seen_new[p] > 0 && seen_old[p] > 0)
        fail($sformatf("pipe %0d answers with the old and the new node %0d/%0d", p, level, address));
      newer[p] = (seen_new[p] > 0);
    end
    if (same_in_all && newer != 4'h0 && newer != 4'hF)
      fail($sformatf("replicas differ after the commit of node %0d/%0d: new in pipes %b", level, address, newer));
    if (must_be_new && newer != 4'hF)
      fail($sformatf("commit of node %0d/%0d lost: new in pipes %b", level, address, newer));
    $display("[top] commit of %0d/%0d resolved: new in pipes %b", level, address, newer);
    apply_pending(newer);
  endtask

  // counter check through a snapshot
  task automatic check_counters(string label);
    logic [31:0] data;
    bit cleared;
    drain();
    if (!count_valid) begin
      $display("[top] counters not predictable at %s, skipped", label);
      return;
    end
    ahb_write(32'h14, 32'h1);
    poll_clear(2, 100, cleared);
    if (!cleared)
      fail("STATUS snap_busy did not clear");
    for (int k = 0; k < 10; k++) begin
      ahb_read(32'h80 + 4 * k, data);
      if (data !== 32'(count_shadow[k]))
        fail($sformatf("%s: COUNT[%0d] %0d, expected %0d", label, k, data, count_shadow[k]));
    end
  endtask

  // hresetn for a number of hclk cycles; the 4th rising edge after release takes the first transfer
  task automatic ahb_reset(int length);
    ahb_command(COMMAND_RESET, 0, 0, 0, ANY, 0, length);
    stage_inject = '0;
  endtask

  task automatic ahb_wait(int length);
    ahb_command(COMMAND_WAIT, 0, 0, 0, ANY, 0, length);
  endtask

  task automatic ahb_wait_first();
    ahb_wait(3);
  endtask

  // core reset through the request driver
  task automatic core_reset(int length);
    if (length > 0)
      core_reset_request = length;
    @(negedge clk);
    while (core_reset_busy || core_reset_request > 0)
      @(negedge clk);
  endtask

  // both resets from the same instant; the core reset runs in the request driver while hresetn runs here
  // A fork would serve, but Verilator's coverage build cannot compile one here.
  task automatic both_resets(int core_length, int ahb_length);
    core_reset_request = core_length;
    ahb_reset(ahb_length);
    core_reset(0);
  endtask

  // run: workload
  task automatic run_workload();
    int window;
    window = 3000;
    traffic_percent = 100;
    cycles(LATENCY + 4);
    window_count = 0;
    window_on = 1;
    cycles(window);
    window_on = 0;
    traffic_percent = 0;
    drain();
    $display("FIGURE lookups_per_cycle %0.3f", real'(window_count) / real'(window));
    check_counters("workload");
  endtask

  // run: tags, keys 0 and all ones, leaves 0, 2047, 2048, 4095
  task automatic run_tags();
    int index [4];
    logic [31:0] pointer;

    // back-to-back lookups with random tags
    traffic_percent = 100;
    cycles(400);
    traffic_percent = 0;
    drain();

    // keys 0 and all ones on every pipe, back to back
    for (int i = 0; i < 8; i++) begin
      lookup_all(64'h0);
      lookup_all(64'hFFFF_FFFF_FFFF_FFFF);
    end
    drain();

    // leaves at the ends of both result macros
    index[0] = 0;
    index[1] = (3 << 9) | (NB << 6) | (NB << 3) | NB;
    index[2] = 4 << 9;
    index[3] = (NB << 9) | (NB << 6) | (NB << 3) | NB;
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 4; i++) begin
        pointer = {$urandom};
        commit_leaf(index[i], pointer);
        leaf_pointer[index[i]] = pointer;
        for (int k = 0; k < 3; k++)
          lookup_all(key_through(4, index[i]));
        drain();
      end
    check_counters("tags");
  endtask

  // run: rewrites under full-rate lookups
  task automatic run_update();
    int address;
    int level;
    int rounds;
    for (int round = 0; round < 10; round++) begin
      level = round % 5;

      // a node with boundaries that can move
      rounds = 0;
      do begin
        address = loaded_node(level);
        if (level < 4)
          void'(moved_image(level, address));
        rounds++;
      end while (level < 4 && window_keys.size() == 0 && rounds < 50);
      focus_level.push_back(level);
      focus_address.push_back(address);

      // commit while no slot is idle, then open slots
      traffic_percent = 100;
      cycles(30);
      stage_inject_to(32'h0);
      if (level == 4)
        commit_leaf(address, {$urandom}, 0);
      else
        commit_node(level, address, moved_image(level, address), 0);
      cycles(150 + $urandom % 100);
      idle_every = 64;
      finish_commit();
      idle_every = 0;
      cycles(60);
      traffic_percent = 0;
      drain();
      for (int k = 0; k < window_keys.size() && level < 4; k++)
        lookup_all(window_keys[k]);
      drain();

      // back to the table
      commit_clean(level, address);
      focus_level.delete();
      focus_address.delete();
      for (int k = 0; k < 6; k++)
        lookup_all(key_through(level, address));
      drain();
      $display("[top] rewrite %0d of node %0d/%0d under traffic checked, %0d boundaries moved", round, level,
               address, window_keys.size());
    end
  endtask

  // run: injected errors and counters
  task automatic run_errors();
    int address;
    int boundary;
    logic [31:0] inject;
    for (int level = 0; level < 5; level++) begin
      for (int kind = 0; kind < 3; kind++) begin
        address = loaded_node(level);
        boundary = $urandom % NB;
        case (kind)
          0: inject = (level == 4) ? {16'h0, 1'b1, 6'h0, 9'($urandom % 32)}
                                   : {16'h0, 1'b1, 6'h0, 9'(72 * boundary + $urandom % 64)};
          1: inject = (level == 4) ? {1'b1, 6'h0, 9'(32 + $urandom % 7), 16'h0}
                                   : {1'b1, 6'h0, 9'(72 * boundary + 64 + $urandom % 8), 16'h0};
          default: inject = (level == 4) ? {1'b1, 6'h0, 9'd38, 1'b1, 6'h0, 9'd3}
                                         : {1'b1, 6'h0, 9'(72 * boundary + 71), 1'b1, 6'h0, 9'(72 * boundary + 2)};
        endcase
        stage_inject_to(inject);
        if (level == 4)
          commit_leaf(address, leaf_pointer[address]);
        else
          commit_node(level, address, table_image(NB, level, address));
        stage_inject_to(32'h0);
        for (int k = 0; k < 5; k++)
          lookup_all(key_through(level, address));
        if (level < 4) begin
          lookup_known(table_boundary(NB, level, address, boundary));
          lookup_known(table_boundary(NB, level, address, boundary) - 1);
        end
        check_counters($sformatf("errors level %0d kind %0d", level, kind));

        // clean again
        if (level == 4)
          commit_leaf(address, leaf_pointer[address]);
        else
          commit_node(level, address, table_image(NB, level, address));
        lookup_all(key_through(level, address));
        drain();
      end
      $display("[top] errors at level %0d checked", level);
    end

    // every error position of a leaf word and of each level's boundaries
    sweep_leaf();
    for (int level = 0; level < 4; level++)
      sweep_level(level);

    // double errors one bit away from a data column, in the leaf word and at every boundary of each level
    sweep_double_leaf();
    find_near_syndromes();
    for (int level = 0; level < 4; level++)
      sweep_double_level(level);

    // errors at every level in one lookup
    address = loaded_node(4);
    for (int level = 0; level < 5; level++) begin
      stage_inject_to({16'h0, 1'b1, 6'h0, 9'(level == 4 ? 7 : 72 * ($urandom % NB) + 11)});
      if (level == 4)
        commit_leaf(address, leaf_pointer[address]);
      else
        commit_node(level, node_address(level, 12'(address)), table_image(NB, level, node_address(level, 12'(address))));
    end
    stage_inject_to(32'h0);
    traffic_percent = 60;
    cycles(300);
    traffic_percent = 0;
    for (int k = 0; k < 4; k++)
      lookup_all(key_through(4, address));
    check_counters("errors on the whole path");
  endtask

  // commit the staged node or leaf with an inject mask: INJECT and COMMIT back to back, then poll
  task automatic commit_inject(logic [31:0] inject);
    ahb_write(32'h10, inject);
    ahb_write(32'h0C, 32'h1);
    finish_commit();
  endtask

  // single errors at leaf bits 0..38, each looked up on all four pipes
  task automatic sweep_leaf();
    int index;
    longint unsigned corrected;
    logic [63:0] key;

    // a leaf with a real pointer, so a wrong correction shows in the pointer
    do
      index = loaded_node(4);
    while ((index & 7) == 2);
    key = key_through(4, index);
    if (!stage_leaf_known || stage_leaf != leaf_pointer[index])
      ahb_write(32'h20, leaf_pointer[index]);
    stage_target_to(4, index);
    drain();
    corrected = count_shadow[8];
    for (int position = 0; position < 39; position++) begin
      commit_inject({16'h0, 1'b1, 6'h0, 9'(position)});
      lookup_all(key);
    end
    commit_clean(4, index);

    // every lookup counts one corrected result-table word
    check_counters("leaf error sweep");
    if (count_shadow[8] - corrected != 39 * 4)
      fail($sformatf("leaf error sweep: bench counts %0d corrected words, expected %0d", count_shadow[8] - corrected,
                     39 * 4));
    $display("[top] leaf %0d: single errors at bits 0..38 checked at cycle %0d", index, cycle);
  endtask

  // single errors at bits 0..71 of every boundary of one node, two boundaries per commit
  task automatic sweep_level(int level);
    int address;
    int first;
    int second;
    int commits;
    longint unsigned corrected;
    logic [31:0] inject;
    address = loaded_node(level);
    stage_node(table_image(NB, level, address));
    stage_target_to(level, address);
    drain();
    corrected = count_shadow[2 * level];
    commits = 0;
    for (int position = 0; position < 72; position++)
      for (int pair = 0; 2 * pair < NB; pair++) begin
        first = 2 * pair;
        second = 2 * pair + 1;
        inject = {16'h0, 1'b1, 6'h0, 9'(72 * first + position)};
        if (second < NB)
          inject[31:16] = {1'b1, 6'h0, 9'(72 * second + position)};
        commit_inject(inject);
        commits++;
        lookup_all(key_through(level, address));

        // keys at the first boundary, where a wrong correction moves the child
        if (position < 64 && (position + pair) % 8 == 0) begin
          lookup_known(table_boundary(NB, level, address, first));
          lookup_known(table_boundary(NB, level, address, first) - 1);
        end
      end
    commit_clean(level, address);

    // the counter shadow gains one corrected event per lookup through the node
    check_counters($sformatf("level %0d error sweep", level));
    if (count_shadow[2 * level] - corrected < commits * 4)
      fail($sformatf("level %0d error sweep: bench counts %0d corrected lookups, expected at least %0d", level,
                     count_shadow[2 * level] - corrected, commits * 4));
    $display("[top] node %0d/%0d: single errors at bits 0..71 of every boundary checked in %0d commits at cycle %0d",
             level, address, commits, cycle);
  endtask

  // a lookup on every pipe through a node or leaf, with a key whose path is loaded
  task automatic lookup_through_known(int level, int address);
    logic [63:0] key;
    logic [31:0] pointer;
    bit hit;
    bit err;
    logic [9:0] events;
    for (int attempt = 0; attempt < 16; attempt++) begin
      key = key_through(level, address);
      if (predict(0, key, 0, pointer, hit, err, events)) begin
        lookup_all(key);
        return;
      end
    end
    fail($sformatf("bench: no loaded path through node %0d/%0d", level, address));
  endtask

  // syndromes one bit away from a data column: 28 of weight 2, 70 of weight 4 and 15 of weight 6
  // No single error gives one of these, so only a double error shows a decoder that matches such a column.
  logic [7:0] near_syndrome [$];
  task automatic find_near_syndromes();
    logic [7:0] value;
    bit listed;
    near_syndrome.delete();
    for (int d = 0; d < 64; d++)
      for (int b = 0; b < 8; b++) begin
        value = ECC72_COLUMNS[8 * d +: 8] ^ (8'd1 << b);
        listed = 0;
        foreach (near_syndrome[i])
          if (near_syndrome[i] == value)
            listed = 1;
        if (!listed)
          near_syndrome.push_back(value);
      end
    if (near_syndrome.size() != 113)
      fail($sformatf("bench: %0d near syndromes, expected 113", near_syndrome.size()));
  endtask

  // lowest data bit whose weight-3 column lies inside a syndrome
  function automatic int column_inside(logic [7:0] syndrome);
    logic [7:0] column;
    for (int d = 0; d < 56; d++) begin
      column = ECC72_COLUMNS[8 * d +: 8];
      if ((column & syndrome) == column)
        return d;
    end
    return -1;
  endfunction

  // two flips in one boundary with a given syndrome, on low data bits so that the search path stays loaded
  // Weight 2: two check bits. Weight 4: a data bit and a check bit. Weight 6: two data bits.
  function automatic logic [31:0] inject_for_syndrome(int boundary, logic [7:0] syndrome);
    logic [7:0] rest;
    int first;
    int second;
    first = -1;
    second = -1;
    if (ones(syndrome) == 2) begin
      for (int j = 0; j < 8; j++)
        if (syndrome[j]) begin
          if (first < 0)
            first = 64 + j;
          else
            second = 64 + j;
        end
    end else begin
      first = column_inside(syndrome);
      rest = syndrome ^ ECC72_COLUMNS[8 * first +: 8];
      if (ones(rest) == 3)
        second = column_inside(rest);
      else
        for (int j = 0; j < 8; j++)
          if (rest[j])
            second = 64 + j;
    end
    return {1'b1, 6'h0, 9'(72 * boundary + second), 1'b1, 6'h0, 9'(72 * boundary + first)};
  endfunction

  // leaf words one bit away from a data column: check-bit pairs, and a data bit with a check bit
  function automatic logic [31:0] leaf_inject_for_syndrome(logic [6:0] syndrome);
    logic [6:0] column;
    int first;
    int second;
    first = -1;
    second = -1;
    if (ones({1'b0, syndrome}) == 2) begin
      for (int j = 0; j < 7; j++)
        if (syndrome[j]) begin
          if (first < 0)
            first = 32 + j;
          else
            second = 32 + j;
        end
    end else begin
      for (int d = 0; d < 32 && first < 0; d++) begin
        column = ECC39_COLUMNS[7 * d +: 7];
        if ((column & syndrome) == column)
          first = d;
      end
      if (first >= 0) begin
        column = syndrome ^ ECC39_COLUMNS[7 * first +: 7];
        for (int j = 0; j < 7; j++)
          if (column[j])
            second = 32 + j;
      end
    end
    return {1'b1, 6'h0, 9'(second), 1'b1, 6'h0, 9'(first)};
  endfunction

  // every leaf syndrome one bit away from a data column: a decoder that takes it for the column clears err
  task automatic sweep_double_leaf();
    int index;
    int commits;
    longint unsigned uncorrectable;
    logic [6:0] value;
    logic [6:0] syndromes [$];
    logic [31:0] inject;
    bit listed;
    do
      index = loaded_node(4);
    while ((index & 7) == 2);
    for (int d = 0; d < 32; d++)
      for (int b = 0; b < 7; b++) begin
        value = ECC39_COLUMNS[7 * d +: 7] ^ (7'd1 << b);
        listed = 0;
        foreach (syndromes[i])
          if (syndromes[i] == value)
            listed = 1;
        if (!listed)
          syndromes.push_back(value);
      end
    if (!stage_leaf_known || stage_leaf != leaf_pointer[index])
      ahb_write(32'h20, leaf_pointer[index]);
    stage_target_to(4, index);
    drain();
    uncorrectable = count_shadow[9];
    commits = 0;
    foreach (syndromes[s]) begin
      inject = leaf_inject_for_syndrome(syndromes[s]);
      if (inject[8:0] == 9'h1FF) begin
        fail($sformatf("bench: no flips give leaf syndrome %h", syndromes[s]));
        continue;
      end
      commit_inject(inject);
      commits++;
      lookup_through_known(4, index);
    end
    commit_clean(4, index);
    check_counters("leaf double error sweep");
    if (count_shadow[9] - uncorrectable != commits * 4)
      fail($sformatf("leaf double error sweep: bench counts %0d uncorrectable words, expected %0d",
                     count_shadow[9] - uncorrectable, commits * 4));
    $display("[top] leaf %0d: %0d double errors checked at cycle %0d", index, commits, cycle);
  endtask

  // every near syndrome at every boundary of one node, one double error per commit
  task automatic sweep_double_level(int level);
    int address;
    int commits;
    longint unsigned uncorrectable;
    address = loaded_node(level);
    stage_node(table_image(NB, level, address));
    stage_target_to(level, address);
    drain();
    uncorrectable = count_shadow[2 * level + 1];
    commits = 0;
    for (int boundary = 0; boundary < NB; boundary++)
      foreach (near_syndrome[s]) begin
        commit_inject(inject_for_syndrome(boundary, near_syndrome[s]));
        commits++;
        lookup_through_known(level, address);
      end
    commit_clean(level, address);
    check_counters($sformatf("level %0d double error sweep", level));
    if (count_shadow[2 * level + 1] - uncorrectable < commits * 4)
      fail($sformatf("level %0d double error sweep: bench counts %0d uncorrectable lookups, expected at least %0d",
                     level, count_shadow[2 * level + 1] - uncorrectable, commits * 4));
    $display("[top] node %0d/%0d: %0d near syndromes at every boundary checked in %0d commits at cycle %0d", level,
             address, near_syndrome.size(), commits, cycle);
  endtask

  // run: commits against resets and busy
  task automatic run_commit_resets();
    int address;
    int level;

    // busy: staging writes and commits get ERROR, the commit lands intact
    level = 3;
    address = loaded_node(level);
    focus_level.push_back(level);
    focus_address.push_back(address);
    traffic_percent = 100;
    cycles(20);
    commit_changed(level, address);
    ahb_write(32'h0C, 32'h1, ERROR);
    ahb_write(32'h40, 32'h1234_5678, ERROR);
    ahb_write(32'h44, 32'h1234_5678, ERROR);
    ahb_write(32'h08, 32'h0003_0001, ERROR);
    ahb_write(32'h10, 32'h0000_8001, ERROR);
    ahb_write(32'h20, 32'h5555_5555, ERROR);
    ahb_check(32'h04, 32'h1, 32'h1);
    cycles(400);
    ahb_check(32'h04, 32'h1, 32'h1);
    ahb_check(32'h08, stage_target, 32'h0007_0FFF);
    ahb_check(32'h40, stage_image[0]);
    idle_every = 64;
    finish_commit();
    idle_every = 0;
    traffic_percent = 0;
    drain();
    focus_level.delete();
    focus_address.delete();
    for (int k = 0; k < window_keys.size(); k++)
      lookup_all(window_keys[k]);
    for (int k = 0; k < 4; k++)
      lookup_all(key_through(level, address));
    drain();
    commit_clean(level, address);
    $display("[top] staging writes while busy checked");

    // back-to-back commits without polling
    for (int round = 0; round < 4; round++) begin
      address = loaded_node(4);
      commit_leaf(address, {$urandom}, 0);
      ahb_write(32'h0C, 32'h1, ERROR);
      finish_commit();
      for (int k = 0; k < 2; k++)
        lookup_all(key_through(4, address));
      drain();
      commit_clean(4, address);
    end
    $display("[top] back-to-back commits checked");

    // hresetn at each step of a commit
    for (int step = 0; step < 30; step++) begin
      level = step % 5;
      address = loaded_node(level);
      commit_changed(level, address);
      hcycles(step);
      ahb_reset(8);
      ahb_wait_first();
      finish_commit_keep();
      resolve_commit(level, address, 1, 0);
      commit_clean(level, address);
      for (int k = 0; k < 2; k++)
        lookup_all(key_through(level, address));
      drain();
    end
    $display("[top] hresetn at each step of a commit checked");

    // rst_n at each cycle of a commit
    for (int step = 0; step < 60; step++) begin
      level = step % 5;
      address = loaded_node(level);
      commit_changed(level, address);
      cycles(step);
      core_reset(16);
      finish_commit_keep();
      resolve_commit(level, address, 1, 1);
      commit_clean(level, address);
    end
    $display("[top] rst_n at each cycle of a commit checked");

    // rst_n at each cycle of a leaf commit: the result tables are written last, so an early ack would lose them
    for (int step = 0; step < 48; step++) begin
      address = loaded_node(4);
      commit_changed(4, address);
      cycles(step);
      core_reset(16);
      finish_commit_keep();
      resolve_commit(4, address, 1, 1);
      commit_clean(4, address);
    end
    $display("[top] rst_n at each cycle of a leaf commit checked");
    check_counters("commit resets");
  endtask

  // wait for busy to clear without applying the commit
  task automatic finish_commit_keep();
    bit cleared;
    poll_clear(0, 400, cleared);
    if (!cleared)
      fail("STATUS busy did not clear after reset");
  endtask

  // run: core reset keeps the table
  task automatic run_core_reset();
    logic [31:0] data;
    bit seen;
    for (int round = 0; round < 6; round++) begin
      traffic_percent = 50 + $urandom % 50;
      cycles(10 + $urandom % 60);

      // reset in traffic, probes on the 3rd and 4th edges after release
      probe_armed = 1;
      core_reset_request = (round % 2) ? 48 : 16;

      // the AHB side sees a long core reset
      if (round % 2) begin
        seen = 0;
        for (int i = 0; i < 8 && !seen; i++) begin
          ahb_read(32'h04, data);
          seen = data[1];
        end
        if (!seen)
          fail("STATUS core_reset not seen during rst_n");
        else begin
          ahb_write(32'h08, 32'h0000_0001, ERROR);
          ahb_write(32'h20, 32'h0000_0001, ERROR);
          ahb_write(32'h0C, 32'h1, ERROR);
        end
      end
      core_reset(0);
      cycles(60);
      traffic_percent = 0;
      drain();

      // table kept: lookups on every loaded leaf
      for (int i = 0; i < loaded_interval.size(); i += 3)
        lookup_all(table_key(NB, loaded_interval[i]));
      check_counters($sformatf("after core reset %0d", round));
      poll_clear(1, 20, seen);
      if (!seen)
        fail("STATUS core_reset stays set");
    end

    // errors counted after a reset only
    stage_inject_to(32'h0000_8005);
    commit_node(0, 0, table_image(NB, 0, 0));
    stage_inject_to(32'h0);
    for (int k = 0; k < 6; k++)
      lookup_all(random_key());
    check_counters("root errors before reset");
    core_reset(16);
    for (int k = 0; k < 3; k++)
      lookup_all(random_key());
    check_counters("root errors after reset");
    commit_clean(0, 0);
    for (int k = 0; k < 3; k++)
      lookup_all(random_key());
    check_counters("root clean");
  endtask

  // run: AHB reset
  task automatic run_ahb_reset();
    int address;

    // first commit after hresetn injects nothing
    address = loaded_node(3);
    stage_inject_to({1'b1, 6'h0, 9'd70, 1'b1, 6'h0, 9'd5});
    ahb_reset(8);
    ahb_wait_first();
    ahb_check(32'h10, 32'h0);
    ahb_check(32'h04, 32'h0, 32'h7);
    commit_node(3, address, table_image(NB, 3, address));
    for (int k = 0; k < 6; k++)
      lookup_all(key_through(3, address));
    check_counters("first commit after hresetn");

    // hresetn under lookup traffic, then a write in the first cycle
    for (int round = 0; round < 6; round++) begin
      traffic_percent = 80;
      cycles($urandom % 30);
      ahb_reset(8);
      ahb_wait_first();
      ahb_write(32'h08, 32'h0003_0000 | round);
      ahb_check(32'h08, 32'h0003_0000 | round, 32'h0007_0FFF);
      traffic_percent = 0;
      drain();
    end

    // a write on the 3rd edge after release is ignored
    ahb_write(32'h20, 32'h1111_1111);
    ahb_reset(8);
    ahb_wait(2);
    ahb_transfer_ignored(32'h20, 32'h2222_2222);
    ahb_check(32'h20, 32'h1111_1111);
    check_counters("hresetn in traffic");
  endtask

  // a write whose address phase is on the 3rd rising edge after hresetn
  task automatic ahb_transfer_ignored(logic [31:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1, address, data, ANY, rdata, error);
  endtask

  // run: both resets together, from random states
  task automatic run_both_resets();
    int address;
    int level;
    for (int round = 0; round < 12; round++) begin
      level = round % 5;
      address = loaded_node(level);

      // random state: traffic, staging, a commit in flight
      traffic_percent = $urandom % 100;
      commit_changed(level, address);
      cycles(round * 4 + $urandom % 4);

      // both at their minimum lengths
      probe_armed = 1;
      both_resets(16, 8);
      ahb_wait_first();
      ahb_check(32'h00, 32'h4C50_4D00 + NB);
      traffic_percent = 0;
      finish_commit_keep();
      if (verbose)
        $display("[top] busy clear at cycle %0d", cycle);
      resolve_commit(level, address, 0, 0);

      // the next commit completes and restores every replica
      commit_clean(level, address);
      for (int k = 0; k < 4; k++)
        lookup_all(key_through(level, address));
      check_counters($sformatf("both resets %0d", round));
    end
  endtask

  // run: register map and AHB errors
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] rdata;
    bit error;

    // read-only and write-only registers
    ahb_check(32'h00, 32'h4C50_4D00 + NB);
    ahb_check(32'h04, 32'h0, 32'h7);
    ahb_check(32'h0C, 32'h0);
    ahb_check(32'h14, 32'h0);
    ahb_write(32'h00, 32'h0, ERROR);
    ahb_write(32'h04, 32'h0, ERROR);
    for (int k = 0; k < 10; k++)
      ahb_write(32'h80 + 4 * k, 32'h0, ERROR);

    // read-write registers
    ahb_write(32'h08, 32'h0004_0ABC);
    ahb_check(32'h08, 32'h0004_0ABC, 32'h0007_0FFF);
    ahb_write(32'h10, 32'h8123_8045);
    ahb_check(32'h10, 32'h8123_8045, 32'h81FF_81FF);
    ahb_write(32'h10, 32'h0);
    ahb_write(32'h20, 32'hDEAD_BEEF);
    ahb_check(32'h20, 32'hDEAD_BEEF);
    for (int i = 0; i < NB; i++) begin
      ahb_write(32'h40 + 8 * i, 32'h1000_0000 * i + 32'h1357);
      ahb_write(32'h44 + 8 * i, 32'h0100_0000 * i + 32'h2468);
    end
    for (int i = 0; i < NB; i++) begin
      ahb_check(32'h40 + 8 * i, 32'h1000_0000 * i + 32'h1357);
      ahb_check(32'h44 + 8 * i, 32'h0100_0000 * i + 32'h2468);
    end

    // unmapped addresses, sizes and alignment
    ahb_write(32'h18, 32'h0, ERROR);
    ahb_write(32'h1C, 32'h0, ERROR);
    ahb_write(32'h24, 32'h0, ERROR);
    ahb_write(32'h3C, 32'h0, ERROR);
    ahb_write(32'hA8, 32'h0, ERROR);
    ahb_write(32'h100, 32'h0, ERROR);
    ahb_read(32'h18, data, ERROR);
    ahb_read(32'hA8, data, ERROR);
    ahb_read(32'hFFC, data, ERROR);
    for (int i = NB; i < 8; i++) begin
      ahb_write(32'h40 + 8 * i, 32'h0, ERROR);
      ahb_read(32'h44 + 8 * i, data, ERROR);
    end
    ahb_transfer(1, 32'h20, 32'h0, ERROR, rdata, error, 3'b000);
    ahb_transfer(1, 32'h20, 32'h0, ERROR, rdata, error, 3'b001);
    ahb_transfer(0, 32'h20, 32'h0, ERROR, rdata, error, 3'b001);
    ahb_transfer(1, 32'h22, 32'h0, ERROR, rdata, error);
    ahb_transfer(0, 32'h09, 32'h0, ERROR, rdata, error);
    ahb_check(32'h20, 32'hDEAD_BEEF);

    // commits with a bad target change nothing
    ahb_write(32'h08, 32'h0000_0001);
    ahb_write(32'h0C, 32'h1, ERROR);
    ahb_write(32'h08, 32'h0001_0008);
    ahb_write(32'h0C, 32'h1, ERROR);
    ahb_write(32'h08, 32'h0002_0040);
    ahb_write(32'h0C, 32'h1, ERROR);
    ahb_write(32'h08, 32'h0003_0200);
    ahb_write(32'h0C, 32'h1, ERROR);
    ahb_write(32'h08, 32'h0005_0000);
    ahb_write(32'h0C, 32'h1, ERROR);
    ahb_write(32'h08, 32'h0007_0000);
    ahb_write(32'h0C, 32'h1, ERROR);
    ahb_check(32'h04, 32'h0, 32'h1);

    // COUNT read while the snapshot crosses
    ahb_write(32'h14, 32'h1);
    ahb_read(32'h80, data, ERROR);
    ahb_write(32'h14, 32'h1, ERROR);
    poll_clear(2, 100, error);
    ahb_read(32'h80, data);

    // IDLE and BUSY transfers
    ahb_idle_transfer(2'b00);
    ahb_idle_transfer(2'b01);

    // the table survives all of it
    for (int i = 0; i < loaded_interval.size(); i += 2)
      lookup(i % 4, table_key(NB, loaded_interval[i]));
    check_counters("registers");
  endtask

  // IDLE or BUSY with hsel high, then the register is unchanged
  task automatic ahb_idle_transfer(logic [1:0] trans);
    ahb_command(COMMAND_IDLE, 0, 0, 0, ANY, {1'b0, trans}, 0);
    ahb_check(32'h08, stage_target, 32'h0007_0FFF);
  endtask

  // run: replay a vector file
  logic [191:0] vectors [65536];
  task automatic run_vectors(string name);
    string path;
    int file;
    int count;
    logic [191:0] record;
    logic [7:0] opcode;
    logic [31:0] data;
    bit cleared;
    work_t work;
    path = $sformatf("tests/cases/%s_nb%0d.hex", name, NB);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s missing", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 65536; i++)
      vectors[i] = '0;
    $readmemh(path, vectors);
    count = 0;
    for (int i = 0; i < 65536; i++) begin
      record = vectors[i];
      opcode = record[191:184];
      if (opcode == 8'h00)
        break;
      count++;
      if (opcode != 8'h04)
        wait_issued();
      case (opcode)
        8'h01: ahb_write(record[95:64], record[63:32], record[0] ? ERROR : OKAY);
        8'h02: begin
          ahb_read(record[95:64], data, record[0] ? ERROR : OKAY);
          if (!record[0] && data !== record[63:32])
            fail($sformatf("vector %0d: read %h gives %h, expected %h", i, record[95:64], data, record[63:32]));
        end
        8'h03: finish_commit(2000);
        8'h04: begin
          work.key = record[159:96];
          work.tag = record[175:160];
          work.from_file = 1;
          work.file_pointer = record[95:64];
          work.file_hit = record[2];
          work.file_err = record[1];
          work_queue[record[177:176]].push_back(work);
        end
        8'h05: begin
          drain();
          cycles(int'(record[63:32]));
        end
        8'h06: begin
          drain();
          ahb_write(32'h14, 32'h1);
          poll_clear(2, 100, cleared);
          if (!cleared)
            fail("STATUS snap_busy did not clear");
          ahb_read(32'h80 + 4 * record[183:176], data);
          if (data !== record[63:32])
            fail($sformatf("vector %0d: COUNT[%0d] %0d, expected %0d", i, record[183:176], data, record[63:32]));
          if (count_valid && data !== 32'(count_shadow[record[183:176]]))
            fail($sformatf("vector %0d: bench counter %0d disagrees with file %0d", i,
                           count_shadow[record[183:176]], record[63:32]));
        end
        8'h07: drain();
        default: fail($sformatf("vector %0d: unknown opcode %h", i, opcode));
      endcase
      if (i % 2000 == 1999)
        $display("[top] %s: %0d records at cycle %0d", name, i + 1, cycle);
    end
    drain();
    $display("[top] %s: %0d records replayed", name, count);
    if (count == 0)
      fail($sformatf("vector file %s holds no records", path));
  endtask

  // watchdog
  initial begin
    #(400000.0);
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // main
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    table_build(NB, 7);
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = 1'b0;
      req_key[p] = '0;
      req_tag[p] = '0;
      next_tag[p] = 16'(p * 16'h1111 + $urandom);
    end
    for (int i = 0; i < 16; i++)
      stage_image_known[i] = 0;

    // nothing is loaded yet
    for (int p = 0; p < 4; p++) begin
      for (int level = 0; level < 4; level++)
        for (int address = 0; address < 512; address++)
          node_written[p][level][address] = 0;
      for (int index = 0; index < 4096; index++)
        leaf_written[p][index] = 0;
    end
    for (int k = 0; k < 10; k++)
      count_shadow[k] = 0;
    $display("[top] test %s, NB %0d, period %0.4f ns", test, NB, period_ns);

    // header constants
    if (`LPM_LAT_PIPE != 13)
      fail($sformatf("LPM_LAT_PIPE is %0d, expected 13", `LPM_LAT_PIPE));
    if (`LPM_LAT_RT != 3)
      fail($sformatf("LPM_LAT_RT is %0d, expected 3", `LPM_LAT_RT));
    if (`LPM_LAT_PIPE + `LPM_LAT_RT + 4 != LATENCY)
      fail("header latency does not add up to 20");

    // power-up: both resets at their minimum lengths
    both_resets(16, 8);
    ahb_wait_first();
    checking = 1;

    if (test.substr(0, 7) != "vectors_")
      load_table(test == "workload" ? 12 : 4);
    case (test)
      "workload": run_workload();
      "tags": run_tags();
      "update": run_update();
      "errors": run_errors();
      "commit_resets": run_commit_resets();
      "core_reset": run_core_reset();
      "ahb_reset": run_ahb_reset();
      "both_resets": run_both_resets();
      "registers": run_registers();
      "vectors_basic": run_vectors("basic");
      "vectors_errors": run_vectors("errors");
      "vectors_update": run_vectors("update");
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain();
    cycles(LATENCY + 8);

    // figures and verdict
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("[top] %0d lookups, %0d responses, %0d failures", lookups_issued, responses_seen, failures);
    if (responses_seen == 0)
      fail("no lookup answered");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
