// Reset synchroniser
`include "lpm_params.vh"

module lpm_rst_sync (
    input  clk,
    input  reset_in_n,
    output reset_out_n
);

    reg first_stage;
    reg second_stage;
    reg reset_stage;

    // sample the raw reset
    // Assertion and release both pass all three flops, so the domain reset is a plain synchronous signal.
    always @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
        reset_stage <= second_stage;
    end

    assign reset_out_n = reset_stage;

endmodule
