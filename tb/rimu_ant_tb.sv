// Antenna partition testbench

`timescale 1ns/1ps

module rimu_ant_tb;

    localparam int STIMULUS_SIZE = 8192;
    localparam int EXPECTED_SIZE = 32768;
    localparam int TABLE_SIZE = 65536;
    localparam int SAMPLE_LIMIT = 16384;
    localparam int ERROR_LIMIT = 10;
    localparam int STROBE_LIMIT = 64;
    localparam int FLUSH_SAMPLES = 24;
    localparam int FLUSH_PADDING = 8;
    localparam real WATCHDOG_NS = 150000.0;

    // Stimulus operations
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_BURST = 8'h02;
    localparam logic [7:0] OP_IDLE = 8'h03;
    localparam logic [7:0] OP_SEED = 8'h04;
    localparam logic [7:0] OP_WRITE = 8'h05;
    localparam logic [7:0] OP_READ = 8'h06;
    localparam logic [7:0] OP_READ_RANGE = 8'h07;
    localparam logic [7:0] OP_READ_ALTERNATIVE = 8'h08;
    localparam logic [7:0] OP_STROBE = 8'h09;
    localparam logic [7:0] OP_RESET_CORE = 8'h0A;
    localparam logic [7:0] OP_RESET_RX = 8'h0B;
    localparam logic [7:0] OP_WAIT_CONFIG = 8'h0C;
    localparam logic [7:0] OP_WAIT_CORE = 8'h0D;
    localparam logic [7:0] OP_PHASE = 8'h0E;
    localparam logic [7:0] OP_MEASURE_BEGIN = 8'h0F;
    localparam logic [7:0] OP_MEASURE_END = 8'h10;
    localparam logic [7:0] OP_RELIEF = 8'h11;
    localparam logic [7:0] OP_CHECK_SLIPS = 8'h12;
    localparam logic [7:0] OP_CHECK_DROP_CORE = 8'h13;
    localparam logic [7:0] OP_MARKS = 8'h14;
    localparam logic [7:0] OP_CHECK_SPACING = 8'h15;
    localparam logic [7:0] OP_CHECK_LOSSES = 8'h16;
    localparam logic [7:0] OP_FLUSH_BOUND = 8'h17;
    localparam logic [7:0] OP_RELIEF_TRIM = 8'h18;
    localparam logic [7:0] OP_RX_STRETCH = 8'h19;
    localparam logic [7:0] OP_FLUSH_LIMIT = 8'h1A;
    localparam logic [7:0] OP_FLUSH_TRIAL = 8'h1B;
    localparam logic [7:0] OP_FLUSH_REPORT = 8'h1C;
    localparam logic [7:0] OP_CORE_PULSE = 8'h1D;

    // Expected record types
    localparam logic [3:0] RECORD_OUT = 4'd1;
    localparam logic [3:0] RECORD_OUT_ANY = 4'd2;
    localparam logic [3:0] RECORD_LOSS = 4'd3;
    localparam logic [3:0] RECORD_LOSS_ANY = 4'd4;
    localparam logic [3:0] RECORD_TRUNCATE = 4'd5;
    localparam logic [3:0] RECORD_CUT = 4'd6;
    localparam logic [3:0] RECORD_MARK = 4'd7;

    localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
    localparam logic [7:0] ADDRESS_STATUS = 8'h04;
    localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h08;
    localparam logic [7:0] ADDRESS_CARRIER = 8'h10;
    localparam logic [7:0] ADDRESS_COEFFICIENT = 8'h80;
    localparam logic [7:0] ADDRESS_SLIP_COUNT = 8'h20;

    // Design ports
    logic         clk_core = 1'b0;
    logic         clk_rx = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_rx_n = 1'b0;
    logic [31:0]  rx_data = '0;
    logic [1:0]   rx_carrier = '0;
    logic         rx_valid = 1'b0;
    logic         frm_strobe = 1'b0;
    logic         pk_valid;
    logic [1:0]   pk_kind;
    logic [1:0]   pk_carrier;
    logic [127:0] pk_data;
    logic         pk_mark;
    logic [1:0]   pk_mark_pos;
    logic         cfg_req = 1'b0;
    logic         cfg_wr = 1'b0;
    logic [7:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [1:0]   scan_in = '0;
    logic [1:0]   scan_out;

    rimu_ant dut (
        .clk_core    (clk_core),
        .clk_rx      (clk_rx),
        .rst_core_n  (rst_core_n),
        .rst_rx_n    (rst_rx_n),
        .rx_data     (rx_data),
        .rx_carrier  (rx_carrier),
        .rx_valid    (rx_valid),
        .frm_strobe  (frm_strobe),
        .pk_valid    (pk_valid),
        .pk_kind     (pk_kind),
        .pk_carrier  (pk_carrier),
        .pk_data     (pk_data),
        .pk_mark     (pk_mark),
        .pk_mark_pos (pk_mark_pos),
        .cfg_req     (cfg_req),
        .cfg_wr      (cfg_wr),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack),
        .cfg_rdata   (cfg_rdata),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Run settings
    string test_name = "workload";
    real core_period = 1.01725;
    real rx_period = 2.71267;
    int rx_parts_per_million = 0;

    // Vectors
    logic [63:0] stimulus [0:STIMULUS_SIZE-1];
    logic [63:0] expected [0:EXPECTED_SIZE-1];
    logic [31:0] relief_table [0:TABLE_SIZE-1];

    // Scoreboard state per carrier and alternative
    longint unsigned expected_queue [4][8][$];
    int  queue_position [4][8];
    bit  alive [4][8];
    bit  truncating [4][8];
    bit  has_last [4][8];
    int  last_source [4][8];
    string death [4][8];

    // Counters
    int  error_count = 0;
    longint core_cycle = 0;
    bit  checking = 1'b0;
    bit  core_in_reset = 1'b0;
    bit  previous_valid = 1'b0;
    longint last_beat_cycle = -100;
    int  close_beats = 0;
    int  data_beats [4];
    int  loss_beats [4];
    int  slip_beats [4];
    int  marks_seen [4];
    int  request_cycle_valid = 0;
    longint request_cycle = 0;

    // Traffic state
    real send_time [0:SAMPLE_LIMIT-1];
    int  samples_sent = 0;
    logic [31:0] generator_state = 32'd1;
    longint unsigned core_operations [$];
    bit  core_busy = 1'b0;
    real core_reset_assert_time = 0.0;
    real core_reset_release_time = 0.0;
    real reset_release_time = 0.0;
    bit  receive_reset_last = 1'b0;

    // Frame strobes
    real strobe_time [0:STROBE_LIMIT-1];
    int  strobe_count = 0;
    int  mark_carriers = 0;
    int  mark_latency_cycles = 64;

    // Link clock phase shift, taken by the next half period
    real rx_stretch = 0.0;

    // Flush trials
    bit  flush_mode = 1'b0;
    int  flush_trial = 0;
    int  flush_limit_rx = 0;
    int  flush_limit_core = 0;
    bit  flush_seen [FLUSH_SAMPLES + FLUSH_PADDING + 1];
    int  flush_last_seen = 0;
    real flush_send_time [FLUSH_SAMPLES + FLUSH_PADDING + 1];
    int  flush_loss_beats [4];
    int  flush_trials [2];
    real flush_worst [2];
    string flush_worst_text [2];
    int  flush_silent = 0;

    // Throughput window
    bit  measuring = 1'b0;
    bit  measure_started = 1'b0;
    int  measure_words = 0;
    int  measure_count = 0;
    real measure_first = 0.0;
    real measure_last = 0.0;

    // Relief inference
    bit  relief_mode = 1'b0;
    int  relief_interpolation = 4;
    int  relief_decimation = 3;
    int  relief_trim [4];
    int  relief_samples = 0;
    bit  relief_started [4];
    int  relief_sample [4];
    int  relief_phase [4];
    int  relief_fraction [4];
    int  relief_count [4];
    int  relief_steps [4];
    int  relief_slips [4];
    int  relief_ambiguous [4];
    int  overflow_losses [4];
    int  slips_before_word [4];
    int  slips_before_last_word [4];

    task automatic fail(input string text);
        error_count++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
        if (error_count >= ERROR_LIMIT) begin
            $display("BENCH FAIL: %0d errors, stopping", error_count);
            $finish;
        end
    endtask

    // Generate the clocks with an exact mean period
    task automatic run_core_clock();
        real next_edge;
        next_edge = core_period / 2.0;
        forever begin
            #(next_edge - $realtime);
            clk_core = ~clk_core;
            next_edge = next_edge + core_period / 2.0;
        end
    endtask

    task automatic run_rx_clock();
        real next_edge;
        next_edge = rx_period / 3.0;
        forever begin
            #(next_edge - $realtime);
            clk_rx = ~clk_rx;
            next_edge = next_edge + rx_period / 2.0 + rx_stretch;
            rx_stretch = 0.0;
        end
    endtask

    // Count core cycles at the falling edge
    always @(negedge clk_core) begin
        core_cycle <= core_cycle + 1;
    end

    // Load expected records into one queue per carrier and alternative
    task automatic load_expected();
        int count;
        count = 0;
        for (int carrier = 0; carrier < 4; carrier++) begin
            for (int alternative = 0; alternative < 8; alternative++) begin
                expected_queue[carrier][alternative] = {};
                queue_position[carrier][alternative] = 0;
                alive[carrier][alternative] = (alternative == 0);
                truncating[carrier][alternative] = 1'b0;
                has_last[carrier][alternative] = 1'b0;
                death[carrier][alternative] = "";
            end
        end
        for (int index = 0; index < EXPECTED_SIZE; index++) begin
            logic [63:0] record;
            record = expected[index];
            if (record[63:60] == 4'd0) break;
            count++;
            for (int alternative = 0; alternative < 8; alternative++) begin
                if (record[50 + alternative]) begin
                    expected_queue[record[59:58]][alternative].push_back(record);
                    alive[record[59:58]][alternative] = 1'b1;
                end
            end
        end
        $display("loaded %0d expected records", count);
    endtask

    function automatic logic [3:0] record_type(input int carrier, input int alternative, input int position);
        if (position >= expected_queue[carrier][alternative].size()) return 4'd0;
        return expected_queue[carrier][alternative][position][63:60];
    endfunction

    function automatic string describe(input int carrier, input int alternative);
        return $sformatf("carrier %0d alternative %0d record %0d", carrier, alternative, queue_position[carrier][alternative]);
    endfunction

    task automatic kill(input int carrier, input int alternative, input string text);
        int left;
        alive[carrier][alternative] = 1'b0;
        death[carrier][alternative] = text;
        left = 0;
        for (int other = 0; other < 8; other++) left += alive[carrier][other];
        if (left == 0) begin
            for (int other = 0; other < 8; other++) begin
                if (death[carrier][other] != "") $display("  carrier %0d alternative %0d: %s", carrier, other, death[carrier][other]);
            end
            fail($sformatf("carrier %0d stream differs from the model", carrier));
        end
    endtask

    // Match a data beat against one alternative
    task automatic match_data(input int carrier, input int alternative, input logic [127:0] data,
                              output int sources [4], output int previous_source, output bit has_previous, output int model_mark);
        int position;
        int taken;
        logic [63:0] record;
        position = queue_position[carrier][alternative];
        taken = 0;
        model_mark = -1;
        has_previous = has_last[carrier][alternative];
        previous_source = last_source[carrier][alternative];
        while (taken < 4) begin
            case (record_type(carrier, alternative, position))
                RECORD_OUT, RECORD_OUT_ANY: begin
                    record = expected_queue[carrier][alternative][position];
                    if (record[63:60] == RECORD_OUT && data[32*taken +: 32] !== record[31:0]) begin
                        kill(carrier, alternative, $sformatf("data beat %0d sample %0d is %08h, model %08h (%s, input sample %0d)",
                             data_beats[carrier], taken, data[32*taken +: 32], record[31:0], describe(carrier, alternative), record[49:32]));
                        return;
                    end
                    sources[taken] = int'(record[49:32]);
                    taken++;
                end
                RECORD_TRUNCATE: truncating[carrier][alternative] = 1'b1;
                RECORD_LOSS_ANY, RECORD_MARK: ;
                RECORD_LOSS: begin
                    kill(carrier, alternative, $sformatf("data beat %0d where the model sends a loss beat (%s)", data_beats[carrier], describe(carrier, alternative)));
                    return;
                end
                RECORD_CUT: begin
                    kill(carrier, alternative, $sformatf("data beat %0d beyond the words the model makes before the core reset", data_beats[carrier]));
                    return;
                end
                default: begin
                    kill(carrier, alternative, $sformatf("data beat %0d beyond the model's outputs", data_beats[carrier]));
                    return;
                end
            endcase
            position++;
        end

        // Take the mark that the model gives after the word's outputs
        if (record_type(carrier, alternative, position) == RECORD_MARK) begin
            model_mark = int'(expected_queue[carrier][alternative][position][1:0]);
            position++;
        end
        queue_position[carrier][alternative] = position;
        has_last[carrier][alternative] = 1'b1;
        last_source[carrier][alternative] = sources[3];
    endtask

    // Match a loss beat against one alternative
    task automatic match_loss(input int carrier, input int alternative);
        int position;
        int outputs;
        position = queue_position[carrier][alternative];
        outputs = 0;
        forever begin
            case (record_type(carrier, alternative, position))
                RECORD_OUT, RECORD_OUT_ANY: outputs++;
                RECORD_TRUNCATE: truncating[carrier][alternative] = 1'b1;
                RECORD_MARK: ;
                RECORD_LOSS_ANY: begin
                    if (outputs == 0 || truncating[carrier][alternative]) begin
                        int ahead;

                        // Let a required loss beat take this one, and keep the optional one open after it
                        ahead = position + 1;
                        while (record_type(carrier, alternative, ahead) inside {RECORD_LOSS_ANY, RECORD_TRUNCATE}) ahead++;
                        if (record_type(carrier, alternative, ahead) == RECORD_LOSS) begin
                            expected_queue[carrier][alternative][ahead][63:60] = RECORD_LOSS_ANY;
                            position = ahead;
                            truncating[carrier][alternative] = 1'b0;
                        end
                        queue_position[carrier][alternative] = position;
                        has_last[carrier][alternative] = 1'b0;
                        return;
                    end
                end
                RECORD_LOSS: begin
                    if (outputs < 4 || truncating[carrier][alternative]) begin
                        queue_position[carrier][alternative] = position + 1;
                        truncating[carrier][alternative] = 1'b0;
                        has_last[carrier][alternative] = 1'b0;
                        return;
                    end
                    kill(carrier, alternative, $sformatf("loss beat %0d while %0d outputs were due first (%s)", loss_beats[carrier], outputs, describe(carrier, alternative)));
                    return;
                end
                default: begin
                    kill(carrier, alternative, $sformatf("loss beat %0d that the model does not send (%s)", loss_beats[carrier], describe(carrier, alternative)));
                    return;
                end
            endcase
            if (outputs >= 4 && !truncating[carrier][alternative]) begin
                kill(carrier, alternative, $sformatf("loss beat %0d while whole words were due first (%s)", loss_beats[carrier], describe(carrier, alternative)));
                return;
            end
            position++;
        end
    endtask

    // Skip to the core reset point of every stream
    task automatic cut_streams();
        for (int carrier = 0; carrier < 4; carrier++) begin
            for (int alternative = 0; alternative < 8; alternative++) begin
                int position;
                int outputs;
                if (!alive[carrier][alternative]) continue;
                position = queue_position[carrier][alternative];
                outputs = 0;
                forever begin
                    logic [3:0] kind;
                    kind = record_type(carrier, alternative, position);
                    if (kind == RECORD_CUT || kind == 4'd0) break;
                    if (kind == RECORD_TRUNCATE) truncating[carrier][alternative] = 1'b1;
                    if ((kind == RECORD_OUT || kind == RECORD_OUT_ANY) && !truncating[carrier][alternative]) outputs++;
                    position++;
                end
                if (record_type(carrier, alternative, position) != RECORD_CUT) begin
                    kill(carrier, alternative, "core reset that the model does not have");
                end else if (outputs >= 4) begin
                    kill(carrier, alternative, $sformatf("%0d outputs were still due before the core reset (%s)", outputs, describe(carrier, alternative)));
                end else begin
                    queue_position[carrier][alternative] = position + 1;
                    truncating[carrier][alternative] = 1'b0;
                    has_last[carrier][alternative] = 1'b0;
                end
            end
        end
    endtask

    // Check the marked sample against the strobe it answers
    task automatic check_mark(input int carrier, input int sources [4], input int previous_source, input bit has_previous);
        int position;
        real strobe_drive;
        real earliest_issue;
        position = int'(pk_mark_pos);
        if (marks_seen[carrier] >= strobe_count) begin
            fail($sformatf("carrier %0d mark with no frame strobe left to answer", carrier));
            return;
        end
        strobe_drive = strobe_time[marks_seen[carrier]];
        earliest_issue = strobe_drive + 1.5 * core_period;
        if (position > 0) begin
            previous_source = sources[position - 1];
            has_previous = 1'b1;
        end
        if (has_previous && send_time[previous_source] + 0.5 * rx_period >= earliest_issue) begin
            fail($sformatf("carrier %0d mark at position %0d, but input sample %0d of the sample before arrived after strobe %0d",
                 carrier, position, previous_source, marks_seen[carrier]));
        end
        if (send_time[sources[position]] + 0.5 * rx_period + mark_latency_cycles * core_period < earliest_issue) begin
            fail($sformatf("carrier %0d mark at position %0d on input sample %0d, sent %0.1f ns before strobe %0d",
                 carrier, position, sources[position], earliest_issue - send_time[sources[position]], marks_seen[carrier]));
        end
        marks_seen[carrier]++;
    endtask

    // Infer relief from the sample values
    function automatic logic [31:0] table_value(input int carrier, input int sample, input int sub_filter);
        return relief_table[(carrier * relief_samples + sample) * relief_interpolation + sub_filter];
    endfunction

    task automatic relief_output(input int carrier, input logic [31:0] value);
        int adjustment;
        int base;
        int sample_a, phase_a, sample_b, phase_b;
        logic [31:0] value_a, value_b;
        if (!relief_started[carrier]) begin
            relief_started[carrier] = 1'b1;
            relief_sample[carrier] = 0;
            relief_phase[carrier] = 0;
            if (value !== table_value(carrier, 0, 0)) begin
                fail($sformatf("carrier %0d first output %08h, model %08h", carrier, value, table_value(carrier, 0, 0)));
            end
            return;
        end
        relief_fraction[carrier] = relief_fraction[carrier] + relief_trim[carrier];
        adjustment = 0;
        if (relief_fraction[carrier] >= 65536) begin
            relief_fraction[carrier] -= 65536;
            adjustment = 1;
        end else if (relief_fraction[carrier] < 0) begin
            relief_fraction[carrier] += 65536;
            adjustment = -1;
        end
        base = relief_decimation + adjustment;
        if (base < 1) base = 1;
        sample_a = relief_sample[carrier];
        phase_a = relief_phase[carrier] + base;
        while (phase_a >= relief_interpolation) begin
            phase_a -= relief_interpolation;
            sample_a++;
        end
        sample_b = relief_sample[carrier];
        phase_b = relief_phase[carrier] + base + 1;
        while (phase_b >= relief_interpolation) begin
            phase_b -= relief_interpolation;
            sample_b++;
        end
        if (sample_b >= relief_samples) begin
            fail($sformatf("carrier %0d outputs beyond the table", carrier));
            return;
        end
        value_a = table_value(carrier, sample_a, phase_a);
        value_b = table_value(carrier, sample_b, phase_b);
        if (value === value_a) begin
            if (value === value_b) relief_ambiguous[carrier]++;
            relief_sample[carrier] = sample_a;
            relief_phase[carrier] = phase_a;
        end else if (value === value_b) begin
            relief_sample[carrier] = sample_b;
            relief_phase[carrier] = phase_b;
            relief_steps[carrier]++;
            relief_count[carrier]++;
            if (relief_count[carrier] >= relief_decimation) begin
                relief_count[carrier] = 0;
                relief_slips[carrier]++;
            end
        end else begin
            fail($sformatf("carrier %0d output %08h after input sample %0d phase %0d fits neither step: model %08h or, with relief, %08h",
                 carrier, value, relief_sample[carrier], relief_phase[carrier], value_a, value_b));
            relief_sample[carrier] = sample_a;
            relief_phase[carrier] = phase_a;
        end
    endtask

    // Watch the packed stream and the configuration port
    always @(negedge clk_core) begin
        if (checking) begin
            bit expect_ack;

            // Check the acknowledge timing
            expect_ack = request_cycle_valid != 0 && core_cycle == request_cycle + 2;
            if (cfg_ack !== expect_ack) begin
                fail($sformatf("cfg_ack is %b in core cycle %0d, expected %b", cfg_ack, core_cycle, expect_ack));
            end

            // Check quiet outputs in reset
            if (core_in_reset && pk_valid !== 1'b0) fail("pk_valid while the core logic is in reset");

            // Check beat spacing
            if (pk_valid !== 1'b0 && pk_valid !== 1'b1) fail("pk_valid is unknown");
            if (pk_valid && previous_valid) fail("pk_valid high in two consecutive cycles");
            previous_valid = pk_valid;

            if (pk_valid === 1'b1 && !core_in_reset) begin
                int carrier;
                carrier = int'(pk_carrier);
                if (core_cycle - last_beat_cycle == 2) close_beats++;
                last_beat_cycle = core_cycle;
                case (pk_kind)
                    2'd0: begin
                        int sources [4];
                        int previous_source;
                        bit has_previous;
                        bit marked_checked;
                        marked_checked = 1'b0;
                        // Count words between beats of carrier 0, which recur at one point of the output pattern
                        if (measuring && measure_started && carrier == 0) begin
                            measure_last = $realtime;
                            measure_words = measure_count;
                        end
                        if (measuring && !measure_started && carrier == 0) begin
                            measure_started = 1'b1;
                            measure_first = $realtime;
                            measure_count = 0;
                        end
                        if (measuring && measure_started) measure_count++;
                        if (relief_mode) begin
                            if (relief_samples != 0) begin
                                // Check slip beats against the relief seen in the data, allowing one word of lag
                                if (slip_beats[carrier] < slips_before_last_word[carrier]) begin
                                    fail($sformatf("carrier %0d data beat %0d: %0d slip beats, but the words before the last one hold %0d slips",
                                         carrier, data_beats[carrier], slip_beats[carrier], slips_before_last_word[carrier]));
                                end
                                slips_before_last_word[carrier] = slips_before_word[carrier];
                                slips_before_word[carrier] = relief_slips[carrier];
                                for (int slot = 0; slot < 4; slot++) relief_output(carrier, pk_data[32*slot +: 32]);
                            end
                            if (pk_mark) fail("mark in a run without frame strobes");
                        end else if (flush_mode) begin
                            if (carrier != 0) fail($sformatf("data beat of carrier %0d, which is disabled", carrier));
                            if (pk_mark) fail("mark in a run without frame strobes");
                            for (int slot = 0; slot < 4; slot++) flush_output(pk_data[32*slot +: 32]);
                        end else begin
                            for (int alternative = 0; alternative < 8; alternative++) begin
                                int model_mark;
                                if (!alive[carrier][alternative]) continue;
                                match_data(carrier, alternative, pk_data, sources, previous_source, has_previous, model_mark);
                                if (!alive[carrier][alternative]) continue;

                                // Compare marks with the model where it gives them, else check them against the strobe times
                                if (model_mark >= 0) begin
                                    if (pk_mark !== 1'b1 || int'(pk_mark_pos) != model_mark) begin
                                        kill(carrier, alternative, $sformatf("data beat %0d has mark %b at position %0d, model mark at position %0d (%s)",
                                             data_beats[carrier], pk_mark, pk_mark_pos, model_mark, describe(carrier, alternative)));
                                    end
                                end else if (pk_mark && !marked_checked) begin
                                    check_mark(carrier, sources, previous_source, has_previous);
                                    marked_checked = 1'b1;
                                end
                            end
                        end
                        data_beats[carrier]++;
                    end
                    2'd1: begin
                        if (pk_data !== '0 || pk_mark !== 1'b0 || pk_mark_pos !== 2'd0) fail("loss beat with data or mark");
                        if (relief_mode && relief_samples != 0) fail($sformatf("carrier %0d loss beat while relief should hold the FIFO", carrier));
                        else if (relief_mode) overflow_losses[carrier]++;
                        else if (flush_mode) flush_loss_beats[carrier]++;
                        else begin
                            for (int alternative = 0; alternative < 8; alternative++) begin
                                if (alive[carrier][alternative]) match_loss(carrier, alternative);
                            end
                        end
                        loss_beats[carrier]++;
                    end
                    2'd2: begin
                        if (pk_data !== '0 || pk_mark !== 1'b0 || pk_mark_pos !== 2'd0) fail("slip beat with data or mark");
                        if (!relief_mode) fail($sformatf("carrier %0d slip beat in a run where relief has no cause", carrier));
                        slip_beats[carrier]++;
                        if (relief_mode && relief_samples != 0 && slip_beats[carrier] > relief_slips[carrier] + 2) begin
                            fail($sformatf("carrier %0d slip beat %0d ahead of the relief in its data (%0d slips)", carrier, slip_beats[carrier], relief_slips[carrier]));
                        end
                    end
                    default: fail($sformatf("pk_kind %0d", pk_kind));
                endcase
            end
        end
    end

    // Drive one sample on the link
    task automatic send(input logic [1:0] carrier, input logic [31:0] data);
        @(negedge clk_rx);
        rx_valid = 1'b1;
        rx_carrier = carrier;
        rx_data = data;
        if (samples_sent < SAMPLE_LIMIT) send_time[samples_sent] = $realtime;
        else fail("too many samples for the send-time table");
        samples_sent++;
    endtask

    task automatic idle_rx(input int cycles);
        repeat (cycles) begin
            @(negedge clk_rx);
            rx_valid = 1'b0;
        end
    endtask

    function automatic logic [31:0] next_sample(input int shift);
        logic signed [15:0] in_phase;
        logic signed [15:0] quadrature;
        generator_state = generator_state ^ (generator_state << 13);
        generator_state = generator_state ^ (generator_state >> 17);
        generator_state = generator_state ^ (generator_state << 5);
        in_phase = $signed(generator_state[15:0]) >>> shift;
        quadrature = $signed(generator_state[31:16]) >>> shift;
        return {quadrature, in_phase};
    endfunction

    // Drive one tagged sample of carrier 0 for the flush trials
    task automatic flush_send(input int number, input logic [31:0] data);
        @(negedge clk_rx);
        rx_valid = 1'b1;
        rx_carrier = 2'd0;
        rx_data = data;
        if (number > 0) flush_send_time[number] = $realtime;
    endtask

    // Note one pass-through output of the flush trials
    task automatic flush_output(input logic [31:0] value);
        int number;
        if (value == '0) return;
        number = int'(value[15:0]);
        if (value[31:16] == 16'(flush_trial) && number >= 1 && number <= FLUSH_SAMPLES + FLUSH_PADDING) begin
            if (number <= flush_last_seen) fail($sformatf("trial %0d: sample %0d came out after sample %0d", flush_trial, number, flush_last_seen));
            flush_seen[number] = 1'b1;
            flush_last_seen = number;
        end
    endtask

    // Hold a reset pin low for a time that need not be whole cycles
    real trial_rx_release = 0.0;
    real trial_core_release = 0.0;

    task automatic hold_rx_reset(input real length);
        rst_rx_n = 1'b0;
        #(length);
        rst_rx_n = 1'b1;
        trial_rx_release = $realtime;
    endtask

    task automatic hold_core_reset(input real length);
        rst_core_n = 1'b0;
        core_reset_assert_time = $realtime;

        // Mark the core logic in reset from four cycles after the pin falls until two after it rises
        // The synchronized reset falls at most three cycles after the pin, and the
        // registers take it on the next edge.
        #(4.0 * core_period);
        core_in_reset = 1'b1;
        request_cycle_valid = 0;
        if (!flush_mode) cut_streams();
        #(length - 4.0 * core_period);
        rst_core_n = 1'b1;
        trial_core_release = $realtime;
        core_reset_release_time = $realtime;
        fork
            begin
                repeat (2) @(negedge clk_core);
                core_in_reset = 1'b0;
            end
        join_none
    endtask

    // Wait until the core logic has surely left reset, three cycles after the pin rose
    task automatic wait_core_release();
        while ($realtime < trial_core_release + 3.0 * core_period) @(posedge clk_core);
    endtask

    // Program carrier 0 to pass its samples through three samples late
    task automatic flush_configure();
        logic [31:0] value;
        config_access(1'b1, ADDRESS_CONTROL, 32'd2, value);
        config_access(1'b1, ADDRESS_CARRIER, 32'h0000_0201, value);
        config_access(1'b1, ADDRESS_COEFFICIENT + 8'h0C, 32'h0000_0400, value);
    endtask

    // Run one flush trial: one or two resets, then numbered samples from the later release on
    task automatic run_flush_trial(input logic [63:0] operation);
        bit first_core;
        int second_kind;
        bit has_rx;
        bit has_core;
        bit later_core;
        real first_length;
        real second_length;
        real second_start;
        real release_time;
        real span;
        real limit;
        real early_end;
        logic [31:0] drops_before;
        logic [31:0] drops_after;
        int pre_count;
        int first_kept;
        int last_lost;
        int lost;
        int counted;
        int early;
        string later_name;

        first_core = operation[55];
        second_kind = int'(operation[54:53]);
        first_length = real'(operation[52:36]) * 0.01;
        second_length = real'(operation[35:19]) * 0.01;
        second_start = real'(operation[18:0]) * 0.01;
        has_rx = !first_core || second_kind == 0;
        has_core = first_core || second_kind == 1;
        flush_trial++;
        flush_last_seen = 0;
        for (int index = 0; index <= FLUSH_SAMPLES + FLUSH_PADDING; index++) flush_seen[index] = 1'b0;
        for (int carrier = 0; carrier < 4; carrier++) flush_loss_beats[carrier] = 0;

        // Leave samples in the FIFO and its write pointer away from zero
        pre_count = 3 + flush_trial % 11;
        for (int number = 1; number <= pre_count; number++) flush_send(0, {1'b1, 15'(flush_trial), 16'(number)});
        idle_rx(4);
        config_access(1'b0, ADDRESS_DROP_COUNT, '0, drops_before);

        // Apply the resets
        trial_rx_release = -1.0;
        trial_core_release = -1.0;
        fork
            begin
                if (first_core) hold_core_reset(first_length);
                else hold_rx_reset(first_length);
            end
            begin
                if (second_kind != 2) begin
                    #(second_start);
                    if (second_kind == 1) hold_core_reset(second_length);
                    else hold_rx_reset(second_length);
                end
            end
        join
        later_core = has_core && trial_core_release >= trial_rx_release;
        later_name = later_core ? "core" : "receive";
        release_time = later_core ? trial_core_release : trial_rx_release;

        // Send numbered samples, and restore the filter once the core logic is out of reset
        fork
            begin
                for (int number = 1; number <= FLUSH_SAMPLES + FLUSH_PADDING; number++) begin
                    flush_send(number, {1'b0, 15'(flush_trial), 16'(number)});
                end
                idle_rx(1);
            end
            begin
                if (has_core) begin
                    wait_core_release();
                    flush_configure();
                end
            end
        join
        repeat (60) @(negedge clk_core);
        config_access(1'b0, ADDRESS_DROP_COUNT, '0, drops_after);

        // Find the last sample that did not come through
        first_kept = 0;
        last_lost = 0;
        lost = 0;
        for (int number = 1; number <= FLUSH_SAMPLES; number++) begin
            if (flush_seen[number] && first_kept == 0) first_kept = number;
            if (!flush_seen[number]) begin
                lost++;
                last_lost = number;
                if (first_kept != 0) fail($sformatf("trial %0d: sample %0d lost after sample %0d came through", flush_trial, number, first_kept));
            end
        end
        if (first_kept == 0) begin
            fail($sformatf("trial %0d: none of the %0d samples sent after the reset came through", flush_trial, FLUSH_SAMPLES));
            return;
        end

        // Compare the lost samples with the drop count
        // A sample taken before the write side can know of the reset is lost without a
        // count: up to three cycles after a receive reset pin rises, while its logic may
        // still be in reset, and up to two clk_rx cycles after a core reset pin rises,
        // because the core logic enters reset at most three clk_core cycles after the pin
        // falls and its flush request crosses in at most three clk_rx cycles.
        // Take the later of the two ends when both resets were applied. A receive
        // reset released within a clk_rx cycle before the core reset still holds
        // the ingress register in reset after the core reset's own allowance.
        counted = has_rx ? int'(drops_after[15:0]) : int'(16'(drops_after - drops_before));
        early_end = 0.0;
        if (has_core) early_end = trial_core_release + 2.0 * rx_period;
        if (has_rx && trial_rx_release + 3.0 * rx_period > early_end) early_end = trial_rx_release + 3.0 * rx_period;
        early = 0;
        for (int number = 1; number <= FLUSH_SAMPLES; number++) begin
            if (!flush_seen[number] && flush_send_time[number] + 0.5 * rx_period <= early_end) early++;
        end
        if (counted > lost) fail($sformatf("trial %0d: DROP_COUNT counts %0d drops for %0d samples lost", flush_trial, counted, lost));
        if (lost - counted > early) begin
            flush_silent++;
            fail($sformatf("trial %0d: %0d of the samples taken after the %s reset had ended were lost without a count in DROP_COUNT (%0d lost, %0d counted)",
                 flush_trial, lost - counted - early, later_name, lost, counted));
        end

        // Check the loss beats of a receive reset on its own
        if (has_rx && !has_core) begin
            for (int carrier = 0; carrier < 4; carrier++) begin
                if (flush_loss_beats[carrier] == 0) fail($sformatf("trial %0d: no loss beat of carrier %0d after the receive reset", flush_trial, carrier));
            end
        end

        // Check the time from the later release to the last sample that did not come through
        span = last_lost == 0 ? 0.0 : flush_send_time[last_lost] + 0.5 * rx_period - release_time;
        limit = flush_limit_rx * rx_period + flush_limit_core * core_period;
        $display("flush trial %0d: %s reset last, %0d samples lost, %0d counted, the last taken %0.3f ns after the release",
                 flush_trial, later_name, lost, counted, span);
        if (span > limit) begin
            fail($sformatf("trial %0d: a sample taken %0.3f ns after the later reset pin rose was dropped, past the bound of %0.3f ns",
                 flush_trial, span, limit));
        end
        flush_trials[later_core]++;
        if (span > flush_worst[later_core]) begin
            flush_worst[later_core] = span;
            flush_worst_text[later_core] = $sformatf("trial %0d", flush_trial);
        end
    endtask

    // Pulse the core reset with the link idle, then see the level stay at zero
    task automatic run_core_pulse(input logic [63:0] operation);
        logic [31:0] status;
        #(real'(operation[47:32]) * 0.001);
        hold_core_reset(real'(operation[31:0]) * 0.001);
        $display("core reset of %0.2f cycles released at %0.3f ns", real'(operation[31:0]) * 0.001 / core_period, trial_core_release);
        wait_core_release();
        for (int read = 0; read < 8; read++) begin
            config_access(1'b0, ADDRESS_STATUS, '0, status);
            if (status[4:0] != 5'd0) begin
                fail($sformatf("ANT_STATUS reads %08h %0d cycles after the core reset, but no sample was sent since before it",
                     status, 3 * read + 3));
            end
        end
    endtask

    // Run one configuration access with its timing checks
    task automatic config_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
        @(negedge clk_core);
        cfg_req = 1'b1;
        cfg_wr = write;
        cfg_addr = address;
        cfg_wdata = data;
        request_cycle = core_cycle;
        request_cycle_valid = 1;
        @(negedge clk_core);
        cfg_req = 1'b0;
        cfg_wr = 1'b0;
        cfg_wdata = '0;
        @(negedge clk_core);
        read_data = cfg_rdata;
        if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack two cycles after the request to %02h", address));
        if (write && read_data !== '0) fail($sformatf("cfg_rdata %08h on a write to %02h", read_data, address));
    endtask

    task automatic core_operation(input logic [63:0] operation);
        logic [31:0] value;
        logic [7:0] address;
        address = operation[47:40];
        case (operation[63:56])
            OP_WRITE: config_access(1'b1, address, operation[31:0], value);
            OP_READ: begin
                config_access(1'b0, address, '0, value);
                if (value !== operation[31:0]) fail($sformatf("register %02h reads %08h, expected %08h", address, value, operation[31:0]));
            end
            OP_READ_RANGE: begin
                config_access(1'b0, address, '0, value);
                if (!(operation[48] && value == 0) && (value < operation[19:0] || value > operation[39:20])) begin
                    fail($sformatf("register %02h reads %0d, expected %0d to %0d%s", address, value, operation[19:0], operation[39:20],
                         operation[48] ? " or 0" : ""));
                end
            end
            OP_READ_ALTERNATIVE: begin
                config_access(1'b0, address, '0, value);
                if (value > 7) fail($sformatf("register %02h reads %0d, which no alternative allows", address, value));
                else begin
                    $display("register %02h reads %0d, which selects alternative %0d", address, value, value);
                    for (int carrier = 0; carrier < 4; carrier++) begin
                        if (operation[50:48] != 3'd4 && carrier != int'(operation[49:48])) continue;
                        for (int alternative = 0; alternative < 8; alternative++) begin
                            if (alternative != int'(value) && alive[carrier][alternative]) begin
                                alive[carrier][alternative] = 1'b0;
                                death[carrier][alternative] = $sformatf("register %02h reads %0d", address, value);
                            end
                        end
                        if (!alive[carrier][value]) begin
                            fail($sformatf("register %02h reads %0d, but carrier %0d did not follow that alternative: %s",
                                 address, value, carrier, death[carrier][value]));
                        end
                    end
                end
            end
            OP_STROBE: begin
                @(negedge clk_core);
                frm_strobe = 1'b1;

                // Leave a strobe sent with the link idle to the model's marks
                if (!operation[0]) begin
                    if (strobe_count < STROBE_LIMIT) strobe_time[strobe_count] = $realtime;
                    strobe_count++;
                end
                @(negedge clk_core);
                frm_strobe = 1'b0;
            end
            OP_RESET_CORE: begin
                @(negedge clk_core);
                rst_core_n = 1'b0;
                core_reset_assert_time = $realtime;
                repeat (6) @(negedge clk_core);
                core_in_reset = 1'b1;
                request_cycle_valid = 0;
                cut_streams();

                // Offer a write that the logic in reset must ignore without an acknowledge
                cfg_req = 1'b1;
                cfg_wr = 1'b1;
                cfg_addr = 8'h18;
                cfg_wdata = 32'h0000_0301;
                @(negedge clk_core);
                cfg_req = 1'b0;
                cfg_wr = 1'b0;
                cfg_wdata = '0;
                repeat (int'(operation[31:0]) - 7) @(negedge clk_core);
                rst_core_n = 1'b1;
                core_reset_release_time = $realtime;
                reset_release_time = $realtime;
                receive_reset_last = 1'b0;
                repeat (2) @(negedge clk_core);
                core_in_reset = 1'b0;
                $display("core reset released at %0.3f ns", core_reset_release_time);
            end
            OP_CHECK_SLIPS: begin
                for (int carrier = 0; carrier < 4; carrier++) begin
                    config_access(1'b0, ADDRESS_SLIP_COUNT + 8'(4 * carrier), '0, value);
                    if (value !== 32'(slip_beats[carrier] & 16'hFFFF)) begin
                        fail($sformatf("SLIP_COUNT[%0d] reads %0d, %0d slip beats seen", carrier, value, slip_beats[carrier]));
                    end
                    if (relief_mode && relief_samples == 0) begin
                        if (operation[0] && slip_beats[carrier] == 0) fail($sformatf("carrier %0d: relief never completed a slip", carrier));
                    end else if (relief_mode) begin
                        $display("carrier %0d: %0d relief steps inferred, %0d slips inferred, %0d slip beats, %0d ambiguous outputs",
                                 carrier, relief_steps[carrier], relief_slips[carrier], slip_beats[carrier], relief_ambiguous[carrier]);
                        if (slip_beats[carrier] < relief_slips[carrier] || slip_beats[carrier] > relief_slips[carrier] + 2) begin
                            fail($sformatf("carrier %0d sent %0d slip beats for %0d inferred relief steps", carrier, slip_beats[carrier], relief_steps[carrier]));
                        end
                        if (operation[0] && slip_beats[carrier] == 0) fail($sformatf("carrier %0d: relief never completed a slip", carrier));
                    end
                end
            end
            OP_CHECK_DROP_CORE: begin
                int least;
                int most;
                real lowest_sure;
                real highest_possible;
                least = 0;
                most = 0;
                lowest_sure = core_reset_assert_time + 4.0 * core_period + 4.0 * rx_period;
                highest_possible = core_reset_release_time + 14.0 * core_period + 14.0 * rx_period;
                for (int index = 0; index < samples_sent; index++) begin
                    real arrival;
                    arrival = send_time[index] + 0.5 * rx_period;
                    if (arrival >= lowest_sure && arrival < core_reset_release_time) least++;
                    if (arrival >= core_reset_assert_time && arrival < highest_possible) most++;
                end
                config_access(1'b0, ADDRESS_DROP_COUNT, '0, value);
                $display("DROP_COUNT %0d after the core reset (%0d to %0d samples met it)", value, least, most);
                if (value != 0 && (value < least || value > most)) fail($sformatf("DROP_COUNT %0d, expected 0 or %0d to %0d", value, least, most));
            end
            OP_CHECK_LOSSES: begin
                int total;
                total = 0;
                config_access(1'b0, ADDRESS_DROP_COUNT, '0, value);
                for (int carrier = 0; carrier < 4; carrier++) begin
                    total += overflow_losses[carrier];
                    if (overflow_losses[carrier] == 0) fail($sformatf("carrier %0d lost samples without a loss beat", carrier));
                end
                $display("DROP_COUNT %0d, %0d loss beats", value, total);
                if (value == 0) fail("the FIFO never overflowed, so the loss case was not reached");
                if (total > int'(value)) fail($sformatf("%0d loss beats for %0d dropped samples", total, value));
            end
            OP_FLUSH_BOUND: begin
                real flush_end;
                int first;

                // Add the release delay of the reset's own domain, and one more cycle of each clock for the ingress register
                if (receive_reset_last) flush_end = reset_release_time + 12.0 * rx_period + 9.0 * core_period;
                else flush_end = reset_release_time + 9.0 * rx_period + 12.0 * core_period;
                first = int'(operation[31:0]);
                for (int alternative = 1; alternative < 8; alternative++) begin
                    if (send_time[first + alternative - 1] + 0.5 * rx_period <= flush_end) continue;
                    for (int carrier = 0; carrier < 4; carrier++) begin
                        if (alive[carrier][alternative]) begin
                            alive[carrier][alternative] = 1'b0;
                            death[carrier][alternative] = $sformatf("%0d samples dropped would end the flush %0.1f ns after the reset, past its bound",
                                                                    alternative, send_time[first + alternative - 1] - reset_release_time);
                        end
                    end
                end
                for (int carrier = 0; carrier < 4; carrier++) begin
                    int left;
                    left = 0;
                    for (int alternative = 0; alternative < 8; alternative++) left += alive[carrier][alternative];
                    if (left == 0) fail($sformatf("carrier %0d: no alternative keeps the flush within its bound", carrier));
                end
            end
            default: fail($sformatf("unknown core operation %016h", operation));
        endcase
    endtask

    // Serve queued configuration operations in order
    task automatic run_core_operations();
        forever begin
            logic [63:0] operation;
            while (core_operations.size() == 0) @(posedge clk_core);
            operation = core_operations.pop_front();
            core_busy = 1'b1;
            core_operation(operation);
            core_busy = 1'b0;
        end
    endtask

    // Finish with the end-of-run checks
    task automatic final_checks();
        for (int carrier = 0; carrier < 4; carrier++) begin
            bit complete;
            string why;
            complete = 1'b0;
            why = "";
            if (relief_mode || flush_mode) complete = 1'b1;
            for (int alternative = 0; alternative < 8 && !complete; alternative++) begin
                int outputs;
                bit blocked;
                if (!alive[carrier][alternative]) continue;
                outputs = 0;
                blocked = 1'b0;
                for (int position = queue_position[carrier][alternative]; position < expected_queue[carrier][alternative].size(); position++) begin
                    logic [3:0] kind;
                    kind = expected_queue[carrier][alternative][position][63:60];
                    if (kind == RECORD_OUT || kind == RECORD_OUT_ANY) outputs++;
                    if (kind == RECORD_LOSS || kind == RECORD_CUT) blocked = 1'b1;
                end
                if (outputs < 4 && !blocked) complete = 1'b1;
                else why = $sformatf("%0d outputs%s still due (%s)", outputs, blocked ? " and a loss beat" : "", describe(carrier, alternative));
            end
            if (!complete) fail($sformatf("carrier %0d ended short of the model: %s", carrier, why));
            if ((mark_carriers >> carrier) & 1) begin
                if (marks_seen[carrier] != strobe_count) fail($sformatf("carrier %0d has %0d marks for %0d strobes", carrier, marks_seen[carrier], strobe_count));
            end
            $display("carrier %0d: %0d data, %0d loss, %0d slip beats, %0d marks", carrier, data_beats[carrier], loss_beats[carrier],
                     slip_beats[carrier], marks_seen[carrier]);
        end
    endtask

    // Play the stimulus on the link
    task automatic run_stimulus();
        for (int index = 0; index < STIMULUS_SIZE; index++) begin
            logic [63:0] operation;
            operation = stimulus[index];
            case (operation[63:56])
                OP_END: return;
                OP_BURST: begin
                    int count;
                    int carriers;
                    count = int'(operation[31:0]);
                    carriers = int'(operation[39:38]) + 1;
                    for (int number = 0; number < count; number++) begin
                        int slot;
                        logic [31:0] data;
                        slot = number % carriers;
                        data = next_sample(int'(operation[55:48]));
                        send(operation[40 + 2*slot +: 2], data);
                        if (operation[37:32] != 0) idle_rx(int'(operation[37:32]));
                    end
                end
                OP_IDLE: idle_rx(int'(operation[31:0]));
                OP_SEED: generator_state = operation[31:0];
                OP_WRITE, OP_READ, OP_READ_RANGE, OP_READ_ALTERNATIVE, OP_STROBE, OP_RESET_CORE, OP_CHECK_SLIPS, OP_CHECK_DROP_CORE,
                OP_CHECK_LOSSES, OP_FLUSH_BOUND:
                    core_operations.push_back(operation);
                OP_RESET_RX: begin
                    @(negedge clk_rx);
                    rx_valid = 1'b0;
                    rst_rx_n = 1'b0;
                    repeat (int'(operation[31:0])) @(negedge clk_rx);
                    rst_rx_n = 1'b1;
                    reset_release_time = $realtime;
                    receive_reset_last = 1'b1;
                    $display("receive reset released at %0.3f ns", $realtime);
                    repeat (2) @(negedge clk_rx);
                end
                OP_WAIT_CONFIG: begin
                    idle_rx(1);
                    do @(posedge clk_core); while (core_operations.size() != 0 || core_busy);
                end
                OP_WAIT_CORE: begin
                    idle_rx(1);
                    repeat (int'(operation[31:0])) @(posedge clk_core);
                end
                OP_PHASE: $display("phase %0d at %0.3f ns: %0d samples sent, %0d errors", operation[31:0], $realtime, samples_sent, error_count);
                OP_MEASURE_BEGIN: measuring = 1'b1;
                OP_MEASURE_END: begin
                    real cycles;
                    measuring = 1'b0;
                    cycles = (measure_last - measure_first) / core_period;
                    if (cycles < 8000.0) fail($sformatf("throughput window of %0.0f core cycles is too short", cycles));
                    else begin
                        $display("%0d words in %0.0f core cycles", measure_words, cycles);
                        $display("FIGURE samples_per_kcycle %0d", int'($floor(4.0 * measure_words * 1000.0 / cycles + 0.5)));
                    end
                end
                OP_RELIEF: begin
                    string path;
                    relief_mode = 1'b1;
                    relief_interpolation = int'(operation[55:48]);
                    relief_decimation = int'(operation[47:40]);
                    relief_samples = int'(operation[23:0]);
                    if (relief_samples != 0) begin
                        path = {"tests/cases/ant/", test_name, ".table.hex"};
                        $readmemh(path, relief_table);
                    end
                    for (int carrier = 0; carrier < 4; carrier++) begin
                        relief_started[carrier] = 1'b0;
                        relief_trim[carrier] = 0;
                        relief_fraction[carrier] = 0;
                        relief_count[carrier] = 0;
                        relief_steps[carrier] = 0;
                        relief_slips[carrier] = 0;
                        relief_ambiguous[carrier] = 0;
                        overflow_losses[carrier] = 0;
                        slips_before_word[carrier] = 0;
                        slips_before_last_word[carrier] = 0;
                    end
                end
                OP_RELIEF_TRIM: relief_trim[operation[49:48]] = int'($signed(operation[15:0]));
                OP_RX_STRETCH: begin
                    @(negedge clk_rx);
                    rx_stretch = real'(operation[31:0]) * 0.001;
                end
                OP_FLUSH_LIMIT: begin
                    flush_mode = 1'b1;
                    flush_limit_rx = int'(operation[15:8]);
                    flush_limit_core = int'(operation[7:0]);
                    flush_configure();
                    $display("flush bound %0d clk_rx plus %0d clk_core cycles, %0.3f ns", flush_limit_rx, flush_limit_core,
                             flush_limit_rx * rx_period + flush_limit_core * core_period);
                end
                OP_FLUSH_TRIAL: run_flush_trial(operation);
                OP_FLUSH_REPORT: begin
                    $display("%0d trials with the receive reset last: latest lost sample taken %0.3f ns after the release (%s)",
                             flush_trials[0], flush_worst[0], flush_worst_text[0]);
                    $display("%0d trials with the core reset last: latest lost sample taken %0.3f ns after the release (%s)",
                             flush_trials[1], flush_worst[1], flush_worst_text[1]);
                    $display("%0d trials lost samples without a count after the reset had ended", flush_silent);
                    if (flush_trials[0] == 0 || flush_trials[1] == 0) fail("the flush trials did not end with each kind of reset");
                end
                OP_CORE_PULSE: run_core_pulse(operation);
                OP_MARKS: begin
                    mark_carriers = int'(operation[3:0]);
                    mark_latency_cycles = int'(operation[31:16]);
                end
                OP_CHECK_SPACING: begin
                    $display("%0d beats came two cycles after the one before", close_beats);
                    if (close_beats == 0) fail("no beats two cycles apart, so the spacing case was not reached");
                end
                default: fail($sformatf("unknown operation %016h", operation));
            endcase
        end
    endtask

    // Stop a run that hangs
    initial begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    initial begin
        string path;
        real period;

        // Read the run settings
        if ($value$plusargs("period_ns=%f", period)) core_period = period;
        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("rx_ppm=%d", rx_parts_per_million)) rx_period = 2.71267 * 1.0e6 / (1.0e6 + rx_parts_per_million);
        $display("run %s: clk_core %0.5f ns, clk_rx %0.5f ns", test_name, core_period, rx_period);

        // Load the vectors
        for (int index = 0; index < STIMULUS_SIZE; index++) stimulus[index] = '0;
        for (int index = 0; index < EXPECTED_SIZE; index++) expected[index] = '0;
        path = {"tests/cases/ant/", test_name, ".stim.hex"};
        $readmemh(path, stimulus);
        path = {"tests/cases/ant/", test_name, ".expect.hex"};
        $readmemh(path, expected);
        if (stimulus[0][63:56] != OP_SEED) begin
            $display("BENCH FAIL: no stimulus for run %s", test_name);
            $finish;
            wait (1'b0);
        end
        load_expected();
        for (int carrier = 0; carrier < 4; carrier++) begin
            data_beats[carrier] = 0;
            loss_beats[carrier] = 0;
            slip_beats[carrier] = 0;
            marks_seen[carrier] = 0;
        end

        // Start the clocks
        fork
            run_core_clock();
            run_rx_clock();
        join_none

        // Reset both domains
        repeat (6) @(negedge clk_core);
        checking = 1'b1;
        core_in_reset = 1'b1;
        repeat (24) @(negedge clk_core);
        rst_core_n = 1'b1;
        @(negedge clk_rx);
        rst_rx_n = 1'b1;
        repeat (2) @(negedge clk_core);
        core_in_reset = 1'b0;
        repeat (40) @(negedge clk_core);

        // Play the run
        fork
            run_core_operations();
        join_none
        run_stimulus();
        idle_rx(1);
        do @(posedge clk_core); while (core_operations.size() != 0 || core_busy);
        repeat (20) @(posedge clk_core);
        final_checks();
        $display("run %s: %0d samples sent, %0d core cycles, %0d errors", test_name, samples_sent, core_cycle, error_count);
        if (error_count == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
