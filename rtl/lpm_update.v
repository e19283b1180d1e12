// Table update engine
`include "lpm_params.vh"

module lpm_update (
    input                       clk,
    input                       reset_n,
    input                       scan_en,

    // commit handshake
    input                       commit_request,
    output reg                  commit_ack,
    output reg                  commit_active,

    // the hclk side sees the core running and is out of reset
    input                       core_seen_running,

    // staging in the hclk domain
    input      [64*`LPM_NB-1:0] staging_image,
    input      [31:0]           staging_leaf,
    input      [2:0]            staging_kind,
    input      [11:0]           staging_address,
    input      [19:0]           staging_inject,

    // idle slot and token
    input                       token_taken,
    output                      token_wait,

    // update bus
    output reg                  beat_node_valid,
    output reg                  beat_leaf_valid,
    output reg [1:0]            beat_level,
    output reg [1:0]            beat_index,
    output reg [8:0]            beat_address,
    output reg [255:0]          beat_data
);

    localparam NB = `LPM_NB;
    localparam DATA_BITS = 64 * NB;
    localparam CHECK_BITS = 8 * NB;
    localparam CODE_BITS = 72 * NB;

    // engine states
    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_ENCODE = 3'd1;
    localparam [2:0] STATE_SEND = 3'd2;
    localparam [2:0] STATE_SETTLE = 3'd3;
    localparam [2:0] STATE_SLOT = 3'd4;
    localparam [2:0] STATE_DRAIN = 3'd5;
    localparam [2:0] STATE_ACK = 3'd6;

    // step counts
    // The first token slot comes 4 edges after the last beat leaves, when that beat sits in every node buffer.
    // Pipe 3 writes its result table at edge 3 + LAT_PIPE + LAT_RT - 1 after the token enters, and ack rises one edge later.
`ifdef LPM_UPDATE_ENCODER_SPLIT
    // The encoder takes its boundary from a register, so the last check bits arrive one step later.
    localparam [4:0] ENCODE_LAST = NB;
`else
    localparam [4:0] ENCODE_LAST = NB - 1;
`endif
    localparam [4:0] SETTLE_STEPS = 5'd2;
    localparam [4:0] DRAIN_STEPS = 3 + `LPM_LAT_PIPE + `LPM_LAT_RT - 1;

    wire request_seen;
    wire running_seen;
    reg [2:0] state;
    reg [4:0] step;
    wire start;
    wire encoding;
    wire sending;
    wire [1:0] last_beat;

    wire copy_clock;
    reg [DATA_BITS-1:0] image_data;
    reg [31:0] leaf_pointer;
    reg [2:0] kind;
    reg [11:0] address;
    reg [19:0] inject;
    wire kind_is_l3;
    wire kind_is_leaf;

    wire check_clock;
    wire [511:0] image_window;
    wire [63:0] encoder_input;
    wire [7:0] boundary_check;
    reg [CHECK_BITS-1:0] check_bits;
    wire [511:0] encoded_image;
    wire [6:0] leaf_check;

    wire [255:0] half_beat;
    wire [127:0] quarter_beat;
    wire [255:0] raw_beat;

    wire [8:0] position0;
    wire [8:0] position1;
    wire in_beat0;
    wire in_beat1;
    wire [7:0] offset0;
    wire [7:0] offset1;
    wire [15:0] high0;
    wire [15:0] high1;
    wire [15:0] low0;
    wire [15:0] low1;
    wire [255:0] flip_mask;

    wire beat_clock;

    // synchronise the commit request
    lpm_sync u_request_sync (
        .clk(clk),
        .data_in(commit_request),
        .data_out(request_seen)
    );

    // see that the hclk side sees the core running
    // The AHB reset drops a request only while the hclk side sees the core in reset, and core_seen_running rises
    // an hclk edge after the last such drop. After a core reset the engine waits for running_seen, so a request
    // seen then was not dropped, and a dropped one has left request_seen.
    lpm_sync u_running_sync (
        .clk(clk),
        .data_in(core_seen_running),
        .data_out(running_seen)
    );

    // run the commit
    assign start = (state == STATE_IDLE) & request_seen & running_seen;
    assign encoding = (state == STATE_ENCODE);
    assign sending = (state == STATE_SEND);
    assign last_beat = kind_is_l3 ? 2'd3 : (kind_is_leaf ? 2'd0 : 2'd1);
    assign token_wait = (state == STATE_SLOT);

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            step <= 5'd0;
            commit_ack <= 1'b0;
            commit_active <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_ENCODE;
                        step <= 5'd0;
                        commit_active <= 1'b1;
                    end
                end
                STATE_ENCODE: begin
                    if (step == ENCODE_LAST) begin
                        state <= STATE_SEND;
                        step <= 5'd0;
                    end else begin
                        step <= step + 5'd1;
                    end
                end
                STATE_SEND: begin
                    if (step[1:0] == last_beat) begin
                        state <= STATE_SETTLE;
                        step <= SETTLE_STEPS;
                    end else begin
                        step <= step + 5'd1;
                    end
                end
                STATE_SETTLE: begin
                    if (step == 5'd0) begin
                        state <= STATE_SLOT;
                    end else begin
                        step <= step - 5'd1;
                    end
                end
                STATE_SLOT: begin
                    if (token_taken) begin
                        state <= STATE_DRAIN;
                        step <= DRAIN_STEPS - 5'd1;
                    end
                end
                STATE_DRAIN: begin
                    if (step == 5'd0) begin
                        state <= STATE_ACK;
                        commit_ack <= 1'b1;
                    end else begin
                        step <= step - 5'd1;
                    end
                end
                STATE_ACK: begin
                    if (!request_seen) begin
                        state <= STATE_IDLE;
                        commit_ack <= 1'b0;
                        commit_active <= 1'b0;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // copy the staging registers
    // Staging writes are refused while busy, and the AHB reset leaves INJECT alone while a request is up,
    // so the copy is stable when the synchronised request is seen.
    lpm_icg u_copy_gate (
        .clk(clk),
        .enable(start),
        .scan_en(scan_en),
        .gated_clk(copy_clock)
    );

    always @(posedge copy_clock) begin
        image_data <= staging_image;
        leaf_pointer <= staging_leaf;
        kind <= staging_kind;
        address <= staging_address;
        inject <= staging_inject;
    end

    assign kind_is_l3 = (kind == 3'd3);
    assign kind_is_leaf = (kind == 3'd4);

    // encode one boundary per cycle
    // The image is padded to eight boundaries and indexed by step[2:0], so no index runs past its end;
    // step stays at or below NB while encoding.
    assign image_window = {{(512 - DATA_BITS){1'b0}}, image_data};
    assign encoder_input = image_window[64 * step[2:0] +: 64];

`ifdef LPM_UPDATE_ENCODER_SPLIT
    // register the selected boundary
    // The boundary select and the check-bit tree do not fit one 800 ps cycle together, so the boundary
    // is registered at step s and its check bits are shifted in at step s + 1.
    wire boundary_clock;
    wire check_enable;
    reg [63:0] boundary_word;

    lpm_icg u_boundary_gate (
        .clk(clk),
        .enable(encoding),
        .scan_en(scan_en),
        .gated_clk(boundary_clock)
    );

    always @(posedge boundary_clock) begin
        boundary_word <= encoder_input;
    end

    lpm_secded72_enc u_boundary_encoder (
        .data(boundary_word),
        .check(boundary_check)
    );

    assign check_enable = encoding & (step != 5'd0);

    lpm_icg u_check_gate (
        .clk(clk),
        .enable(check_enable),
        .scan_en(scan_en),
        .gated_clk(check_clock)
    );
`else
    lpm_secded72_enc u_boundary_encoder (
        .data(encoder_input),
        .check(boundary_check)
    );

    lpm_icg u_check_gate (
        .clk(clk),
        .enable(encoding),
        .scan_en(scan_en),
        .gated_clk(check_clock)
    );
`endif

    always @(posedge check_clock) begin
        check_bits <= {boundary_check, check_bits[CHECK_BITS-1:8]};
    end

    // assemble the encoded image
    genvar boundary;
    generate
        for (boundary = 0; boundary < NB; boundary = boundary + 1) begin : image_words
            assign encoded_image[72 * boundary +: 72] = {check_bits[8 * boundary +: 8], image_data[64 * boundary +: 64]};
        end
        if (CODE_BITS < 512) begin : image_padding
            assign encoded_image[511:CODE_BITS] = {(512 - CODE_BITS){1'b0}};
        end
    endgenerate

    // encode the leaf word
    lpm_secded39_enc u_leaf_encoder (
        .data(leaf_pointer),
        .check(leaf_check)
    );

    // select the beat
    // A leaf beat carries the word in bits [38:0] and the 12-bit leaf index in bits [50:39].
    assign half_beat = step[0] ? encoded_image[511:256] : encoded_image[255:0];
    assign quarter_beat = encoded_image[128 * step[1:0] +: 128];
    assign raw_beat = kind_is_leaf ? {205'd0, address, leaf_check, leaf_pointer} : (kind_is_l3 ? {128'd0, quarter_beat} : half_beat);

    // place the injected flips in this beat
    // Positions count bits of the encoded image (0 to 511) or of the leaf word (0 to 38); a leaf position above 38 flips nothing.
    assign position0 = inject[8:0];
    assign position1 = inject[18:10];
    assign in_beat0 = kind_is_leaf ? (position0 < 9'd39) : (kind_is_l3 ? (position0[8:7] == step[1:0]) : (position0[8] == step[0]));
    assign in_beat1 = kind_is_leaf ? (position1 < 9'd39) : (kind_is_l3 ? (position1[8:7] == step[1:0]) : (position1[8] == step[0]));
    assign offset0 = kind_is_l3 ? {1'b0, position0[6:0]} : position0[7:0];
    assign offset1 = kind_is_l3 ? {1'b0, position1[6:0]} : position1[7:0];
    assign high0 = {15'd0, inject[9] & in_beat0} << offset0[7:4];
    assign high1 = {15'd0, inject[19] & in_beat1} << offset1[7:4];
    assign low0 = 16'd1 << offset0[3:0];
    assign low1 = 16'd1 << offset1[3:0];

    genvar beat_bit;
    generate
        for (beat_bit = 0; beat_bit < 256; beat_bit = beat_bit + 1) begin : flips
            assign flip_mask[beat_bit] = (high0[beat_bit / 16] & low0[beat_bit % 16]) | (high1[beat_bit / 16] & low1[beat_bit % 16]);
        end
    endgenerate

    // drive the update bus
    always @(posedge clk) begin
        if (!reset_n) begin
            beat_node_valid <= 1'b0;
            beat_leaf_valid <= 1'b0;
        end else begin
            beat_node_valid <= sending & ~kind_is_leaf;
            beat_leaf_valid <= sending & kind_is_leaf;
        end
    end

    lpm_icg u_beat_gate (
        .clk(clk),
        .enable(sending),
        .scan_en(scan_en),
        .gated_clk(beat_clock)
    );

    always @(posedge beat_clock) begin
        beat_level <= kind[1:0];
        beat_index <= step[1:0];
        beat_address <= address[8:0];
        beat_data <= raw_beat ^ flip_mask;
    end

endmodule
