// SEC-DED (39,32) decoder
`include "lpm_params.vh"

module lpm_secded39_dec (
    input  [38:0] codeword,
    output [31:0] data,
    output        corrected,
    output        uncorrectable
);

    // columns of data bits 31 down to 0, as in the encoder
    localparam [223:0] COLUMNS = {
        7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
        7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
        7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
        7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
    };

    wire [6:0] recomputed;
    wire [6:0] syndrome;
    wire [31:0] flip;
    wire data_error;
    wire check_error;

    // recompute the check bits
    lpm_secded39_enc u_encoder (
        .data(codeword[31:0]),
        .check(recomputed)
    );

    assign syndrome = recomputed ^ codeword[38:32];

    // flip the data bit whose column matches
    genvar data_index;
    generate
        for (data_index = 0; data_index < 32; data_index = data_index + 1) begin : flip_bits
            assign flip[data_index] = (syndrome == COLUMNS[7 * data_index +: 7]);
        end
    endgenerate

    assign data = codeword[31:0] ^ flip;

    // classify the syndrome
    assign data_error = |flip;
    assign check_error = (syndrome != 7'd0) & ((syndrome & (syndrome - 7'd1)) == 7'd0);
    assign corrected = data_error | check_error;
    assign uncorrectable = (syndrome != 7'd0) & ~corrected;

endmodule
