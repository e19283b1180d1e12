// Result table SRAM model
// Behavioural model for the project's own simulations. A write replaces the word, a read returns the word
// held before the edge, and the output holds while ce_in is low.
module fakeram7_2048x39 (
    output reg [38:0] rd_out,
    input      [10:0] addr_in,
    input             we_in,
    input      [38:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [38:0] memory [0:2047];

    // access one word per enabled edge
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
