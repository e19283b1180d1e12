// Search partition

`include "lpm_params.vh"

module lpm_pipe (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         lk_valid,
    input  wire [63:0]  lk_key,
    input  wire         lk_upd,
    input  wire         up_valid,
    input  wire [1:0]   up_level,
    input  wire [1:0]   up_beat,
    input  wire [8:0]   up_addr,
    input  wire [255:0] up_data,
    output reg          ix_valid,
    output reg  [11:0]  ix_index,
    output reg  [3:0]   ix_err,
    output reg  [3:0]   ix_corr,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out
);

    localparam NODE_BITS = `LPM_NODE_BITS;
    localparam SLICES = (NODE_BITS + 127) / 128;

    genvar index;

    // leave chains to scan insertion
    assign scan_out = 2'b00;

    // capture every input
    reg         lookup_valid;
    reg [63:0]  lookup_key;
    reg         lookup_token;
    reg         update_valid;
    reg [1:0]   update_level;
    reg [1:0]   update_beat;
    reg [8:0]   update_address;
    reg [255:0] update_data;

    always @(posedge clk) begin
        lookup_valid <= rst_n & lk_valid;
        lookup_key <= lk_key;
        lookup_token <= rst_n & lk_upd;
        update_valid <= rst_n & up_valid;
        update_level <= up_level;
        update_beat <= up_beat;
        update_address <= up_addr;
        update_data <= up_data;
    end

    // track the token
    // Bits 1, 4 and 7 are the write slots of levels 1, 2 and 3. The root is written from the input register.
    reg [7:0] token_line;

    always @(posedge clk) begin
        token_line <= {token_line[6:0], lookup_token} & {8{rst_n}};
    end

    // hold buffer address and level
    reg       buffer_armed;
    reg [1:0] buffer_level;
    reg [8:0] buffer_address;
    wire      buffer_clk;

    lpm_icg u_buffer_gate (
        .clk(clk),
        .enable(update_valid),
        .scan_en(scan_en),
        .gated_clk(buffer_clk)
    );

    always @(posedge buffer_clk) begin
        buffer_level <= update_level;
        buffer_address <= update_address;
    end

    // hold buffer data in 128-bit slices
    // Root, L1 and L2 beats fill slices 2b and 2b+1. L3 beats fill slice b from up_data[127:0].
    wire [NODE_BITS-1:0] buffer_node;
    wire                 update_is_l3;

    assign update_is_l3 = (update_level == 2'd3);

    generate
        for (index = 0; index < SLICES; index = index + 1) begin : g_slice
            localparam WIDTH = (NODE_BITS - 128*index < 128) ? (NODE_BITS - 128*index) : 128;
            wire             select;
            wire [WIDTH-1:0] beat_data;
            wire             slice_clk;
            reg  [WIDTH-1:0] slice;

            assign select = update_valid & (update_is_l3 ? (update_beat == index) : (update_beat == index / 2));

            if (index % 2 == 0) begin : g_low
                assign beat_data = update_data[WIDTH-1:0];
            end else begin : g_high
                assign beat_data = update_is_l3 ? update_data[WIDTH-1:0] : update_data[128 +: WIDTH];
            end

            lpm_icg u_slice_gate (
                .clk(clk),
                .enable(select),
                .scan_en(scan_en),
                .gated_clk(slice_clk)
            );

            always @(posedge slice_clk) begin
                slice <= beat_data;
            end

            assign buffer_node[128*index +: WIDTH] = slice;
        end
    endgenerate

    // pad the image with zeros
    wire [511:0] buffer_image;

    assign buffer_image = {{(512 - NODE_BITS){1'b0}}, buffer_node};

    // decode write slots
    wire root_write;
    wire l1_write;
    wire l2_write;
    wire l3_write;

    assign root_write = lookup_token & buffer_armed & (buffer_level == 2'd0);
    assign l1_write = token_line[1] & buffer_armed & (buffer_level == 2'd1);
    assign l2_write = token_line[4] & buffer_armed & (buffer_level == 2'd2);
    assign l3_write = token_line[7] & buffer_armed & (buffer_level == 2'd3);

    // arm on a beat, disarm on the write
    always @(posedge clk) begin
        buffer_armed <= rst_n & (update_valid | (buffer_armed & ~(root_write | l1_write | l2_write | l3_write)));
    end

    // store the root
    reg  [NODE_BITS-1:0] root_node;
    wire                 root_clk;

    lpm_icg u_root_gate (
        .clk(clk),
        .enable(root_write),
        .scan_en(scan_en),
        .gated_clk(root_clk)
    );

    always @(posedge root_clk) begin
        root_node <= buffer_node;
    end

    // search the root
    wire        root_valid;
    wire [63:0] root_key;
    wire [2:0]  root_child;
    wire        root_corrected;
    wire        root_uncorrectable;

    lpm_level #(
        .READ_STAGE(0),
        .SIDE_WIDTH(64),
        .KEEP_WIDTH(64)
    ) u_root (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(lookup_valid),
        .in_side(lookup_key),
        .node(root_node),
        .out_valid(root_valid),
        .out_side(root_key),
        .out_child(root_child),
        .out_corrected(root_corrected),
        .out_uncorrectable(root_uncorrectable)
    );

    // read level 1, word c0
    wire [5:0]   l1_address;
    wire         l1_enable;
    wire [255:0] l1_read_low;
    wire [255:0] l1_read_high;

    assign l1_address = l1_write ? {3'b000, buffer_address[2:0]} : {3'b000, root_child};
    assign l1_enable = root_valid | l1_write;

    lpm_ram_l12 u_l1_low (
        .clk(clk),
        .enable(l1_enable),
        .write(l1_write),
        .address(l1_address),
        .write_data(buffer_image[255:0]),
        .read_data(l1_read_low)
    );

    lpm_ram_l12 u_l1_high (
        .clk(clk),
        .enable(l1_enable),
        .write(l1_write),
        .address(l1_address),
        .write_data(buffer_image[511:256]),
        .read_data(l1_read_high)
    );

    // search level 1, side {root flags, c0, key}
    wire [511:0] l1_node;
    wire         l1_valid;
    wire [68:0]  l1_side;
    wire [2:0]   l1_child;
    wire         l1_corrected;
    wire         l1_uncorrectable;

    assign l1_node = {l1_read_high, l1_read_low};

    lpm_level #(
        .READ_STAGE(1),
        .SIDE_WIDTH(69),
        .KEEP_WIDTH(69)
    ) u_l1 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(root_valid),
        .in_side({root_uncorrectable, root_corrected, root_child, root_key}),
        .node(l1_node[NODE_BITS-1:0]),
        .out_valid(l1_valid),
        .out_side(l1_side),
        .out_child(l1_child),
        .out_corrected(l1_corrected),
        .out_uncorrectable(l1_uncorrectable)
    );

    // read level 2, word {c0, c1}
    wire [5:0]   l2_address;
    wire         l2_enable;
    wire [255:0] l2_read_low;
    wire [255:0] l2_read_high;

    assign l2_address = l2_write ? buffer_address[5:0] : {l1_side[66:64], l1_child};
    assign l2_enable = l1_valid | l2_write;

    lpm_ram_l12 u_l2_low (
        .clk(clk),
        .enable(l2_enable),
        .write(l2_write),
        .address(l2_address),
        .write_data(buffer_image[255:0]),
        .read_data(l2_read_low)
    );

    lpm_ram_l12 u_l2_high (
        .clk(clk),
        .enable(l2_enable),
        .write(l2_write),
        .address(l2_address),
        .write_data(buffer_image[511:256]),
        .read_data(l2_read_high)
    );

    // search level 2, side {flags, c0, c1, key}
    wire [511:0] l2_node;
    wire         l2_valid;
    wire [73:0]  l2_side;
    wire [2:0]   l2_child;
    wire         l2_corrected;
    wire         l2_uncorrectable;

    assign l2_node = {l2_read_high, l2_read_low};

    lpm_level #(
        .READ_STAGE(1),
        .SIDE_WIDTH(74),
        .KEEP_WIDTH(74)
    ) u_l2 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(l1_valid),
        .in_side({l1_uncorrectable, l1_side[68], l1_corrected, l1_side[67], l1_side[66:64], l1_child, l1_side[63:0]}),
        .node(l2_node[NODE_BITS-1:0]),
        .out_valid(l2_valid),
        .out_side(l2_side),
        .out_child(l2_child),
        .out_corrected(l2_corrected),
        .out_uncorrectable(l2_uncorrectable)
    );

    // read level 3, bank c0[2]
    wire [7:0]            l3_address;
    wire                  l3_lookup_bank;
    wire [SLICES*128-1:0] l3_read_bank0;
    wire [SLICES*128-1:0] l3_read_bank1;
    wire [1:0]            l3_bank_write;
    wire [1:0]            l3_bank_enable;

    assign l3_address = l3_write ? buffer_address[7:0] : {l2_side[68:64], l2_child};
    assign l3_lookup_bank = l2_side[69];
    assign l3_bank_write[0] = l3_write & ~buffer_address[8];
    assign l3_bank_write[1] = l3_write & buffer_address[8];
    assign l3_bank_enable[0] = (l2_valid & ~l3_lookup_bank) | l3_bank_write[0];
    assign l3_bank_enable[1] = (l2_valid & l3_lookup_bank) | l3_bank_write[1];

    // A quarter above the node image is not built, so NB = 5 uses three quarters per bank.
    generate
        for (index = 0; index < SLICES; index = index + 1) begin : g_l3
            lpm_ram_l3 u_bank0 (
                .clk(clk),
                .enable(l3_bank_enable[0]),
                .write(l3_bank_write[0]),
                .address(l3_address),
                .write_data(buffer_image[128*index +: 128]),
                .read_data(l3_read_bank0[128*index +: 128])
            );

            lpm_ram_l3 u_bank1 (
                .clk(clk),
                .enable(l3_bank_enable[1]),
                .write(l3_bank_write[1]),
                .address(l3_address),
                .write_data(buffer_image[128*index +: 128]),
                .read_data(l3_read_bank1[128*index +: 128])
            );
        end
    endgenerate

    // remember the bank read
    reg l3_read_bank;

    always @(posedge clk) begin
        if (l2_valid) begin
            l3_read_bank <= l3_lookup_bank;
        end
    end

    // search level 3, side {flags, c0, c1, c2, key}
    wire [SLICES*128-1:0] l3_node;
    wire         l3_valid;
    wire [14:0]  l3_side;
    wire [2:0]   l3_child;
    wire         l3_corrected;
    wire         l3_uncorrectable;

    assign l3_node = l3_read_bank ? l3_read_bank1 : l3_read_bank0;

    lpm_level #(
        .READ_STAGE(1),
        .SIDE_WIDTH(79),
        .KEEP_WIDTH(15)
    ) u_l3 (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(l2_valid),
        .in_side({l2_uncorrectable, l2_side[73:72], l2_corrected, l2_side[71:70], l2_side[69:64], l2_child, l2_side[63:0]}),
        .node(l3_node[NODE_BITS-1:0]),
        .out_valid(l3_valid),
        .out_side(l3_side),
        .out_child(l3_child),
        .out_corrected(l3_corrected),
        .out_uncorrectable(l3_uncorrectable)
    );

    // register outputs, zero when idle
    wire result_valid;

    assign result_valid = rst_n & l3_valid;

    always @(posedge clk) begin
        ix_valid <= result_valid;
        ix_index <= {12{result_valid}} & {l3_side[8:0], l3_child};
        ix_err <= {4{result_valid}} & {l3_uncorrectable, l3_side[14:12]};
        ix_corr <= {4{result_valid}} & {l3_corrected, l3_side[11:9]};
    end

endmodule
