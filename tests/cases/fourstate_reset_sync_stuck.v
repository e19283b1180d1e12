// Reset synchroniser stuck released
`include "lpm_params.vh"

module lpm_rst_sync (
    input  clk,
    input  reset_in_n,
    output reset_out_n
);

    reg first_stage;
    reg second_stage;

    // The flops run, but the domain reset is tied off, so no flop behind it is ever cleared.
    always @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
    end

    assign reset_out_n = 1'b1;

endmodule
