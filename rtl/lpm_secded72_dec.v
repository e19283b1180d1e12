// SEC-DED 72,64 decoder

module lpm_secded72_dec (
    input  wire [71:0] codeword,
    output wire [63:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

    // Data columns are the 56 weight-3 bytes, then the first 8 weight-5 bytes, each in increasing order.
    function [7:0] column;
        input integer index;
        integer value;
        integer weight;
        integer position;
        integer rank3;
        integer rank5;
        begin
            column = 8'd0;
            rank3 = 0;
            rank5 = 0;
            for (value = 0; value < 256; value = value + 1) begin
                weight = 0;
                for (position = 0; position < 8; position = position + 1) begin
                    weight = weight + ((value >> position) & 1);
                end
                if (weight == 3) begin
                    if (rank3 == index) begin
                        column = value[7:0];
                    end
                    rank3 = rank3 + 1;
                end
                if (weight == 5) begin
                    if (rank5 + 56 == index) begin
                        column = value[7:0];
                    end
                    rank5 = rank5 + 1;
                end
            end
        end
    endfunction

    // select data bits per check
    function [63:0] check_mask;
        input [2:0] check_bit;
        integer index;
        reg [7:0] code;
        begin
            check_mask = 64'd0;
            for (index = 0; index < 64; index = index + 1) begin
                code = column(index);
                check_mask[index] = code[check_bit];
            end
        end
    endfunction

    wire [7:0]  syndrome;
    wire [63:0] flip;
    wire [7:0]  check_error;

    genvar index;

    // compute the syndrome
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_syndrome
            localparam [63:0] MASK = check_mask(index);
            assign syndrome[index] = (^(codeword[63:0] & MASK)) ^ codeword[64 + index];
        end
    endgenerate

    // match data columns
    generate
        for (index = 0; index < 64; index = index + 1) begin : g_flip
            localparam [7:0] COLUMN = column(index);
            assign flip[index] = (syndrome == COLUMN);
        end
    endgenerate

    // match check bit columns
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_check
            assign check_error[index] = (syndrome == (8'd1 << index));
        end
    endgenerate

    // correct and classify
    assign data = codeword[63:0] ^ flip;
    assign corrected = (|flip) | (|check_error);
    assign uncorrectable = (|syndrome) & ~corrected;

endmodule
