// Window start planner and ring field reader

module rimu_axc_planner (
    input  logic              clk_core,
    input  logic              core_reset_n,
    input  logic              test_mode,

    input  logic [15:0]       request,
    output logic [15:0]       select,
    output logic [15:0]       writeback,

    input  logic              read_request,
    input  logic [3:0]        read_ring,
    output logic              read_done,

    input  logic [15:0]       ring_enable,
    input  logic [15:0][7:0]  ring_base,
    input  logic [15:0][8:0]  ring_size,
    input  logic [15:0][3:0]  ring_symbol_log2,
    input  logic [15:0][7:0]  ring_long_period,
    input  logic [15:0][11:0] ring_prefix_normal,
    input  logic [15:0][11:0] ring_prefix_long,
    input  logic [15:0][11:0] ring_advance,

    input  logic [15:0][15:0] symbol_start,
    input  logic [15:0][7:0]  since_long,
    input  logic [15:0][15:0] drift,
    input  logic [15:0][15:0] drift_mark,
    input  logic [15:0][15:0] frame_anchor,
    input  logic [15:0]       frame_pending,
    input  logic [15:0]       frame_fresh,
    input  logic [15:0][13:0] read_word,
    input  logic [15:0][7:0]  read_row,
    input  logic [15:0][7:0]  mark_row,
    input  logic [15:0]       anchored,
    input  logic [15:0][7:0]  loss_count,
    input  logic [15:0][7:0]  overrun_count,
    input  logic [15:0][15:0] window_count,

    output logic              field_enable,
    output logic [7:0]        field_base,
    output logic [8:0]        field_size,
    output logic [3:0]        field_symbol_log2,
    output logic [7:0]        field_long_period,
    output logic [11:0]       field_prefix_normal,
    output logic [11:0]       field_prefix_long,
    output logic [11:0]       field_advance,
    output logic [15:0]       field_drift,
    output logic              field_anchored,
    output logic [7:0]        field_loss_count,
    output logic [7:0]        field_overrun_count,
    output logic [15:0]       field_window_count,

    output logic [13:0]       plan_word,
    output logic [1:0]        plan_offset,
    output logic [10:0]       plan_count,
    output logic [15:0]       plan_symbol_start,
    output logic [7:0]        plan_since_long,
    output logic              plan_new_frame,
    output logic [7:0]        plan_row,
    output logic [15:0]       plan_drift,
    output logic [15:0]       plan_hold,
    output logic [15:0]       plan_windows
);

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_FETCH = 3'd1;
    localparam logic [2:0] PHASE_COMPUTE = 3'd2;
    localparam logic [2:0] PHASE_FINISH = 3'd3;
    localparam logic [2:0] PHASE_WRAP = 3'd4;
    localparam logic [2:0] PHASE_WRITE = 3'd5;
    localparam logic [2:0] PHASE_READ = 3'd6;

    logic [2:0]  phase;
    logic [15:0] ring_select;
    logic [15:0] above_last;
    logic [15:0] pick;
    logic [15:0] above_pick;
    logic        row_inside;

    // Pick the next ring; register reads go first
    rimu_axc_arbiter u_arbiter (
        .request    (request),
        .above_last (above_last),
        .pick       (pick),
        .above_pick (above_pick)
    );

    logic idle;
    logic start_read;
    logic start_op;

    assign idle = (phase == PHASE_IDLE);
    assign start_read = idle & read_request;
    assign start_op = idle & ~read_request & (|request);

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            phase <= PHASE_IDLE;
            above_last <= '0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (start_read) begin
                        phase <= PHASE_READ;
                    end else if (start_op) begin
                        phase <= PHASE_FETCH;
                        above_last <= above_pick;
                    end
                end
                PHASE_FETCH: begin
                    phase <= PHASE_COMPUTE;
                end
                PHASE_COMPUTE: begin
                    phase <= PHASE_FINISH;
                end
                PHASE_FINISH: begin
                    phase <= PHASE_WRAP;
                end
                PHASE_WRAP: begin
                    if (row_inside) begin
                        phase <= PHASE_WRITE;
                    end
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // Latch the ring and its operation
    logic select_clock;

    rimu_clkgate u_select_gate (
        .clk       (clk_core),
        .enable    (start_read | start_op),
        .test_mode (test_mode),
        .gated_clk (select_clock)
    );

    always_ff @(posedge select_clock) begin
        if (start_read) begin
            ring_select <= 16'd1 << read_ring;
        end else begin
            ring_select <= pick;
        end
    end

    assign select = (phase == PHASE_FETCH) ? ring_select : 16'd0;
    assign writeback = (phase == PHASE_WRITE) ? ring_select : 16'd0;
    assign read_done = (phase == PHASE_READ);

    // Fetch the fields of the selected ring
    logic [15:0] op_symbol_start;
    logic [7:0]  op_since_long;
    logic [15:0] op_drift_mark;
    logic [15:0] op_frame_anchor;
    logic        op_frame_pending;
    logic        op_frame_fresh;
    logic [13:0] op_read_word;
    logic [7:0]  op_read_row;
    logic [7:0]  op_mark_row;

    always_comb begin
        field_enable = '0;
        field_base = '0;
        field_size = '0;
        field_symbol_log2 = '0;
        field_long_period = '0;
        field_prefix_normal = '0;
        field_prefix_long = '0;
        field_advance = '0;
        field_drift = '0;
        field_anchored = '0;
        field_loss_count = '0;
        field_overrun_count = '0;
        field_window_count = '0;
        op_symbol_start = '0;
        op_since_long = '0;
        op_drift_mark = '0;
        op_frame_anchor = '0;
        op_frame_pending = '0;
        op_frame_fresh = '0;
        op_read_word = '0;
        op_read_row = '0;
        op_mark_row = '0;
        for (int r = 0; r < 16; r++) begin
            field_enable = field_enable | (ring_enable[r] & ring_select[r]);
            field_base = field_base | (ring_base[r] & {8{ring_select[r]}});
            field_size = field_size | (ring_size[r] & {9{ring_select[r]}});
            field_symbol_log2 = field_symbol_log2 | (ring_symbol_log2[r] & {4{ring_select[r]}});
            field_long_period = field_long_period | (ring_long_period[r] & {8{ring_select[r]}});
            field_prefix_normal = field_prefix_normal | (ring_prefix_normal[r] & {12{ring_select[r]}});
            field_prefix_long = field_prefix_long | (ring_prefix_long[r] & {12{ring_select[r]}});
            field_advance = field_advance | (ring_advance[r] & {12{ring_select[r]}});
            field_drift = field_drift | (drift[r] & {16{ring_select[r]}});
            field_anchored = field_anchored | (anchored[r] & ring_select[r]);
            field_loss_count = field_loss_count | (loss_count[r] & {8{ring_select[r]}});
            field_overrun_count = field_overrun_count | (overrun_count[r] & {8{ring_select[r]}});
            field_window_count = field_window_count | (window_count[r] & {16{ring_select[r]}});
            op_symbol_start = op_symbol_start | (symbol_start[r] & {16{ring_select[r]}});
            op_since_long = op_since_long | (since_long[r] & {8{ring_select[r]}});
            op_drift_mark = op_drift_mark | (drift_mark[r] & {16{ring_select[r]}});
            op_frame_anchor = op_frame_anchor | (frame_anchor[r] & {16{ring_select[r]}});
            op_frame_pending = op_frame_pending | (frame_pending[r] & ring_select[r]);
            op_frame_fresh = op_frame_fresh | (frame_fresh[r] & ring_select[r]);
            op_read_word = op_read_word | (read_word[r] & {14{ring_select[r]}});
            op_read_row = op_read_row | (read_row[r] & {8{ring_select[r]}});
            op_mark_row = op_mark_row | (mark_row[r] & {8{ring_select[r]}});
        end
    end

    // Clamp the symbol length to 128 to 4096 samples
    logic [3:0] symbol_log2_used;

    always_comb begin
        symbol_log2_used = field_symbol_log2;
        if (field_symbol_log2 < 4'd7) begin
            symbol_log2_used = 4'd7;
        end else if (field_symbol_log2 > 4'd12) begin
            symbol_log2_used = 4'd12;
        end
    end

    // Sum the fetched fields in two steps, so that the ring select reaches
    // no more than a two-input adder: first the bases of both starts, the
    // drift and the advance, then the starts, the threshold and the ends
    logic [15:0] long_prefix;
    logic [15:0] normal_prefix;
    logic [15:0] symbol_length;
    logic        long_symbol;
    logic [15:0] long_symbol_base;
    logic [15:0] normal_symbol_base;

    assign long_prefix = {4'd0, field_prefix_long};
    assign normal_prefix = {4'd0, field_prefix_normal};
    assign symbol_length = 16'd1 << symbol_log2_used;

    // The ring keeps the symbols since the last long prefix, so the period
    // is compared when the symbol is planned. Both sums are made beside the
    // compare, which only picks one.
    assign long_symbol = (op_since_long >= field_long_period);
    assign long_symbol_base = op_symbol_start + long_prefix;
    assign normal_symbol_base = op_symbol_start + normal_prefix;

    // Locate rows from the ring's read position, or from the mark when freshly anchored
    logic [11:0] origin_group;
    logic [7:0]  origin_row;
    logic [7:0]  last_row;

    assign origin_group = op_frame_fresh ? op_frame_anchor[15:4] : op_read_word[13:2];
    assign origin_row = op_frame_fresh ? op_mark_row : op_read_row;
    assign last_row = field_size[7:0] - 8'd1;

    // Register the bases. The frame rule reaches 32 samples ahead of the
    // window that a normal prefix would give at the mark.
    localparam logic [15:0] FRAME_REACH = 16'd32;

    logic [15:0] old_base;
    logic [15:0] new_base;
    logic [15:0] new_normal_base;
    logic [15:0] drift_hold;
    logic [11:0] advance_hold;
    logic [15:0] normal_hold;
    logic [15:0] reach_hold;
    logic [15:0] frame_drift_hold;
    logic        long_hold;
    logic        base_clock;

    rimu_clkgate u_base_gate (
        .clk       (clk_core),
        .enable    (phase == PHASE_FETCH),
        .test_mode (test_mode),
        .gated_clk (base_clock)
    );

    always_ff @(posedge base_clock) begin
        old_base <= long_symbol ? long_symbol_base : normal_symbol_base;
        new_base <= op_frame_anchor + long_prefix;
        new_normal_base <= op_frame_anchor + normal_prefix;
        drift_hold <= field_drift;
        advance_hold <= field_advance;
        normal_hold <= normal_prefix;
        reach_hold <= {4'd0, field_advance} + FRAME_REACH;
        frame_drift_hold <= field_drift - op_drift_mark;
        long_hold <= long_symbol;
    end

    // Register the starts and the rest of the ring's plan inputs
    logic [15:0] old_start_hold;
    logic [15:0] threshold_hold;
    logic [15:0] new_start_hold;
    logic [15:0] old_next_hold;
    logic [15:0] new_next_hold;
    logic [15:0] hold_lead_hold;
    logic [7:0]  since_long_hold;
    logic        pending_hold;
    logic        fresh_hold;
    logic [3:0]  symbol_log2_hold;
    logic [15:0] windows_hold;
    logic [11:0] origin_row_group_hold;
    logic [7:0]  origin_row_hold;
    logic [7:0]  last_row_hold;
    logic        fetch_clock;

    rimu_clkgate u_fetch_gate (
        .clk       (clk_core),
        .enable    (phase == PHASE_COMPUTE),
        .test_mode (test_mode),
        .gated_clk (fetch_clock)
    );

    always_ff @(posedge fetch_clock) begin
        old_start_hold <= old_base - {4'd0, advance_hold} - drift_hold;
        threshold_hold <= new_normal_base - reach_hold;
        new_start_hold <= new_base - {4'd0, advance_hold} - frame_drift_hold;
        old_next_hold <= old_base + symbol_length;
        new_next_hold <= new_base + symbol_length;
        hold_lead_hold <= reach_hold - normal_hold;
        since_long_hold <= long_hold ? 8'd1 : op_since_long + 8'd1;
        pending_hold <= op_frame_pending;
        fresh_hold <= op_frame_fresh;
        symbol_log2_hold <= symbol_log2_used;
        windows_hold <= field_window_count + 16'd1;
        origin_row_group_hold <= origin_group;
        origin_row_hold <= origin_row;
        last_row_hold <= last_row;
    end

    // Take the new frame once the old start reaches its threshold,
    // A' + P_normal - V - 32, by the sign of their modular difference, and
    // always on a fresh anchor or a mark in the hold
    logic        start_behind;
    logic        switch_frame;
    logic [15:0] window_start;
    logic [10:0] word_count;

    assign start_behind = old_start_hold[15] ^ threshold_hold[15] ^ (old_start_hold[14:0] < threshold_hold[14:0]);
    assign switch_frame = pending_hold & (fresh_hold | ~start_behind);
    assign window_start = switch_frame ? new_start_hold : old_start_hold;
    assign word_count = (11'd1 << (symbol_log2_hold - 4'd2)) + {10'd0, window_start[1:0] != 2'd0};

    // Step the row by the rows between the origin and the window start
    logic [11:0] rows_ahead;
    logic [12:0] row_first;

    assign rows_ahead = window_start[15:4] - origin_row_group_hold;
    assign row_first = {5'd0, origin_row_hold} + {rows_ahead[11], rows_ahead};

    // Register the results for the ring
    logic [15:0] windows_result;
    logic        finish_clock;

    rimu_clkgate u_finish_gate (
        .clk       (clk_core),
        .enable    (phase == PHASE_FINISH),
        .test_mode (test_mode),
        .gated_clk (finish_clock)
    );

    always_ff @(posedge finish_clock) begin
        plan_word <= window_start[15:2];
        plan_offset <= window_start[1:0];
        plan_count <= word_count;
        plan_symbol_start <= switch_frame ? new_next_hold : old_next_hold;
        plan_since_long <= switch_frame ? 8'd1 : since_long_hold;
        plan_new_frame <= switch_frame;
        plan_drift <= frame_drift_hold;
        // The hold sample follows the window's own start, in either frame
        plan_hold <= window_start + hold_lead_hold;
        windows_result <= windows_hold;
    end

    // Wrap the row into the ring, one ring size per cycle
    logic [12:0] row_trial;
    logic [12:0] ring_rows;
    logic        wrap_clock;

    assign ring_rows = {4'd0, last_row_hold} + 13'd1;
    assign row_inside = ~row_trial[12] & (row_trial[11:0] <= {4'd0, last_row_hold});

    rimu_clkgate u_wrap_gate (
        .clk       (clk_core),
        .enable    ((phase == PHASE_FINISH) | (phase == PHASE_WRAP)),
        .test_mode (test_mode),
        .gated_clk (wrap_clock)
    );

    always_ff @(posedge wrap_clock) begin
        if (phase == PHASE_FINISH) begin
            row_trial <= row_first;
        end else if (row_trial[12]) begin
            row_trial <= row_trial + ring_rows;
        end else if (!row_inside) begin
            row_trial <= row_trial - ring_rows;
        end
    end

    assign plan_row = row_trial[7:0];

    // Clear the window counts in reset
    assign plan_windows = windows_result & {16{core_reset_n}};

endmodule
