// Rimu-AXC top-level testbench
`timescale 1ns/1ps

module rimu_axc_tb;

    // Register map
    localparam logic [15:0] VERSION = 16'h0000;
    localparam logic [15:0] FRAME_TIME = 16'h0004;
    localparam logic [15:0] FRAME_COUNT = 16'h0008;
    localparam int RING_CTRL = 'h00;
    localparam int RING_MEM = 'h04;
    localparam int RING_SYMBOL = 'h08;
    localparam int RING_PREFIX = 'h0C;
    localparam int RING_ADVANCE = 'h10;
    localparam int RING_DRIFT = 'h14;
    localparam int RING_STATUS = 'h18;
    localparam int RING_WINDOWS = 'h1C;
    localparam int ANT_CTRL = 'h00;
    localparam int ANT_STATUS = 'h04;
    localparam int DROP_COUNT = 'h08;
    localparam int CARRIER_CFG = 'h10;
    localparam int SLIP_COUNT = 'h20;
    localparam int COEF = 'h80;

    // Clocks and resets
    logic clk_core = 0;
    logic [3:0] clk_rx = '0;
    logic clk_reg = 0;
    logic rst_core_n = 0;
    logic [3:0] rst_rx_n = '0;
    logic rst_reg_n = 0;

    // Ingress
    logic [31:0] rx_data [4];
    logic [1:0] rx_carrier [4];
    logic [3:0] rx_valid = '0;

    // Output stream and frame timer
    logic [127:0] fft_data;
    logic [3:0] fft_tag;
    logic fft_sos;
    logic fft_valid;
    logic fft_ready = 0;
    logic frm_strobe = 0;
    logic [23:0] frm_time = '0;

    // Register port
    logic reg_req = 0;
    logic reg_wr = 0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;

    // Test
    logic scan_en = 0;
    logic test_mode = 0;
    logic [16:0] scan_in = 17'h1;
    logic [16:0] scan_out;

    rimu_axc dut (
        .clk_core    (clk_core),
        .clk_rx0     (clk_rx[0]),
        .clk_rx1     (clk_rx[1]),
        .clk_rx2     (clk_rx[2]),
        .clk_rx3     (clk_rx[3]),
        .clk_reg     (clk_reg),
        .rst_core_n  (rst_core_n),
        .rst_rx0_n   (rst_rx_n[0]),
        .rst_rx1_n   (rst_rx_n[1]),
        .rst_rx2_n   (rst_rx_n[2]),
        .rst_rx3_n   (rst_rx_n[3]),
        .rst_reg_n   (rst_reg_n),
        .rx0_data    (rx_data[0]),
        .rx0_carrier (rx_carrier[0]),
        .rx0_valid   (rx_valid[0]),
        .rx1_data    (rx_data[1]),
        .rx1_carrier (rx_carrier[1]),
        .rx1_valid   (rx_valid[1]),
        .rx2_data    (rx_data[2]),
        .rx2_carrier (rx_carrier[2]),
        .rx2_valid   (rx_valid[2]),
        .rx3_data    (rx_data[3]),
        .rx3_carrier (rx_carrier[3]),
        .rx3_valid   (rx_valid[3]),
        .fft_data    (fft_data),
        .fft_tag     (fft_tag),
        .fft_sos     (fft_sos),
        .fft_valid   (fft_valid),
        .fft_ready   (fft_ready),
        .frm_strobe  (frm_strobe),
        .frm_time    (frm_time),
        .reg_req     (reg_req),
        .reg_wr      (reg_wr),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Run control
    string test_name = "workload";
    int seed = 1;
    int errors = 0;
    int max_errors = 12;
    real core_period = 1.01725;
    real rx_period [4] = '{2.71267, 2.71267, 2.71267, 2.71267};
    real reg_period = 10.0;
    real watchdog_ns = 90000.0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %0t ns: %s", $time, message);
        if (errors >= max_errors) begin
            $display("BENCH FAIL too many errors");
            $finish;
        end
    endtask

    function automatic int random_below(input int limit);
        seed = seed * 1103515245 + 12345;
        return ((seed >>> 8) & 32'h7fffff) % limit;
    endfunction

    // Clock generators keep their own edge times, so ps rounding does not accumulate
    initial begin
        realtime next_edge;
        void'($value$plusargs("period_ns=%f", core_period));
        next_edge = 0.25;
        forever begin
            #(next_edge - $realtime);
            clk_core = ~clk_core;
            next_edge = next_edge + core_period / 2.0;
        end
    end

    for (genvar a = 0; a < 4; a++) begin : g_rx_clock
        initial begin
            realtime next_edge;
            next_edge = 0.37 + 0.61 * a;
            forever begin
                #(next_edge - $realtime);
                clk_rx[a] = ~clk_rx[a];
                next_edge = next_edge + rx_period[a] / 2.0;
            end
        end
    end

    initial begin
        realtime next_edge;
        next_edge = 1.3;
        forever begin
            #(next_edge - $realtime);
            clk_reg = ~clk_reg;
            next_edge = next_edge + reg_period / 2.0;
        end
    end

    // Toggle the scan inputs, which functional operation must ignore while
    // scan_en and test_mode are low. scan_out is left unchecked, because once
    // the chains are stitched it follows each chain's last flop, and the bench
    // also runs on the final netlist.
    always @(negedge clk_core) begin
        scan_in <= {scan_in[15:0], scan_in[16] ^ scan_in[13]};
    end

    // Watchdog
    initial begin
        void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
        #(watchdog_ns);
        $display("BENCH FAIL watchdog at %0t ns", $time);
        $finish;
    end

    // Sample value: carrier counter in I and the low Q bits, antenna and carrier on top
    function automatic logic [31:0] sample_word(input int antenna, input int carrier, input int count);
        logic [27:0] counter;
        counter = count[27:0];
        return {antenna[1:0], carrier[1:0], counter[27:16], counter[15:0]};
    endfunction

    // Link stimulus
    int link_mask [4] = '{0, 0, 0, 0};
    int link_burst [4] = '{4, 4, 4, 4};
    bit link_hold [4] = '{0, 0, 0, 0};
    bit link_held [4] = '{1, 1, 1, 1};
    int link_extra [4][4] = '{default: '{default: 0}};
    int link_left [4] = '{0, 0, 0, 0};
    int link_carrier [4] = '{3, 3, 3, 3};
    bit link_started [4][4] = '{default: '{default: 0}};
    int sample_count [4][4] = '{default: '{default: 0}};
    int link_stop [4][4] = '{default: '{default: -1}};

    for (genvar a = 0; a < 4; a++) begin : g_link
        initial begin
            rx_data[a] = '0;
            rx_carrier[a] = '0;
        end

        always @(negedge clk_rx[a]) begin
            int c;
            if (link_left[a] == 0) begin
                if (link_hold[a] || link_mask[a] == 0) begin
                    link_held[a] = 1;
                end else begin
                    link_held[a] = 0;
                    c = link_carrier[a];
                    do c = (c + 1) % 4; while (!link_mask[a][c]);
                    link_carrier[a] = c;
                    link_left[a] = link_burst[a];
                    if (!link_started[a][c]) link_left[a] += link_extra[a][c];
                    link_started[a][c] = 1;
                end
            end
            if (link_left[a] > 0 && !link_held[a]) begin
                c = link_carrier[a];
                rx_valid[a] = 1;
                rx_carrier[a] = c[1:0];
                rx_data[a] = sample_word(a, c, sample_count[a][c]);
                sample_count[a][c]++;
                link_left[a]--;
                // Hold the link once a carrier has sent a chosen number of samples
                if (sample_count[a][c] == link_stop[a][c]) begin
                    link_stop[a][c] = -1;
                    link_hold[a] = 1;
                    link_left[a] = 0;
                end
            end else begin
                rx_valid[a] = 0;
                rx_data[a] = '0;
            end
        end
    end

    // Output ready patterns
    int ready_mode = 0;
    int ready_phase = 0;
    int stall_left = 0;

    always @(negedge clk_core) begin
        ready_phase++;
        case (ready_mode)
            0: fft_ready = 0;
            1: fft_ready = 1;
            2: fft_ready = ready_phase[0];
            3: fft_ready = (ready_phase % 4) != 2;
            4: fft_ready = random_below(100) < 60;
            default: begin
                if (stall_left > 0) begin
                    stall_left--;
                    fft_ready = 0;
                end else begin
                    fft_ready = 1;
                    if (random_below(100) < 4) stall_left = 1 + random_below(24);
                end
            end
        endcase
    end

    // Window checker state, one entry per ring
    int ck_mode [16] = '{default: 0};
    int ck_low [16] = '{default: 0};
    int ck_high [16] = '{default: 0};
    int ck_anchor [16] = '{default: 0};
    int ck_symbol [16] = '{default: 0};
    int ck_last_long [16] = '{default: 0};
    int ck_symbol_start [16] = '{default: 0};
    bit ck_pending [16] = '{default: 0};
    int ck_pending_anchor [16] = '{default: 0};
    bit ck_in_window [16] = '{default: 0};
    int ck_word [16] = '{default: 0};
    int ck_length [16] = '{default: 0};
    int ck_next [16] = '{default: 0};
    bit ck_cut_ok [16] = '{default: 0};
    realtime ck_stop_at [16] = '{default: 0.0};
    int ck_windows [16] = '{default: 0};
    int ck_complete [16] = '{default: 0};
    int ck_beats [16] = '{default: 0};
    int ck_cuts [16] = '{default: 0};
    int ck_map [16] = '{default: 0};
    int ck_vector [16] = '{default: 0};
    bit ck_blind [16] = '{default: 0};
    bit ck_unjudged [16] = '{default: 0};
    bit ck_slack [16] = '{default: 0};
    bit ck_maybe_new [16] = '{default: 0};
    int ck_mark_shift [16] = '{default: 0};
    // Old start of the window after the last one read, and the mark whose frame begins there as a later mark comes
    int ck_next_start [16] = '{default: 0};
    bit ck_frame_begun [16] = '{default: 0};
    int ck_begun_anchor [16] = '{default: 0};
    // Window order in a timeline: the latest window start, the last sample sent, and P_normal - V - 32 of that window
    bit ck_has_last [16] = '{default: 0};
    int ck_last_first [16] = '{default: 0};
    int ck_last_end [16] = '{default: 0};
    int ck_last_margin [16] = '{default: 0};
    bit ck_last_bad [16] = '{default: 0};
    // Window starts recorded for the phases that list them
    bit ck_record [16] = '{default: 0};
    int ck_seen [16][$];
    real drift_burst_ns = 330.0;
    real drift_fast_ns = 1.9;
    bit trace_register = 0;
    bit trace_output = 0;
    bit trace_windows = 0;

    // Ring configuration as the checker expects it, and a change in flight
    int cf_log2 [16] = '{default: 0};
    int cf_period [16] = '{default: 0};
    int cf_normal [16] = '{default: 0};
    int cf_long [16] = '{default: 0};
    int cf_advance [16] = '{default: 0};
    int nf_state [16] = '{default: 0};
    int nf_must_at [16] = '{default: 0};
    int nf_log2 [16] = '{default: 0};
    int nf_period [16] = '{default: 0};
    int nf_normal [16] = '{default: 0};
    int nf_long [16] = '{default: 0};
    int nf_advance [16] = '{default: 0};
    bit ring_on [16] = '{default: 0};

    // Model vectors
    localparam int VECTORS = 6;
    localparam int VECTOR_WINDOWS = 64;
    logic [31:0] model_windows [VECTORS * VECTOR_WINDOWS];

    initial begin
        $readmemh("tests/cases/axc/windows_s128_n12_l20_v0.hex", model_windows, 0 * VECTOR_WINDOWS, 1 * VECTOR_WINDOWS - 1);
        $readmemh("tests/cases/axc/windows_s128_n9_l73_v0.hex", model_windows, 1 * VECTOR_WINDOWS, 2 * VECTOR_WINDOWS - 1);
        $readmemh("tests/cases/axc/windows_s128_n9_l73_v1.hex", model_windows, 2 * VECTOR_WINDOWS, 3 * VECTOR_WINDOWS - 1);
        $readmemh("tests/cases/axc/windows_s128_n9_l73_v2.hex", model_windows, 3 * VECTOR_WINDOWS, 4 * VECTOR_WINDOWS - 1);
        $readmemh("tests/cases/axc/windows_s128_n9_l73_v3.hex", model_windows, 4 * VECTOR_WINDOWS, 5 * VECTOR_WINDOWS - 1);
        $readmemh("tests/cases/axc/windows_s256_n18_l26_v5.hex", model_windows, 5 * VECTOR_WINDOWS, 6 * VECTOR_WINDOWS - 1);
    end

    // Symbol 0 and every symbol a period or more after the last long one
    function automatic int prefix_of(input int normal, input int long_prefix, input int period, input int symbol, input int last_long);
        return (symbol == 0 || symbol - last_long >= period) ? long_prefix : normal;
    endfunction

    // Value of ring sample index under each stimulus map
    function automatic int value_at(input int map, input int index);
        int phase;
        if (map == 0) return index;
        phase = index & 3;
        return 3 * (index >>> 2) - 4 + (phase == 3 ? 2 : phase);
    endfunction

    // Index of the first sample of a word from its values
    function automatic int index_of(input int map, input int v0, input int v1, input int v2, input int v3);
        int phase;
        int base;
        if (map == 0) return v0;
        if (v0 + 1 == v1 && v1 + 1 == v2 && v2 == v3) begin
            phase = 0;
            base = v0 + 4;
        end else if (v0 + 1 == v1 && v1 == v2 && v2 + 1 == v3) begin
            phase = 1;
            base = v0 + 3;
        end else if (v0 == v1 && v1 + 1 == v2 && v2 + 1 == v3) begin
            phase = 2;
            base = v0 + 2;
        end else begin
            phase = 3;
            base = v0 + 2;
        end
        return 4 * (base / 3) + phase;
    endfunction

    function automatic int config_value(input int r, input bit use_new, input int field);
        case (field)
            0: return use_new ? nf_log2[r] : cf_log2[r];
            1: return use_new ? nf_period[r] : cf_period[r];
            2: return use_new ? nf_normal[r] : cf_normal[r];
            3: return use_new ? nf_long[r] : cf_long[r];
            default: return use_new ? nf_advance[r] : cf_advance[r];
        endcase
    endfunction

    // Start of the next window under one configuration, and whether a new frame begins there.
    // The checker counts in sample values, where a slip and its drift count cancel, so D does not appear.
    function automatic int expected_start(input int r, input bit use_new, output bit new_frame);
        int normal;
        int long_prefix;
        int period;
        int advance;
        int start;
        normal = config_value(r, use_new, 2);
        long_prefix = config_value(r, use_new, 3);
        period = config_value(r, use_new, 1);
        advance = config_value(r, use_new, 4);
        start = ck_anchor[r] + ck_symbol_start[r] + prefix_of(normal, long_prefix, period, ck_symbol[r], ck_last_long[r]) - advance;
        new_frame = 0;
        // The first window whose old start is at or beyond A' + P_normal - V - 32 is window 0 of the new frame
        if (ck_pending[r] && start >= ck_pending_anchor[r] + normal - advance - 32) begin
            new_frame = 1;
            start = ck_pending_anchor[r] + long_prefix - advance;
        end
        return start;
    endfunction

    task automatic begin_frame(input int r, input int anchor);
        ck_anchor[r] = anchor;
        ck_symbol[r] = 0;
        ck_last_long[r] = 0;
        ck_symbol_start[r] = 0;
        $display("ring %0d new frame at sample %0d", r, anchor);
    endtask

    task automatic commit_config(input int r);
        cf_log2[r] = nf_log2[r];
        cf_period[r] = nf_period[r];
        cf_normal[r] = nf_normal[r];
        cf_long[r] = nf_long[r];
        cf_advance[r] = nf_advance[r];
        nf_state[r] = 0;
    endtask

    // Check one output word
    task automatic check_beat(input int r, input bit sos, input logic [127:0] data);
        int values [4];
        int antenna;
        int carrier;
        int first;
        int start_old;
        int start_new;
        bit frame_old;
        bit frame_new;
        bit use_new;
        bit new_frame;
        int long_prefix;
        int advance;
        int symbol_length;
        int expected;
        bit skip;
        bit begun;
        antenna = r / 4;
        carrier = r % 4;
        ck_beats[r]++;

        // Decode samples
        for (int i = 0; i < 4; i++) begin
            logic [31:0] s;
            s = data[32 * i +: 32];
            values[i] = int'({4'b0, s[27:16], s[15:0]});
            if (s[31:30] != antenna[1:0] || s[29:28] != carrier[1:0])
                fail($sformatf("ring %0d word carries a sample of antenna %0d carrier %0d", r, s[31:30], s[29:28]));
        end

        if (ck_stop_at[r] > 0.0 && $realtime > ck_stop_at[r])
            fail($sformatf("ring %0d delivered a word after it had to stop", r));

        if (sos) begin
            if (ck_in_window[r]) begin
                if (!ck_cut_ok[r])
                    fail($sformatf("ring %0d window %0d cut after %0d of %0d words", r, ck_windows[r], ck_word[r], ck_length[r]));
                ck_cuts[r]++;
            end
            ck_in_window[r] = 0;
            ck_maybe_new[r] = 0;
            first = index_of(ck_map[r], values[0], values[1], values[2], values[3]);
            skip = 0;
            if (ck_record[r]) ck_seen[r].push_back(first);
            if (nf_state[r] != 0 && ck_windows[r] >= nf_must_at[r]) commit_config(r);
            ck_unjudged[r] = ck_blind[r];
            if (trace_windows)
                $display("%t ring %0d window %0d starts at sample %0d (%0d words seen of the last)", $realtime, r, ck_windows[r], values[0], ck_word[r]);

            if (ck_blind[r]) begin
                $display("ring %0d window %0d at sample %0d not judged", r, ck_windows[r], values[0]);
            end else if (ck_mode[r] == 0) begin
                fail($sformatf("ring %0d started a window while unanchored (first sample %0d)", r, values[0]));
                return;
            end else if (ck_mode[r] == 1) begin
                if (nf_state[r] != 0) commit_config(r);
                long_prefix = cf_long[r];
                advance = cf_advance[r];
                ck_anchor[r] = first - long_prefix + advance;
                if (value_at(ck_map[r], ck_anchor[r]) < ck_low[r] || value_at(ck_map[r], ck_anchor[r]) > ck_high[r])
                    fail($sformatf("ring %0d anchored on sample %0d, outside %0d to %0d", r, value_at(ck_map[r], ck_anchor[r]), ck_low[r], ck_high[r]));
                ck_symbol[r] = 0;
                ck_last_long[r] = 0;
                ck_symbol_start[r] = 0;
                ck_mode[r] = 2;
                ck_has_last[r] = 0;
                $display("ring %0d anchored at sample %0d", r, value_at(ck_map[r], ck_anchor[r]));
            end else begin
                begun = ck_frame_begun[r];
                ck_frame_begun[r] = 0;
                if (begun) begin_frame(r, ck_begun_anchor[r]);
                start_old = expected_start(r, 0, frame_old);
                use_new = 0;
                new_frame = frame_old;
                if (nf_state[r] != 0) begin
                    start_new = expected_start(r, 1, frame_new);
                    if (first == start_new && first == start_old && frame_new == frame_old && nf_log2[r] != cf_log2[r]) begin
                        ck_maybe_new[r] = 1;
                    end else if (first == start_new) begin
                        use_new = 1;
                        new_frame = frame_new;
                    end
                end
                if (!use_new && ck_slack[r] && first == start_old - 1) begin
                    $display("ring %0d windows one sample early after relief", r);
                    ck_mark_shift[r] = 1;
                    ck_anchor[r]--;
                    start_old--;
                end
                ck_slack[r] = 0;
                expected = use_new ? start_new : start_old;
                if (ck_has_last[r] && first <= ck_last_first[r]) begin
                    // Window starts of a timeline only grow: this window is one sent again, not the one expected
                    fail($sformatf("ring %0d window %0d starts at sample %0d, at or before its last window at %0d: samples %0d to %0d sent twice (expected a window at %0d)",
                                   r, ck_windows[r], value_at(ck_map[r], first), value_at(ck_map[r], ck_last_first[r]), value_at(ck_map[r], first),
                                   value_at(ck_map[r], ck_last_end[r] < first + (1 << cf_log2[r]) - 1 ? ck_last_end[r] : first + (1 << cf_log2[r]) - 1),
                                   value_at(ck_map[r], expected)));
                    skip = 1;
                end else if (first != expected) begin
                    fail($sformatf("ring %0d window %0d starts at sample %0d, expected %0d%s%s", r, ck_windows[r], value_at(ck_map[r], first),
                                   value_at(ck_map[r], start_old), nf_state[r] != 0 ? $sformatf(" or %0d", value_at(ck_map[r], start_new)) : "",
                                   new_frame ? $sformatf(" as window 0 of the frame marked at sample %0d", value_at(ck_map[r], ck_pending_anchor[r])) : ""));
                    if (new_frame && first < expected) begin
                        // A window of the old frame where window 0 of the new one was due: the new frame is still to come
                        skip = 1;
                    end else if (!new_frame) begin
                        // Go on from the design's start, so that one wrong prefix is reported once
                        ck_symbol_start[r] += first - expected;
                    end
                end
                if (!skip) begin
                    if (use_new) commit_config(r);
                    if (new_frame || begun) begin
                        // A mark far from the old symbol grid puts window 0 over the end of the old frame's last window
                        if (ck_has_last[r] && !ck_last_bad[r] && first <= ck_last_end[r])
                            $display("ring %0d window 0 of the new frame at sample %0d overlaps the old frame's last window up to sample %0d, as the frame rule places it",
                                     r, value_at(ck_map[r], first), value_at(ck_map[r], ck_last_end[r]));
                    end else if (ck_has_last[r] && first <= ck_last_end[r]) begin
                        fail($sformatf("ring %0d window %0d at sample %0d overlaps the window before it in its frame: samples %0d to %0d sent twice", r,
                                       ck_windows[r], value_at(ck_map[r], first), value_at(ck_map[r], first), value_at(ck_map[r], ck_last_end[r])));
                    end
                    if (new_frame) begin
                        begin_frame(r, ck_pending_anchor[r]);
                        ck_pending[r] = 0;
                    end
                end
            end

            // Compare with the model vectors
            if (!skip && !ck_blind[r] && ck_vector[r] >= 0 && ck_symbol[r] < VECTOR_WINDOWS) begin
                if (first - ck_anchor[r] != int'(model_windows[ck_vector[r] * VECTOR_WINDOWS + ck_symbol[r]]))
                    fail($sformatf("ring %0d window %0d offset %0d, model %0d", r, ck_symbol[r], first - ck_anchor[r],
                                   int'(model_windows[ck_vector[r] * VECTOR_WINDOWS + ck_symbol[r]])));
            end

            symbol_length = 1 << cf_log2[r];
            ck_in_window[r] = 1;
            ck_word[r] = 0;
            ck_length[r] = symbol_length / 4;
            ck_next[r] = first;
            if (!skip) begin
                ck_symbol_start[r] += prefix_of(cf_normal[r], cf_long[r], cf_period[r], ck_symbol[r], ck_last_long[r]) + symbol_length;
                if (ck_symbol[r] == 0 || ck_symbol[r] - ck_last_long[r] >= cf_period[r])
                    ck_last_long[r] = ck_symbol[r];
                ck_symbol[r]++;
            end
            if (!ck_has_last[r] || first > ck_last_first[r]) begin
                ck_last_first[r] = first;
                ck_last_margin[r] = cf_normal[r] - cf_advance[r] - 32;
            end
            if (!ck_has_last[r] || first + symbol_length - 1 > ck_last_end[r]) ck_last_end[r] = first + symbol_length - 1;
            ck_has_last[r] = 1;
            ck_last_bad[r] = skip;
            ck_windows[r]++;
        end else if (!ck_in_window[r] && ck_maybe_new[r] && values[0] == value_at(ck_map[r], ck_next[r])) begin
            // Same start under both configurations: the length tells which one the window took
            ck_maybe_new[r] = 0;
            ck_symbol_start[r] += (1 << nf_log2[r]) - (1 << cf_log2[r]);
            commit_config(r);
            ck_in_window[r] = 1;
            ck_length[r] = (1 << cf_log2[r]) / 4;
            ck_complete[r]--;
            ck_last_end[r] = ck_next[r] - 4 * ck_word[r] + (1 << cf_log2[r]) - 1;
            ck_last_margin[r] = cf_normal[r] - cf_advance[r] - 32;
        end else if (!ck_in_window[r] && values[0] == value_at(ck_map[r], ck_next[r])) begin
            fail($sformatf("ring %0d window %0d goes on past its %0d words (sample %0d)", r, ck_windows[r] - 1, ck_length[r], values[0]));
            ck_in_window[r] = 1;
            ck_length[r] = 1 << 30;
        end else if (!ck_in_window[r]) begin
            fail($sformatf("ring %0d word outside a window (sample %0d)", r, values[0]));
            return;
        end

        // Compare samples
        for (int i = 0; i < 4 && !ck_unjudged[r]; i++) begin
            if (values[i] != value_at(ck_map[r], ck_next[r] + i)) begin
                fail($sformatf("ring %0d window %0d word %0d holds samples %0d %0d %0d %0d, expected %0d to %0d", r, ck_windows[r] - 1,
                               ck_word[r], values[0], values[1], values[2], values[3], value_at(ck_map[r], ck_next[r]),
                               value_at(ck_map[r], ck_next[r] + 3)));
                break;
            end
        end
        ck_next[r] += 4;
        ck_word[r]++;
        if (ck_word[r] == ck_length[r]) begin
            ck_in_window[r] = 0;
            ck_complete[r]++;
            ck_next_start[r] = ck_anchor[r] + ck_symbol_start[r] - cf_advance[r]
                             + prefix_of(cf_normal[r], cf_long[r], cf_period[r], ck_symbol[r], ck_last_long[r]);
        end
    endtask

    // Output monitor
    longint core_cycles = 0;
    longint beats = 0;
    int beats_of [16] = '{default: 0};
    bit hold_pending = 0;
    logic [127:0] hold_data;
    logic [3:0] hold_tag;
    logic hold_sos;
    int core_reset_edges = 0;
    bit expect_quiet = 0;
    bit gap_watch = 0;
    longint gap_last [16] = '{default: 0};
    int gap_most [16] = '{default: 0};

    always @(posedge clk_core) begin
        core_cycles++;
        if (!rst_core_n) core_reset_edges++;
        else core_reset_edges = 0;

        // Hold data while stalled
        if (hold_pending && rst_core_n) begin
            if (!fft_valid) fail("fft_valid fell while fft_ready was low");
            else if (fft_data != hold_data || fft_tag != hold_tag || fft_sos != hold_sos)
                fail("output word changed while fft_ready was low");
        end
        hold_pending = fft_valid && !fft_ready && rst_core_n;
        hold_data = fft_data;
        hold_tag = fft_tag;
        hold_sos = fft_sos;

        // Stay quiet in reset: the logic enters reset at most three edges after the pin falls
        if (core_reset_edges >= 5 && fft_valid) fail("fft_valid high while the core is in reset");
        if (expect_quiet && fft_valid) fail("fft_valid high with every ring disabled");

        if (trace_output)
            $display("%t clk_core: fft_valid %b fft_ready %b fft_tag %0d fft_sos %b", $realtime, fft_valid, fft_ready, fft_tag, fft_sos);
        if (fft_valid && fft_ready && rst_core_n) begin
            beats++;
            beats_of[fft_tag]++;
            // Judge gaps inside windows only. A window's first word waits for the
            // planner, which serves one window start at a time, and for its hold
            // sample to be written.
            if (gap_watch && gap_last[fft_tag] > 0 && !fft_sos && beats - gap_last[fft_tag] > gap_most[fft_tag])
                gap_most[fft_tag] = int'(beats - gap_last[fft_tag]);
            gap_last[fft_tag] = beats;
            check_beat(int'(fft_tag), fft_sos, fft_data);
        end
    end

    // Register port checks on clk_reg
    int reg_reset_edges = 0;
    int core_reset_reg_edges = 0;
    logic ack_before = 0;
    realtime last_ack_rise = 0.0;

    always @(posedge clk_reg) begin
        if (trace_register)
            $display("%t clk_reg: rst_reg_n %b rst_core_n %b reg_req %b reg_wr %b reg_ack %b reg_rdata %h",
                     $realtime, rst_reg_n, rst_core_n, reg_req, reg_wr, reg_ack, reg_rdata);
        // A rise shows here one edge late, so judge it by the reset levels at that earlier edge.
        // The logic is in reset from the fourth edge with the pin low.
        if (reg_ack && !ack_before) last_ack_rise = $realtime;
        if (reg_ack && !ack_before && reg_reset_edges >= 4) fail("reg_ack rose while the register port was in reset");
        if (reg_ack && !ack_before && core_reset_reg_edges >= 3) fail("reg_ack rose while the core was in reset");
        if (rst_reg_n && reg_reset_edges >= 5 && reg_ack) fail("reg_ack high as rst_reg_n rises");
        if (reg_req && !rst_reg_n) fail("bench drove reg_req in register reset");
        ack_before = reg_ack;
        if (!rst_reg_n) reg_reset_edges++;
        else reg_reset_edges = 0;
        if (!rst_core_n) core_reset_reg_edges++;
        else core_reset_reg_edges = 0;
    end

    // Register access with the handshake limits
    longint reg_accesses = 0;

    task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata, output logic [31:0] rdata,
                              input int ack_limit = 13, input bit immediate = 0);
        int cycles;
        if (!immediate) @(negedge clk_reg);
        reg_wr = write;
        reg_addr = address;
        reg_wdata = wdata;
        reg_req = 1;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
            if (cycles > ack_limit + 40) begin
                fail($sformatf("no reg_ack for address %h", address));
                break;
            end
        end while (!reg_ack);
        if (cycles > ack_limit) fail($sformatf("reg_ack %0d cycles after reg_req for address %h", cycles, address));
        rdata = reg_rdata;
        @(negedge clk_reg);
        if (reg_ack && reg_rdata != rdata) fail($sformatf("reg_rdata changed while reg_ack was high, address %h", address));
        reg_req = 0;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
            if (reg_ack && reg_rdata != rdata) fail($sformatf("reg_rdata changed while reg_ack was high, address %h", address));
            if (cycles > 40) begin
                fail($sformatf("reg_ack stuck high for address %h", address));
                break;
            end
        end while (reg_ack);
        if (cycles > 7) fail($sformatf("reg_ack fell %0d cycles after reg_req, address %h", cycles, address));
        reg_accesses++;
    endtask

    task automatic wr(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1, address, data, unused);
    endtask

    task automatic rd(input logic [15:0] address, output logic [31:0] data);
        reg_access(0, address, '0, data);
    endtask

    task automatic rd_expect(input logic [15:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hffffffff);
        logic [31:0] data;
        rd(address, data);
        if ((data & mask) !== (expected & mask)) fail($sformatf("%s reads %h, expected %h", what, data, expected));
    endtask

    // Read in the first clk_reg cycle after a reset ends: the request is raised at once
    task automatic rd_first_cycle(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_access(0, address, '0, data, 17, 1);
        if (data !== expected) fail($sformatf("%s reads %h in the first cycle after reset, expected %h", what, data, expected));
    endtask

    function automatic logic [15:0] ring_reg(input int r, input int offset);
        return 16'(32'h0100 + 32 * r + offset);
    endfunction

    function automatic logic [15:0] ant_reg(input int a, input int offset);
        return 16'(32'h1000 + 256 * a + offset);
    endfunction

    // Wait tasks
    task automatic cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // Reset every domain and start from idle
    task automatic power_up();
        for (int r = 0; r < 16; r++) begin
            ck_mode[r] = 0;
            ck_vector[r] = -1;
            ck_map[r] = 0;
            cf_log2[r] = 7;
            cf_period[r] = 7;
            cf_normal[r] = 9;
            cf_long[r] = 10;
            cf_advance[r] = 0;
        end
        rst_core_n = 0;
        rst_rx_n = '0;
        rst_reg_n = 0;
        #60;
        rst_reg_n = 1;
        #3.1;
        rst_rx_n = 4'hF;
        #2.3;
        rst_core_n = 1;
        #120;
        $display("reset done at %0t ns", $time);
    endtask

    // Pass-through filter: L = 2, M = 2, coefficient 6 = 1024 gives the input three samples late.
    // Spread over coefficients 0 to 7 at 128 each (shape 1), every cell works and a sample ramp still comes out three
    // samples late, with the accumulator half way between two outputs, so any loss in it moves the output.
    // Coefficients 4 and 6 at 511 and 513 (shape 2) leave the accumulator one below that edge, so any excess moves it.
    task automatic antenna_passthrough(input int a, input int carriers, input int burst, input int shape = 0);
        wr(ant_reg(a, ANT_CTRL), 32'd2);
        if (shape == 1) begin
            for (int i = 0; i < 4; i++) wr(ant_reg(a, COEF + 4 * i), 32'h0080_0080);
        end else if (shape == 2) begin
            wr(ant_reg(a, COEF + 4 * 2), 32'h0000_01FF);
            wr(ant_reg(a, COEF + 4 * 3), 32'h0000_0201);
        end else begin
            wr(ant_reg(a, COEF + 4 * 3), 32'h0000_0400);
        end
        link_burst[a] = burst;
        for (int c = 0; c < 4; c++) begin
            if (carriers[c]) begin
                wr(ant_reg(a, CARRIER_CFG + 4 * c), (32'd2 << 8) | 32'd1);
                link_mask[a] |= 1 << c;
            end
        end
    endtask

    task automatic ring_setup(input int r, input int log2, input int period, input int normal, input int long_prefix, input int advance);
        if (log2 != 7 || period != 7) wr(ring_reg(r, RING_SYMBOL), (period << 8) | log2);
        if (normal != 9 || long_prefix != 10) wr(ring_reg(r, RING_PREFIX), (long_prefix << 16) | normal);
        if (advance != 0) wr(ring_reg(r, RING_ADVANCE), advance);
        cf_log2[r] = log2;
        cf_period[r] = period;
        cf_normal[r] = normal;
        cf_long[r] = long_prefix;
        cf_advance[r] = advance;
    endtask

    task automatic ring_enable(input int r);
        wr(ring_reg(r, RING_CTRL), 32'd1);
        ring_on[r] = 1;
        expect_quiet = 0;
    endtask

    // Frame strobe, after a pause of every link when exact anchors are wanted
    int strobes = 0;
    int last_frame_time = 0;

    task automatic strobe(input bit paused);
        int count;
        int low;
        int high;
        if (paused) begin
            for (int a = 0; a < 4; a++) link_hold[a] = 1;
            for (int a = 0; a < 4; a++) wait (link_held[a]);
            cycles(120);
        end
        @(negedge clk_core);
        frm_strobe = 1;
        last_frame_time = (last_frame_time + 24'h1234 + 7 * strobes) & 24'hffffff;
        frm_time = last_frame_time[23:0];
        for (int r = 0; r < 16; r++) begin
            if (ring_on[r] && link_mask[r / 4][r % 4]) begin
                count = sample_count[r / 4][r % 4];
                if (paused && ck_map[r] == 0) begin
                    low = count - 3 - ck_mark_shift[r];
                    high = low;
                end else begin
                    low = count - 48;
                    high = count + 1;
                end
                if (ck_mode[r] == 2) begin
                    if (low != high) fail("bench: mid-traffic strobe on an anchored ring");
                    // A window sent before its mark was seen must start before the mark's threshold
                    if (ck_has_last[r] && ck_last_first[r] >= low + ck_last_margin[r]) begin
                        fail($sformatf("ring %0d sent its window at sample %0d before the mark at sample %0d, whose threshold at %0d makes it window 0 of a new frame",
                                       r, ck_last_first[r], low, low + ck_last_margin[r]));
                        ck_last_bad[r] = 1;
                    end
                    // A pending mark that the ring has reached keeps its frame, whose window 0 this mark can
                    // replace. The ring plans its next window once the window before has been read, and a paused
                    // strobe leaves it the time to do so.
                    if (ck_pending[r] && !ck_in_window[r] && nf_state[r] == 0
                        && ck_next_start[r] >= ck_pending_anchor[r] + cf_normal[r] - cf_advance[r] - 32) begin
                        ck_frame_begun[r] = 1;
                        ck_begun_anchor[r] = ck_pending_anchor[r];
                        ck_next_start[r] = ck_pending_anchor[r] + cf_long[r] - cf_advance[r];
                    end
                    ck_pending[r] = 1;
                    ck_pending_anchor[r] = low;
                end else begin
                    ck_mode[r] = 1;
                    ck_frame_begun[r] = 0;
                    ck_low[r] = low;
                    ck_high[r] = high;
                    ck_stop_at[r] = 0.0;
                    ck_cut_ok[r] = 0;
                end
            end
        end
        @(negedge clk_core);
        frm_strobe = 0;
        strobes++;
        $display("strobe %0d at %0t ns%s", strobes, $time, paused ? " after a pause" : "");
        if (paused) begin
            cycles(6);
            for (int a = 0; a < 4; a++) link_hold[a] = 0;
        end
    endtask

    // Stop a ring in the checker: words may still drain until the deadline
    task automatic ring_stops(input int r, input real drain_ns);
        ck_cut_ok[r] = 1;
        ck_stop_at[r] = $realtime + drain_ns;
        ck_pending[r] = 0;
    endtask

    task automatic ring_stopped(input int r);
        if (ck_in_window[r]) ck_cuts[r]++;
        ck_mode[r] = 0;
        ck_in_window[r] = 0;
    endtask

    task automatic expect_windows(input int r, input int minimum, input string what);
        if (ck_complete[r] < minimum) fail($sformatf("ring %0d completed %0d windows %s, expected at least %0d", r, ck_complete[r], what, minimum));
        else $display("ring %0d: %0d windows, %0d words %s", r, ck_complete[r], ck_beats[r], what);
    endtask

    task automatic expect_frames();
        rd_expect(FRAME_COUNT, strobes & 16'hffff, "FRAME_COUNT");
        if (strobes > 0) rd_expect(FRAME_TIME, last_frame_time, "FRAME_TIME");
    endtask

    // Register config change: old until the request, either until the ring has surely started a window after it, then new
    task automatic change_ring(input int r, input int log2, input int period, input int normal, input int long_prefix, input int advance);
        nf_log2[r] = log2;
        nf_period[r] = period;
        nf_normal[r] = normal;
        nf_long[r] = long_prefix;
        nf_advance[r] = advance;
        nf_must_at[r] = 1 << 30;
        nf_state[r] = 1;
        if (log2 != cf_log2[r] || period != cf_period[r]) wr(ring_reg(r, RING_SYMBOL), (period << 8) | log2);
        if (normal != cf_normal[r] || long_prefix != cf_long[r]) wr(ring_reg(r, RING_PREFIX), (long_prefix << 16) | normal);
        if (advance != cf_advance[r]) wr(ring_reg(r, RING_ADVANCE), advance);
        // The write has landed. A ring starts a window only once it has read the one before, and at most 24 words
        // of a window wait in the output stage: if more are still to come, the ring has not started its next
        // window, which takes the change. Otherwise that window may be either, and the one after takes it.
        if (ck_in_window[r] && ck_length[r] - ck_word[r] >= 24) nf_must_at[r] = ck_windows[r];
        else nf_must_at[r] = ck_windows[r] + 1;
    endtask

    task automatic status_of(input int r, output int anchored, output int losses, output int overruns);
        logic [31:0] data;
        rd(ring_reg(r, RING_STATUS), data);
        anchored = data[0];
        losses = data[15:8];
        overruns = data[23:16];
    endtask

    task automatic expect_status(input int r, input int anchored, input int losses, input int overruns);
        int a;
        int l;
        int o;
        status_of(r, a, l, o);
        if (a != anchored || l != losses || o != overruns)
            fail($sformatf("ring %0d RING_STATUS anchored %0d losses %0d overruns %0d, expected %0d %0d %0d", r, a, l, o, anchored, losses, overruns));
    endtask

    // Compare windows started with windows seen, once traffic has drained
    task automatic expect_window_count(input int r);
        logic [31:0] data;
        rd(ring_reg(r, RING_WINDOWS), data);
        if (int'(data[15:0]) != (ck_windows[r] & 16'hffff) && int'(data[15:0]) != ((ck_windows[r] + 1) & 16'hffff))
            fail($sformatf("ring %0d RING_WINDOWS %0d, seen %0d", r, data[15:0], ck_windows[r]));
    endtask

    task automatic stop_links();
        for (int a = 0; a < 4; a++) link_hold[a] = 1;
        for (int a = 0; a < 4; a++) wait (link_held[a]);
    endtask

    task automatic finish_run();
        $display("%0d core cycles, %0d output words, %0d register accesses", core_cycles, beats, reg_accesses);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    `include "rimu_axc_tb_tests.svh"

    // Read the run's arguments
    bit arguments_read = 0;
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("drift_burst_ns=%f", drift_burst_ns));
        void'($value$plusargs("drift_fast_ns=%f", drift_fast_ns));
        trace_register = $test$plusargs("trace_register");
        trace_windows = $test$plusargs("trace_windows");
        void'($value$plusargs("max_errors=%d", max_errors));
        $timeformat(-9, 1, "", 0);
        $display("test %s seed %0d core period %0.5f ns", test_name, seed, core_period);
        case (test_name)
            "workload", "stalls", "unaligned", "successive", "fourthirds", "rxreset",
            "corereset", "regsweep", "reconfig", "overrun", "drift", "ringsize": ;
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase
        arguments_read = 1;
    end

    // Give each test an initial block of its own. Verilator inlines every
    // task into the process that calls it, and one process for all tests
    // made a single C++ function that took most of the bench's compile.
`define RIMU_AXC_TEST(name, run) \
    initial begin \
        wait (arguments_read); \
        if (test_name == name) begin \
            run; \
            finish_run(); \
        end \
    end

    `RIMU_AXC_TEST("workload", run_workload())
    `RIMU_AXC_TEST("stalls", run_stalls())
    `RIMU_AXC_TEST("unaligned", run_unaligned())
    `RIMU_AXC_TEST("successive", run_successive())
    `RIMU_AXC_TEST("fourthirds", run_four_thirds())
    `RIMU_AXC_TEST("rxreset", run_rx_reset())
    `RIMU_AXC_TEST("corereset", run_core_reset())
    `RIMU_AXC_TEST("regsweep", run_register_sweep())
    `RIMU_AXC_TEST("reconfig", run_reconfigure())
    `RIMU_AXC_TEST("overrun", run_overrun())
    `RIMU_AXC_TEST("drift", run_drift())
    `RIMU_AXC_TEST("ringsize", run_ring_size())

`undef RIMU_AXC_TEST

endmodule
