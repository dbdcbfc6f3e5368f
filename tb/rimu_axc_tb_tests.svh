// Rimu-AXC top-level bench runs

    // Sustained workload: sixteen backlogged rings, windows that start inside words on every ring.
    // Prefixes 9 and 73 with advance 0 to 3 by carrier move the start phase from window to window.
    task automatic run_workload();
        int fill_cycles;
        int measure_cycles;
        longint start_beats;
        int start_of [16];
        int window_starts;
        int fill_reads;
        int rate;
        int slot_rate;
        fill_cycles = 4800;
        measure_cycles = 2000;
        power_up();

        // Configure four pass-through partitions and sixteen rings
        for (int a = 0; a < 4; a++) antenna_passthrough(a, 4'hF, 4, 1);
        for (int r = 0; r < 16; r++) begin
            ring_setup(r, 7, 7, 9, 73, r % 4);
            ck_vector[r] = 1 + r % 4;
            ring_enable(r);
        end
        cycles(100);

        // Fill the rings with the output stalled
        ready_mode = 0;
        strobe(1);
        cycles(fill_cycles);
        $display("filled: %0d words delivered", beats);

        // Measure with ready high, counting the windows that start inside a word.
        // The anchors fall on word boundaries, so the start's offset from the anchor gives its phase.
        ready_mode = 1;
        cycles(40);
        start_beats = beats;
        for (int r = 0; r < 16; r++) start_of[r] = beats_of[r];
        window_starts = 0;
        fill_reads = 0;
        gap_watch = 1;
        repeat (measure_cycles) begin
            @(posedge clk_core);
            if (fft_valid && fft_ready && fft_sos) begin
                window_starts++;
                if (((int'(fft_data[27:0]) - ck_anchor[fft_tag]) & 3) != 0) fill_reads++;
            end
        end
        gap_watch = 0;
        rate = int'(((beats - start_beats) * 1000 + measure_cycles / 2) / measure_cycles);
        slot_rate = int'(((beats - start_beats + fill_reads) * 1000 + measure_cycles / 2) / measure_cycles);
        $display("%0d words in %0d cycles, %0d of %0d windows started inside a word: %0d reads per 1000 cycles",
                 beats - start_beats, measure_cycles, fill_reads, window_starts, slot_rate);
        $display("FIGURE words_per_kcycle %0d", rate);

        // Every cycle must grant a read: a word or the fill read of a window that starts inside a word
        if (slot_rate < 1000) fail($sformatf("%0d reads per 1000 cycles with sixteen rings backlogged", slot_rate));
        if (fill_reads == 0) fail("no window started inside a word in the measurement");
        for (int r = 0; r < 16; r++) begin
            if (beats_of[r] - start_of[r] < measure_cycles / 32)
                fail($sformatf("ring %0d got %0d words in the measurement", r, beats_of[r] - start_of[r]));
            if (gap_most[r] > 48)
                fail($sformatf("ring %0d waited %0d words for its next word, more than three round-robin rounds", r, gap_most[r]));
        end

        // Drain and close
        cycles(400);
        stop_links();
        cycles(900);
        for (int r = 0; r < 16; r++) expect_windows(r, 4, "in the workload");
        for (int r = 0; r < 16; r += 5) expect_status(r, 1, 0, 0);
        expect_frames();
        $display("FIGURE cycles %0d", core_cycles);

        // Disable every carrier, then resume the links: each ring takes one loss at its carrier's next sample
        for (int r = 0; r < 16; r++) ring_stops(r, 600.0);
        for (int a = 0; a < 4; a++)
            for (int c = 0; c < 4; c++) wr(ant_reg(a, CARRIER_CFG + 4 * c), 32'd2 << 8);
        for (int a = 0; a < 4; a++) link_hold[a] = 0;
        cycles(300);
        for (int r = 0; r < 16; r++) begin
            ring_stopped(r);
            expect_status(r, 0, 1, 0);
        end
    endtask

    // Ready toggling, 1101 patterns and random stalls on four backlogged rings
    task automatic run_stalls();
        power_up();
        for (int a = 0; a < 4; a++) antenna_passthrough(a, 4'h1, 4, 1);
        ring_setup(8, 7, 1, 9, 10, 0);
        for (int a = 0; a < 4; a++) ring_enable(4 * a);
        cycles(100);
        strobe(1);
        ready_mode = 0;
        cycles(1500);
        $display("ready toggling every cycle");
        ready_mode = 2;
        cycles(1500);
        $display("ready 1101");
        ready_mode = 3;
        cycles(1500);
        $display("ready random");
        ready_mode = 4;
        cycles(1500);
        $display("ready with random stalls");
        ready_mode = 5;
        cycles(2000);
        ready_mode = 1;
        cycles(300);
        stop_links();
        cycles(500);
        for (int a = 0; a < 4; a++) begin
            expect_windows(4 * a, 18, "under stalls");
            expect_window_count(4 * a);
        end
    endtask

    // Windows that start inside words: prefixes 9 and 73, advance 0 to 3, anchors at phases 0 to 3.
    // Antenna a uses carrier a, so rings 0, 5, 10 and 15 take every offset in turn.
    task automatic run_unaligned();
        int phase [4];
        int completed [16];
        phase = '{0, 1, 1, 3};
        power_up();
        for (int a = 0; a < 4; a++) begin
            link_extra[a][a] = phase[a];
            antenna_passthrough(a, 1 << a, 4, 1);
            ring_setup(5 * a, 7, 7, 9, 73, a);
            ck_vector[5 * a] = 1 + a;
            ring_enable(5 * a);
        end
        cycles(100);
        ready_mode = 5;
        strobe(1);
        cycles(5200);

        // A second frame mid-stream
        for (int a = 0; a < 4; a++) completed[5 * a] = ck_complete[5 * a];
        strobe(1);
        cycles(1600);
        for (int a = 0; a < 4; a++) begin
            if (ck_pending[5 * a]) fail($sformatf("ring %0d never began the second frame", 5 * a));
            if (ck_complete[5 * a] - completed[5 * a] < 2) fail($sformatf("ring %0d stalled in the second frame", 5 * a));
        end
        ready_mode = 1;
        stop_links();
        cycles(500);
        for (int a = 0; a < 4; a++) begin
            expect_windows(5 * a, 14, "unaligned");
            expect_status(5 * a, 1, 0, 0);
            expect_window_count(5 * a);
        end
        expect_frames();
        phase_mark_offsets(0);
    endtask

    // Every window unaligned, many in succession: a credit leak stalls the stream
    task automatic run_successive();
        longint start_beats;
        int rate;
        power_up();
        for (int a = 0; a < 4; a++) begin
            antenna_passthrough(a, 4'h1, 4, 2);
            ring_setup(4 * a, 7, 7, 8, 12, 1);
            ring_enable(4 * a);
        end
        cycles(100);
        ready_mode = 0;
        strobe(1);
        cycles(1800);
        ready_mode = 1;
        cycles(30);
        start_beats = beats;
        trace_output = $test$plusargs("trace_output");
        cycles(400);
        trace_output = 0;
        rate = int'((beats - start_beats) * 1000 / 400);
        $display("draining unaligned backlog: %0d words per 1000 cycles", rate);
        if (rate < 950) fail($sformatf("unaligned backlog drained at %0d words per 1000 cycles", rate));
        cycles(3000);
        stop_links();
        cycles(400);
        for (int a = 0; a < 4; a++) expect_windows(4 * a, 10, "all unaligned");
        phase_late_marks(0);
        phase_replanned_window(0);
    endtask

    // Four carriers at 4/3 in phase: partition words every second cycle
    task automatic run_four_thirds();
        power_up();
        rd_expect(ant_reg(0, ANT_CTRL), 32'd4, "ANT_CTRL reset");

        // Sample-and-hold filter at L = 4: coefficients 14 and 15 pick x[4] for phases 0 and 1, x[3] for 2 and 3
        wr(ant_reg(0, COEF + 4 * 7), 32'h0400_0400);
        for (int c = 0; c < 4; c++) wr(ant_reg(0, CARRIER_CFG + 4 * c), (32'd3 << 8) | 32'd1);
        for (int r = 0; r < 4; r++) begin
            ck_map[r] = 1;
            ring_enable(r);
        end
        link_burst[0] = 1;
        link_mask[0] = 4'hF;
        cycles(300);
        ready_mode = 1;
        strobe(0);
        cycles(5600);
        stop_links();
        cycles(400);
        for (int r = 0; r < 4; r++) begin
            expect_windows(r, 4, "at 4/3");
            expect_status(r, 1, 0, 0);
            rd_expect(ant_reg(0, SLIP_COUNT + 4 * r), 32'd0, $sformatf("SLIP_COUNT[%0d]", r));
        end
        rd_expect(ant_reg(0, DROP_COUNT), 32'd0, "DROP_COUNT");
        rd_expect(ant_reg(0, ANT_STATUS), 32'd0, "ANT_STATUS with the link idle");
        phase_four_rings();
    endtask

    // Each receive reset alone in mid-traffic
    task automatic run_rx_reset();
        int completed_before [16];
        int windows_before [16];
        int anchored;
        int losses;
        int overruns;
        logic [31:0] drops;
        power_up();
        for (int a = 0; a < 4; a++) antenna_passthrough(a, 4'h5, 4, 1);
        for (int a = 0; a < 4; a++) begin
            ring_setup(4 * a, 7, 7, 3, 5 + 2 * a, 0);
            ring_setup(4 * a + 2, 7, 7, 11 + 8 * a, 75 + 8 * a, 0);
            ring_enable(4 * a);
            ring_enable(4 * a + 2);
        end
        cycles(100);
        ready_mode = 1;
        strobe(1);
        cycles(1500);

        for (int n = 0; n < 4; n++) begin
            rd_expect(ant_reg(n, DROP_COUNT), 32'd0, "DROP_COUNT before the receive reset");
            for (int r = 0; r < 16; r++) completed_before[r] = ck_complete[r];
            cycles(20 + random_below(300));

            // Reset the link of antenna n for about ten of its cycles
            #(0.137 * random_below(20));
            rst_rx_n[n] = 0;
            $display("rst_rx%0d_n asserted at %0t ns", n, $time);
            ring_stops(4 * n, 300.0);
            ring_stops(4 * n + 2, 300.0);
            #(27.0);
            rst_rx_n[n] = 1;
            cycles(500);
            ring_stopped(4 * n);
            ring_stopped(4 * n + 2);

            // Stopped, one loss each, few drops while flushing
            rd(ant_reg(n, DROP_COUNT), drops);
            $display("antenna %0d dropped %0d samples after its reset", n, drops);
            if (drops > 14) fail($sformatf("antenna %0d dropped %0d samples after its reset", n, drops));
            for (int c = 0; c < 4; c += 2) begin
                status_of(4 * n + c, anchored, losses, overruns);
                if (anchored != 0 || losses < 1 || losses > 2 || overruns != 0)
                    fail($sformatf("ring %0d after rst_rx%0d_n: anchored %0d losses %0d overruns %0d", 4 * n + c, n, anchored, losses, overruns));
            end

            // Other antennas kept their windows
            for (int r = 0; r < 16; r++) begin
                if (r / 4 != n && ring_on[r] && ck_complete[r] - completed_before[r] < 1)
                    fail($sformatf("ring %0d stalled while antenna %0d was reset", r, n));
            end

            // Resume after the next strobe
            for (int r = 0; r < 16; r++) windows_before[r] = ck_complete[r];
            strobe(1);
            cycles(1700);
            for (int c = 0; c < 4; c += 2) begin
                if (ck_complete[4 * n + c] - windows_before[4 * n + c] < 1)
                    fail($sformatf("ring %0d did not resume after rst_rx%0d_n", 4 * n + c, n));
            end
        end
        stop_links();
        cycles(500);
        for (int r = 0; r < 16; r++) if (ring_on[r]) expect_windows(r, 5, "around receive resets");
        expect_frames();

        // A core reset with the links idle clears every loss count
        rst_core_n = 0;
        cycles(8);
        rst_core_n = 1;
        expect_quiet = 1;
        for (int r = 0; r < 16; r++) begin
            if (ring_on[r]) rd_expect(ring_reg(r, RING_STATUS), 32'd0, $sformatf("RING_STATUS[%0d] after rst_core_n", r));
        end
    endtask

    // Read FRAME_TIME at all ones while a 4.2 ns core reset comes offset ns after reg_req rises
    task automatic read_across_core_pulse(input real offset, output logic [31:0] seen);
        cycles(8);
        @(negedge clk_core);
        frm_strobe = 1;
        frm_time = 24'hFF_FFFF;
        @(negedge clk_core);
        frm_strobe = 0;
        cycles(4);

        @(negedge clk_reg);
        fork
            begin
                #(offset);
                rst_core_n = 0;
                #(4.2);
                rst_core_n = 1;
            end
        join_none
        reg_access(0, FRAME_TIME, '0, seen, 17, 1);
    endtask

    // Register reset and core reset alone in mid-traffic
    task automatic run_core_reset();
        logic [31:0] drops_before [4];
        logic [31:0] drops_after;
        logic [31:0] seen;
        real offset;
        int reads_before;
        int reads_after;
        power_up();
        for (int a = 0; a < 4; a++) antenna_passthrough(a, 4'h1, 4);
        for (int a = 0; a < 2; a++) ring_enable(4 * a);
        cycles(100);
        ready_mode = 1;
        strobe(1);
        cycles(1200);

        // A loss to be cleared by the core reset: disabling a carrier stops its ring
        ring_stops(4, 300.0);
        wr(ant_reg(1, CARRIER_CFG), 32'd2 << 8);
        cycles(300);
        ring_stopped(4);
        expect_status(4, 0, 1, 0);
        wr(ant_reg(1, CARRIER_CFG), (32'd2 << 8) | 32'd1);

        // Register reset: traffic goes on, core registers keep their values
        @(negedge clk_reg);
        #(3.3);
        rst_reg_n = 0;
        $display("rst_reg_n asserted at %0t ns", $time);
        #(64.0);
        rst_reg_n = 1;
        rd_first_cycle(ring_reg(0, RING_CTRL), 32'd1, "RING_CTRL[0] after rst_reg_n");
        rd_expect(ant_reg(1, CARRIER_CFG), (32'd2 << 8) | 32'd1, "CARRIER_CFG after rst_reg_n");
        cycles(600);

        // Core reset
        for (int a = 0; a < 4; a++) rd(ant_reg(a, DROP_COUNT), drops_before[a]);
        expect_status(0, 1, 0, 0);
        @(negedge clk_core);
        #(0.2 + 0.05 * random_below(8));
        rst_core_n = 0;
        $display("rst_core_n asserted at %0t ns", $time);
        for (int r = 0; r < 16; r++) begin
            if (ring_on[r]) ring_stops(r, 6.0);
            ring_on[r] = 0;
        end
        #(12.5);
        for (int r = 0; r < 16; r++) begin
            ring_stopped(r);
            cf_log2[r] = 7;
            cf_period[r] = 7;
            cf_normal[r] = 9;
            cf_long[r] = 10;
            cf_advance[r] = 0;
        end
        rst_core_n = 1;
        rd_first_cycle(ring_reg(0, RING_CTRL), 32'd0, "RING_CTRL[0] after rst_core_n");
        expect_quiet = 1;
        strobes = 0;

        // Everything in clk_core is back at its reset value
        rd_expect(FRAME_COUNT, 32'd0, "FRAME_COUNT after rst_core_n");
        rd_expect(FRAME_TIME, 32'd0, "FRAME_TIME after rst_core_n");
        rd_expect(ring_reg(4, RING_PREFIX), 32'h000A_0009, "RING_PREFIX[4] after rst_core_n");
        rd_expect(ring_reg(0, RING_STATUS), 32'd0, "RING_STATUS[0] after rst_core_n");
        rd_expect(ring_reg(4, RING_STATUS), 32'd0, "RING_STATUS[4] after rst_core_n");
        rd_expect(ring_reg(0, RING_WINDOWS), 32'd0, "RING_WINDOWS[0] after rst_core_n");
        rd_expect(ant_reg(0, ANT_CTRL), 32'd4, "ANT_CTRL after rst_core_n");
        rd_expect(ant_reg(0, CARRIER_CFG), 32'd0, "CARRIER_CFG after rst_core_n");
        rd_expect(ant_reg(1, COEF + 4 * 3), 32'd0, "COEF[3] after rst_core_n");
        for (int a = 0; a < 4; a++) begin
            rd(ant_reg(a, DROP_COUNT), drops_after);
            $display("DROP_COUNT[%0d] %0d before and %0d after the core reset", a, drops_before[a], drops_after);
            if (drops_after < drops_before[a] + 2 || drops_after > drops_before[a] + 24)
                fail($sformatf("DROP_COUNT[%0d] went from %0d to %0d over a core reset", a, drops_before[a], drops_after));
        end
        cycles(200);

        // Configure again and resume
        for (int a = 0; a < 2; a++) begin
            link_mask[a] = 0;
            antenna_passthrough(a, 4'h1, 4);
            ring_enable(4 * a);
        end
        cycles(100);
        strobe(1);
        cycles(1600);
        stop_links();
        cycles(400);
        for (int a = 0; a < 2; a++) begin
            expect_windows(4 * a, 7, "around the resets");
            expect_status(4 * a, 1, 0, 0);
        end
        expect_frames();

        // Sweep a four-cycle core reset across a read. The core's acknowledge cannot be seen at the ports,
        // so the offset counts from reg_req: the port raises its request level on the second clk_reg edge
        // (15 ns) and the core answers six clk_core edges later, 20.1 to 21.1 ns after reg_req. Offsets of
        // 32.5 to 36.5 ns thus put the reset 11.4 to 16.4 ns after the acknowledge.
        for (int r = 0; r < 16; r++) begin
            if (ring_on[r]) ring_stops(r, 6.0);
            ring_on[r] = 0;
        end
        $display("core reset swept across FRAME_TIME reads from %0t ns", $time);
        reads_before = 0;
        reads_after = 0;
        for (int k = 0; k <= 80; k++) begin
            offset = 32.5 + 0.05 * k;
            read_across_core_pulse(offset, seen);
            if (seen == 32'h00FF_FFFF) reads_before++;
            else if (seen == 32'd0) reads_after++;
            else fail($sformatf("FRAME_TIME reads %h with a core reset %0.2f ns after reg_req, neither 00ffffff nor 0", seen, offset));
            if (k == 0) begin
                for (int r = 0; r < 16; r++) ring_stopped(r);
                expect_quiet = 1;
            end
        end
        $display("core reset across a read: %0d reads before the reset, %0d after", reads_before, reads_after);
        rd_expect(VERSION, 32'h0001_0000, "VERSION after the core reset sweep");
    endtask

    // Reset values and address decoding
    task automatic check_register_map();
        rd_expect(VERSION, 32'h0001_0000, "VERSION");
        rd_expect(FRAME_TIME, 32'd0, "FRAME_TIME");
        rd_expect(FRAME_COUNT, 32'd0, "FRAME_COUNT");
        rd_expect(ring_reg(5, RING_CTRL), 32'd0, "RING_CTRL[5]");
        rd_expect(ring_reg(5, RING_MEM), (32'd64 << 8) | 32'd64, "RING_MEM[5]");
        rd_expect(ring_reg(15, RING_MEM), (32'd64 << 8) | 32'd192, "RING_MEM[15]");
        rd_expect(ring_reg(5, RING_SYMBOL), 32'h0000_0707, "RING_SYMBOL[5]");
        rd_expect(ring_reg(10, RING_PREFIX), 32'h000A_0009, "RING_PREFIX[10]");
        rd_expect(ring_reg(10, RING_ADVANCE), 32'd0, "RING_ADVANCE[10]");
        rd_expect(ring_reg(10, RING_DRIFT), 32'd0, "RING_DRIFT[10]");
        rd_expect(ring_reg(10, RING_STATUS), 32'd0, "RING_STATUS[10]");
        rd_expect(ring_reg(10, RING_WINDOWS), 32'd0, "RING_WINDOWS[10]");
        rd_expect(ant_reg(2, ANT_CTRL), 32'd4, "ANT_CTRL[2]");
        rd_expect(ant_reg(2, ANT_STATUS), 32'd0, "ANT_STATUS[2]");
        rd_expect(ant_reg(2, DROP_COUNT), 32'd0, "DROP_COUNT[2]");
        rd_expect(ant_reg(2, CARRIER_CFG + 12), 32'd0, "CARRIER_CFG[3]");
        rd_expect(ant_reg(2, SLIP_COUNT + 8), 32'd0, "SLIP_COUNT[2]");
        rd_expect(ant_reg(2, COEF + 4 * 17), 32'd0, "COEF[17]");

        // Writes to fields read back, other bits aside
        wr(ring_reg(9, RING_MEM), (32'd256 << 8) | 32'd0);
        rd_expect(ring_reg(9, RING_MEM), (32'd256 << 8) | 32'd0, "RING_MEM[9]", 32'h0001_FFFF);
        wr(ring_reg(9, RING_SYMBOL), 32'h0000_FF0C);
        rd_expect(ring_reg(9, RING_SYMBOL), 32'h0000_FF0C, "RING_SYMBOL[9]", 32'h0000_FF0F);
        wr(ring_reg(9, RING_PREFIX + 2), 32'h0ABC_0DEF);
        rd_expect(ring_reg(9, RING_PREFIX), 32'h0ABC_0DEF, "RING_PREFIX[9] by an address with bits 1:0 set", 32'h0FFF_0FFF);
        wr(ring_reg(9, RING_ADVANCE), 32'h0000_0555);
        rd_expect(ring_reg(9, RING_ADVANCE), 32'h0000_0555, "RING_ADVANCE[9]", 32'h0000_0FFF);
        wr(ant_reg(3, ANT_CTRL), 32'd0);
        rd_expect(ant_reg(3, ANT_CTRL), 32'd0, "ANT_CTRL[3] written 0", 32'h0000_001F);
        wr(ant_reg(3, CARRIER_CFG + 8), 32'h8001_1700);
        rd_expect(ant_reg(3, CARRIER_CFG + 8), 32'h8001_1700, "CARRIER_CFG[2] of antenna 3", 32'hFFFF_1F01);
        wr(ant_reg(1, COEF + 4 * 31), 32'h0ABC_0DEF);
        rd_expect(ant_reg(1, COEF + 4 * 31), 32'h0ABC_0DEF, "COEF[31] of antenna 1", 32'h0FFF_0FFF);
        rd_expect(ant_reg(0, COEF + 4 * 31), 32'd0, "COEF[31] of antenna 0");

        // Read-only and unmapped addresses ignore writes and read zero
        wr(VERSION, 32'h1234_5678);
        rd_expect(VERSION, 32'h0001_0000, "VERSION after a write");
        wr(16'h000C, 32'hFFFF_FFFF);
        rd_expect(16'h000C, 32'd0, "unmapped 0x000C");
        wr(16'h0300, 32'hFFFF_FFFF);
        rd_expect(16'h0300, 32'd0, "unmapped 0x0300");
        rd_expect(16'h0FFC, 32'd0, "unmapped 0x0FFC");
        wr(ant_reg(2, 16'h40), 32'hFFFF_FFFF);
        rd_expect(ant_reg(2, 16'h40), 32'd0, "unmapped partition 0x40");
        rd_expect(16'h1400, 32'd0, "unmapped 0x1400");
        wr(ring_reg(9, RING_STATUS), 32'hFFFF_FFFF);
        rd_expect(ring_reg(9, RING_STATUS), 32'd0, "RING_STATUS[9] after a write");

        // Fill the configuration of every ring, then read all back
        for (int r = 0; r < 16; r++) begin
            wr(ring_reg(r, RING_MEM), ring_pattern(r, 0));
            wr(ring_reg(r, RING_SYMBOL), ring_pattern(r, 1));
            wr(ring_reg(r, RING_PREFIX), ring_pattern(r, 2));
            wr(ring_reg(r, RING_ADVANCE), ring_pattern(r, 3));
        end
        for (int r = 0; r < 16; r++) begin
            rd_expect(ring_reg(r, RING_MEM), ring_pattern(r, 0), $sformatf("RING_MEM[%0d]", r), 32'h0001_FFFF);
            rd_expect(ring_reg(r, RING_SYMBOL), ring_pattern(r, 1), $sformatf("RING_SYMBOL[%0d]", r), 32'h0000_FF0F);
            rd_expect(ring_reg(r, RING_PREFIX), ring_pattern(r, 2), $sformatf("RING_PREFIX[%0d]", r), 32'h0FFF_0FFF);
            rd_expect(ring_reg(r, RING_ADVANCE), ring_pattern(r, 3), $sformatf("RING_ADVANCE[%0d]", r), 32'h0000_0FFF);
        end

        // Fill every carrier and coefficient register of every partition, then read all back
        for (int a = 0; a < 4; a++) begin
            for (int c = 0; c < 4; c++) wr(ant_reg(a, CARRIER_CFG + 4 * c), carrier_pattern(a, c));
            for (int i = 0; i < 32; i++) wr(ant_reg(a, COEF + 4 * i), coefficient_pattern(a, i));
        end
        for (int a = 0; a < 4; a++) begin
            for (int c = 0; c < 4; c++)
                rd_expect(ant_reg(a, CARRIER_CFG + 4 * c), carrier_pattern(a, c), $sformatf("CARRIER_CFG[%0d] of antenna %0d", c, a), 32'hFFFF_1F01);
            for (int i = 0; i < 32; i++)
                rd_expect(ant_reg(a, COEF + 4 * i), coefficient_pattern(a, i), $sformatf("COEF[%0d] of antenna %0d", i, a), 32'h0FFF_0FFF);
        end
    endtask

    // Register patterns with nearly every field bit set, distinct per register
    function automatic logic [31:0] ring_pattern(input int r, input int field);
        case (field)
            0: return {15'd0, 9'(256 - r), 8'(8'hFF ^ (r << 4))};
            1: return {16'd0, 8'(8'hFF ^ (r << 4)), 4'h0, 4'(7 + r % 6)};
            2: return {4'h0, 12'(12'hFFF ^ (r << 8)), 4'h0, 12'(12'hFFF ^ (r << 4))};
            default: return {20'd0, 12'(12'hFFF ^ (r << 4))};
        endcase
    endfunction

    function automatic logic [31:0] carrier_pattern(input int a, input int c);
        logic [15:0] trim;
        trim = ~(16'd1 << (4 * a + c));
        return {trim, 3'b000, 5'(1 + 4 * a + c), 7'b0000000, 1'b1};
    endfunction

    function automatic logic [31:0] coefficient_pattern(input int a, input int i);
        return {4'h0, 12'hFFF ^ 12'(i), 4'h0, 12'hFFF ^ 12'(a << 5)};
    endfunction

    // Register handshake agent, so that a reset can meet a request at any moment
    int agent_state = 0;
    bit agent_acked = 0;
    realtime agent_ack_time = 0.0;
    realtime agent_withdraw_time = 0.0;
    logic [31:0] agent_rdata;

    task automatic agent_launch(input bit write, input logic [15:0] address, input logic [31:0] data);
        reg_wr = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1;
        agent_acked = 0;
        agent_state = 1;
    endtask

    always @(posedge clk_reg) begin
        if (agent_state == 1 && reg_req && reg_ack && !agent_acked) begin
            agent_acked = 1;
            agent_ack_time = $realtime;
            agent_rdata = reg_rdata;
        end
    end

    always @(negedge clk_reg) begin
        if (!rst_reg_n) begin
            agent_state = 0;
        end else if (agent_state == 1 && agent_acked) begin
            reg_req = 0;
            agent_withdraw_time = $realtime;
            agent_state = 2;
        end else if (agent_state == 2 && !reg_ack) begin
            agent_state = 0;
        end
    end

    task automatic agent_wait_idle(input int limit, input string what);
        int waited;
        waited = 0;
        while (agent_state != 0 && waited < limit) begin
            @(posedge clk_reg);
            waited++;
        end
        if (agent_state != 0) begin
            fail($sformatf("handshake not back to idle %s", what));
            reg_req = 0;
            agent_state = 0;
        end
    endtask

    // One reset against one write, then a read in the first cycle after the reset
    int sweep_outcomes [2][3] = '{default: '{default: 0}};

    task automatic sweep_point(input int kind, input real offset, input int k, inout logic [31:0] current, inout int last_outcome);
        logic [15:0] target;
        logic [31:0] written;
        logic [31:0] seen;
        realtime request_time;
        realtime reset_time;
        realtime release_time;
        bit acked_before;
        realtime rise_after_reset;
        bit request_held;
        int state_at_reset;
        int outcome;
        string where;
        target = ring_reg(6, RING_PREFIX);
        written = {4'h0, 12'(100 + k), 4'h0, 12'(300 + k)};
        where = $sformatf("%s at %0.1f ns into the write", kind == 0 ? "rst_reg_n" : "rst_core_n", offset);

        @(negedge clk_reg);
        request_time = $realtime;
        agent_launch(1, target, written);
        #(offset);
        reset_time = $realtime;
        acked_before = agent_acked;
        state_at_reset = agent_state;
        if (kind == 0) begin
            reg_req = 0;
            rst_reg_n = 0;
        end else begin
            rst_core_n = 0;
        end

        // Release between clk_reg edges, and request at once when the port is idle
        #(kind == 0 ? 56.0 : 9.0);
        @(negedge clk_reg);
        #(0.25 + 0.4 * (k % 9));
        if (kind == 0) rst_reg_n = 1;
        else rst_core_n = 1;
        release_time = $realtime;

        // Take the request as withdrawn one clk_reg edge after the edge that samples reg_req low
        request_held = agent_state == 1 || release_time < agent_withdraw_time + 1.5 * reg_period;
        if (agent_state == 0) begin
            agent_launch(0, target, '0);
            agent_wait_idle(40, where);
            if (!agent_acked) fail($sformatf("first request after %s not acknowledged", where));
            else if (agent_ack_time - release_time > 17.5 * reg_period)
                fail($sformatf("first request after %s acknowledged after %0.1f ns", where, agent_ack_time - release_time));
            seen = agent_rdata;
        end else begin
            agent_wait_idle(60, where);
            if (kind == 1 && state_at_reset == 1 && !acked_before && !agent_acked)
                fail($sformatf("write pending over %s never acknowledged", where));
            rd(target, seen);
        end

        // Judge the outcome against the listed ones
        if (kind == 0) begin
            if (seen != current && seen != written) fail($sformatf("after %s the register reads %h, neither %h nor %h", where, seen, current, written));
            outcome = (seen == written);
            if ((acked_before || (last_ack_rise > reset_time && last_ack_rise < release_time)) && outcome == 0)
                fail($sformatf("acknowledged write lost to %s", where));
            if (offset < 4.5 && outcome == 1) fail($sformatf("write executed although %s came before the request was sampled", where));
            if (outcome < last_outcome) fail($sformatf("write lost to %s although an earlier reset let it stand", where));
            last_outcome = outcome;
        end else begin
            // An acknowledge that rises within three clk_reg cycles of the reset comes from the execution before it
            rise_after_reset = agent_ack_time - reg_period - reset_time;
            if (state_at_reset == 1 && !acked_before && rise_after_reset > 3.3 * reg_period) begin
                outcome = 1;
                if (seen != written) fail($sformatf("write under %s reads %h, expected %h", where, seen, written));
            end else if (state_at_reset == 1 && !acked_before && rise_after_reset > 2.7 * reg_period) begin
                outcome = 2;
                if (seen != written && seen != 32'h000A_0009) fail($sformatf("register after %s reads %h", where, seen));
            end else if (request_held) begin
                // The core left reset with the request still up, so it may have executed the write once more
                outcome = 2;
                if (seen != written && seen != 32'h000A_0009)
                    fail($sformatf("register after %s with the request still up reads %h, neither %h nor the reset value", where, seen, written));
            end else begin
                outcome = 0;
                if (seen != 32'h000A_0009)
                    fail($sformatf("register after %s reads %h, expected the reset value (acknowledge %0.1f ns after the reset)", where, seen,
                                   agent_ack_time - reset_time));
            end
        end
        sweep_outcomes[kind][outcome]++;
        current = seen;
    endtask

    // Both resets swept across the register handshake
    task automatic run_register_sweep();
        real step;
        real span;
        realtime request_time;
        logic [31:0] current;
        int last_outcome;
        int k;
        step = 1.0;
        void'($value$plusargs("sweep_step_ns=%f", step));
        power_up();
        check_register_map();

        // Measure one undisturbed write
        @(negedge clk_reg);
        request_time = $realtime;
        agent_launch(1, ring_reg(6, RING_PREFIX), 32'h0001_0002);
        agent_wait_idle(40, "undisturbed");
        span = $realtime - request_time + 10.0;
        $display("handshake: ack after %0.1f ns, idle after %0.1f ns; sweeping %0.1f ns in %0.2f ns steps",
                 agent_ack_time - request_time, span - 10.0, span, step);
        current = 32'h0001_0002;

        for (int kind = 0; kind < 2; kind++) begin
            last_outcome = 0;
            k = 0;
            for (real offset = 0.0; offset <= span; offset += step) begin
                sweep_point(kind, offset, k, current, last_outcome);
                k++;
            end
            $display("%s: %0d points, outcomes %0d / %0d / %0d", kind == 0 ? "rst_reg_n" : "rst_core_n", k,
                     sweep_outcomes[kind][0], sweep_outcomes[kind][1], sweep_outcomes[kind][2]);
        end
        if (sweep_outcomes[0][0] == 0 || sweep_outcomes[0][1] == 0) fail("register reset sweep did not reach both outcomes");
        if (sweep_outcomes[1][0] == 0 || sweep_outcomes[1][1] == 0) fail("core reset sweep did not reach both outcomes");
        rd_expect(VERSION, 32'h0001_0000, "VERSION after the sweep");
    endtask

    // Wait until a ring is early in a window
    task automatic wait_mid_window(input int r);
        int waited;
        waited = 0;
        while (!(ck_in_window[r] && ck_word[r] >= 1 && ck_word[r] <= ck_length[r] / 2) && waited < 4000) begin
            cycles(1);
            waited++;
        end
        if (waited >= 4000) fail($sformatf("ring %0d never in a window", r));
    endtask

    // Wait for the gap before a long prefix window that the other period would make normal
    task automatic wait_long_gap(input int r, input int other_period);
        int waited;
        waited = 0;
        while (!(ck_mode[r] == 2 && !ck_in_window[r] && ck_symbol[r] > 0 && ck_symbol[r] - ck_last_long[r] >= cf_period[r]
                 && (other_period == 0 || ck_symbol[r] - ck_last_long[r] < other_period))
               && waited < 8000) begin
            cycles(1);
            waited++;
        end
        if (waited >= 8000) fail($sformatf("ring %0d never reached a long prefix", r));
    endtask

    // Configuration changes during traffic
    task automatic run_reconfigure();
        int cut_before;
        int waited;
        int windows_before [16];
        power_up();
        for (int a = 0; a < 4; a++) begin
            antenna_passthrough(a, 4'h1, 4);
            if (a == 3) ring_setup(12, 7, 2, 9, 200, 0);
            ring_enable(4 * a);
        end
        cycles(100);
        ready_mode = 1;
        strobe(1);
        cycles(900);

        // Prefix and advance change in the middle of a window
        $display("changing prefix and advance");
        wait_mid_window(0);
        change_ring(0, 7, 7, 13, 21, 0);
        wait_mid_window(4);
        change_ring(4, 7, 7, 9, 10, 5);

        // Symbol length change in a long prefix: the next window takes all of it or none
        wait_long_gap(12, 0);
        $display("changing symbol length of ring 12 before its window %0d", ck_symbol[12]);
        change_ring(12, 8, 2, 9, 200, 0);
        cycles(2400);
        for (int r = 0; r < 16; r += 4)
            if (nf_state[r] != 0) fail($sformatf("ring %0d never took its new configuration", r));

        // Disable ring 8 in the middle of a window
        wait_mid_window(8);
        cut_before = ck_cuts[8];
        ring_stops(8, 120.0);
        wr(ring_reg(8, RING_CTRL), 32'd0);
        ring_on[8] = 0;
        $display("ring 8 disabled at %0t ns", $time);
        cycles(200);
        ring_stopped(8);
        if (ck_cuts[8] != cut_before + 1) fail("disabling ring 8 did not cut its window");
        expect_status(8, 0, 0, 0);

        // Disable carrier 0 of antenna 1: a loss for ring 4
        ring_stops(4, 300.0);
        wr(ant_reg(1, CARRIER_CFG), 32'd2 << 8);
        cycles(400);
        ring_stopped(4);
        expect_status(4, 0, 1, 0);

        // Enable both again: nothing until the next strobe
        wr(ant_reg(1, CARRIER_CFG), (32'd2 << 8) | 32'd1);
        ring_enable(8);
        cycles(700);
        for (int r = 0; r < 16; r++) windows_before[r] = ck_complete[r];
        strobe(1);
        cycles(2400);
        for (int r = 0; r < 16; r += 4) begin
            if (ck_complete[r] - windows_before[r] < 1) fail($sformatf("ring %0d has no window after the strobe", r));
            if (ck_pending[r]) fail($sformatf("ring %0d never began the new frame", r));
        end
        expect_status(0, 1, 0, 0);
        expect_status(4, 1, 1, 0);
        expect_frames();

        // Long-prefix period change in the middle of a frame: the new period counts from the last long prefix
        wait_long_gap(12, 3);
        $display("changing the long-prefix period of ring 12 before its window %0d", ck_symbol[12]);
        change_ring(12, 8, 3, 9, 200, 0);
        cycles(2600);
        if (nf_state[12] != 0) fail("ring 12 never took its new period");
        stop_links();
        cycles(800);
        for (int r = 0; r < 16; r += 4) expect_window_count(r);
        phase_period_changes(12);
    endtask

    // A small ring held back until the writer overruns it
    task automatic run_overrun();
        int anchored;
        int losses;
        int overruns;
        int completed;
        power_up();
        wr(ring_reg(0, RING_MEM), (32'd8 << 8) | 32'd0);
        rd_expect(ring_reg(0, RING_MEM), (32'd8 << 8) | 32'd0, "RING_MEM[0]", 32'h0001_FFFF);
        for (int a = 0; a < 2; a++) begin
            antenna_passthrough(a, 4'h1, 4);
            ring_enable(4 * a);
        end
        cycles(100);
        ready_mode = 1;
        strobe(1);
        cycles(900);

        // Stall the output: far from full first, then overrun
        ready_mode = 0;
        $display("fft_ready low at %0t ns", $time);
        cycles(20);
        expect_status(0, 1, 0, 0);
        cycles(700);
        expect_status(0, 0, 0, 1);
        expect_status(4, 1, 0, 0);
        ring_stops(0, 150.0);
        ready_mode = 1;
        cycles(400);
        ring_stopped(0);
        $display("ring 0 cut %0d windows", ck_cuts[0]);

        // Ring 4 went on; ring 0 resumes at the next strobe
        completed = ck_complete[0];
        strobe(1);
        cycles(1500);
        if (ck_complete[0] - completed < 2) fail("ring 0 did not resume after its overrun");
        stop_links();
        cycles(400);
        expect_status(0, 1, 0, 1);
        expect_status(4, 1, 0, 0);
        expect_windows(4, 8, "beside the overrun");
        expect_frames();
    endtask

    // Relief in a partition: a fast link fills the FIFO, slips move the drift count
    int drift_rings [4] = '{0, 3, 6, 10};

    task automatic run_drift();
        logic [31:0] drift;
        logic [31:0] slips;
        logic [31:0] drops;
        int total;
        realtime blind_end;
        power_up();
        antenna_passthrough(0, 4'h9, 4);
        antenna_passthrough(1, 4'h4, 4);
        antenna_passthrough(2, 4'h4, 4);
        antenna_passthrough(3, 4'h1, 4);
        for (int r = 0; r < 16; r++) if (r == 0 || r == 3 || r == 6 || r == 10 || r == 12) ring_enable(r);
        cycles(100);
        ready_mode = 1;
        strobe(1);
        cycles(1200);
        rd_expect(ring_reg(3, RING_DRIFT), 32'd0, "RING_DRIFT[3] before relief");

        // Run links 0 to 2 fast for a while: their words are not judged until the FIFOs have drained
        foreach (drift_rings[i]) begin
            ck_blind[drift_rings[i]] = 1;
            ck_unjudged[drift_rings[i]] = 1;
        end
        $display("links 0 to 2 fast at %0t ns", $time);
        for (int a = 0; a < 3; a++) rx_period[a] = drift_fast_ns;
        #(drift_burst_ns);
        for (int a = 0; a < 3; a++) rx_period[a] = 2.71267;
        $display("links 0 to 2 back at %0t ns", $time);
        blind_end = $realtime + 600.0;
        while ($realtime < blind_end) cycles(10);
        foreach (drift_rings[i]) begin
            ck_blind[drift_rings[i]] = 0;
            ck_slack[drift_rings[i]] = 1;
        end

        // Every slip counted on its own ring in the frame
        total = 0;
        foreach (drift_rings[i]) begin
            int r;
            r = drift_rings[i];
            rd(ring_reg(r, RING_DRIFT), drift);
            rd(ant_reg(r / 4, SLIP_COUNT + 4 * (r % 4)), slips);
            $display("RING_DRIFT[%0d] %0d, SLIP_COUNT %0d", r, $signed(drift[15:0]), slips[15:0]);
            if (drift[15:0] != slips[15:0]) fail($sformatf("RING_DRIFT[%0d] differs from the slips sent", r));
            if (r / 4 != 0 && slips[15:0] < 2) fail($sformatf("the fast link made %0d slips on ring %0d alone", slips[15:0], r));
            if (r / 4 == 0) total += slips[15:0];
        end
        if (total < 3) fail("the fast link caused fewer than three slips");
        for (int a = 0; a < 3; a++) begin
            rd(ant_reg(a, DROP_COUNT), drops);
            if (drops[15:0] != 0) fail($sformatf("fast link %0d overflowed the FIFO (%0d drops)", a, drops[15:0]));
        end
        rd_expect(ring_reg(12, RING_DRIFT), 32'd0, "RING_DRIFT[12] beside the fast link");
        cycles(2400);
        foreach (drift_rings[i])
            if (ck_slack[drift_rings[i]]) fail($sformatf("no window of ring %0d checked after the slips", drift_rings[i]));

        // A new frame counts only the slips after its mark
        strobe(1);
        cycles(1800);
        foreach (drift_rings[i]) begin
            int r;
            r = drift_rings[i];
            if (ck_pending[r]) fail($sformatf("ring %0d never began its new frame", r));
            rd_expect(ring_reg(r, RING_DRIFT), 32'd0, $sformatf("RING_DRIFT[%0d] in the new frame", r), 32'h0000_FFFF);
        end
        stop_links();
        cycles(400);
        expect_windows(0, 5, "across the slips");
        expect_windows(3, 5, "across the slips");
        expect_windows(12, 8, "beside the slips");
        foreach (drift_rings[i]) expect_status(drift_rings[i], 1, 0, 0);
    endtask

    // Rings of 48 and 60 rows, sizes that do not divide 1,024 rows
    task automatic run_ring_size();
        power_up();
        wr(ring_reg(0, RING_MEM), (32'd48 << 8) | 32'd0);
        wr(ring_reg(1, RING_MEM), (32'd60 << 8) | 32'd64);
        rd_expect(ring_reg(0, RING_MEM), (32'd48 << 8) | 32'd0, "RING_MEM[0]", 32'h0001_FFFF);
        rd_expect(ring_reg(1, RING_MEM), (32'd60 << 8) | 32'd64, "RING_MEM[1]", 32'h0001_FFFF);
        antenna_passthrough(0, 4'h3, 4);
        ring_enable(0);
        ring_enable(1);
        cycles(100);
        ready_mode = 1;
        strobe(1);

        // Run until both rings have wrapped
        cycles(6800);
        stop_links();
        cycles(400);
        expect_windows(0, 8, "in a ring of 48 rows");
        expect_windows(1, 8, "in a ring of 60 rows");
        expect_status(0, 1, 0, 0);
        expect_status(1, 1, 0, 0);
        expect_frames();
        phase_moved_window(0);
    endtask

    // Window planning phases: frame marks and period changes at chosen samples, each with the list of window
    // starts that the rules under Windows give. Starts are listed from the first anchor A of the phase.

    // Stop every ring but one, configure that one from scratch at its reset base and enable it, unanchored, with
    // only its carrier running on its link
    task automatic phase_begin(input int r, input int log2, input int period, input int normal, input int long_prefix, input int advance,
                               input int rows = 64);
        for (int q = 0; q < 16; q++) begin
            if (ring_on[q]) begin
                ring_stops(q, 250.0);
                wr(ring_reg(q, RING_CTRL), 32'd0);
                ring_on[q] = 0;
            end
        end
        cycles(300);
        for (int q = 0; q < 16; q++) ring_stopped(q);
        wr(ring_reg(r, RING_MEM), (rows << 8) | (64 * (r % 4)));
        wr(ring_reg(r, RING_SYMBOL), (period << 8) | log2);
        wr(ring_reg(r, RING_PREFIX), (long_prefix << 16) | normal);
        wr(ring_reg(r, RING_ADVANCE), advance);
        cf_log2[r] = log2;
        cf_period[r] = period;
        cf_normal[r] = normal;
        cf_long[r] = long_prefix;
        cf_advance[r] = advance;
        nf_state[r] = 0;
        ck_vector[r] = -1;
        ck_mark_shift[r] = 0;
        ck_pending[r] = 0;
        for (int a = 0; a < 4; a++) link_mask[a] = (a == r / 4) ? 1 << (r % 4) : 0;
        ready_mode = 1;
        ring_enable(r);
        link_hold[r / 4] = 0;
        ck_seen[r].delete();
        ck_record[r] = 1;
    endtask

    // Strobe with the mark on sample `mark` of ring r (a pass-through carrier, three samples late): the link stops
    // after that carrier's sample mark + 2, and the strobe waits until 1,100 cycles after the last one
    longint strobe_cycle = -100000;

    task automatic strobe_at(input int r, input int mark);
        int a;
        int c;
        int target;
        a = r / 4;
        c = r % 4;
        target = mark + 3 + ck_mark_shift[r];
        if (sample_count[a][c] >= target) fail($sformatf("bench: ring %0d is past sample %0d before its strobe", r, mark));
        link_stop[a][c] = target;
        wait (sample_count[a][c] >= target);
        while (core_cycles - strobe_cycle < 1100) cycles(10);
        strobe(1);
        strobe_cycle = core_cycles;
        if (ck_pending_anchor[r] != mark) fail($sformatf("bench: strobe marked sample %0d of ring %0d, meant %0d", ck_pending_anchor[r], r, mark));
    endtask

    task automatic phase_anchor(input int r, output int base);
        strobe(1);
        strobe_cycle = core_cycles;
        base = ck_low[r];
    endtask

    // Wait until ring r has sent a window at or beyond sample base + last
    task automatic wait_start_reaches(input int r, input int base, input int last);
        int waited;
        waited = 0;
        while (!(ck_seen[r].size() > 0 && ck_seen[r][ck_seen[r].size() - 1] >= base + last) && waited < 12000) begin
            cycles(10);
            waited += 10;
        end
    endtask

    // Wait until ring r sends the first words of its window `index` (counted from the phase's first window)
    task automatic wait_early_in(input int r, input int index);
        int waited;
        waited = 0;
        while (!(ck_seen[r].size() == index + 1 && ck_in_window[r] && ck_word[r] >= 1 && ck_word[r] <= 8) && waited < 12000) begin
            cycles(1);
            waited++;
        end
        if (waited >= 12000) fail($sformatf("bench: ring %0d never early in its window %0d", r, index));
    endtask

    // The windows sent up to the list's last, in order, against the list: each start once, none left out, none added
    task automatic expect_starts(input int r, input int base, input int expected [$], input string what);
        string seen_text;
        string expected_text;
        bit bad;
        wait_start_reaches(r, base, expected[expected.size() - 1]);
        bad = ck_seen[r].size() != expected.size();
        seen_text = "";
        expected_text = "";
        foreach (expected[i]) begin
            expected_text = {expected_text, $sformatf(" %0d", expected[i])};
            if (i < ck_seen[r].size() && ck_seen[r][i] - base != expected[i]) bad = 1;
        end
        foreach (ck_seen[r][i]) seen_text = {seen_text, $sformatf(" %0d", ck_seen[r][i] - base)};
        if (bad) fail($sformatf("ring %0d %s: windows from A = %0d start at%s, expected%s", r, what, base, seen_text, expected_text));
        else $display("ring %0d %s: windows from A = %0d start at%s, as expected", r, what, base, seen_text);
        if (ck_pending[r]) fail($sformatf("ring %0d %s: the last frame never began", r, what));
        ck_record[r] = 0;
    endtask

    // Marks that come after the ring has planned its next window (S = 128, P 9 and 10, period 7, V = 9).
    // Window 0 covers A + 1 to A + 128, the next one would start at A + 138. A mark on A + 134 makes window 0
    // of the new frame start at A + 135 instead; that frame's windows are at 135, 272 and 409. A mark on
    // A + 408 makes the window at 409 window 0 of the newest frame, sent once.
    task automatic phase_late_marks(input int r);
        int base;
        $display("phase: frame marks after the ring has planned its next window, ring %0d", r);
        phase_begin(r, 7, 7, 9, 10, 9);
        phase_anchor(r, base);
        strobe_at(r, base + 134);
        strobe_at(r, base + 408);
        expect_starts(r, base, '{1, 135, 272, 409, 546}, "with marks after planned windows");
    endtask

    // Marks near an old symbol start (S = 128, P 9 and 10, period 7, V = 7: frames of seven symbols, 960 samples).
    // On A + 960, a frame of one long-prefix period: no window moves, window 0 at 963. Three samples late, on
    // A + 1923: the old symbol 7 window at 1923 is at or beyond 1923 + 9 - 7 - 32, so window 0 replaces it
    // at 1926. One sample early, on A + 2882: the window at 2886 is the first at or beyond 2882 + 9 - 7 - 32 = 2852,
    // so it moves to 2885.
    task automatic phase_mark_offsets(input int r);
        int base;
        $display("phase: frame marks near an old symbol start, ring %0d", r);
        phase_begin(r, 7, 7, 9, 10, 7);
        phase_anchor(r, base);
        strobe_at(r, base + 960);
        strobe_at(r, base + 1923);
        strobe_at(r, base + 2882);
        expect_starts(r, base, '{3, 140, 277, 414, 551, 688, 825, 963, 1100, 1237, 1374, 1511, 1648, 1785,
                                 1926, 2063, 2200, 2337, 2474, 2611, 2748, 2885, 3022}, "with marks near symbol starts");
    endtask

    // Long-prefix period changes while a window is read (S = 256, P 60 and 103, V = 16), each taking effect at
    // the next window. Period 2 made 30 in window 1: symbol 2 has the normal prefix, window at 719 (762 if
    // long). Period 3 made 1 in window 3, which is long: symbol 4 comes one period after it and is long,
    // window at 1437 (1394 if normal).
    task automatic phase_period_changes(input int r);
        int base;
        $display("phase: long-prefix period changes while a window is read, ring %0d", r);
        phase_begin(r, 8, 2, 60, 103, 16);
        phase_anchor(r, base);
        wait_early_in(r, 1);
        change_ring(r, 8, 30, 60, 103, 16);
        if (nf_must_at[r] != ck_windows[r]) fail("bench: the period change did not land early in window 1");
        expect_starts(r, base, '{87, 403, 719}, "with period 2 made 30 in window 1");

        phase_begin(r, 8, 3, 60, 103, 16);
        phase_anchor(r, base);
        wait_early_in(r, 3);
        change_ring(r, 8, 1, 60, 103, 16);
        if (nf_must_at[r] != ck_windows[r]) fail("bench: the period change did not land early in window 3");
        expect_starts(r, base, '{87, 403, 719, 1078, 1437}, "with period 3 made 1 in window 3");
    endtask

    // A pending mark that moves a window earlier (S = 1,024, P 9 and 10, period 7, V = 6, a ring of 24 rows). The
    // first frame's windows start at 4, 1037, 2070, 3103, 4136, 5169 and 6202 (to 7225), and symbol 7, long, would
    // have its window at 7236. A mark on A + 6886 comes after the wait of the window at 6202 (6202 + 32 - 9 + 6 =
    // 6231), so it waits until the next plan: 7236 is at or beyond 6886 + 9 - 6 - 32 = 6857, and window 0 starts at
    // 6886 + 10 - 6 = 6890, then 6890 + 1024 + 9 = 7923. Window 0 waits for sample 6890 + 32 - 9 + 6 = 6919, written
    // before the window at 6202 ends at 7225, so the ring holds samples 6890 to 7225 for it, 85 of its 96 words, and
    // has no overrun.
    task automatic phase_moved_window(input int r);
        int base;
        $display("phase: a pending mark that moves a window earlier, ring %0d of 24 rows", r);
        phase_begin(r, 10, 7, 9, 10, 6, 24);
        phase_anchor(r, base);
        strobe_at(r, base + 6886);
        expect_starts(r, base, '{4, 1037, 2070, 3103, 4136, 5169, 6202, 6890, 7923}, "with a mark that moves a window earlier");
        expect_status(r, 1, 0, 0);
    endtask

    // A window planned again takes a later mark (S = 128, P 9 and 10, period 7, V = 7). The windows start at 3, 140,
    // 277, 414, 551, 688 and 825, and symbol 7, long, at 963 waits for sample 963 + 32 - 9 + 7 = 993. A mark on
    // A + 993 plans it again as window 0 at 993 + 10 - 7 = 996, which waits for 996 + 30 = 1026, so a mark on A + 1026
    // plans it once more, at 1029, then 1029 + 128 + 9 = 1166. Neither 963 nor 996 is sent.
    task automatic phase_replanned_window(input int r);
        int base;
        $display("phase: a window planned again takes a later mark, ring %0d", r);
        phase_begin(r, 7, 7, 9, 10, 7);
        phase_anchor(r, base);
        strobe_at(r, base + 993);
        strobe_at(r, base + 1026);
        expect_starts(r, base, '{3, 140, 277, 414, 551, 688, 825, 1029, 1166}, "with a second mark on a window planned again");
        expect_status(r, 1, 0, 0);
    endtask

    // Four carrier rings of antenna 0 at S = 4,096 (k = 12, P 288 and 352, period 14), each at its reset place of
    // 64 rows (256 words), with advances 0, 96, 192 and 288 and the carriers at 4/3, one sample every 8 cycles each.
    // Window 0 of ring c covers A + 352 - V to A + 4447 - V, 1,024 words, and its first read waits for sample
    // A + 352 - V + 32 - 288 + V = A + 96, at most 32 samples past its start, so every ring sends the window whole
    // with no overrun. The next window starts at A + 352 + 4096 + 288 - V = A + 4736 - V and is judged for 3,000
    // cycles after the last ring has finished window 0.
    task automatic phase_four_rings();
        int advance [4];
        int completed [4];
        int started [4];
        int waited;
        bit whole;
        advance = '{0, 96, 192, 288};
        $display("phase: four rings of 64 rows at S = 4,096 on antenna 0");

        // Stop the rings and set them up for long symbols
        for (int r = 0; r < 4; r++) begin
            ring_stops(r, 250.0);
            wr(ring_reg(r, RING_CTRL), 32'd0);
            ring_on[r] = 0;
        end
        cycles(300);
        for (int r = 0; r < 4; r++) begin
            ring_stopped(r);
            rd_expect(ring_reg(r, RING_MEM), (32'd64 << 8) | (32'd64 * r), $sformatf("RING_MEM[%0d]", r), 32'h0001_FFFF);
            ring_setup(r, 12, 14, 288, 352, advance[r]);
            completed[r] = ck_complete[r];
            started[r] = ck_windows[r];
            ring_enable(r);
        end

        // Anchor all four on one strobe and wait for their first windows
        link_hold[0] = 0;
        cycles(100);
        strobe(0);
        waited = 0;
        do begin
            cycles(100);
            waited += 100;
            whole = 1;
            for (int r = 0; r < 4; r++) if (ck_complete[r] == completed[r]) whole = 0;
        end while (!whole && waited < 40000);
        $display("first windows of 4,096 samples done after %0d cycles", waited);

        // Judge the windows and the status some way into the next window
        cycles(3000);
        for (int r = 0; r < 4; r++) begin
            if (ck_complete[r] - completed[r] < 1 || ck_windows[r] - started[r] < 2)
                fail($sformatf("ring %0d at S = 4,096 with V = %0d: %0d whole windows of %0d started", r, advance[r],
                               ck_complete[r] - completed[r], ck_windows[r] - started[r]));
            else
                $display("ring %0d at S = 4,096 with V = %0d: %0d whole windows, %0d started", r, advance[r],
                         ck_complete[r] - completed[r], ck_windows[r] - started[r]);
            expect_status(r, 1, 0, 0);
        end
    endtask
