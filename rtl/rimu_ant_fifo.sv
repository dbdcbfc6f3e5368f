// Receive FIFO

module rimu_ant_fifo (
    input  logic        clk_rx,
    input  logic        rst_rx_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        test_mode,

    // Write side
    input  logic        sample_valid,
    input  logic [1:0]  sample_carrier,
    input  logic [31:0] sample_data,

    // Read side
    input  logic        pop,
    output logic        head_valid,
    output logic        head_gap,
    output logic [1:0]  head_carrier,
    output logic [31:0] head_data,
    output logic [4:0]  level,
    output logic        level_high,
    output logic        flush_active,
    output logic        receive_reset,
    output logic [15:0] drop_count
);

    localparam int DEPTH = 16;
    localparam int ENTRY_WIDTH = 35;
    localparam logic [4:0] RELIEF_LEVEL = 5'd12;

    // Write side state
    logic [4:0]             read_gray_seen;
    logic                   flush_request_seen;
    logic                   flush_want_ack_seen;
    logic                   flush_pending;
    logic                   flush_want;
    logic                   flush_ack;
    logic                   flush_take;
    logic                   flush_clear;
    logic                   flushing_next;
    logic [4:0]             write_pointer;
    logic [4:0]             write_pointer_next;
    logic [4:0]             write_gray;
    logic                   full;
    logic                   write_enable;
    logic                   dropped;
    logic [3:0]             carrier_lost;
    logic [15:0]            drop_binary;
    logic [15:0]            drop_binary_next;
    logic [15:0]            drop_gray;
    logic [ENTRY_WIDTH-1:0] write_entry;
    logic [ENTRY_WIDTH-1:0] entries [DEPTH];

    // Read side state
    logic [4:0]             write_gray_seen;
    logic [4:0]             write_seen_binary;
    logic                   flush_want_seen;
    logic                   flush_want_seen_last;
    logic                   flush_ack_seen;
    logic                   flush_core;
    logic                   flush_request;
    logic                   flush_want_ack;
    logic [15:0]            drop_gray_seen;
    logic [15:0]            drop_seen_binary;
    logic [4:0]             read_pointer;
    logic [4:0]             read_pointer_next;
    logic [4:0]             read_gray;
    logic [4:0]             fill;
    logic [ENTRY_WIDTH-1:0] head_entry;

    // See the read side from the receive clock
    rimu_sync #(.WIDTH(5)) u_read_pointer_sync (
        .clk (clk_rx),
        .d   (read_gray),
        .q   (read_gray_seen)
    );

    rimu_sync #(.WIDTH(1)) u_flush_request_sync (
        .clk (clk_rx),
        .d   (flush_request),
        .q   (flush_request_seen)
    );

    rimu_sync #(.WIDTH(1)) u_flush_want_ack_sync (
        .clk (clk_rx),
        .d   (flush_want_ack),
        .q   (flush_want_ack_seen)
    );

    // Decide write or drop
    assign flushing_next = flush_pending || flush_want || flush_take;
    assign full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
    assign write_enable = rst_rx_n && sample_valid && !flushing_next && !full;
    assign dropped = sample_valid && (flushing_next || full);
    assign write_entry = {carrier_lost[sample_carrier], sample_carrier, sample_data};
    assign write_pointer_next = write_pointer + 5'd1;
    assign drop_binary_next = drop_binary + 16'd1;

    // Step the write side flush handshakes
    // A receive reset, or a new request from the read side, leaves a flush
    // pending. The write side raises flush_want once it sees flush_want_ack
    // low, and clears the pointer and the drop count only when it sees
    // flush_want_ack high. The read side holds its view of both from then
    // until it sees flush_want fall, so only a clear may move them by more
    // than one Gray step. flush_want has no reset of its own, to keep that
    // order, and a core reset holds flush_want_ack low, so an unknown start
    // resolves.
    assign flush_take = flush_request_seen && !flush_ack;
    assign flush_clear = flush_want && flush_want_ack_seen;

    always_ff @(posedge clk_rx) begin
        if (!rst_rx_n) begin
            flush_pending <= 1'b1;
        end else begin
            flush_pending <= (flush_pending && !flush_clear) || flush_take;
        end
    end

    always_ff @(posedge clk_rx) begin
        flush_want <= (flush_pending || flush_take || !rst_rx_n) && (flush_want || !flush_want_ack_seen);
    end

    // Acknowledge a request once its flush is pending and announced
    // The receive reset drops the acknowledge. A request still up is then
    // taken again, which is harmless because the reset leaves a flush pending.
    always_ff @(posedge clk_rx) begin
        if (!rst_rx_n) begin
            flush_ack <= 1'b0;
        end else begin
            flush_ack <= flush_request_seen && (flush_ack || (flush_pending && flush_want));
        end
    end

    // Advance the write pointer
    always_ff @(posedge clk_rx) begin
        if (flush_clear) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Count drops
    always_ff @(posedge clk_rx) begin
        if (!rst_rx_n) begin
            drop_binary <= '0;
        end else if (dropped) begin
            drop_binary <= drop_binary_next;
        end
    end

    // Copy the count in Gray code for the read side
    // The copy trails the count by one edge and holds while a flush is
    // pending, so a receive reset reaches the read side only with the clear.
    always_ff @(posedge clk_rx) begin
        if (!flush_pending || flush_clear) begin
            drop_gray <= drop_binary ^ (drop_binary >> 1);
        end
    end

    // Mark carriers that lost a sample
    always_ff @(posedge clk_rx) begin
        if (!rst_rx_n) begin
            carrier_lost <= '0;
        end else if (sample_valid) begin
            carrier_lost[sample_carrier] <= dropped;
        end
    end

    // Store entries behind their own clock gates
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic                   entry_clk;
        logic [ENTRY_WIDTH-1:0] entry;

        rimu_clkgate u_gate (
            .clk       (clk_rx),
            .enable    (write_enable && write_pointer[3:0] == 4'(i)),
            .test_mode (test_mode),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= write_entry;
        end

        assign entries[i] = entry;
    end

    // See the write side from the core clock
    rimu_sync #(.WIDTH(5)) u_write_pointer_sync (
        .clk (clk_core),
        .d   (write_gray),
        .q   (write_gray_seen)
    );

    rimu_sync #(.WIDTH(1)) u_flush_want_sync (
        .clk (clk_core),
        .d   (flush_want),
        .q   (flush_want_seen)
    );

    rimu_sync #(.WIDTH(1)) u_flush_ack_sync (
        .clk (clk_core),
        .d   (flush_ack),
        .q   (flush_ack_seen)
    );

    rimu_sync #(.WIDTH(16)) u_drop_count_sync (
        .clk (clk_core),
        .d   (drop_gray),
        .q   (drop_gray_seen)
    );

    // Step the read side flush handshakes
    // A core reset requests a flush, raising the request only while the last
    // acknowledge is down, and flush_core keeps asking after a reset too short
    // for it. The write side drops samples from the request until its clear,
    // which cannot come before the core reset ends, because flush_want_ack
    // stays low.
    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            flush_core <= 1'b1;
            flush_active <= 1'b1;
        end else begin
            flush_core <= flush_core && !(flush_request && flush_ack_seen);
            flush_active <= flush_active ? flush_core || flush_want_seen : flush_want_seen;
        end
    end

    always_ff @(posedge clk_core) begin
        flush_request <= (flush_core || !rst_core_n) && !flush_ack_seen;
    end

    // Acknowledge flush_want with the read pointer at zero
    // Hold the acknowledge while flush_core still asks. A core reset that
    // ends between two of its requests would otherwise let the write side
    // clear and take samples that the next request's clear then discards.
    always_ff @(posedge clk_core) begin
        flush_want_ack <= rst_core_n && flush_active && flush_want_seen && read_gray == '0 && !flush_core;
    end

    // Flag a receive reset once
    // Hold the flag during a core reset, which clears everything anyway, and
    // during a core flush, whose flush_want answers the request.
    always_ff @(posedge clk_core) begin
        flush_want_seen_last <= flush_want_seen || !rst_core_n;
    end

    assign receive_reset = flush_want_seen && !flush_want_seen_last && !flush_core;

    // Advance the read pointer
    // Zero it only while the request or flush_want is up, because the write
    // side then ignores the read pointer until its clear.
    assign read_pointer_next = read_pointer + 5'd1;

    always_ff @(posedge clk_core) begin
        if (flush_request || flush_want_seen) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // Measure the fill
    for (genvar b = 0; b < 5; b++) begin : g_write_binary
        assign write_seen_binary[b] = ^write_gray_seen[4:b];
    end

    assign fill = write_seen_binary - read_pointer;

    always_ff @(posedge clk_core) begin
        if (!rst_core_n) begin
            level <= '0;
            level_high <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            level <= flush_active ? 5'd0 : fill;
            level_high <= !flush_active && fill >= RELIEF_LEVEL;
            head_valid <= !flush_active && fill != 5'd0;
        end
    end

    // Read the head entry
    always_ff @(posedge clk_core) begin
        head_entry <= entries[read_pointer[3:0]];
    end

    assign head_gap = head_entry[34];
    assign head_carrier = head_entry[33:32];
    assign head_data = head_entry[31:0];

    // Convert the drop count
    // Show zero from a receive reset on, and hold the count through a flush.
    for (genvar b = 0; b < 16; b++) begin : g_drop_binary
        assign drop_seen_binary[b] = ^drop_gray_seen[15:b];
    end

    always_ff @(posedge clk_core) begin
        if (receive_reset) begin
            drop_count <= '0;
        end else if (!flush_active) begin
            drop_count <= drop_seen_binary;
        end
    end

endmodule
