// Scan shift bench

module scan_shift_bench;

    // chain lengths and polarities traced from the netlist
    `include "scan_chains.vh"

    // Each chain gets alternating bits, then a single 1 among zeros, then a
    // single 0 among ones. The markers sit one bit later on each chain, so
    // that swapped chains of equal length are told apart.
    localparam integer PATTERN = 192;
    localparam integer CYCLES = LONGEST + PATTERN + 16;

    reg clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    reg [CYCLES-1:0] sent [0:CHAINS-1];
    reg [CYCLES-1:0] seen [0:CHAINS-1];

    integer chain;
    integer cycle;
    integer delay;
    integer offset;
    integer found_delay;
    integer found_polarity;
    integer polarity;
    integer failures;
    reg match;

    // device under test, every other input idle
    `include "scan_dut.vh"

    // shift clock, 100 MHz
    always #5 clk = ~clk;

    // bit t of chain c
    function pattern_bit;
        input integer c;
        input integer t;
        begin
            if (t < 64) begin
                pattern_bit = t % 2;
            end else if (t < 128) begin
                pattern_bit = (t == 96 + c);
            end else if (t < PATTERN) begin
                pattern_bit = (t != 160 + c);
            end else begin
                pattern_bit = 1'b0;
            end
        end
    endfunction

    initial begin
        failures = 0;
        $display("scan: shifting %0d chains for %0d cycles of 10 ns, scan_en = 1", CHAINS, CYCLES);

        // Sample each output and drive each input at the falling edge, so
        // that bit t in is taken at rising edge t+1 and reaches the output
        // after exactly as many edges as the chain has flops.
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[chain];
                sent[chain][cycle] = pattern_bit(chain, cycle);
                scan_in[chain] = pattern_bit(chain, cycle);
            end
        end

        // find where the pattern arrived, and with which polarity
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            found_delay = -1;
            found_polarity = 0;
            for (delay = 1; delay < CYCLES - PATTERN && found_delay < 0; delay = delay + 1) begin
                for (polarity = 0; polarity < 2 && found_delay < 0; polarity = polarity + 1) begin
                    match = 1'b1;
                    for (offset = 0; offset < PATTERN && match; offset = offset + 1) begin
                        if (seen[chain][delay + offset] !== (sent[chain][offset] ^ polarity[0])) begin
                            match = 1'b0;
                        end
                    end
                    if (match) begin
                        found_delay = delay;
                        found_polarity = polarity;
                    end
                end
            end

            // compare with the traced chain
            if (found_delay < 0) begin
                $display("scan: chain %0d FAIL: the pattern never arrived at scan_out[%0d] (expected after %0d clocks)",
                         chain, chain, LENGTHS[32 * chain +: 32]);
                failures = failures + 1;
            end else if (found_delay != LENGTHS[32 * chain +: 32] || found_polarity != PARITIES[chain]) begin
                $display("scan: chain %0d FAIL: pattern arrived after %0d clocks %0s, expected %0d clocks %0s",
                         chain, found_delay, found_polarity ? "inverted" : "true",
                         LENGTHS[32 * chain +: 32], PARITIES[chain] ? "inverted" : "true");
                failures = failures + 1;
            end else begin
                $display("scan: chain %0d PASS: pattern arrived after %0d clocks, %0s",
                         chain, found_delay, found_polarity ? "inverted" : "true");
            end
        end

        // verdict
        if (failures == 0) begin
            $display("SCAN PASS: %0d chains", CHAINS);
            $finish;
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1, "scan shift failed");
        end
    end

endmodule
