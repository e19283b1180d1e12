// AHB-Lite register slave
`include "lpm_params.vh"

module lpm_ahb (
    input                       hclk,
    input                       reset_n,
    input                       scan_en,

    // AHB-Lite
    input                       ahb_hsel,
    input      [31:0]           ahb_haddr,
    input      [1:0]            ahb_htrans,
    input                       ahb_hwrite,
    input      [2:0]            ahb_hsize,
    input                       ahb_hready,
    input      [31:0]           ahb_hwdata,
    output                      ahb_hreadyout,
    output                      ahb_hresp,
    output     [31:0]           ahb_hrdata,

    // staging
    output     [64*`LPM_NB-1:0] staging_image,
    output     [31:0]           staging_leaf,
    output     [2:0]            staging_kind,
    output     [11:0]           staging_address,
    output     [19:0]           staging_inject,

    // commit handshake
    output reg                  commit_request,
    input                       commit_ack,
    input                       commit_active,

    // snapshot handshake
    output reg                  snapshot_request,
    input                       snapshot_ack,
    input      [319:0]          snapshot_counts,

    // core reset in the clk domain, and this side's view of it for the engine
    input                       core_reset_n,
    output reg                  core_seen_running
);

    localparam NB = `LPM_NB;
    localparam IMAGE_WORDS = 2 * NB;
    localparam [31:0] ID_VALUE = 32'h4C50_4D00 + NB;

    // register words, byte offset / 4
    localparam [5:0] WORD_ID = 6'h00;
    localparam [5:0] WORD_STATUS = 6'h01;
    localparam [5:0] WORD_TARGET = 6'h02;
    localparam [5:0] WORD_COMMIT = 6'h03;
    localparam [5:0] WORD_INJECT = 6'h04;
    localparam [5:0] WORD_SNAPSHOT = 6'h05;
    localparam [5:0] WORD_LEAF = 6'h08;

    // writable bits
    localparam [31:0] TARGET_BITS = 32'h0007_0FFF;
    localparam [31:0] INJECT_BITS = 32'h81FF_81FF;

    wire ack_seen;
    wire active_seen;
    wire snapshot_ack_seen;
    wire core_running;
    wire core_in_reset;
    wire request_drop;
    reg inject_clear;
    wire inject_write;
    wire inject_enable;

    reg commit_pending;
    reg snapshot_pending;
    wire busy;
    wire snapshot_busy;

    reg ready_out;
    reg error_out;
    reg write_phase;
    reg [5:0] phase_word;
    reg [31:0] read_data;

    wire [5:0] word;
    wire select_id;
    wire select_status;
    wire select_target;
    wire select_commit;
    wire select_inject;
    wire select_snapshot;
    wire select_leaf;
    wire select_image;
    wire select_count;
    wire mapped;
    wire bad_format;
    wire read_only;
    wire staging_select;
    wire target_forward;
    wire [2:0] next_kind;
    wire [11:0] next_address;
    wire target_valid;
    wire write_error;
    wire read_error;
    wire transfer;
    wire access_error;
    wire accepted;

    reg [31:0] register_value;
    wire [31:0] phase_bits;
    wire [31:0] read_value;

    wire write_enable;
    wire [IMAGE_WORDS-1:0] write_image;
    wire [32*IMAGE_WORDS-1:0] image_words;
    wire [511:0] image_window;
    wire [511:0] count_window;
    wire unused_inputs;
    wire target_clock;
    wire leaf_clock;
    wire inject_clock;
    reg [2:0] target_kind;
    reg [11:0] target_address;
    reg [31:0] leaf;
    reg [19:0] inject;

    // synchronise the clk side
    lpm_sync u_ack_sync (
        .clk(hclk),
        .data_in(commit_ack),
        .data_out(ack_seen)
    );

    lpm_sync u_active_sync (
        .clk(hclk),
        .data_in(commit_active),
        .data_out(active_seen)
    );

    lpm_sync u_snapshot_ack_sync (
        .clk(hclk),
        .data_in(snapshot_ack),
        .data_out(snapshot_ack_seen)
    );

    lpm_sync u_core_state_sync (
        .clk(hclk),
        .data_in(core_reset_n),
        .data_out(core_running)
    );

    assign core_in_reset = ~core_running;

    // tell the engine that this side sees the core running
    // This flop rises one edge after the last edge at which the AHB reset can drop a request (see below), so the
    // engine's synchroniser sees a dropped request low before it sees this flop high.
    always @(posedge hclk) begin
        if (!reset_n) begin
            core_seen_running <= 1'b0;
        end else begin
            core_seen_running <= core_running;
        end
    end

    // busy flags
    // Both also cover an accepted write still in its data phase, so the transfer right behind it sees busy.
    // busy also covers the synchronised ack and run, so it reads 1 until the engine is back in idle.
    assign busy = commit_request | commit_pending | ack_seen | active_seen;
    assign snapshot_busy = snapshot_request | snapshot_pending | snapshot_ack_seen;

    // decode the address phase
    // Only haddr[7:0] is decoded; bits [31:8] are ignored, so the map repeats every 256 bytes.
    assign word = ahb_haddr[7:2];
    assign select_id = (word == WORD_ID);
    assign select_status = (word == WORD_STATUS);
    assign select_target = (word == WORD_TARGET);
    assign select_commit = (word == WORD_COMMIT);
    assign select_inject = (word == WORD_INJECT);
    assign select_snapshot = (word == WORD_SNAPSHOT);
    assign select_leaf = (word == WORD_LEAF);
    assign select_image = (word[5:4] == 2'b01) & (word[3:0] < IMAGE_WORDS);
    assign select_count = (word[5:4] == 2'b10) & (word[3:0] < 4'd10);

    // inputs the slave ignores
    assign unused_inputs = &{1'b0, ahb_haddr[31:8], ahb_htrans[0]};

    // check the access
    assign mapped = select_id | select_status | select_target | select_commit | select_inject | select_snapshot | select_leaf | select_image | select_count;
    assign bad_format = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
    assign read_only = select_id | select_status | select_count;
    assign staging_select = select_target | select_inject | select_leaf | select_image;

    // check the target a COMMIT would take
    // A TARGET write in its data phase lands at this edge, so its value is taken from hwdata.
    assign target_forward = write_enable & (phase_word == WORD_TARGET);
    assign next_kind = target_forward ? ahb_hwdata[18:16] : target_kind;
    assign next_address = target_forward ? ahb_hwdata[11:0] : target_address;
    assign target_valid = ((next_kind == 3'd0) & (next_address == 12'd0)) | ((next_kind == 3'd1) & (next_address < 12'd8)) | ((next_kind == 3'd2) & (next_address < 12'd64)) | ((next_kind == 3'd3) & (next_address < 12'd512)) | (next_kind == 3'd4);

    assign write_error = read_only | ((staging_select | select_commit | select_snapshot) & core_in_reset) | ((staging_select | select_commit) & busy) | (select_commit & ~target_valid) | (select_snapshot & snapshot_busy);
    assign read_error = select_count & snapshot_busy;
    assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & ready_out & reset_n;
    assign access_error = ~mapped | bad_format | (ahb_hwrite ? write_error : read_error);
    assign accepted = transfer & ~access_error;

    // respond
    // An error takes two cycles, the first with hreadyout low.
    always @(posedge hclk) begin
        if (!reset_n) begin
            ready_out <= 1'b1;
            error_out <= 1'b0;
            write_phase <= 1'b0;
            commit_pending <= 1'b0;
            snapshot_pending <= 1'b0;
        end else begin
            ready_out <= ~(transfer & access_error);
            error_out <= (transfer & access_error) | ~ready_out;
            write_phase <= accepted & ahb_hwrite;
            commit_pending <= accepted & ahb_hwrite & select_commit;
            snapshot_pending <= accepted & ahb_hwrite & select_snapshot;
        end
    end

    // land writes at the end of the data phase
    // A write whose data phase ends where the AHB reset acts takes no effect.
    assign write_enable = write_phase & reset_n;

    always @(posedge hclk) begin
        if (transfer) begin
            phase_word <= word;
        end
    end

    assign ahb_hreadyout = ready_out;
    assign ahb_hresp = error_out;

    // request a commit at the end of its data phase
    // The AHB reset drops the request only while this side sees the core in reset. The engine starts no commit
    // until it sees core_seen_running, so it never takes a dropped request. Otherwise the request holds through
    // the AHB reset until the acknowledge is seen, and the commit completes.
    assign request_drop = ~reset_n & core_in_reset;

    always @(posedge hclk) begin
        if (request_drop) begin
            commit_request <= 1'b0;
        end else if (commit_pending & reset_n) begin
            commit_request <= 1'b1;
        end else if (ack_seen) begin
            commit_request <= 1'b0;
        end
    end

    // request a snapshot at the end of its data phase
    always @(posedge hclk) begin
        if (!reset_n) begin
            snapshot_request <= 1'b0;
        end else if (snapshot_pending) begin
            snapshot_request <= 1'b1;
        end else if (snapshot_ack_seen) begin
            snapshot_request <= 1'b0;
        end
    end

    // write the staging image
    genvar image_word;
    generate
        for (image_word = 0; image_word < IMAGE_WORDS; image_word = image_word + 1) begin : image
            wire word_clock;
            reg [31:0] value;

            assign write_image[image_word] = write_enable & (phase_word == 6'h10 + image_word);

            lpm_icg u_gate (
                .clk(hclk),
                .enable(write_image[image_word]),
                .scan_en(scan_en),
                .gated_clk(word_clock)
            );

            always @(posedge word_clock) begin
                value <= ahb_hwdata;
            end

            assign image_words[32 * image_word +: 32] = value;
        end
    endgenerate

    // write the target and the leaf
    lpm_icg u_target_gate (
        .clk(hclk),
        .enable(target_forward),
        .scan_en(scan_en),
        .gated_clk(target_clock)
    );

    always @(posedge target_clock) begin
        target_kind <= ahb_hwdata[18:16];
        target_address <= ahb_hwdata[11:0];
    end

    lpm_icg u_leaf_gate (
        .clk(hclk),
        .enable(write_enable & (phase_word == WORD_LEAF)),
        .scan_en(scan_en),
        .gated_clk(leaf_clock)
    );

    always @(posedge leaf_clock) begin
        leaf <= ahb_hwdata;
    end

    // write the injection mask
    // The AHB reset clears the mask at the first edge without a commit request, in the reset or after it, so
    // the engine copies a commit with the mask it was accepted with. inject_clear holds the clear until then.
    // A write takes priority; none lands while the clear waits, since mask writes are refused while busy.
    always @(posedge hclk) begin
        if (!reset_n) begin
            inject_clear <= 1'b1;
        end else if (!commit_request) begin
            inject_clear <= 1'b0;
        end
    end

    assign inject_write = write_enable & (phase_word == WORD_INJECT);
    assign inject_enable = inject_write | ((~reset_n | inject_clear) & ~commit_request);

    lpm_icg u_inject_gate (
        .clk(hclk),
        .enable(inject_enable),
        .scan_en(scan_en),
        .gated_clk(inject_clock)
    );

    always @(posedge inject_clock) begin
        if (inject_write) begin
            inject <= {ahb_hwdata[31], ahb_hwdata[24:16], ahb_hwdata[15], ahb_hwdata[8:0]};
        end else begin
            inject <= 20'd0;
        end
    end

    // hand the staging registers to the engine
    assign staging_image = image_words;
    assign staging_leaf = leaf;
    assign staging_kind = target_kind;
    assign staging_address = target_address;
    assign staging_inject = inject;

    // widen the indexed registers
    // word[3:0] reaches 15, so both vectors are padded to 16 words and no index runs past their end.
    assign image_window = {{(512 - 32 * IMAGE_WORDS){1'b0}}, image_words};
    assign count_window = {192'd0, snapshot_counts};

    // select the read value
    always @(*) begin
        if (select_id) begin
            register_value = ID_VALUE;
        end else if (select_status) begin
            register_value = {29'd0, snapshot_busy, core_in_reset, busy};
        end else if (select_target) begin
            register_value = {13'd0, target_kind, 4'd0, target_address};
        end else if (select_inject) begin
            register_value = {inject[19], 6'd0, inject[18:10], inject[9], 6'd0, inject[8:0]};
        end else if (select_leaf) begin
            register_value = leaf;
        end else if (select_image) begin
            register_value = image_window[32 * word[3:0] +: 32];
        end else if (select_count) begin
            register_value = count_window[32 * word[3:0] +: 32];
        end else begin
            register_value = 32'd0;
        end
    end

    // forward a write in its data phase to a read of the same register
    assign phase_bits = (phase_word == WORD_TARGET) ? TARGET_BITS : ((phase_word == WORD_INJECT) ? INJECT_BITS : (((phase_word == WORD_LEAF) | (phase_word[5:4] == 2'b01)) ? 32'hFFFF_FFFF : 32'd0));
    assign read_value = (write_enable & (phase_word == word)) ? (ahb_hwdata & phase_bits) : register_value;

    // register the read data
    // Read data is held in hclk flops, so the snapshot counters cross only into a register.
    always @(posedge hclk) begin
        if (!reset_n) begin
            read_data <= 32'd0;
        end else if (accepted & ~ahb_hwrite) begin
            read_data <= read_value;
        end else begin
            read_data <= 32'd0;
        end
    end

    assign ahb_hrdata = read_data;

endmodule
