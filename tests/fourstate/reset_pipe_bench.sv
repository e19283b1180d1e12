// Reset check of the partition from an unknown start
`timescale 1ns/1ps

module reset_pipe_bench;

    localparam integer RESET_CYCLES = 16;
    localparam integer CHECKED_CYCLES = 400;
    localparam integer REPORT_LIMIT = 10;

    // idle inputs, no initial values in the design
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg lk_valid = 1'b0;
    reg [63:0] lk_key = 64'h0;
    reg lk_upd = 1'b0;
    reg up_valid = 1'b0;
    reg [1:0] up_level = 2'd0;
    reg [1:0] up_beat = 2'd0;
    reg [8:0] up_addr = 9'd0;
    reg [255:0] up_data = 256'h0;
    wire ix_valid;
    wire [11:0] ix_index;
    wire [3:0] ix_err;
    wire [3:0] ix_corr;
    wire [1:0] scan_out;

    lpm_pipe dut (
        .clk(clk),
        .rst_n(rst_n),
        .lk_valid(lk_valid),
        .lk_key(lk_key),
        .lk_upd(lk_upd),
        .up_valid(up_valid),
        .up_level(up_level),
        .up_beat(up_beat),
        .up_addr(up_addr),
        .up_data(up_data),
        .ix_valid(ix_valid),
        .ix_index(ix_index),
        .ix_err(ix_err),
        .ix_corr(ix_corr),
        .scan_en(1'b0),
        .scan_in(2'b00),
        .scan_out(scan_out)
    );

    // clk at 1.125 GHz
    always #0.4444 clk = ~clk;

    // reset from time 0, released at its minimum length
    integer cycle = 0;
    integer released = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        released = cycle;
        $display("reset: rst_n released after %0d clk cycles at %0t", RESET_CYCLES, $time);
    end

    // first cycle in which every control output is known
    integer known = -1;

    always @(negedge clk) begin
        if (known < 0 && ^{ix_valid, ix_err, ix_corr} !== 1'bx) begin
            known = cycle;
        end
    end

    // check each control output at mid-cycle, from the first edge after release
    integer failures = 0;
    integer checked = 0;
    integer results = 0;
    integer bit_index;

    task report_unknown(input string name, input value);
        begin
            failures = failures + 1;
            if (failures <= REPORT_LIMIT) begin
                $display("reset: FAIL %0s is %b at clock cycle %0d, %0t", name, value, cycle, $time);
            end
        end
    endtask

    always @(negedge clk) begin
        if (released >= 0 && cycle > released) begin
            checked = checked + 1;
            if (ix_valid !== 1'b0 && ix_valid !== 1'b1) begin
                report_unknown("ix_valid", ix_valid);
            end
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                if (ix_err[bit_index] !== 1'b0 && ix_err[bit_index] !== 1'b1) begin
                    report_unknown($sformatf("ix_err[%0d]", bit_index), ix_err[bit_index]);
                end
                if (ix_corr[bit_index] !== 1'b0 && ix_corr[bit_index] !== 1'b1) begin
                    report_unknown($sformatf("ix_corr[%0d]", bit_index), ix_corr[bit_index]);
                end
            end
            if (ix_valid === 1'b1) begin
                results = results + 1;
            end
        end
    end

    // one node: its beats, then the token, then time for the token to pass L3
    task write_node(input [1:0] level, input [8:0] address);
        integer beat;
        integer beats;
        begin
            beats = (level == 2'd3) ? 4 : 2;
            for (beat = 0; beat < beats; beat = beat + 1) begin
                @(negedge clk);
                up_valid = 1'b1;
                up_level = level;
                up_beat = beat;
                up_addr = address;
                up_data = 256'h0;
            end
            @(negedge clk);
            up_valid = 1'b0;
            lk_upd = 1'b1;
            @(negedge clk);
            lk_upd = 1'b0;
            repeat (16) @(negedge clk);
            $display("reset: wrote level %0d node %0d", level, address);
        end
    endtask

    // one lookup
    task lookup(input [63:0] key);
        begin
            @(negedge clk);
            lk_valid = 1'b1;
            lk_key = key;
            @(negedge clk);
            lk_valid = 1'b0;
        end
    endtask

    // Zero boundaries are valid codewords, and every key above 0 takes
    // child 7 at each level, so the path is root, L1 7, L2 63 and L3 511.
    integer lookups = 0;

    initial begin
        wait (released >= 0);
        repeat (4) @(negedge clk);

        // the path's nodes
        write_node(2'd0, 9'd0);
        write_node(2'd1, 9'd7);
        write_node(2'd2, 9'd63);
        write_node(2'd3, 9'd511);

        // lookups, close together and apart
        lookup(64'h0000_0000_0000_0001);
        lookup(64'h8000_0000_0000_0000);
        lookup(64'hFFFF_FFFF_FFFF_FFFF);
        repeat (5) @(negedge clk);
        lookup(64'h0123_4567_89AB_CDEF);
        lookups = 4;

        // run on to the checked length
        while (checked < CHECKED_CYCLES) begin
            @(negedge clk);
        end

        // verdict
        if (results != lookups) begin
            $display("reset: FAIL %0d results for %0d lookups", results, lookups);
            failures = failures + 1;
        end
        $display("reset: control outputs known from clk cycle %0d", known);
        $display("reset: %0d clk cycles checked, %0d results", checked, results);
        if (failures == 0) begin
            $display("RESET PASS: lpm_pipe control outputs known after reset");
            $finish;
        end else begin
            $display("RESET FAIL: %0d findings", failures);
            $fatal(1, "reset check failed");
        end
    end

endmodule
