// Result table of one pipe
`include "lpm_params.vh"

module lpm_rt (
    input             clk,
    input             reset_n,
    input             scan_en,

    // interval index from the partition
    input             ix_valid,
    input      [11:0] ix_index,
    input      [3:0]  ix_err,

    // commit token from the tag line, beside ix_*
    input             token,

    // leaf branch of the update bus
    input             leaf_valid,
    input      [11:0] leaf_index,
    input      [38:0] leaf_word,

    // result
    output     [31:0] result_ptr,
    output            result_hit,
    output            result_err,
    output reg        table_corrected,
    output reg        table_uncorrectable
);

    reg leaf_armed;
    reg [11:0] leaf_index_held;
    reg [38:0] leaf_word_held;
    wire leaf_clock;
    wire token_write;

    reg address_valid;
    reg address_write;
    reg [11:0] address_index;
    reg address_err;
    wire access;
    wire [38:0] read_data_low;
    wire [38:0] read_data_high;

    reg read_valid;
    reg read_select;
    reg read_err;
    wire [38:0] codeword;
    wire [31:0] corrected_ptr;
    wire word_corrected;
    wire word_uncorrectable;
    reg [31:0] output_ptr;
    reg output_err;
    wire no_route;

    // hold the leaf beat until the token
    lpm_icg u_leaf_gate (
        .clk(clk),
        .enable(leaf_valid),
        .scan_en(scan_en),
        .gated_clk(leaf_clock)
    );

    always @(posedge leaf_clock) begin
        leaf_index_held <= leaf_index;
        leaf_word_held <= leaf_word;
    end

    assign token_write = token & leaf_armed;

    always @(posedge clk) begin
        if (!reset_n) begin
            leaf_armed <= 1'b0;
        end else begin
            leaf_armed <= leaf_valid | (leaf_armed & ~token);
        end
    end

    // register the address
    // The token rides an idle slot, so its write never meets a lookup's read.
    always @(posedge clk) begin
        if (!reset_n) begin
            address_valid <= 1'b0;
            address_write <= 1'b0;
        end else begin
            address_valid <= ix_valid;
            address_write <= token_write;
        end
    end

    always @(posedge clk) begin
        address_index <= token_write ? leaf_index_held : ix_index;
        address_err <= |ix_err;
    end

    // read or write one macro
    assign access = address_valid | address_write;

    lpm_ram_rt u_ram_low (
        .clk(clk),
        .chip_enable(access & ~address_index[11]),
        .write_enable(address_write),
        .address(address_index[10:0]),
        .write_data(leaf_word_held),
        .read_data(read_data_low)
    );

    lpm_ram_rt u_ram_high (
        .clk(clk),
        .chip_enable(access & address_index[11]),
        .write_enable(address_write),
        .address(address_index[10:0]),
        .write_data(leaf_word_held),
        .read_data(read_data_high)
    );

    always @(posedge clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= address_valid;
        end
    end

    always @(posedge clk) begin
        read_select <= address_index[11];
        read_err <= address_err;
    end

    // correct the leaf word
    assign codeword = read_select ? read_data_high : read_data_low;

    lpm_secded39_dec u_decoder (
        .codeword(codeword),
        .data(corrected_ptr),
        .corrected(word_corrected),
        .uncorrectable(word_uncorrectable)
    );

    // register the corrected word
    always @(posedge clk) begin
        output_ptr <= corrected_ptr;
        output_err <= read_err | word_uncorrectable;
    end

    // decide the outcome behind the register
    // The no-route compare and the clearing of ptr sit after the output register, off the decoder's path;
    // the next register on the response bus takes them.
    assign no_route = &output_ptr;
    assign result_err = output_err;
    assign result_hit = ~output_err & ~no_route;
    assign result_ptr = output_ptr & {32{result_hit}};

    // flag table errors of valid lookups
    always @(posedge clk) begin
        if (!reset_n) begin
            table_corrected <= 1'b0;
            table_uncorrectable <= 1'b0;
        end else begin
            table_corrected <= read_valid & word_corrected;
            table_uncorrectable <= read_valid & word_uncorrectable;
        end
    end

endmodule
