// Panpipe-LPM top level

// read this file with the SystemVerilog keywords
// Synthesis reads the RTL as Verilog-2005; the update order assertions below need the keywords of SystemVerilog.
`begin_keywords "1800-2017"
`include "lpm_params.vh"

module lpm_top (
    input          clk,
    input          hclk,
    input          rst_n,
    input          hresetn,

    // requests, west edge
    input          req0_valid,
    input  [63:0]  req0_key,
    input  [15:0]  req0_tag,
    input          req1_valid,
    input  [63:0]  req1_key,
    input  [15:0]  req1_tag,
    input          req2_valid,
    input  [63:0]  req2_key,
    input  [15:0]  req2_tag,
    input          req3_valid,
    input  [63:0]  req3_key,
    input  [15:0]  req3_tag,

    // responses, east edge
    output         rsp0_valid,
    output [31:0]  rsp0_ptr,
    output [15:0]  rsp0_tag,
    output         rsp0_hit,
    output         rsp0_err,
    output         rsp1_valid,
    output [31:0]  rsp1_ptr,
    output [15:0]  rsp1_tag,
    output         rsp1_hit,
    output         rsp1_err,
    output         rsp2_valid,
    output [31:0]  rsp2_ptr,
    output [15:0]  rsp2_tag,
    output         rsp2_hit,
    output         rsp2_err,
    output         rsp3_valid,
    output [31:0]  rsp3_ptr,
    output [15:0]  rsp3_tag,
    output         rsp3_hit,
    output         rsp3_err,

    // AHB-Lite
    input          ahb_hsel,
    input          ahb_hwrite,
    input          ahb_hready,
    input  [31:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input  [2:0]   ahb_hsize,
    input  [2:0]   ahb_hburst,
    input  [3:0]   ahb_hprot,
    input  [31:0]  ahb_hwdata,
    output         ahb_hreadyout,
    output         ahb_hresp,
    output [31:0]  ahb_hrdata,

    // scan
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    localparam NB = `LPM_NB;

    wire core_reset_n;
    wire ahb_reset_n;
    wire station1_reset_n;
    wire station2_reset_n;
    wire station3_reset_n;

    wire [4:0] west_control;
    wire [319:0] west_data;
    wire [3:0] station1_control;
    wire [239:0] station1_data;
    wire [2:0] station2_control;
    wire [159:0] station2_data;
    wire [1:0] station3_control;
    wire [79:0] station3_data;
    wire [3:0] lane_valid;
    wire [3:0] lane_token;
    wire [255:0] lane_key;
    wire [63:0] lane_tag;
    wire slot_idle;
    wire token_insert;
    wire token_wait;

    wire [64*NB-1:0] staging_image;
    wire [31:0] staging_leaf;
    wire [2:0] staging_kind;
    wire [11:0] staging_address;
    wire [19:0] staging_inject;
    wire commit_request;
    wire commit_ack;
    wire commit_active;
    wire core_seen_running;
    wire snapshot_request;
    wire snapshot_ack;
    wire [319:0] snapshot_counts;

    wire west_node_valid;
    wire west_leaf_valid;
    wire [1:0] west_level;
    wire [1:0] west_beat;
    wire [8:0] west_address;
    wire [255:0] west_beat_data;
    wire [1:0] update1_control;
    wire [268:0] update1_data;
    wire [1:0] east_update_control;
    wire [268:0] east_update_data;
    wire [1:0] update3_control;
    wire [268:0] update3_data;

    wire [3:0] index_valid;
    wire [47:0] index_value;
    wire [15:0] index_err;
    wire [15:0] index_corr;
    wire [7:0] pipe_scan_out;

    wire [3:0] token_at_index;
    wire [3:0] tag_valid;
    wire [63:0] tag_value;
    wire [127:0] result_ptr;
    wire [3:0] result_hit;
    wire [3:0] result_err;
    wire [3:0] table_corrected;
    wire [3:0] table_uncorrectable;
    wire [199:0] lane_response;

    wire [0:0] response1_control;
    wire [49:0] response1_data;
    wire [1:0] response2_control;
    wire [99:0] response2_data;
    wire [2:0] response3_control;
    wire [149:0] response3_data;
    wire [3:0] east_control;
    wire [199:0] east_data;
    wire [199:0] east_data_in;

    // synchronise the resets
    lpm_rst_sync u_core_reset_sync (
        .clk(clk),
        .reset_in_n(rst_n),
        .reset_out_n(core_reset_n)
    );

    lpm_rst_sync u_ahb_reset_sync (
        .clk(hclk),
        .reset_in_n(hresetn),
        .reset_out_n(ahb_reset_n)
    );

    // register the requests
    // The token takes a slot in which all four requests are idle, so it never displaces a lookup.
    // The slot is chosen here beside the request pins, and the engine learns of it from the west register
    // one cycle later, so no path runs from the request pins to the engine in the south-west.
    assign slot_idle = ~(req0_valid | req1_valid | req2_valid | req3_valid);
    assign token_insert = token_wait & ~west_control[4] & slot_idle;

    lpm_top_stage #(
        .CONTROL_WIDTH(5),
        .DATA_WIDTH(320)
    ) u_req_west (
        .clk(clk),
        .reset_n(core_reset_n),
        .control_in({token_insert, req3_valid, req2_valid, req1_valid, req0_valid}),
        .data_in({req3_tag, req3_key, req2_tag, req2_key, req1_tag, req1_key, req0_tag, req0_key}),
        .control_out(west_control),
        .data_out(west_data)
    );

    // pass the requests and the core reset east
    // Each station serves the pipe on its east side and passes the lanes of the pipes beyond.
    // Pipe p and its tag line, result table and response station take the core reset from station p, so
    // every lookup meets the reset at the same age on every pipe.
    lpm_top_station #(
        .CONTROL_WIDTH(4),
        .DATA_WIDTH(240)
    ) u_req_station1 (
        .clk(clk),
        .reset_in_n(core_reset_n),
        .reset_out_n(station1_reset_n),
        .control_in({west_control[4], west_control[3:1]}),
        .data_in(west_data[319:80]),
        .control_out(station1_control),
        .data_out(station1_data)
    );

    lpm_top_station #(
        .CONTROL_WIDTH(3),
        .DATA_WIDTH(160)
    ) u_req_station2 (
        .clk(clk),
        .reset_in_n(station1_reset_n),
        .reset_out_n(station2_reset_n),
        .control_in({station1_control[3], station1_control[2:1]}),
        .data_in(station1_data[239:80]),
        .control_out(station2_control),
        .data_out(station2_data)
    );

    lpm_top_station #(
        .CONTROL_WIDTH(2),
        .DATA_WIDTH(80)
    ) u_req_station3 (
        .clk(clk),
        .reset_in_n(station2_reset_n),
        .reset_out_n(station3_reset_n),
        .control_in({station2_control[2], station2_control[1]}),
        .data_in(station2_data[159:80]),
        .control_out(station3_control),
        .data_out(station3_data)
    );

    // gather the lane of each pipe
    assign lane_valid = {station3_control[0], station2_control[0], station1_control[0], west_control[0]};
    assign lane_token = {station3_control[1], station2_control[2], station1_control[3], west_control[4]};
    assign lane_key = {station3_data[63:0], station2_data[63:0], station1_data[63:0], west_data[63:0]};
    assign lane_tag = {station3_data[79:64], station2_data[79:64], station1_data[79:64], west_data[79:64]};

    // AHB-Lite slave
    lpm_ahb u_ahb (
        .hclk(hclk),
        .reset_n(ahb_reset_n),
        .scan_en(scan_en),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hready(ahb_hready),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_hrdata(ahb_hrdata),
        .staging_image(staging_image),
        .staging_leaf(staging_leaf),
        .staging_kind(staging_kind),
        .staging_address(staging_address),
        .staging_inject(staging_inject),
        .commit_request(commit_request),
        .commit_ack(commit_ack),
        .commit_active(commit_active),
        .snapshot_request(snapshot_request),
        .snapshot_ack(snapshot_ack),
        .snapshot_counts(snapshot_counts),
        .core_reset_n(core_reset_n),
        .core_seen_running(core_seen_running)
    );

    // update engine
    lpm_update u_update (
        .clk(clk),
        .reset_n(core_reset_n),
        .scan_en(scan_en),
        .commit_request(commit_request),
        .commit_ack(commit_ack),
        .commit_active(commit_active),
        .core_seen_running(core_seen_running),
        .staging_image(staging_image),
        .staging_leaf(staging_leaf),
        .staging_kind(staging_kind),
        .staging_address(staging_address),
        .staging_inject(staging_inject),
        .token_taken(west_control[4]),
        .token_wait(token_wait),
        .beat_node_valid(west_node_valid),
        .beat_leaf_valid(west_leaf_valid),
        .beat_level(west_level),
        .beat_index(west_beat),
        .beat_address(west_address),
        .beat_data(west_beat_data)
    );

    // pass the update bus east
    // Beats need no alignment with lookups because the token commits them, so one station at seam 2 serves
    // the base grade. The 1,250 MHz grade adds stations at seams 1 and 3 and chains all three, so pipe p and
    // its result table get the beats through p stations, as they get the token.
`ifdef LPM_UPDATE_SEAM_STATIONS
    lpm_top_stage #(
        .CONTROL_WIDTH(2),
        .DATA_WIDTH(269)
    ) u_update_station1 (
        .clk(clk),
        .reset_n(station1_reset_n),
        .control_in({west_leaf_valid, west_node_valid}),
        .data_in({west_level, west_beat, west_address, west_beat_data}),
        .control_out(update1_control),
        .data_out(update1_data)
    );
`else
    assign update1_control = {west_leaf_valid, west_node_valid};
    assign update1_data = {west_level, west_beat, west_address, west_beat_data};
`endif

    lpm_top_stage #(
        .CONTROL_WIDTH(2),
        .DATA_WIDTH(269)
    ) u_update_station2 (
        .clk(clk),
        .reset_n(station2_reset_n),
        .control_in(update1_control),
        .data_in(update1_data),
        .control_out(east_update_control),
        .data_out(east_update_data)
    );

`ifdef LPM_UPDATE_SEAM_STATIONS
    lpm_top_stage #(
        .CONTROL_WIDTH(2),
        .DATA_WIDTH(269)
    ) u_update_station3 (
        .clk(clk),
        .reset_n(station3_reset_n),
        .control_in(east_update_control),
        .data_in(east_update_data),
        .control_out(update3_control),
        .data_out(update3_data)
    );
`else
    assign update3_control = east_update_control;
    assign update3_data = east_update_data;
`endif

    // search partitions
    lpm_pipe u_pipe0 (
        .clk(clk),
        .rst_n(core_reset_n),
        .lk_valid(lane_valid[0]),
        .lk_key(lane_key[63:0]),
        .lk_upd(lane_token[0]),
        .up_valid(west_node_valid),
        .up_level(west_level),
        .up_beat(west_beat),
        .up_addr(west_address),
        .up_data(west_beat_data),
        .ix_valid(index_valid[0]),
        .ix_index(index_value[11:0]),
        .ix_err(index_err[3:0]),
        .ix_corr(index_corr[3:0]),
        .scan_en(scan_en),
        .scan_in(scan_in[1:0]),
        .scan_out(pipe_scan_out[1:0])
    );

    lpm_pipe u_pipe1 (
        .clk(clk),
        .rst_n(station1_reset_n),
        .lk_valid(lane_valid[1]),
        .lk_key(lane_key[127:64]),
        .lk_upd(lane_token[1]),
        .up_valid(update1_control[0]),
        .up_level(update1_data[268:267]),
        .up_beat(update1_data[266:265]),
        .up_addr(update1_data[264:256]),
        .up_data(update1_data[255:0]),
        .ix_valid(index_valid[1]),
        .ix_index(index_value[23:12]),
        .ix_err(index_err[7:4]),
        .ix_corr(index_corr[7:4]),
        .scan_en(scan_en),
        .scan_in(scan_in[3:2]),
        .scan_out(pipe_scan_out[3:2])
    );

    lpm_pipe u_pipe2 (
        .clk(clk),
        .rst_n(station2_reset_n),
        .lk_valid(lane_valid[2]),
        .lk_key(lane_key[191:128]),
        .lk_upd(lane_token[2]),
        .up_valid(east_update_control[0]),
        .up_level(east_update_data[268:267]),
        .up_beat(east_update_data[266:265]),
        .up_addr(east_update_data[264:256]),
        .up_data(east_update_data[255:0]),
        .ix_valid(index_valid[2]),
        .ix_index(index_value[35:24]),
        .ix_err(index_err[11:8]),
        .ix_corr(index_corr[11:8]),
        .scan_en(scan_en),
        .scan_in(scan_in[5:4]),
        .scan_out(pipe_scan_out[5:4])
    );

    // chain 6 runs through both chains of pipe 3
    lpm_pipe u_pipe3 (
        .clk(clk),
        .rst_n(station3_reset_n),
        .lk_valid(lane_valid[3]),
        .lk_key(lane_key[255:192]),
        .lk_upd(lane_token[3]),
        .up_valid(update3_control[0]),
        .up_level(update3_data[268:267]),
        .up_beat(update3_data[266:265]),
        .up_addr(update3_data[264:256]),
        .up_data(update3_data[255:0]),
        .ix_valid(index_valid[3]),
        .ix_index(index_value[47:36]),
        .ix_err(index_err[15:12]),
        .ix_corr(index_corr[15:12]),
        .scan_en(scan_en),
        .scan_in({pipe_scan_out[6], scan_in[6]}),
        .scan_out(pipe_scan_out[7:6])
    );

    // top scan segments
    // The flow inserts the top segments behind the partition chains and drives scan_out.
    assign scan_out = 8'd0;

    // inputs the top ignores
    // hburst and hprot carry nothing the slave needs; the chain ends are joined by the flow.
    wire unused_inputs;
    assign unused_inputs = &{1'b0, ahb_hburst, ahb_hprot, scan_in[7], pipe_scan_out[7], pipe_scan_out[5:0]};

    // delay the tags
    // Each line is LAT_PIPE + LAT_RT long, so the tag meets its result table's output.
    lpm_top_tag_line u_tag_line0 (
        .clk(clk),
        .reset_n(core_reset_n),
        .valid_in(lane_valid[0]),
        .token_in(lane_token[0]),
        .tag_in(lane_tag[15:0]),
        .token_at_index(token_at_index[0]),
        .valid_out(tag_valid[0]),
        .tag_out(tag_value[15:0])
    );

    lpm_top_tag_line u_tag_line1 (
        .clk(clk),
        .reset_n(station1_reset_n),
        .valid_in(lane_valid[1]),
        .token_in(lane_token[1]),
        .tag_in(lane_tag[31:16]),
        .token_at_index(token_at_index[1]),
        .valid_out(tag_valid[1]),
        .tag_out(tag_value[31:16])
    );

    lpm_top_tag_line u_tag_line2 (
        .clk(clk),
        .reset_n(station2_reset_n),
        .valid_in(lane_valid[2]),
        .token_in(lane_token[2]),
        .tag_in(lane_tag[47:32]),
        .token_at_index(token_at_index[2]),
        .valid_out(tag_valid[2]),
        .tag_out(tag_value[47:32])
    );

    lpm_top_tag_line u_tag_line3 (
        .clk(clk),
        .reset_n(station3_reset_n),
        .valid_in(lane_valid[3]),
        .token_in(lane_token[3]),
        .tag_in(lane_tag[63:48]),
        .token_at_index(token_at_index[3]),
        .valid_out(tag_valid[3]),
        .tag_out(tag_value[63:48])
    );

    // read the result tables
    // Each table takes the leaf branch where its pipe takes the update bus.
    lpm_rt u_rt0 (
        .clk(clk),
        .reset_n(core_reset_n),
        .scan_en(scan_en),
        .ix_valid(index_valid[0]),
        .ix_index(index_value[11:0]),
        .ix_err(index_err[3:0]),
        .token(token_at_index[0]),
        .leaf_valid(west_leaf_valid),
        .leaf_index(west_beat_data[50:39]),
        .leaf_word(west_beat_data[38:0]),
        .result_ptr(result_ptr[31:0]),
        .result_hit(result_hit[0]),
        .result_err(result_err[0]),
        .table_corrected(table_corrected[0]),
        .table_uncorrectable(table_uncorrectable[0])
    );

    lpm_rt u_rt1 (
        .clk(clk),
        .reset_n(station1_reset_n),
        .scan_en(scan_en),
        .ix_valid(index_valid[1]),
        .ix_index(index_value[23:12]),
        .ix_err(index_err[7:4]),
        .token(token_at_index[1]),
        .leaf_valid(update1_control[1]),
        .leaf_index(update1_data[50:39]),
        .leaf_word(update1_data[38:0]),
        .result_ptr(result_ptr[63:32]),
        .result_hit(result_hit[1]),
        .result_err(result_err[1]),
        .table_corrected(table_corrected[1]),
        .table_uncorrectable(table_uncorrectable[1])
    );

    lpm_rt u_rt2 (
        .clk(clk),
        .reset_n(station2_reset_n),
        .scan_en(scan_en),
        .ix_valid(index_valid[2]),
        .ix_index(index_value[35:24]),
        .ix_err(index_err[11:8]),
        .token(token_at_index[2]),
        .leaf_valid(east_update_control[1]),
        .leaf_index(east_update_data[50:39]),
        .leaf_word(east_update_data[38:0]),
        .result_ptr(result_ptr[95:64]),
        .result_hit(result_hit[2]),
        .result_err(result_err[2]),
        .table_corrected(table_corrected[2]),
        .table_uncorrectable(table_uncorrectable[2])
    );

    lpm_rt u_rt3 (
        .clk(clk),
        .reset_n(station3_reset_n),
        .scan_en(scan_en),
        .ix_valid(index_valid[3]),
        .ix_index(index_value[47:36]),
        .ix_err(index_err[15:12]),
        .token(token_at_index[3]),
        .leaf_valid(update3_control[1]),
        .leaf_index(update3_data[50:39]),
        .leaf_word(update3_data[38:0]),
        .result_ptr(result_ptr[127:96]),
        .result_hit(result_hit[3]),
        .result_err(result_err[3]),
        .table_corrected(table_corrected[3]),
        .table_uncorrectable(table_uncorrectable[3])
    );

    // form the response lanes: ptr, tag, hit, err
    assign lane_response[49:0] = {result_ptr[31:0], tag_value[15:0], result_hit[0], result_err[0]};
    assign lane_response[99:50] = {result_ptr[63:32], tag_value[31:16], result_hit[1], result_err[1]};
    assign lane_response[149:100] = {result_ptr[95:64], tag_value[47:32], result_hit[2], result_err[2]};
    assign lane_response[199:150] = {result_ptr[127:96], tag_value[63:48], result_hit[3], result_err[3]};

    // pass the responses east
    // Pipe p passes 3 - p stations, so every response reaches the east register at edge 20.
    lpm_top_stage #(
        .CONTROL_WIDTH(1),
        .DATA_WIDTH(50)
    ) u_rsp_station1 (
        .clk(clk),
        .reset_n(station1_reset_n),
        .control_in(tag_valid[0]),
        .data_in(lane_response[49:0]),
        .control_out(response1_control),
        .data_out(response1_data)
    );

    lpm_top_stage #(
        .CONTROL_WIDTH(2),
        .DATA_WIDTH(100)
    ) u_rsp_station2 (
        .clk(clk),
        .reset_n(station2_reset_n),
        .control_in({tag_valid[1], response1_control}),
        .data_in({lane_response[99:50], response1_data}),
        .control_out(response2_control),
        .data_out(response2_data)
    );

    lpm_top_stage #(
        .CONTROL_WIDTH(3),
        .DATA_WIDTH(150)
    ) u_rsp_station3 (
        .clk(clk),
        .reset_n(station3_reset_n),
        .control_in({tag_valid[2], response2_control}),
        .data_in({lane_response[149:100], response2_data}),
        .control_out(response3_control),
        .data_out(response3_data)
    );

    // register the responses
    // Fields are cleared where valid is low and by the reset, so every output is 0 without a response.
    assign east_data_in[149:0] = response3_data & {{50{response3_control[2]}}, {50{response3_control[1]}}, {50{response3_control[0]}}};
    assign east_data_in[199:150] = lane_response[199:150] & {50{tag_valid[3]}};

    lpm_top_stage #(
        .CONTROL_WIDTH(4),
        .DATA_WIDTH(200),
        .DATA_RESET(1)
    ) u_rsp_east (
        .clk(clk),
        .reset_n(station3_reset_n),
        .control_in({tag_valid[3], response3_control}),
        .data_in(east_data_in),
        .control_out(east_control),
        .data_out(east_data)
    );

    assign rsp0_valid = east_control[0];
    assign {rsp0_ptr, rsp0_tag, rsp0_hit, rsp0_err} = east_data[49:0];
    assign rsp1_valid = east_control[1];
    assign {rsp1_ptr, rsp1_tag, rsp1_hit, rsp1_err} = east_data[99:50];
    assign rsp2_valid = east_control[2];
    assign {rsp2_ptr, rsp2_tag, rsp2_hit, rsp2_err} = east_data[149:100];
    assign rsp3_valid = east_control[3];
    assign {rsp3_ptr, rsp3_tag, rsp3_hit, rsp3_err} = east_data[199:150];

    // check the update order
    // A partition or result table writes what its buffer holds when the token comes, so the token must
    // trail the last beat of its commit there. Every beat seen in the token's cycle or in the
    // LAT_PIPE + LAT_RT cycles after it belongs to the token's own commit: the next commit's first beat
    // leaves the engine 33 cycles after the token entered the west register at the earliest, and a core
    // reset in between lasts 16 cycles or more.
    localparam ORDER_WINDOW = `LPM_LAT_PIPE + `LPM_LAT_RT;

    wire [3:0] beat_at_pipe;
    wire [3:0] leaf_at_table;

    assign beat_at_pipe = {update3_control[0], east_update_control[0], update1_control[0], west_node_valid};
    assign leaf_at_table = {update3_control[1], east_update_control[1], update1_control[1], west_leaf_valid};

    genvar order_lane;
    genvar order_delay;
    generate
        for (order_lane = 0; order_lane < 4; order_lane = order_lane + 1) begin : update_order
            assert property (@(posedge clk) disable iff (!rst_n || !core_reset_n)
                beat_at_pipe[order_lane] |-> !lane_token[order_lane])
                else $error("update order: pipe %0d gets a beat with its token", order_lane);

            assert property (@(posedge clk) disable iff (!rst_n || !core_reset_n)
                leaf_at_table[order_lane] |-> !token_at_index[order_lane])
                else $error("update order: result table %0d gets a leaf with its token", order_lane);

            for (order_delay = 1; order_delay <= ORDER_WINDOW; order_delay = order_delay + 1) begin : window
                assert property (@(posedge clk) disable iff (!rst_n || !core_reset_n)
                    beat_at_pipe[order_lane] |-> !$past(lane_token[order_lane], order_delay))
                    else $error("update order: pipe %0d gets a beat %0d cycles after its token", order_lane, order_delay);

                assert property (@(posedge clk) disable iff (!rst_n || !core_reset_n)
                    leaf_at_table[order_lane] |-> !$past(token_at_index[order_lane], order_delay))
                    else $error("update order: result table %0d gets a leaf %0d cycles after its token", order_lane, order_delay);
            end
        end
    endgenerate

    // error counters
    lpm_top_counters u_counters (
        .clk(clk),
        .reset_n(core_reset_n),
        .scan_en(scan_en),
        .level_corrected(index_corr),
        .level_uncorrectable(index_err),
        .table_corrected(table_corrected),
        .table_uncorrectable(table_uncorrectable),
        .snapshot_request(snapshot_request),
        .snapshot_ack(snapshot_ack),
        .snapshot_counts(snapshot_counts)
    );

endmodule
`end_keywords
