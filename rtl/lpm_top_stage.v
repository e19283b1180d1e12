// Bus register stage
`include "lpm_params.vh"

module lpm_top_stage #(
    parameter CONTROL_WIDTH = 1,
    parameter DATA_WIDTH = 1
) (
    input                          clk,
    input                          reset_n,
    input      [CONTROL_WIDTH-1:0] control_in,
    input      [DATA_WIDTH-1:0]    data_in,
    output reg [CONTROL_WIDTH-1:0] control_out,
    output reg [DATA_WIDTH-1:0]    data_out
);

    // register valids and tokens
    always @(posedge clk) begin
        if (!reset_n) begin
            control_out <= {CONTROL_WIDTH{1'b0}};
        end else begin
            control_out <= control_in;
        end
    end

    // register the data without reset
    always @(posedge clk) begin
        data_out <= data_in;
    end

endmodule
