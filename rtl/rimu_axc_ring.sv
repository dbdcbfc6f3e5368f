// Ring read state

module rimu_axc_ring (
    input  logic        clk_core,
    input  logic        core_reset_n,
    input  logic        test_mode,

    input  logic        ring_enable,
    input  logic [7:0]  ring_last_row,

    input  logic        event_data,
    input  logic        event_mark,
    input  logic        event_loss,
    input  logic        event_slip,
    input  logic [1:0]  event_mark_position,
    input  logic [7:0]  event_row,

    input  logic [3:0]  bank_busy,
    input  logic [15:0] drift_next,
    input  logic [7:0]  loss_next,

    input  logic        grant,
    input  logic        granted_last,
    output logic        ready,
    output logic        read_fill,
    output logic        read_sos,
    output logic [1:0]  read_offset,
    output logic [1:0]  read_bank,
    output logic [7:0]  read_row,

    output logic        plan_request,
    input  logic        plan_select,
    input  logic        plan_writeback,
    input  logic [13:0] plan_word,
    input  logic [1:0]  plan_offset,
    input  logic [10:0] plan_count,
    input  logic [15:0] plan_symbol_start,
    input  logic [7:0]  plan_since_long,
    input  logic        plan_new_frame,
    input  logic [7:0]  plan_row,
    input  logic [15:0] plan_drift,
    input  logic [15:0] plan_hold,
    input  logic [15:0] plan_windows,

    output logic [15:0] symbol_start,
    output logic [7:0]  since_long,
    output logic [15:0] drift,
    output logic [15:0] drift_mark,
    output logic [15:0] frame_anchor,
    output logic        frame_pending,
    output logic        frame_fresh,
    output logic [7:0]  mark_row,
    output logic [13:0] read_word,

    output logic        anchored,
    output logic [7:0]  loss_count,
    output logic [7:0]  overrun_count,
    output logic [15:0] window_count
);

    localparam logic [1:0] STATE_OFF = 2'd0;
    localparam logic [1:0] STATE_START = 2'd1;
    localparam logic [1:0] STATE_READ = 2'd2;

    logic [1:0]  state;
    logic [1:0]  state_next;
    logic [13:0] write_word;
    logic [10:0] remaining;
    logic        ready_now;
    logic        ready_after;
    logic        plan_clean;
    logic        restart;

    // Take the partition event, decoded for this ring by its writer
    logic data_accept;
    logic loss;
    logic slip;
    logic mark;

    assign data_accept = event_data;
    assign loss = event_loss;
    assign slip = event_slip;
    assign mark = event_mark;

    // Compare the write count with the read pointer
    logic [13:0] written;
    logic        written_one;
    logic        written_two;
    logic        overrun_hit;

    assign written = write_word - read_word;
    assign written_one = ~written[13] & (|written[12:0]);
    assign written_two = ~written[13] & (|written[12:1]);
    assign overrun_hit = (state == STATE_READ) & ~written[13] & (written[12:0] > {3'b000, ring_last_row, 2'b00});

    // Compare the write count with the word of the hold sample, the last
    // sample whose mark can still begin a new frame at this window
    logic [13:0] hold_word;
    logic [1:0]  hold_position;
    logic [13:0] hold_distance;
    logic        holding;
    logic        hold_reached;

    assign hold_distance = hold_word - write_word;
    assign holding = ~hold_distance[13];
    assign hold_reached = holding & ((|hold_distance) | (event_mark_position <= hold_position));

    // Stop the ring, or take a mark. A mark up to the hold sample comes
    // before the window's first read and plans the window again as window 0
    // of the new frame.
    logic kill;
    logic mark_taken;
    logic anchor;
    logic replan;
    logic disturb;

    assign kill = ~ring_enable | loss | overrun_hit;
    assign mark_taken = mark & ~kill;
    assign anchor = mark_taken & (state == STATE_OFF);
    assign replan = mark_taken & (state == STATE_READ) & hold_reached;
    assign disturb = kill | mark | slip;

    // Apply planner results only to an undisturbed ring. An overrun needs
    // STATE_READ, so the start leaves out the overrun compare, which would
    // otherwise reach six clock gate enables.
    logic start_done;
    logic window_done;
    logic new_frame;

    assign start_done = plan_writeback & plan_clean & (state == STATE_START)
                      & ring_enable & ~loss & ~mark & ~slip;
    assign window_done = grant & (remaining == 11'd1);
    assign new_frame = start_done & plan_new_frame;

    always_comb begin
        state_next = state;
        if (kill) begin
            state_next = STATE_OFF;
        end else if (anchor) begin
            state_next = STATE_START;
        end else if (start_done) begin
            state_next = STATE_READ;
        end else if (replan) begin
            state_next = STATE_START;
        end else if (window_done) begin
            state_next = STATE_START;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            state <= STATE_OFF;
        end else begin
            state <= state_next;
        end
    end

    assign anchored = (state != STATE_OFF);

    // Track planner disturbance
    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            plan_clean <= 1'b0;
        end else if (disturb) begin
            plan_clean <= 1'b0;
        end else if (plan_select) begin
            plan_clean <= 1'b1;
        end
    end

    // Keep the window count of the first plan when the window is planned
    // again
    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            restart <= 1'b0;
        end else if (kill) begin
            restart <= 1'b0;
        end else if (replan) begin
            restart <= 1'b1;
        end else if (start_done) begin
            restart <= 1'b0;
        end
    end

    // Request the planner
    assign plan_request = (state == STATE_START);

    // Precompute readiness for both grant outcomes
    logic reading;
    logic [1:0] next_bank;

    assign reading = (state == STATE_READ) & ~kill;
    assign next_bank = read_word[1:0] + 2'd1;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            ready_now <= 1'b0;
            ready_after <= 1'b0;
        end else begin
            ready_now <= reading & written_one & ~bank_busy[read_word[1:0]] & ~holding;
            ready_after <= reading & written_two & ~bank_busy[next_bank] & (remaining != 11'd1);
        end
    end

    assign ready = granted_last ? ready_after : ready_now;
    assign read_bank = read_word[1:0];

    // Advance the read pointer
    logic pointer_load;
    logic pointer_clock;

    assign pointer_load = grant | start_done;

    rimu_clkgate u_pointer_gate (
        .clk       (clk_core),
        .enable    (pointer_load),
        .test_mode (test_mode),
        .gated_clk (pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
        if (start_done) begin
            read_word <= plan_word;
            remaining <= plan_count;
            read_fill <= (plan_offset != 2'd0);
            read_sos <= 1'b1;
        end else begin
            read_word <= read_word + 14'd1;
            remaining <= remaining - 11'd1;
            read_fill <= 1'b0;
            read_sos <= read_sos & read_fill;
        end
    end

    // Hold the first read until the hold sample's word is written. Every
    // plan loads it, a window planned again too, so that the hold follows
    // the window's start.
    logic hold_load;
    logic hold_clock;

    assign hold_load = start_done;

    rimu_clkgate u_hold_gate (
        .clk       (clk_core),
        .enable    (hold_load),
        .test_mode (test_mode),
        .gated_clk (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        hold_word <= plan_hold[15:2];
        hold_position <= plan_hold[1:0];
    end

    // Hold the window offset
    logic window_clock;

    rimu_clkgate u_window_gate (
        .clk       (clk_core),
        .enable    (start_done),
        .test_mode (test_mode),
        .gated_clk (window_clock)
    );

    always_ff @(posedge window_clock) begin
        read_offset <= plan_offset;
    end

    // Advance the read row
    logic row_load;
    logic row_clock;

    assign row_load = (grant & (read_word[1:0] == 2'd3)) | start_done;

    rimu_clkgate u_row_gate (
        .clk       (clk_core),
        .enable    (row_load),
        .test_mode (test_mode),
        .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
        if (start_done) begin
            read_row <= plan_row;
        end else if (read_row == ring_last_row) begin
            read_row <= 8'd0;
        end else begin
            read_row <= read_row + 8'd1;
        end
    end

    // Count written words, cleared while disabled
    logic write_load;
    logic write_clock;

    assign write_load = data_accept | ~ring_enable;

    rimu_clkgate u_write_gate (
        .clk       (clk_core),
        .enable    (write_load),
        .test_mode (test_mode),
        .gated_clk (write_clock)
    );

    always_ff @(posedge write_clock) begin
        if (!ring_enable) begin
            write_word <= 14'd0;
        end else begin
            write_word <= write_word + 14'd1;
        end
    end

    // Hold the symbol start and index
    logic symbol_load;
    logic symbol_clock;

    assign symbol_load = start_done;

    rimu_clkgate u_symbol_gate (
        .clk       (clk_core),
        .enable    (symbol_load),
        .test_mode (test_mode),
        .gated_clk (symbol_clock)
    );

    always_ff @(posedge symbol_clock) begin
        symbol_start <= plan_symbol_start;
        since_long <= plan_since_long;
    end

    // Count slips of the current frame; the scheduler supplies the sums
    logic drift_load;
    logic drift_clock;

    assign drift_load = slip | new_frame | ~core_reset_n;

    rimu_clkgate u_drift_gate (
        .clk       (clk_core),
        .enable    (drift_load),
        .test_mode (test_mode),
        .gated_clk (drift_clock)
    );

    always_ff @(posedge drift_clock) begin
        if (new_frame) begin
            drift <= plan_drift;
        end else begin
            drift <= drift_next;
        end
    end

    // Keep the latest mark with the slip count at that mark. The gate opens
    // on every mark beat. A mark that the ring does not take (disabled, lost
    // or overrun in the same cycle) is stored too, but the kill clears
    // frame_pending and frame_fresh, so the planner never uses it, and the
    // next mark taken overwrites it.
    logic mark_clock;

    rimu_clkgate u_mark_gate (
        .clk       (clk_core),
        .enable    (mark),
        .test_mode (test_mode),
        .gated_clk (mark_clock)
    );

    always_ff @(posedge mark_clock) begin
        frame_anchor <= {write_word, event_mark_position};
        mark_row <= event_row;
        drift_mark <= drift;
    end

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            frame_pending <= 1'b0;
            frame_fresh <= 1'b0;
        end else if (kill) begin
            frame_pending <= 1'b0;
            frame_fresh <= 1'b0;
        end else if (mark_taken) begin
            frame_pending <= 1'b1;
            frame_fresh <= frame_fresh | anchor | replan;
        end else if (new_frame) begin
            frame_pending <= 1'b0;
            frame_fresh <= 1'b0;
        end
    end

    // Count loss events
    logic loss_load;
    logic loss_clock;

    assign loss_load = loss | ~core_reset_n;

    rimu_clkgate u_loss_gate (
        .clk       (clk_core),
        .enable    (loss_load),
        .test_mode (test_mode),
        .gated_clk (loss_clock)
    );

    always_ff @(posedge loss_clock) begin
        loss_count <= loss_next;
    end

    // Count overruns one edge after the overrun, from a register beside the
    // counter's gate, because the compare is too deep for a clock gate
    // enable. The overrun stops the ring, so no overrun follows on the next
    // edge and none is missed.
    logic overrun_seen;
    logic overrun_load;
    logic overrun_clock;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            overrun_seen <= 1'b0;
        end else begin
            overrun_seen <= overrun_hit;
        end
    end

    assign overrun_load = overrun_seen | ~core_reset_n;

    rimu_clkgate u_overrun_gate (
        .clk       (clk_core),
        .enable    (overrun_load),
        .test_mode (test_mode),
        .gated_clk (overrun_clock)
    );

    always_ff @(posedge overrun_clock) begin
        if (!core_reset_n) begin
            overrun_count <= 8'd0;
        end else begin
            overrun_count <= overrun_count + 8'd1;
        end
    end

    // Count started windows
    logic window_count_load;
    logic window_count_clock;

    assign window_count_load = (start_done & ~restart) | ~core_reset_n;

    rimu_clkgate u_window_count_gate (
        .clk       (clk_core),
        .enable    (window_count_load),
        .test_mode (test_mode),
        .gated_clk (window_count_clock)
    );

    always_ff @(posedge window_count_clock) begin
        window_count <= plan_windows;
    end

endmodule
