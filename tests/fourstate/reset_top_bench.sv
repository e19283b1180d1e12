// Reset check of the top from an unknown start
`timescale 1ns/1ps

module reset_top_bench;

    localparam integer CORE_RESET_CYCLES = 16;
    localparam integer AHB_RESET_CYCLES = 8;
    localparam integer CHECKED_CYCLES = 600;
    localparam integer REPORT_LIMIT = 10;

    // idle inputs, no initial values in the design
    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg rst_n = 1'b0;
    reg hresetn = 1'b0;
    reg [3:0] req_valid = 4'b0;
    reg [63:0] req_key = 64'h0;
    reg [15:0] req_tag = 16'h0;
    reg ahb_hsel = 1'b0;
    reg ahb_hwrite = 1'b0;
    reg [31:0] ahb_haddr = 32'h0;
    reg [1:0] ahb_htrans = 2'b00;
    reg [31:0] ahb_hwdata = 32'h0;
    wire ahb_hready;
    wire ahb_hreadyout;
    wire ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire [3:0] rsp_valid;
    wire [3:0] rsp_hit;
    wire [3:0] rsp_err;
    wire [31:0] rsp_ptr [0:3];
    wire [15:0] rsp_tag [0:3];
    wire [7:0] scan_out;

    // single slave on the bus
    assign ahb_hready = ahb_hreadyout;

    lpm_top dut (
        .clk(clk),
        .hclk(hclk),
        .rst_n(rst_n),
        .hresetn(hresetn),
        .req0_valid(req_valid[0]),
        .req0_key(req_key),
        .req0_tag(req_tag),
        .req1_valid(req_valid[1]),
        .req1_key(req_key),
        .req1_tag(req_tag),
        .req2_valid(req_valid[2]),
        .req2_key(req_key),
        .req2_tag(req_tag),
        .req3_valid(req_valid[3]),
        .req3_key(req_key),
        .req3_tag(req_tag),
        .rsp0_valid(rsp_valid[0]),
        .rsp0_ptr(rsp_ptr[0]),
        .rsp0_tag(rsp_tag[0]),
        .rsp0_hit(rsp_hit[0]),
        .rsp0_err(rsp_err[0]),
        .rsp1_valid(rsp_valid[1]),
        .rsp1_ptr(rsp_ptr[1]),
        .rsp1_tag(rsp_tag[1]),
        .rsp1_hit(rsp_hit[1]),
        .rsp1_err(rsp_err[1]),
        .rsp2_valid(rsp_valid[2]),
        .rsp2_ptr(rsp_ptr[2]),
        .rsp2_tag(rsp_tag[2]),
        .rsp2_hit(rsp_hit[2]),
        .rsp2_err(rsp_err[2]),
        .rsp3_valid(rsp_valid[3]),
        .rsp3_ptr(rsp_ptr[3]),
        .rsp3_tag(rsp_tag[3]),
        .rsp3_hit(rsp_hit[3]),
        .rsp3_err(rsp_err[3]),
        .ahb_hsel(ahb_hsel),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hready(ahb_hready),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hsize(3'b010),
        .ahb_hburst(3'b000),
        .ahb_hprot(4'b0011),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .ahb_hrdata(ahb_hrdata),
        .scan_en(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out)
    );

    // clk at 1.125 GHz, hclk at 400 MHz with an offset
    always #0.4444 clk = ~clk;

    initial begin
        #0.37;
        forever #1.25 hclk = ~hclk;
    end

    // both resets from time 0, each released at its minimum length
    integer clk_cycle = 0;
    integer hclk_cycle = 0;
    integer core_released = -1;
    integer ahb_released = -1;

    always @(posedge clk) begin
        clk_cycle <= clk_cycle + 1;
    end

    always @(posedge hclk) begin
        hclk_cycle <= hclk_cycle + 1;
    end

    // first cycle in which every control output is known
    integer clk_known = -1;
    integer hclk_known = -1;

    always @(negedge clk) begin
        if (clk_known < 0 && ^{rsp_valid, rsp_hit, rsp_err} !== 1'bx) begin
            clk_known = clk_cycle;
        end
    end

    always @(negedge hclk) begin
        if (hclk_known < 0 && ^{ahb_hreadyout, ahb_hresp} !== 1'bx) begin
            hclk_known = hclk_cycle;
        end
    end

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = clk_cycle;
        $display("reset: rst_n released after %0d clk cycles at %0t", CORE_RESET_CYCLES, $time);
    end

    initial begin
        repeat (AHB_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_released = hclk_cycle;
        $display("reset: hresetn released after %0d hclk cycles at %0t", AHB_RESET_CYCLES, $time);
    end

    // check each control output at mid-cycle, from the first edge after release
    integer failures = 0;
    integer core_checked = 0;
    integer ahb_checked = 0;
    integer port;

    task report_unknown(input string name, input integer cycle, input value);
        begin
            failures = failures + 1;
            if (failures <= REPORT_LIMIT) begin
                $display("reset: FAIL %0s is %b at clock cycle %0d, %0t", name, value, cycle, $time);
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_released >= 0 && clk_cycle > core_released) begin
            core_checked = core_checked + 1;
            for (port = 0; port < 4; port = port + 1) begin
                if (rsp_valid[port] !== 1'b0 && rsp_valid[port] !== 1'b1) begin
                    report_unknown($sformatf("rsp%0d_valid", port), clk_cycle, rsp_valid[port]);
                end
                if (rsp_hit[port] !== 1'b0 && rsp_hit[port] !== 1'b1) begin
                    report_unknown($sformatf("rsp%0d_hit", port), clk_cycle, rsp_hit[port]);
                end
                if (rsp_err[port] !== 1'b0 && rsp_err[port] !== 1'b1) begin
                    report_unknown($sformatf("rsp%0d_err", port), clk_cycle, rsp_err[port]);
                end
            end
        end
    end

    always @(negedge hclk) begin
        if (ahb_released >= 0 && hclk_cycle > ahb_released) begin
            ahb_checked = ahb_checked + 1;
            if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1) begin
                report_unknown("ahb_hreadyout", hclk_cycle, ahb_hreadyout);
            end
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
                report_unknown("ahb_hresp", hclk_cycle, ahb_hresp);
            end
        end
    end

    // count responses, so that the lookups are seen to run
    integer responses [0:3];
    integer hits = 0;

    initial begin
        for (port = 0; port < 4; port = port + 1) begin
            responses[port] = 0;
        end
    end

    always @(negedge clk) begin : count_responses
        integer pipe;
        for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
            if (rsp_valid[pipe] === 1'b1) begin
                responses[pipe] = responses[pipe] + 1;
                if (rsp_hit[pipe] === 1'b1) begin
                    hits = hits + 1;
                end
            end
        end
    end

    // one AHB transfer, driven at falling hclk edges
    reg last_error;
    reg [31:0] last_data;

    task ahb_transfer(input write, input [31:0] address, input [31:0] data);
        begin
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_hwrite = write;
            ahb_haddr = address;
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'b0;
            ahb_haddr = 32'h0;
            ahb_hwdata = data;
            while (ahb_hreadyout !== 1'b1) begin
                @(negedge hclk);
            end
            last_error = (ahb_hresp === 1'b1);
            last_data = ahb_hrdata;
            if (last_error) begin
                $display("reset: FAIL AHB %0s of 0x%h got ERROR", write ? "write" : "read", address);
                failures = failures + 1;
            end
        end
    endtask

    // commit TARGET and poll STATUS until busy is 0
    task commit(input [2:0] kind, input [11:0] address);
        integer polls;
        begin
            ahb_transfer(1'b1, 32'h08, {13'h0, kind, 4'h0, address});
            ahb_transfer(1'b1, 32'h0C, 32'h1);
            polls = 0;
            last_data = 32'h1;
            while (last_data[0] !== 1'b0 && polls < 100) begin
                ahb_transfer(1'b0, 32'h04, 32'h0);
                polls = polls + 1;
            end
            if (last_data[0] !== 1'b0) begin
                $display("reset: FAIL commit of kind %0d address %0d never finished", kind, address);
                failures = failures + 1;
            end else begin
                $display("reset: committed kind %0d address %0d after %0d polls", kind, address, polls);
            end
        end
    endtask

    // lookups of one key on every pipe
    task lookup_all(input [63:0] key);
        begin
            @(negedge clk);
            req_valid = 4'b1111;
            req_key = key;
            req_tag = key[15:0];
            @(negedge clk);
            req_valid = 4'b0000;
        end
    endtask

    // Zero boundaries are valid codewords, and every key above 0 takes
    // child 7 at each level, so the path is root, L1 7, L2 63, L3 511 and
    // leaf 4095. Loading only that path keeps every lookup defined.
    integer boundary;
    integer lookups = 0;

    initial begin
        wait (core_released >= 0 && ahb_released >= 0);
        repeat (8) @(negedge hclk);

        // staging: zero image, no flips, one leaf pointer
        for (boundary = 0; boundary < 7; boundary = boundary + 1) begin
            ahb_transfer(1'b1, 32'h40 + 8 * boundary, 32'h0);
            ahb_transfer(1'b1, 32'h44 + 8 * boundary, 32'h0);
        end
        ahb_transfer(1'b1, 32'h10, 32'h0);
        ahb_transfer(1'b1, 32'h20, 32'h0000_1234);

        // the path's nodes and leaf
        commit(3'd0, 12'd0);
        commit(3'd1, 12'd7);
        commit(3'd2, 12'd63);
        commit(3'd3, 12'd511);
        commit(3'd4, 12'd4095);

        // lookups, close together and apart
        lookup_all(64'h0000_0000_0000_0001);
        lookup_all(64'h8000_0000_0000_0000);
        lookup_all(64'hFFFF_FFFF_FFFF_FFFF);
        repeat (5) @(negedge clk);
        lookup_all(64'h0123_4567_89AB_CDEF);
        lookups = 4;

        // run on to the checked length
        while (core_checked < CHECKED_CYCLES) begin
            @(negedge clk);
        end

        // verdict
        for (port = 0; port < 4; port = port + 1) begin
            if (responses[port] != lookups) begin
                $display("reset: FAIL pipe %0d gave %0d responses for %0d lookups", port, responses[port], lookups);
                failures = failures + 1;
            end
        end
        $display("reset: clk outputs known from clk cycle %0d, hclk outputs from hclk cycle %0d",
                 clk_known, hclk_known);
        $display("reset: %0d clk cycles and %0d hclk cycles checked, %0d responses, %0d hits",
                 core_checked, ahb_checked, responses[0] + responses[1] + responses[2] + responses[3], hits);
        if (failures == 0) begin
            $display("RESET PASS: lpm_top control outputs known after reset");
            $finish;
        end else begin
            $display("RESET FAIL: %0d findings", failures);
            $fatal(1, "reset check failed");
        end
    end

endmodule
