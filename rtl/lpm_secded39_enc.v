// SEC-DED (39,32) encoder
`include "lpm_params.vh"

module lpm_secded39_enc (
    input  [31:0] data,
    output [6:0]  check
);

    // columns of data bits 31 down to 0
    // The columns are the first 32 seven-bit values of weight 3 in increasing order.
    localparam [223:0] COLUMNS = {
        7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
        7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
        7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
        7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
    };

    genvar check_index;
    genvar data_index;

    // check bit j covers the columns with bit j set
    generate
        for (check_index = 0; check_index < 7; check_index = check_index + 1) begin : check_bits
            wire [31:0] coverage;
            for (data_index = 0; data_index < 32; data_index = data_index + 1) begin : cover_bits
                assign coverage[data_index] = COLUMNS[7 * data_index + check_index];
            end
            assign check[check_index] = ^(data & coverage);
        end
    endgenerate

endmodule
