// Ring writer and bank channel of one antenna

module rimu_axc_writer (
    input  logic             clk_core,
    input  logic             core_reset_n,
    input  logic             test_mode,

    input  logic             pk_valid,
    input  logic [1:0]       pk_kind,
    input  logic [1:0]       pk_carrier,
    input  logic [127:0]     pk_data,
    input  logic             pk_mark,
    input  logic [1:0]       pk_mark_pos,

    input  logic [3:0]       ring_enable,
    input  logic [3:0][7:0]  ring_base,
    input  logic [3:0][7:0]  ring_last_row,

    output logic [3:0]       announce,
    output logic [3:0]       event_data,
    output logic [3:0]       event_mark,
    output logic [3:0]       event_loss,
    output logic [3:0]       event_slip,
    output logic [1:0]       event_carrier,
    output logic [1:0]       event_mark_position,
    output logic [7:0]       event_row,

    input  logic             read_valid,
    input  logic [1:0]       read_carrier,
    input  logic [1:0]       read_bank,
    input  logic [7:0]       read_row,

    output logic [3:0]       bank_enable,
    output logic [3:0]       bank_write,
    output logic [3:0][7:0]  bank_address,
    output logic [127:0]     bank_write_data,
    input  logic [3:0][127:0] bank_read_data,

    output logic [127:0]     merge_data
);

    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_LOSS = 2'd1;
    localparam logic [1:0] KIND_SLIP = 2'd2;

    // Decode the beat at the partition port
    logic data_beat;
    logic accept;

    assign data_beat = pk_valid & (pk_kind == KIND_DATA);
    assign accept = data_beat & ring_enable[pk_carrier];

    // Keep each ring's write bank and row, cleared while disabled, and a
    // copy of its base row beside the banks. The bases are placed near the
    // scheduler, which reads them all, and the select by pk_carrier out to
    // them and back left no margin. The copy follows the base while the
    // ring is disabled, which is the only time that RING_MEM may change.
    logic [3:0][1:0] write_bank;
    logic [3:0][7:0] write_row;
    logic [3:0][7:0] base_row;

    for (genvar c = 0; c < 4; c++) begin : pointer
        logic       pointer_clock;
        logic       pointer_load;
        logic [1:0] next_bank;
        logic [7:0] next_row;
        logic       base_clock;
        logic [7:0] base;

        rimu_clkgate u_base_gate (
            .clk       (clk_core),
            .enable    (~ring_enable[c]),
            .test_mode (test_mode),
            .gated_clk (base_clock)
        );

        always_ff @(posedge base_clock) begin
            base <= ring_base[c];
        end

        assign base_row[c] = base;

        assign pointer_load = (accept & (pk_carrier == 2'(c))) | ~ring_enable[c];

        rimu_clkgate u_pointer_gate (
            .clk       (clk_core),
            .enable    (pointer_load),
            .test_mode (test_mode),
            .gated_clk (pointer_clock)
        );

        always_ff @(posedge pointer_clock) begin
            if (!ring_enable[c]) begin
                next_bank <= 2'd0;
                next_row <= 8'd0;
            end else begin
                next_bank <= next_bank + 2'd1;
                if (next_bank == 2'd3) begin
                    if (next_row == ring_last_row[c]) begin
                        next_row <= 8'd0;
                    end else begin
                        next_row <= next_row + 8'd1;
                    end
                end
            end
        end

        assign write_bank[c] = next_bank;
        assign write_row[c] = next_row;
    end

    // Plan the write for the fourth edge after the beat
    logic [1:0] plan_bank;
    logic [7:0] plan_row;

    assign plan_bank = write_bank[pk_carrier];
    assign plan_row = base_row[pk_carrier] + write_row[pk_carrier];

    // Announce the bank to the scheduler, three edges before the write, and
    // report the beat to the carrier's ring. The report is decoded here, one
    // flag a carrier, because the rings are up to 450 um away and their
    // clock gate enables take these flags.
    logic [3:0] beat_carrier;

    assign beat_carrier = 4'd1 << pk_carrier;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            announce <= 4'd0;
            event_data <= 4'd0;
            event_mark <= 4'd0;
            event_loss <= 4'd0;
            event_slip <= 4'd0;
        end else begin
            announce <= accept ? (4'd1 << plan_bank) : 4'd0;
            event_data <= beat_carrier & {4{accept}};
            event_mark <= beat_carrier & {4{accept & pk_mark}};
            event_loss <= beat_carrier & {4{pk_valid & (pk_kind == KIND_LOSS)}};
            event_slip <= beat_carrier & {4{pk_valid & (pk_kind == KIND_SLIP)}};
        end
    end

    always_ff @(posedge clk_core) begin
        event_carrier <= pk_carrier;
        event_mark_position <= pk_mark_pos;
        event_row <= write_row[pk_carrier];
    end

    // Carry the write to its bank input edge
    logic       write1_valid;
    logic [1:0] write1_bank;
    logic [7:0] write1_row;
    logic       write2_valid;
    logic [1:0] write2_bank;
    logic [7:0] write2_row;
    logic       write3_valid;
    logic [1:0] write3_bank;
    logic [7:0] write3_row;
    logic       data1_valid;
    logic       data2_valid;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            write1_valid <= 1'b0;
            write2_valid <= 1'b0;
            write3_valid <= 1'b0;
            data1_valid <= 1'b0;
            data2_valid <= 1'b0;
        end else begin
            write1_valid <= accept;
            write2_valid <= write1_valid;
            write3_valid <= write2_valid;
            data1_valid <= data_beat;
            data2_valid <= data1_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        write1_bank <= plan_bank;
        write1_row <= plan_row;
        write2_bank <= write1_bank;
        write2_row <= write1_row;
        write3_bank <= write2_bank;
        write3_row <= write2_row;
    end

    // Shift the word through two stages; the second drives the banks, and a
    // word moves on exactly when the next one may arrive
    logic [127:0] word_arrived;
    logic         arrived_clock;
    logic         forward_clock;

    rimu_clkgate u_arrived_gate (
        .clk       (clk_core),
        .enable    (data_beat),
        .test_mode (test_mode),
        .gated_clk (arrived_clock)
    );

    always_ff @(posedge arrived_clock) begin
        word_arrived <= pk_data;
    end

    rimu_clkgate u_forward_gate (
        .clk       (clk_core),
        .enable    (data2_valid),
        .test_mode (test_mode),
        .gated_clk (forward_clock)
    );

    always_ff @(posedge forward_clock) begin
        bank_write_data <= word_arrived;
    end

    // Steer the write and the read to their banks
    logic [3:0] write_here;
    logic [3:0] read_here;
    logic [7:0] read_address;

    assign read_address = base_row[read_carrier] + read_row;

    assign write_here = write3_valid ? (4'd1 << write3_bank) : 4'd0;
    assign read_here = read_valid ? (4'd1 << read_bank) : 4'd0;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            bank_enable <= 4'd0;
            bank_write <= 4'd0;
        end else begin
            bank_enable <= write_here | read_here;
            bank_write <= write_here;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : bank
        logic       address_clock;
        logic [7:0] address;

        rimu_clkgate u_address_gate (
            .clk       (clk_core),
            .enable    (write_here[b] | read_here[b]),
            .test_mode (test_mode),
            .gated_clk (address_clock)
        );

        always_ff @(posedge address_clock) begin
            address <= write_here[b] ? write3_row : read_address;
        end

        assign bank_address[b] = address;
    end

    // Follow the read through the bank (edges 2 and 3)
    logic [3:0] read2_here;
    logic [3:0] read3_here;
    logic       read3_valid;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            read2_here <= 4'd0;
            read3_here <= 4'd0;
        end else begin
            read2_here <= read_here;
            read3_here <= read2_here;
        end
    end

    assign read3_valid = |read3_here;

    // Merge the active bank (edge 4), and clear the merge in the cycle after
    // a read and in reset, so that the centre merges the antennas with a
    // plain OR. The reset sets merge_valid rather than entering the gate
    // enable, which keeps the gate and its register beside the banks.
    logic merge_valid;
    logic merge_load;
    logic merge_clock;

    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            merge_valid <= 1'b1;
        end else begin
            merge_valid <= read3_valid;
        end
    end

    assign merge_load = read3_valid | merge_valid;

    rimu_clkgate u_merge_gate (
        .clk       (clk_core),
        .enable    (merge_load),
        .test_mode (test_mode),
        .gated_clk (merge_clock)
    );

    logic [127:0] merged;

    always_comb begin
        merged = '0;
        for (int b = 0; b < 4; b++) begin
            merged = merged | (bank_read_data[b] & {128{read3_here[b]}});
        end
    end

    always_ff @(posedge merge_clock) begin
        merge_data <= merged;
    end

    // Check that no read meets a write
    assert property (@(posedge clk_core) disable iff (!core_reset_n) (write_here & read_here) == 4'd0);

endmodule
