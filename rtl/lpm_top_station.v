// Request bus station
`include "lpm_params.vh"

module lpm_top_station #(
    parameter CONTROL_WIDTH = 1,
    parameter DATA_WIDTH = 1
) (
    input                          clk,
    input                          reset_in_n,
    output reg                     reset_out_n,
    input      [CONTROL_WIDTH-1:0] control_in,
    input      [DATA_WIDTH-1:0]    data_in,
    output reg [CONTROL_WIDTH-1:0] control_out,
    output reg [DATA_WIDTH-1:0]    data_out
);

    // pass the core reset on
    // The reset moves one station per cycle like the requests, so no reset wire spans more than one partition
    // pitch. This station, its pipe and the response logic beside it see the reset one cycle after the station before.
    always @(posedge clk) begin
        reset_out_n <= reset_in_n;
    end

    // register valids and tokens
    always @(posedge clk) begin
        if (!reset_out_n) begin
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
