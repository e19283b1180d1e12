// Two-flop synchroniser
`include "lpm_params.vh"

module lpm_sync (
    input  clk,
    input  data_in,
    output data_out
);

    reg first_stage;
    reg second_stage;

    // sample the foreign signal
    always @(posedge clk) begin
        first_stage <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
