// Clock gate cell model
// Behavioural model for the project's own simulations. The enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    // hold the enable through the high phase
    always @(*) begin
        if (!CLK) begin
            enable_latch <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
