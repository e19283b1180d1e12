// Error counters and snapshot
`include "lpm_params.vh"

module lpm_top_counters (
    input          clk,
    input          reset_n,
    input          scan_en,

    // events, four bits per level, pipe p at bit 4p + level
    input  [15:0]  level_corrected,
    input  [15:0]  level_uncorrectable,

    // result table events, bit p for pipe p
    input  [3:0]   table_corrected,
    input  [3:0]   table_uncorrectable,

    // snapshot handshake
    input          snapshot_request,
    output reg     snapshot_ack,
    output [319:0] snapshot_counts
);

    reg [15:0] level_corrected_held;
    reg [15:0] level_uncorrectable_held;
    reg [3:0] table_corrected_held;
    reg [3:0] table_uncorrectable_held;
    wire [39:0] events;
    wire [319:0] counts;

    wire request_seen;
    wire snapshot_load;
    wire snapshot_clock;
    reg [319:0] snapshot_values;

    // register the events near the counters
    always @(posedge clk) begin
        if (!reset_n) begin
            level_corrected_held <= 16'd0;
            level_uncorrectable_held <= 16'd0;
            table_corrected_held <= 4'd0;
            table_uncorrectable_held <= 4'd0;
        end else begin
            level_corrected_held <= level_corrected;
            level_uncorrectable_held <= level_uncorrectable;
            table_corrected_held <= table_corrected;
            table_uncorrectable_held <= table_uncorrectable;
        end
    end

    // gather four events per counter
    // Counter 2l counts corrected and 2l+1 uncorrectable errors at level l; counters 8 and 9 count the result tables.
    genvar level;
    generate
        for (level = 0; level < 4; level = level + 1) begin : level_events
            assign events[8 * level +: 4] = {level_corrected_held[12 + level], level_corrected_held[8 + level], level_corrected_held[4 + level], level_corrected_held[level]};
            assign events[8 * level + 4 +: 4] = {level_uncorrectable_held[12 + level], level_uncorrectable_held[8 + level], level_uncorrectable_held[4 + level], level_uncorrectable_held[level]};
        end
    endgenerate

    assign events[35:32] = table_corrected_held;
    assign events[39:36] = table_uncorrectable_held;

    // count with saturation
    genvar counter;
    generate
        for (counter = 0; counter < 10; counter = counter + 1) begin : counters
            wire [3:0] counter_events;
            wire [2:0] added;
            reg [2:0] added_held;
            wire [3:0] low_sum;
            wire [28:0] high_plus_one;
            wire overflow;
            wire counter_clock;
            reg [31:0] count;

            assign counter_events = events[4 * counter +: 4];
            assign added = {2'd0, counter_events[0]} + {2'd0, counter_events[1]} + {2'd0, counter_events[2]} + {2'd0, counter_events[3]};

            // register the sum of events
            // The count of events gets its own stage, so a cycle holds only the 32-bit add and the saturation.
            always @(posedge clk) begin
                if (!reset_n) begin
                    added_held <= 3'd0;
                end else begin
                    added_held <= added;
                end
            end

            // add in two parts
            // The upper 29 bits only ever add the carry of the lower three, so their increment and the
            // saturation test start from the count alone and the late carry just selects.
            assign low_sum = {1'b0, count[2:0]} + {1'b0, added_held};
            assign high_plus_one = count[31:3] + 29'd1;
            assign overflow = low_sum[3] & (&count[31:3]);

            lpm_icg u_gate (
                .clk(clk),
                .enable((added_held != 3'd0) | ~reset_n),
                .scan_en(scan_en),
                .gated_clk(counter_clock)
            );

            always @(posedge counter_clock) begin
                if (!reset_n) begin
                    count <= 32'd0;
                end else begin
                    count <= overflow ? 32'hFFFF_FFFF : {(low_sum[3] ? high_plus_one : count[31:3]), low_sum[2:0]};
                end
            end

            assign counts[32 * counter +: 32] = count;
        end
    endgenerate

    // take the snapshot
    lpm_sync u_request_sync (
        .clk(clk),
        .data_in(snapshot_request),
        .data_out(request_seen)
    );

    // copy only outside reset
    // The snapshot registers have no reset and keep their values through a core reset; a snapshot still
    // requested is copied again after it, from the cleared counters.
    assign snapshot_load = request_seen & ~snapshot_ack & reset_n;

    always @(posedge clk) begin
        if (!reset_n) begin
            snapshot_ack <= 1'b0;
        end else begin
            snapshot_ack <= request_seen;
        end
    end

    lpm_icg u_snapshot_gate (
        .clk(clk),
        .enable(snapshot_load),
        .scan_en(scan_en),
        .gated_clk(snapshot_clock)
    );

    always @(posedge snapshot_clock) begin
        snapshot_values <= counts;
    end

    assign snapshot_counts = snapshot_values;

endmodule
