// Read scheduler

module rimu_axc_sched (
    input  logic              clk_core,
    input  logic              core_reset_n,
    input  logic              test_mode,

    input  logic [15:0]       ring_enable,
    input  logic [15:0][7:0]  ring_base,
    input  logic [15:0][8:0]  ring_size,
    input  logic [15:0][7:0]  ring_last_row,
    input  logic [15:0][3:0]  ring_symbol_log2,
    input  logic [15:0][7:0]  ring_long_period,
    input  logic [15:0][11:0] ring_prefix_normal,
    input  logic [15:0][11:0] ring_prefix_long,
    input  logic [15:0][11:0] ring_advance,

    input  logic [3:0][3:0]   event_data,
    input  logic [3:0][3:0]   event_mark,
    input  logic [3:0][3:0]   event_loss,
    input  logic [3:0][3:0]   event_slip,
    input  logic [3:0][1:0]   event_carrier,
    input  logic [3:0][1:0]   event_mark_position,
    input  logic [3:0][7:0]   event_row,
    input  logic [3:0][3:0]   announce,

    input  logic              transfer,

    output logic              grant_nonfill,
    output logic [3:0]        grant_ring,
    output logic [3:0]        read_valid,
    output logic [3:0][1:0]   read_carrier,
    output logic [3:0][1:0]   read_bank,
    output logic [3:0][7:0]   read_row,

    output logic              stage_valid,
    output logic [3:0]        stage_ring,
    output logic              stage_fill,
    output logic              stage_sos,
    output logic [1:0]        stage_offset,

    input  logic              read_request,
    input  logic [3:0]        read_ring,
    output logic              read_done,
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
    output logic [15:0]       field_window_count
);

    // Ring state and planner links
    logic [15:0]       ready;
    logic [15:0]       fill;
    logic [15:0]       sos;
    logic [15:0][1:0]  offset;
    logic [15:0][1:0]  bank;
    logic [15:0][7:0]  row;
    logic [15:0]       pick;
    logic [15:0]       granted;

    logic [15:0]       plan_request;
    logic [15:0]       plan_select;
    logic [15:0]       plan_writeback;
    logic [13:0]       plan_word;
    logic [1:0]        plan_offset;
    logic [10:0]       plan_count;
    logic [15:0]       plan_symbol_start;
    logic [7:0]        plan_since_long;
    logic              plan_new_frame;
    logic [7:0]        plan_row;
    logic [15:0]       plan_drift;
    logic [15:0]       plan_hold;
    logic [15:0]       plan_windows;

    logic [15:0][15:0] symbol_start;
    logic [15:0][7:0]  since_long;
    logic [15:0][15:0] drift;
    logic [15:0][15:0] drift_mark;
    logic [15:0][15:0] frame_anchor;
    logic [15:0]       frame_pending;
    logic [15:0]       frame_fresh;
    logic [15:0][7:0]  mark_row;
    logic [15:0][13:0] read_word;
    logic [15:0]       anchored;
    logic [15:0][7:0]  loss_count;
    logic [15:0][7:0]  overrun_count;
    logic [15:0][15:0] window_count;

    // Count slips and losses with one adder per antenna, cleared in reset
    logic [3:0][15:0] drift_next;
    logic [3:0][7:0]  loss_next;

    for (genvar a = 0; a < 4; a++) begin : counter
        logic [15:0] carrier_drift;
        logic [7:0]  carrier_losses;

        assign carrier_drift = drift[4*a + 32'(event_carrier[a])];
        assign carrier_losses = loss_count[4*a + 32'(event_carrier[a])];
        assign drift_next[a] = (carrier_drift + 16'd1) & {16{core_reset_n}};
        assign loss_next[a] = (carrier_losses + 8'd1) & {8{core_reset_n}};
    end

    for (genvar r = 0; r < 16; r++) begin : ring
        localparam int ANTENNA = r / 4;
        localparam int CARRIER = r % 4;

        rimu_axc_ring u_ring (
            .clk_core            (clk_core),
            .core_reset_n        (core_reset_n),
            .test_mode           (test_mode),
            .ring_enable         (ring_enable[r]),
            .ring_last_row       (ring_last_row[r]),
            .event_data          (event_data[ANTENNA][CARRIER]),
            .event_mark          (event_mark[ANTENNA][CARRIER]),
            .event_loss          (event_loss[ANTENNA][CARRIER]),
            .event_slip          (event_slip[ANTENNA][CARRIER]),
            .event_mark_position (event_mark_position[ANTENNA]),
            .event_row           (event_row[ANTENNA]),
            .bank_busy           (announce[ANTENNA]),
            .drift_next          (drift_next[ANTENNA]),
            .loss_next           (loss_next[ANTENNA]),
            .grant               (pick[r]),
            .granted_last        (granted[r]),
            .ready               (ready[r]),
            .read_fill           (fill[r]),
            .read_sos            (sos[r]),
            .read_offset         (offset[r]),
            .read_bank           (bank[r]),
            .read_row            (row[r]),
            .plan_request        (plan_request[r]),
            .plan_select         (plan_select[r]),
            .plan_writeback      (plan_writeback[r]),
            .plan_word           (plan_word),
            .plan_offset         (plan_offset),
            .plan_count          (plan_count),
            .plan_symbol_start   (plan_symbol_start),
            .plan_since_long     (plan_since_long),
            .plan_new_frame      (plan_new_frame),
            .plan_row            (plan_row),
            .plan_drift          (plan_drift),
            .plan_hold           (plan_hold),
            .plan_windows        (plan_windows),
            .symbol_start        (symbol_start[r]),
            .since_long          (since_long[r]),
            .drift               (drift[r]),
            .drift_mark          (drift_mark[r]),
            .frame_anchor        (frame_anchor[r]),
            .frame_pending       (frame_pending[r]),
            .frame_fresh         (frame_fresh[r]),
            .mark_row            (mark_row[r]),
            .read_word           (read_word[r]),
            .anchored            (anchored[r]),
            .loss_count          (loss_count[r]),
            .overrun_count       (overrun_count[r]),
            .window_count        (window_count[r])
        );
    end

    rimu_axc_planner u_planner (
        .clk_core            (clk_core),
        .core_reset_n        (core_reset_n),
        .test_mode           (test_mode),
        .request             (plan_request),
        .select              (plan_select),
        .writeback           (plan_writeback),
        .read_request        (read_request),
        .read_ring           (read_ring),
        .read_done           (read_done),
        .ring_enable         (ring_enable),
        .ring_base           (ring_base),
        .ring_size           (ring_size),
        .ring_symbol_log2    (ring_symbol_log2),
        .ring_long_period    (ring_long_period),
        .ring_prefix_normal  (ring_prefix_normal),
        .ring_prefix_long    (ring_prefix_long),
        .ring_advance        (ring_advance),
        .symbol_start        (symbol_start),
        .since_long          (since_long),
        .drift               (drift),
        .drift_mark          (drift_mark),
        .frame_anchor        (frame_anchor),
        .frame_pending       (frame_pending),
        .frame_fresh         (frame_fresh),
        .read_word           (read_word),
        .read_row            (row),
        .mark_row            (mark_row),
        .anchored            (anchored),
        .loss_count          (loss_count),
        .overrun_count       (overrun_count),
        .window_count        (window_count),
        .field_enable        (field_enable),
        .field_base          (field_base),
        .field_size          (field_size),
        .field_symbol_log2   (field_symbol_log2),
        .field_long_period   (field_long_period),
        .field_prefix_normal (field_prefix_normal),
        .field_prefix_long   (field_prefix_long),
        .field_advance       (field_advance),
        .field_drift         (field_drift),
        .field_anchored      (field_anchored),
        .field_loss_count    (field_loss_count),
        .field_overrun_count (field_overrun_count),
        .field_window_count  (field_window_count),
        .plan_word           (plan_word),
        .plan_offset         (plan_offset),
        .plan_count          (plan_count),
        .plan_symbol_start   (plan_symbol_start),
        .plan_since_long     (plan_since_long),
        .plan_new_frame      (plan_new_frame),
        .plan_row            (plan_row),
        .plan_drift          (plan_drift),
        .plan_hold           (plan_hold),
        .plan_windows        (plan_windows)
    );

    // Gate each ring by the shared credit, except fill reads
    logic        credit_ok;
    logic [15:0] eligible;
    logic [15:0] above_last;
    logic [15:0] above_pick;
    logic        took_credit;

    assign eligible = ready & (fill | {16{credit_ok}});

    // Pick with and without a credit, and let the credit choose after the
    // pick, so that the credit register's wires to all sixteen rings are
    // not in front of the round robin
    logic [15:0] credit_pick;
    logic [15:0] credit_above;
    logic [15:0] fill_pick;
    logic [15:0] fill_above;

    rimu_axc_arbiter u_arbiter (
        .request    (ready),
        .above_last (above_last),
        .pick       (credit_pick),
        .above_pick (credit_above)
    );

    rimu_axc_arbiter u_fill_arbiter (
        .request    (ready & fill),
        .above_last (above_last),
        .pick       (fill_pick),
        .above_pick (fill_above)
    );

    assign pick = credit_ok ? credit_pick : fill_pick;
    assign above_pick = credit_ok ? credit_above : fill_above;
    assign took_credit = credit_ok & (|(credit_pick & ~fill));
    assign grant_nonfill = took_credit;

    // Count free places in the output stage. The count register leaves out
    // the credit taken on the last edge, which is subtracted a cycle later,
    // so that the pick reaches only the credit flag.
    localparam logic [3:0] OUTPUT_WORDS = 4'd8;

    logic [3:0] credits_open;
    logic       took_last;
    logic [3:0] credits_kept;

    assign credits_kept = credits_open - {3'd0, took_last} + {3'd0, transfer};

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            credits_open <= OUTPUT_WORDS;
            took_last <= 1'b0;
            credit_ok <= 1'b1;
            above_last <= '0;
        end else begin
            credits_open <= credits_kept;
            took_last <= took_credit;
            if (took_credit) begin
                credit_ok <= (credits_kept >= 4'd2);
            end else begin
                credit_ok <= (credits_kept >= 4'd1);
            end
            if (|eligible) begin
                above_last <= above_pick;
            end
        end
    end

    // Name the picked ring for the grant check at the top
    logic [3:0] pick_ring;

    always_comb begin
        pick_ring = '0;
        for (int r = 0; r < 16; r++) begin
            pick_ring = pick_ring | (4'(r) & {4{pick[r]}});
        end
    end

    assign grant_ring = pick_ring;

    // Register the grant (edge 1) one-hot, with the fill and start flags of
    // the granted ring, which its pointer update overwrites on this edge.
    // The tag is encoded from these on edge 2, so the pick meets no
    // sixteen-way select before edge 1.
    logic        grant_valid;
    logic [15:0] granted_fill;
    logic [15:0] granted_sos;
    logic        grant_clock;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            grant_valid <= 1'b0;
            granted <= '0;
        end else begin
            grant_valid <= |eligible;
            granted <= pick;
        end
    end

    rimu_clkgate u_grant_gate (
        .clk       (clk_core),
        .enable    (|eligible),
        .test_mode (test_mode),
        .gated_clk (grant_clock)
    );

    always_ff @(posedge grant_clock) begin
        granted_fill <= pick & fill;
        granted_sos <= pick & sos & ~fill;
    end

    // Register the read of each antenna apart, so that no address wire is
    // shared between slices
    for (genvar a = 0; a < 4; a++) begin : antenna
        logic [3:0] antenna_pick;
        logic [1:0] pick_carrier;
        logic [1:0] pick_bank;
        logic [7:0] pick_row;
        logic       read_clock;

        assign antenna_pick = pick[4*a +: 4];

        always_comb begin
            pick_carrier = '0;
            pick_bank = '0;
            pick_row = '0;
            for (int c = 0; c < 4; c++) begin
                pick_carrier = pick_carrier | (2'(c) & {2{antenna_pick[c]}});
                pick_bank = pick_bank | (bank[4*a + c] & {2{antenna_pick[c]}});
                pick_row = pick_row | (row[4*a + c] & {8{antenna_pick[c]}});
            end
        end

        always_ff @(posedge clk_core) begin
            if (!core_reset_n) begin
                read_valid[a] <= 1'b0;
            end else begin
                read_valid[a] <= |antenna_pick;
            end
        end

        rimu_clkgate u_read_gate (
            .clk       (clk_core),
            .enable    (|eligible[4*a +: 4]),
            .test_mode (test_mode),
            .gated_clk (read_clock)
        );

        logic [1:0] carrier_hold;
        logic [1:0] bank_hold;
        logic [7:0] row_hold;

        always_ff @(posedge read_clock) begin
            carrier_hold <= pick_carrier;
            bank_hold <= pick_bank;
            row_hold <= pick_row;
        end

        assign read_carrier[a] = carrier_hold;
        assign read_bank[a] = bank_hold;
        assign read_row[a] = row_hold;
    end

    // Carry the read tag to the aligner (edges 2 to 4)
    logic       tag2_valid;
    logic [3:0] tag2_ring;
    logic       tag2_fill;
    logic       tag2_sos;
    logic [1:0] tag2_offset;
    logic       tag3_valid;
    logic [3:0] tag3_ring;
    logic       tag3_fill;
    logic       tag3_sos;
    logic [1:0] tag3_offset;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            tag2_valid <= 1'b0;
            tag3_valid <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            tag2_valid <= grant_valid;
            tag3_valid <= tag2_valid;
            stage_valid <= tag3_valid;
        end
    end

    // Encode the granted ring's tag (edge 2), loading only after a grant.
    // A granted ring is reading, so no window start changes its offset on
    // the grant edge, and the offset still holds its value at the grant.
    logic [3:0] granted_ring;
    logic [1:0] granted_offset;
    logic       tag_clock;

    always_comb begin
        granted_ring = '0;
        granted_offset = '0;
        for (int r = 0; r < 16; r++) begin
            granted_ring = granted_ring | (4'(r) & {4{granted[r]}});
            granted_offset = granted_offset | (offset[r] & {2{granted[r]}});
        end
    end

    rimu_clkgate u_tag_gate (
        .clk       (clk_core),
        .enable    (grant_valid),
        .test_mode (test_mode),
        .gated_clk (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
        tag2_ring <= granted_ring;
        tag2_fill <= |granted_fill;
        tag2_sos <= |granted_sos;
        tag2_offset <= granted_offset;
    end

    always_ff @(posedge clk_core) begin
        tag3_ring <= tag2_ring;
        tag3_fill <= tag2_fill;
        tag3_sos <= tag2_sos;
        tag3_offset <= tag2_offset;
        stage_ring <= tag3_ring;
        stage_fill <= tag3_fill;
        stage_sos <= tag3_sos;
        stage_offset <= tag3_offset;
    end

endmodule
