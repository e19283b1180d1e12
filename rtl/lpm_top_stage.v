// Bus register stage
`include "lpm_params.vh"

module lpm_top_stage #(
    parameter CONTROL_WIDTH = 1,
    parameter DATA_WIDTH = 1,
    parameter DATA_RESET = 0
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

    // register the data
    // Output ports take DATA_RESET, so their data is 0 with the valid also in the cycle the reset acts.
    generate
        if (DATA_RESET != 0) begin : data_cleared
            always @(posedge clk) begin
                if (!reset_n) begin
                    data_out <= {DATA_WIDTH{1'b0}};
                end else begin
                    data_out <= data_in;
                end
            end
        end else begin : data_kept
            always @(posedge clk) begin
                data_out <= data_in;
            end
        end
    endgenerate

endmodule
