// Search partition testbench

`timescale 1ns/1ps
`include "lpm_params.vh"

module lpm_pipe_tb;

  localparam int NB = `LPM_NB;
  localparam int FANOUT = NB + 1;
  localparam int LAT_PIPE = `LPM_LAT_PIPE;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lk_valid = 1'b0;
  logic [63:0] lk_key = '0;
  logic lk_upd = 1'b0;
  logic up_valid = 1'b0;
  logic [1:0] up_level = '0;
  logic [1:0] up_beat = '0;
  logic [8:0] up_addr = '0;
  logic [255:0] up_data = '0;
  logic ix_valid;
  logic [11:0] ix_index;
  logic [3:0] ix_err;
  logic [3:0] ix_corr;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  lpm_pipe dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk_valid(lk_valid),
    .lk_key(lk_key),
    .lk_upd(lk_upd),
    .up_valid(up_valid),
    .up_level(up_level),
    .up_beat(up_beat),
    .up_addr(up_addr),
    .up_data(up_data),
    .ix_valid(ix_valid),
    .ix_index(ix_index),
    .ix_err(ix_err),
    .ix_corr(ix_corr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "lpm_tb_ecc.svh"

  // clock from +period_ns
  real period_ns = 0.8888;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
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

  // table shadow
  logic [511:0] shadow [4][512];
  bit written [4][512];
  logic [511:0] buffer_image = '0;
  int buffer_level = 0;
  int buffer_address = 0;
  bit buffer_armed = 0;

  // second possible image of one node after a cut token
  bit alternate_on = 0;
  int alternate_level = 0;
  int alternate_address = 0;
  logic [511:0] alternate_image;

  // address of the node a key meets at a level
  function automatic int node_address(int level, logic [11:0] path);
    case (level)
      0: return 0;
      1: return int'(path[11:9]);
      2: return int'(path[11:6]);
      default: return int'(path[11:3]);
    endcase
  endfunction

  // reference search
  function automatic bit predict(input logic [63:0] key, input bit use_alternate, output logic [11:0] index,
                                 output logic [3:0] err, output logic [3:0] corr);
    logic [2:0] child;
    logic [511:0] image;
    bit c;
    bit u;
    int address;
    index = '0;
    err = '0;
    corr = '0;
    for (int level = 0; level < 4; level++) begin
      address = node_address(level, index);
      if (!written[level][address])
        return 0;
      image = shadow[level][address];
      if (use_alternate && alternate_level == level && alternate_address == address)
        image = alternate_image;
      node_search(image, key, NB, child, c, u);
      corr[level] = c;
      err[level] = u;
      index[11 - 3 * level -: 3] = child;
    end
    return 1;
  endfunction

  // lane and beat queues
  typedef struct {
    int kind;
    logic [63:0] key;
  } lane_t;
  typedef struct {
    int level;
    int beat;
    int address;
    logic [255:0] data;
  } beat_t;
  lane_t lane_queue [$];
  beat_t beat_queue [$];

  // expected results
  typedef struct {
    logic [63:0] key;
    logic [11:0] index [2];
    logic [3:0] err [2];
    logic [3:0] corr [2];
    int options;
    int unsigned issued;
  } expect_t;
  expect_t expect_queue [$];

  localparam int LANE_LOOKUP = 0;
  localparam int LANE_TOKEN = 1;
  localparam int LANE_IDLE = 2;

  // traffic and reset controls
  int traffic_percent = 0;
  int reset_request = 0;
  int reset_left = 0;
  bit in_reset = 1;
  bit checking = 0;
  int lookups_issued = 0;
  int responses_seen = 0;
  int latency_max = -1;
  int latency_min = 1 << 30;
  int unsigned token_cycle = 0;
  int token_level = 0;
  int token_address = 0;
  logic [511:0] token_old_image;
  bit token_wrote = 0;
  int window_count = 0;
  bit window_on = 0;

  // random key over the whole table
  function automatic logic [63:0] random_key();
    int f4;
    int n;
    f4 = FANOUT * FANOUT * FANOUT * FANOUT;
    case ($urandom % 16)
      0: return 64'h0;
      1: return 64'hFFFF_FFFF_FFFF_FFFF;
      2: return table_list[$urandom % (f4 - 1)];
      3: return table_list[$urandom % (f4 - 1)] - 1;
      4: return {$urandom, $urandom};
      default: begin
        n = $urandom % f4;
        return table_key(NB, n);
      end
    endcase
  endfunction

  // issue one lookup and its expectation
  task automatic issue_lookup(logic [63:0] key);
    expect_t entry;
    logic [11:0] index;
    logic [3:0] err;
    logic [3:0] corr;
    lk_valid = 1'b1;
    lk_key = key;
    entry.key = key;
    entry.issued = cycle;
    if (!predict(key, 0, index, err, corr))
      fail($sformatf("bench: key %h meets an unwritten node", key));
    entry.index[0] = index;
    entry.err[0] = err;
    entry.corr[0] = corr;
    entry.options = 1;
    if (alternate_on) begin
      void'(predict(key, 1, index, err, corr));
      entry.index[1] = index;
      entry.err[1] = err;
      entry.corr[1] = corr;
      entry.options = 2;
    end
    if (!in_reset) begin
      expect_queue.push_back(entry);
      lookups_issued++;
    end
  endtask

  // drive one cycle at the falling edge
  always @(negedge clk) begin
    lane_t lane;
    beat_t beat;

    // reset sequence
    if (reset_request > 0 && reset_left == 0) begin
      rst_n = 1'b0;
      in_reset = 1;
      reset_left = reset_request;
      reset_request = 0;
      buffer_armed = 0;
      if (cycle - token_cycle <= 16 && token_wrote) begin
        alternate_on = 1;
        alternate_level = token_level;
        alternate_address = token_address;
        alternate_image = token_old_image;
      end
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        in_reset = 0;

        // lookups cut by the reset give no result
        expect_queue.delete();
      end
    end

    // lane; queued work waits for the end of reset
    lk_valid = 1'b0;
    lk_upd = 1'b0;
    lk_key = '0;
    if (lane_queue.size() != 0 && !in_reset) begin
      lane = lane_queue.pop_front();
      if (lane.kind == LANE_LOOKUP)
        issue_lookup(lane.key);
      else if (lane.kind == LANE_TOKEN) begin
        lk_upd = 1'b1;
        token_cycle = cycle;
        token_wrote = buffer_armed;
        if (buffer_armed && !in_reset) begin
          token_level = buffer_level;
          token_address = buffer_address;
          token_old_image = shadow[buffer_level][buffer_address];
          shadow[buffer_level][buffer_address] = buffer_image;
          written[buffer_level][buffer_address] = 1;
          if (alternate_on && alternate_level == buffer_level && alternate_address == buffer_address)
            alternate_on = 0;
          buffer_armed = 0;
        end
      end
    end else if (traffic_percent > 0 && ($urandom % 100) < traffic_percent) begin
      issue_lookup(random_key());
    end

    // update bus
    up_valid = 1'b0;
    up_level = '0;
    up_beat = '0;
    up_addr = '0;
    up_data = '0;
    if (beat_queue.size() != 0) begin
      beat = beat_queue.pop_front();
      up_valid = 1'b1;
      up_level = 2'(beat.level);
      up_beat = 2'(beat.beat);
      up_addr = 9'(beat.address);
      up_data = beat.data;
      if (!in_reset) begin
        buffer_level = beat.level;
        buffer_address = beat.address;
        if (beat.level == 3)
          buffer_image[128 * beat.beat +: 128] = beat.data[127:0];
        else
          buffer_image[256 * beat.beat +: 256] = beat.data;
        buffer_armed = 1;
      end
    end
  end

  // check one cycle of results
  always @(negedge clk) begin
    expect_t entry;
    int latency;
    bit match;
    if (checking) begin
      if (!ix_valid) begin
        if (ix_index !== '0 || ix_err !== '0 || ix_corr !== '0)
          fail($sformatf("ix_* not zero while ix_valid is 0: index %h err %b corr %b", ix_index, ix_err, ix_corr));
      end else if (ix_valid !== 1'b1) begin
        fail("ix_valid unknown");
      end else if (expect_queue.size() == 0) begin
        fail($sformatf("result with no lookup in flight: index %h", ix_index));
      end else begin
        entry = expect_queue.pop_front();
        responses_seen++;
        if (window_on)
          window_count++;
        latency = cycle - entry.issued;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency != LAT_PIPE)
          fail($sformatf("latency %0d cycles, expected %0d (key %h)", latency, LAT_PIPE, entry.key));
        match = 0;
        for (int o = 0; o < entry.options; o++)
          if (ix_index === entry.index[o] && ix_err === entry.err[o] && ix_corr === entry.corr[o])
            match = 1;
        if (!match)
          fail($sformatf("key %h: index %h err %b corr %b, expected index %h err %b corr %b%s", entry.key,
                         ix_index, ix_err, ix_corr, entry.index[0], entry.err[0], entry.corr[0],
                         entry.options > 1 ? $sformatf(" or index %h err %b corr %b", entry.index[1],
                                                      entry.err[1], entry.corr[1]) : ""));
      end
    end
  end

  // wait helpers
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((lane_queue.size() != 0 || beat_queue.size() != 0 || expect_queue.size() != 0) && guard < 10000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 10000)
      fail("lookups not answered");
    cycles(2);
  endtask

  // send beats and a token for one node
  task automatic write_node(int level, int address, logic [511:0] image, bit token);
    beat_t beat;
    beat.level = level;
    beat.address = address;
    if (level == 3) begin
      for (int q = 0; q < 4; q++) begin
        beat.beat = q;
        beat.data = {128'h0, image[128 * q +: 128]};
        beat_queue.push_back(beat);
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        beat.beat = b;
        beat.data = image[256 * b +: 256];
        beat_queue.push_back(beat);
      end
    end
    while (beat_queue.size() != 0)
      @(negedge clk);
    if (token) begin
      lane_queue.push_back('{LANE_TOKEN, 64'h0});
      while (lane_queue.size() != 0)
        @(negedge clk);
      cycles(LAT_PIPE + 2);
    end
  endtask

  // lookup helpers
  task automatic lookup(logic [63:0] key);
    lane_queue.push_back('{LANE_LOOKUP, key});
  endtask

  // node counts of the implicit tree
  function automatic bit node_exists(int level, int address);
    for (int l = 1; l <= level; l++)
      if (((address >> (3 * (level - l))) & 7) > NB)
        return 0;
    return 1;
  endfunction

  function automatic int level_size(int level);
    return level == 0 ? 1 : (1 << (3 * level));
  endfunction

  // load the whole table
  task automatic load_table();
    int count;
    count = 0;
    for (int level = 0; level < 4; level++)
      for (int address = 0; address < level_size(level); address++)
        if (node_exists(level, address)) begin
          write_node(level, address, table_image(NB, level, address), 1);
          count++;
        end
    $display("[pipe] table loaded: %0d nodes at cycle %0d", count, cycle);
  endtask

  // flip up to two bits of an image
  function automatic logic [511:0] flip(logic [511:0] image, int position0, int position1);
    if (position0 >= 0)
      image[position0] = ~image[position0];
    if (position1 >= 0)
      image[position1] = ~image[position1];
    return image;
  endfunction

  // a key whose path crosses a given node
  function automatic logic [63:0] key_through(int level, int address);
    int n;
    int f;
    int c [4];
    f = FANOUT;
    for (int l = 0; l < 4; l++)
      c[l] = $urandom % f;
    for (int l = 1; l <= level; l++)
      c[l - 1] = (address >> (3 * (level - l))) & 7;
    n = ((c[0] * f + c[1]) * f + c[2]) * f + c[3];
    return table_key(NB, n);
  endfunction

  // a random node of a level
  function automatic int random_node(int level);
    int address;
    do
      address = $urandom % level_size(level);
    while (!node_exists(level, address));
    return address;
  endfunction

  // token position that writes a level
  function automatic int write_slot(int level);
    case (level)
      0: return 0;
      1: return 1;
      2: return 4;
      default: return 7;
    endcase
  endfunction

  // commit a node and look through it right behind the token
  // The next beats wait until the token has written its level, so the buffer never changes under a token.
  task automatic commit_and_look(int level, int address, logic [511:0] image, int boundary);
    write_node(level, address, image, 0);
    lane_queue.push_back('{LANE_TOKEN, 64'h0});
    lookup(key_through(level, address));
    lookup(table_boundary(NB, level, address, boundary));
    while (lane_queue.size() != 0)
      @(negedge clk);
    cycles(write_slot(level) + 2);
  endtask

  // one error pattern repeated in every boundary
  function automatic logic [511:0] flip_every(logic [511:0] image, int position0, int position1, int rotate);
    int first;
    int second;
    for (int i = 0; i < NB; i++) begin
      first = position0;
      second = position1;
      if (rotate && first < 64)
        first = (first + 7 * i) % 64;
      image = flip(image, 72 * i + first, second >= 0 ? 72 * i + second : -1);
    end
    return image;
  endfunction

  // every single and double error class in every boundary of one node
  task automatic sweep_node(int level, int address);
    logic [511:0] clean;
    int count;
    clean = table_image(NB, level, address);
    count = 0;

    // single errors at all 72 positions
    for (int position = 0; position < 72; position++) begin
      commit_and_look(level, address, flip_every(clean, position, -1, 0), position % NB);
      count++;
    end

    // data bit with each check bit
    for (int data = 0; data < 64; data++)
      for (int check = 0; check < 8; check++) begin
        commit_and_look(level, address, flip_every(clean, data, 64 + check, 1), (data + check) % NB);
        count++;
      end

    // two check bits
    for (int check0 = 0; check0 < 8; check0++)
      for (int check1 = check0 + 1; check1 < 8; check1++) begin
        commit_and_look(level, address, flip_every(clean, 64 + check0, 64 + check1, 0), check1 % NB);
        count++;
      end

    // two neighbouring data bits
    for (int data = 0; data < 64; data++) begin
      commit_and_look(level, address, flip_every(clean, data, (data + 1) % 64, 0), data % NB);
      count++;
    end

    // restore
    commit_and_look(level, address, clean, 0);
    drain();
    $display("[pipe] level %0d node %0d: %0d error patterns in all %0d boundaries checked", level, address, count, NB);
  endtask

  // run: workload
  task automatic run_workload();
    int window;
    window = 2000;
    traffic_percent = 100;
    cycles(LAT_PIPE + 4);
    window_count = 0;
    window_on = 1;
    cycles(window);
    window_on = 0;
    traffic_percent = 0;
    drain();
    $display("FIGURE lookups_per_cycle %0.3f", real'(window_count) / real'(window));
  endtask

  // run: basic
  task automatic run_basic();
    int f4;
    f4 = FANOUT * FANOUT * FANOUT * FANOUT;
    lookup(64'h0);
    lookup(64'hFFFF_FFFF_FFFF_FFFF);
    lookup(64'h1);
    lookup(64'hFFFF_FFFF_FFFF_FFFE);
    for (int i = 0; i < f4 - 1; i += 3) begin
      lookup(table_list[i]);
      lookup(table_list[i] - 1);
      lookup(table_list[i] + 1);
      if (i % 64 == 0)
        drain();
    end
    drain();
    for (int n = 0; n < f4; n++)
      lookup(table_key(NB, n));
    drain();
    traffic_percent = 50;
    cycles(1000);
    traffic_percent = 0;
    drain();
  endtask

  // run: errors
  task automatic run_errors();
    int address;
    int boundary;
    int other;
    for (int level = 0; level < 4; level++) begin
      for (int kind = 0; kind < 5; kind++) begin
        address = random_node(level);
        boundary = $urandom % NB;
        other = (boundary + 1 + $urandom % (NB - 1)) % NB;
        case (kind)
          // single data bit
          0: write_node(level, address, flip(table_image(NB, level, address), 72 * boundary + $urandom % 64, -1), 1);
          // single check bit
          1: write_node(level, address, flip(table_image(NB, level, address), 72 * boundary + 64 + $urandom % 8, -1), 1);
          // double in one boundary
          2: write_node(level, address, flip(table_image(NB, level, address), 72 * boundary + 5, 72 * boundary + 70), 1);
          // singles in two boundaries
          3: write_node(level, address, flip(table_image(NB, level, address), 72 * boundary + 1, 72 * other + 33), 1);
          // double in the highest data bits
          default: write_node(level, address, flip(table_image(NB, level, address), 72 * boundary + 63, 72 * boundary + 62), 1);
        endcase
        for (int k = 0; k < 24; k++)
          lookup(key_through(level, address));
        lookup(table_boundary(NB, level, address, boundary));
        lookup(table_boundary(NB, level, address, boundary) - 1);
        drain();
        write_node(level, address, table_image(NB, level, address), 1);
        for (int k = 0; k < 8; k++)
          lookup(key_through(level, address));
        drain();
      end
      $display("[pipe] errors at level %0d checked", level);
    end

    // every error class at every position, boundary and level
    for (int level = 0; level < 4; level++)
      sweep_node(level, random_node(level));
  endtask

  // run: ordering around a token
  task automatic run_ordering();
    int address;
    logic [511:0] image;
    logic [63:0] boundary [8];
    for (int round = 0; round < 12; round++) begin
      for (int level = 0; level < 4; level++) begin
        address = random_node(level);

        // new image: boundaries moved within their intervals
        for (int i = 0; i < 8; i++)
          boundary[i] = (i < NB) ? table_boundary(NB, level, address, i) : 64'h0;
        for (int i = 0; i < NB; i++)
          if (boundary[i] != 64'hFFFF_FFFF_FFFF_FFFF && boundary[i] > 64'h100)
            boundary[i] = boundary[i] - 1 - ($urandom % 64);
        image = node_encode(boundary, NB);

        // beats spread under full-rate lookups
        traffic_percent = 100;
        write_node(level, address, image, 0);
        cycles($urandom % 20);
        traffic_percent = 0;

        // lookups back to back around the token
        for (int k = 0; k < 12; k++)
          lookup(k % 2 ? table_boundary(NB, level, address, $urandom % NB) - 1 : key_through(level, address));
        lane_queue.push_back('{LANE_TOKEN, 64'h0});
        for (int k = 0; k < 12; k++)
          lookup(k % 2 ? table_boundary(NB, level, address, $urandom % NB) - 1 : key_through(level, address));
        drain();

        // restore
        write_node(level, address, table_image(NB, level, address), 1);
      end
      if (round % 4 == 3)
        $display("[pipe] ordering round %0d checked", round);
    end
  endtask

  // run: reset keeps the table
  task automatic run_reset();
    int address;
    int level;
    logic [511:0] image;

    // mid-traffic, from random points
    for (int round = 0; round < 8; round++) begin
      traffic_percent = 70;
      cycles(5 + $urandom % 40);
      reset_request = 16;
      cycles(2);

      // first cycle after reset, queued during reset
      lookup(random_key());
      lookup(random_key());
      while (in_reset)
        @(negedge clk);
      cycles(40);
      traffic_percent = 0;
      drain();
    end
    $display("[pipe] reset in traffic checked");

    // token cut by reset at each step
    for (int step = 0; step < LAT_PIPE + 2; step++) begin
      level = step % 4;
      address = random_node(level);
      image = flip(table_image(NB, level, address), 72 * ($urandom % NB) + 3, -1);
      write_node(level, address, image, 0);
      lane_queue.push_back('{LANE_TOKEN, 64'h0});
      cycles(1 + step);
      reset_request = 16;
      cycles(1);
      while (in_reset)
        @(negedge clk);
      for (int k = 0; k < 16; k++)
        lookup(key_through(level, address));
      drain();

      // armed flag cleared: a lone token writes nothing
      lane_queue.push_back('{LANE_TOKEN, 64'h0});
      for (int k = 0; k < 8; k++)
        lookup(key_through(level, address));
      drain();

      // rewrite settles the node
      write_node(level, address, table_image(NB, level, address), 1);
      for (int k = 0; k < 8; k++)
        lookup(key_through(level, address));
      drain();
    end
    $display("[pipe] reset during a token checked");

    // short pulses cut one lookup at each stage
    for (int length = 1; length <= 3; length++)
      for (int stage = 0; stage <= LAT_PIPE + 1; stage++) begin
        lookup(random_key());
        cycles(1 + stage);
        reset_request = length;
        cycles(1);
        while (in_reset)
          @(negedge clk);
        cycles(LAT_PIPE + 2);
        drain();
      end

    // short pulses in full traffic
    for (int length = 1; length <= 3; length++) begin
      traffic_percent = 100;
      cycles(LAT_PIPE + 3 + $urandom % 4);
      reset_request = length;
      cycles(1);
      while (in_reset)
        @(negedge clk);
      cycles(LAT_PIPE + 2);
      traffic_percent = 0;
      drain();
    end
    $display("[pipe] short resets checked");

    // tokens without beats write nothing
    for (level = 0; level < 4; level++) begin
      address = random_node(level);
      image = flip(table_image(NB, level, address), 72 * ($urandom % NB) + $urandom % 64, -1);

      // beats, a reset with no token in flight, then a token
      write_node(level, address, image, 0);
      cycles(20);
      reset_request = 16;
      cycles(1);
      while (in_reset)
        @(negedge clk);
      cycles(4);
      lane_queue.push_back('{LANE_TOKEN, 64'h0});
      for (int k = 0; k < 8; k++)
        lookup(key_through(level, address));
      drain();

      // commit, then a second token with no beats
      write_node(level, address, image, 1);
      lane_queue.push_back('{LANE_TOKEN, 64'h0});
      for (int k = 0; k < 8; k++)
        lookup(key_through(level, address));
      drain();

      // restore
      write_node(level, address, table_image(NB, level, address), 1);
      for (int k = 0; k < 4; k++)
        lookup(key_through(level, address));
      drain();
    end
    $display("[pipe] tokens without beats checked");
  endtask

  // run: beats interleaved with lookups
  task automatic run_beats();
    int address;
    int level;
    logic [511:0] image;
    beat_t beat;
    for (int round = 0; round < 24; round++) begin
      level = $urandom % 4;
      address = random_node(level);
      image = table_image(NB, level, address);
      image = flip(image, 72 * ($urandom % NB) + ($urandom % 72), -1);
      traffic_percent = 60;

      // beats with gaps
      beat.level = level;
      beat.address = address;
      for (int b = 0; b < (level == 3 ? 4 : 2); b++) begin
        beat.beat = b;
        beat.data = (level == 3) ? {128'h0, image[128 * b +: 128]} : image[256 * b +: 256];
        beat_queue.push_back(beat);
        while (beat_queue.size() != 0)
          @(negedge clk);
        cycles($urandom % 8);
      end
      traffic_percent = 0;
      lane_queue.push_back('{LANE_TOKEN, 64'h0});
      for (int k = 0; k < 16; k++)
        lookup(key_through(level, address));
      drain();
    end
    traffic_percent = 80;
    cycles(500);
    traffic_percent = 0;
    drain();
  endtask

  // watchdog
  initial begin
    #(100000.0);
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
    void'($urandom(seed));
    table_build(NB, 5);

    // nothing is loaded yet
    for (int level = 0; level < 4; level++)
      for (int address = 0; address < 512; address++)
        written[level][address] = 0;
    $display("[pipe] test %s, NB %0d, period %0.4f ns", test, NB, period_ns);

    // header constants
    if (`LPM_LAT_PIPE != 13)
      fail($sformatf("LPM_LAT_PIPE is %0d, expected 13", `LPM_LAT_PIPE));

    // power-up reset
    rst_n = 1'b0;
    cycles(16);
    rst_n = 1'b1;
    in_reset = 0;
    cycles(1);
    checking = 1;

    load_table();
    case (test)
      "workload": run_workload();
      "basic": run_basic();
      "errors": run_errors();
      "ordering": run_ordering();
      "reset": run_reset();
      "beats": run_beats();
      default: fail($sformatf("unknown test %s", test));
    endcase
    drain();
    cycles(LAT_PIPE + 4);

    // figures and verdict
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("[pipe] %0d lookups, %0d results, %0d failures", lookups_issued, responses_seen, failures);
    if (responses_seen == 0)
      fail("no lookup answered");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
