// Search level

`include "lpm_params.vh"

module lpm_level #(
    parameter READ_STAGE = 1,
    parameter SIDE_WIDTH = 64,
    parameter KEEP_WIDTH = 64
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       in_valid,
    input  wire [SIDE_WIDTH-1:0]      in_side,
    input  wire [`LPM_NODE_BITS-1:0]  node,
    output reg                        out_valid,
    output reg  [KEEP_WIDTH-1:0]      out_side,
    output reg  [2:0]                 out_child,
    output reg                        out_corrected,
    output reg                        out_uncorrectable
);

    // The key is in_side[63:0], and the other side bits ride along unchanged.
    // The node arrives one cycle after in_valid from a macro (READ_STAGE = 1), or in the same cycle from flops.

    localparam NB = `LPM_NB;

    genvar index;

    wire                  read_valid;
    wire [SIDE_WIDTH-1:0] read_side;

    // wait for the macro read
    generate
        if (READ_STAGE != 0) begin : g_read
            reg                  valid_q;
            reg [SIDE_WIDTH-1:0] side_q;
            wire                 side_clk;

            always @(posedge clk) begin
                valid_q <= rst_n & in_valid;
            end

            lpm_icg u_read_gate (
                .clk(clk),
                .enable(in_valid),
                .scan_en(scan_en),
                .gated_clk(side_clk)
            );

            always @(posedge side_clk) begin
                side_q <= in_side;
            end

            assign read_valid = valid_q;
            assign read_side = side_q;
        end else begin : g_direct
            assign read_valid = in_valid;
            assign read_side = in_side;
        end
    endgenerate

    // correct every boundary
    wire [NB*64-1:0] boundary_data;
    wire [NB-1:0]    boundary_corrected;
    wire [NB-1:0]    boundary_uncorrectable;

    generate
        for (index = 0; index < NB; index = index + 1) begin : g_decode
            lpm_secded72_dec u_decode (
                .codeword(node[72*index +: 72]),
                .data(boundary_data[64*index +: 64]),
                .corrected(boundary_corrected[index]),
                .uncorrectable(boundary_uncorrectable[index])
            );
        end
    endgenerate

    // register corrected node
    reg                  correct_valid;
    reg [SIDE_WIDTH-1:0] correct_side;
    reg [NB*64-1:0]      correct_boundaries;
    reg                  correct_corrected;
    reg                  correct_uncorrectable;
    wire                 correct_clk;

    always @(posedge clk) begin
        correct_valid <= rst_n & read_valid;
    end

    lpm_icg u_correct_gate (
        .clk(clk),
        .enable(read_valid),
        .scan_en(scan_en),
        .gated_clk(correct_clk)
    );

    always @(posedge correct_clk) begin
        correct_side <= read_side;
        correct_boundaries <= boundary_data;
        correct_corrected <= |boundary_corrected;
        correct_uncorrectable <= |boundary_uncorrectable;
    end

    // compare boundaries with key
    wire [63:0]   key;
    wire [NB-1:0] at_or_below;

    assign key = correct_side[63:0];

    generate
        for (index = 0; index < NB; index = index + 1) begin : g_compare
            assign at_or_below[index] = (correct_boundaries[64*index +: 64] <= key);
        end
    endgenerate

    // count boundaries at or below
    reg [2:0] child;
    integer   position;

    always @* begin
        child = 3'd0;
        for (position = 0; position < NB; position = position + 1) begin
            child = child + {2'b00, at_or_below[position]};
        end
    end

    // register the child
    wire compare_clk;

    always @(posedge clk) begin
        out_valid <= rst_n & correct_valid;
    end

    lpm_icg u_compare_gate (
        .clk(clk),
        .enable(correct_valid),
        .scan_en(scan_en),
        .gated_clk(compare_clk)
    );

    always @(posedge compare_clk) begin
        out_side <= correct_side[SIDE_WIDTH-1 -: KEEP_WIDTH];
        out_child <= child;
        out_corrected <= correct_corrected;
        out_uncorrectable <= correct_uncorrectable;
    end

endmodule
