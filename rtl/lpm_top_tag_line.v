// Tag delay line
`include "lpm_params.vh"

module lpm_top_tag_line (
    input         clk,
    input         reset_n,
    input         valid_in,
    input         token_in,
    input  [15:0] tag_in,
    output        token_at_index,
    output        valid_out,
    output [15:0] tag_out
);

    localparam DEPTH = `LPM_LAT_PIPE + `LPM_LAT_RT;
    localparam TOKEN_DEPTH = `LPM_LAT_PIPE;

    reg [DEPTH-1:0] valid_line;
    reg [TOKEN_DEPTH-1:0] token_line;
    reg [16*DEPTH-1:0] tag_line;

    // shift valids and tokens
    // The token is needed only up to the result table's address stage, so its line ends beside ix_*.
    always @(posedge clk) begin
        if (!reset_n) begin
            valid_line <= {DEPTH{1'b0}};
            token_line <= {TOKEN_DEPTH{1'b0}};
        end else begin
            valid_line <= {valid_line[DEPTH-2:0], valid_in};
            token_line <= {token_line[TOKEN_DEPTH-2:0], token_in};
        end
    end

    // shift tags
    always @(posedge clk) begin
        tag_line <= {tag_line[16*DEPTH-17:0], tag_in};
    end

    assign token_at_index = token_line[TOKEN_DEPTH-1];
    assign valid_out = valid_line[DEPTH-1];
    assign tag_out = tag_line[16*DEPTH-1 -: 16];

endmodule
