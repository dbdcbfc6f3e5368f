// Register file and partition configuration master

module rimu_axc_regfile (
    input  logic              clk_core,
    input  logic              core_reset_n,
    input  logic              test_mode,

    input  logic              request_level,
    input  logic              request_write,
    input  logic [15:0]       request_address,
    input  logic [31:0]       request_data,
    output logic              acknowledge_level,
    output logic [31:0]       response_data,

    input  logic [23:0]       frame_time,
    input  logic [15:0]       frame_count,

    output logic [15:0]       ring_enable,
    output logic [15:0][7:0]  ring_base,
    output logic [15:0][8:0]  ring_size,
    output logic [15:0][3:0]  ring_symbol_log2,
    output logic [15:0][7:0]  ring_long_period,
    output logic [15:0][11:0] ring_prefix_normal,
    output logic [15:0][11:0] ring_prefix_long,
    output logic [15:0][11:0] ring_advance,

    output logic              read_request,
    output logic [3:0]        read_ring,
    input  logic              read_done,
    input  logic              field_enable,
    input  logic [7:0]        field_base,
    input  logic [8:0]        field_size,
    input  logic [3:0]        field_symbol_log2,
    input  logic [7:0]        field_long_period,
    input  logic [11:0]       field_prefix_normal,
    input  logic [11:0]       field_prefix_long,
    input  logic [11:0]       field_advance,
    input  logic [15:0]       field_drift,
    input  logic              field_anchored,
    input  logic [7:0]        field_loss_count,
    input  logic [7:0]        field_overrun_count,
    input  logic [15:0]       field_window_count,

    output logic [3:0]        cfg_req,
    output logic [3:0]        cfg_wr,
    output logic [3:0][7:0]   cfg_addr,
    output logic [3:0][31:0]  cfg_wdata,
    input  logic [3:0]        cfg_ack,
    input  logic [3:0][31:0]  cfg_rdata
);

    localparam logic [31:0] VERSION = 32'h0001_0000;

    localparam logic [2:0] STEP_IDLE = 3'd0;
    localparam logic [2:0] STEP_DECODE = 3'd1;
    localparam logic [2:0] STEP_EXECUTE = 3'd2;
    localparam logic [2:0] STEP_WAIT = 3'd3;
    localparam logic [2:0] STEP_RESPOND = 3'd4;
    localparam logic [2:0] STEP_DONE = 3'd5;

    // Synchronize the request level
    logic request_seen;

    rimu_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk_core),
        .d   (request_level),
        .q   (request_seen)
    );

    logic [2:0] step;
    logic       capture;

    assign capture = (step == STEP_IDLE) & request_seen & ~acknowledge_level;

    // Capture the stable request fields once the request is seen
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_data;
    logic        access_clock;

    rimu_clkgate u_access_gate (
        .clk       (clk_core),
        .enable    (capture),
        .test_mode (test_mode),
        .gated_clk (access_clock)
    );

    always_ff @(posedge access_clock) begin
        access_write <= request_write;
        access_address <= request_address;
        access_data <= request_data;
    end

    // Decode the address
    logic       top_space;
    logic       ring_space;
    logic       partition_space;
    logic [3:0] ring_number;
    logic [2:0] ring_register;
    logic [1:0] partition_number;

    assign top_space = (access_address[15:10] == 6'd0);
    assign ring_space = top_space & (access_address[9] ^ access_address[8]);
    assign partition_space = (access_address[15:10] == 6'b000100);
    assign ring_number = {access_address[9], access_address[7:5]};
    assign ring_register = access_address[4:2];
    assign partition_number = access_address[9:8];

    // Select the top register for a read
    logic [31:0] top_read;

    always_comb begin
        top_read = '0;
        if (top_space & ~ring_space) begin
            case (access_address[9:2])
                8'd0: top_read = VERSION;
                8'd1: top_read = {8'd0, frame_time};
                8'd2: top_read = {16'd0, frame_count};
                default: top_read = '0;
            endcase
        end
    end

    // Register the decode one cycle after the capture, so that no access
    // path starts at the address
    logic        decode_clock;
    logic        ring_access;
    logic        ring_read;
    logic        partition_access;
    logic [3:0]  partition_select;
    logic [31:0] top_value;

    rimu_clkgate u_decode_gate (
        .clk       (clk_core),
        .enable    (step == STEP_DECODE),
        .test_mode (test_mode),
        .gated_clk (decode_clock)
    );

    always_ff @(posedge decode_clock) begin
        ring_access <= ring_space;
        ring_read <= ring_space & ~access_write;
        partition_access <= partition_space;
        partition_select <= partition_space ? (4'd1 << partition_number) : 4'd0;
        top_value <= top_read;
    end

    logic executing;

    assign executing = (step == STEP_EXECUTE);

    // Hold the ring configuration
    logic ring_write;

    assign ring_write = executing & access_write & ring_access;

    for (genvar r = 0; r < 16; r++) begin : ring
        logic       selected;
        logic [4:0] write_select;

        assign selected = ring_write & (ring_number == 4'(r));

        always_comb begin
            write_select = '0;
            for (int i = 0; i < 5; i++) begin
                write_select[i] = selected & (ring_register == 3'(i));
            end
            write_select = write_select | {5{~core_reset_n}};
        end

        always_ff @(posedge clk_core) begin
            if (!core_reset_n) begin
                ring_enable[r] <= 1'b0;
            end else if (write_select[0]) begin
                ring_enable[r] <= access_data[0];
            end
        end

        logic memory_clock;
        logic symbol_clock;
        logic prefix_clock;
        logic advance_clock;

        rimu_clkgate u_memory_gate (
            .clk       (clk_core),
            .enable    (write_select[1]),
            .test_mode (test_mode),
            .gated_clk (memory_clock)
        );

        rimu_clkgate u_symbol_gate (
            .clk       (clk_core),
            .enable    (write_select[2]),
            .test_mode (test_mode),
            .gated_clk (symbol_clock)
        );

        rimu_clkgate u_prefix_gate (
            .clk       (clk_core),
            .enable    (write_select[3]),
            .test_mode (test_mode),
            .gated_clk (prefix_clock)
        );

        rimu_clkgate u_advance_gate (
            .clk       (clk_core),
            .enable    (write_select[4]),
            .test_mode (test_mode),
            .gated_clk (advance_clock)
        );

        logic [7:0]  base;
        logic [8:0]  size;
        logic [3:0]  symbol_log2;
        logic [7:0]  long_period;
        logic [11:0] prefix_normal;
        logic [11:0] prefix_long;
        logic [11:0] advance;

        always_ff @(posedge memory_clock) begin
            if (!core_reset_n) begin
                base <= 8'(64 * (r % 4));
                size <= 9'd64;
            end else begin
                base <= access_data[7:0];
                size <= access_data[16:8];
            end
        end

        always_ff @(posedge symbol_clock) begin
            if (!core_reset_n) begin
                symbol_log2 <= 4'd7;
                long_period <= 8'd7;
            end else begin
                symbol_log2 <= access_data[3:0];
                long_period <= access_data[15:8];
            end
        end

        always_ff @(posedge prefix_clock) begin
            if (!core_reset_n) begin
                prefix_normal <= 12'd9;
                prefix_long <= 12'd10;
            end else begin
                prefix_normal <= access_data[11:0];
                prefix_long <= access_data[27:16];
            end
        end

        always_ff @(posedge advance_clock) begin
            if (!core_reset_n) begin
                advance <= 12'd0;
            end else begin
                advance <= access_data[11:0];
            end
        end

        assign ring_base[r] = base;
        assign ring_size[r] = size;
        assign ring_symbol_log2[r] = symbol_log2;
        assign ring_long_period[r] = long_period;
        assign ring_prefix_normal[r] = prefix_normal;
        assign ring_prefix_long[r] = prefix_long;
        assign ring_advance[r] = advance;
    end

    // Read ring registers through the planner's field reader
    logic [31:0] ring_value;

    assign read_request = (step == STEP_WAIT) & ring_read;
    assign read_ring = ring_number;

    always_comb begin
        case (ring_register)
            3'd0: ring_value = {31'd0, field_enable};
            3'd1: ring_value = {15'd0, field_size, field_base};
            3'd2: ring_value = {16'd0, field_long_period, 4'd0, field_symbol_log2};
            3'd3: ring_value = {4'd0, field_prefix_long, 4'd0, field_prefix_normal};
            3'd4: ring_value = {20'd0, field_advance};
            3'd5: ring_value = {16'd0, field_drift};
            3'd6: ring_value = {8'd0, field_overrun_count, field_loss_count, 7'd0, field_anchored};
            default: ring_value = {16'd0, field_window_count};
        endcase
    end

    // Issue partition requests, one partition at a time
    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            cfg_req <= 4'd0;
        end else begin
            cfg_req <= executing ? partition_select : 4'd0;
        end
    end

    // Clear every answer at the start of an access, so that the response
    // takes the OR of all four without a select sent out to the partitions
    logic             answer_clear;
    logic [3:0]       answer_valid;
    logic [3:0][31:0] answer_data;

    assign answer_clear = (step == STEP_DECODE);

    for (genvar a = 0; a < 4; a++) begin : partition
        logic issue_clock;
        logic answer_clock;

        rimu_clkgate u_issue_gate (
            .clk       (clk_core),
            .enable    (executing & partition_select[a]),
            .test_mode (test_mode),
            .gated_clk (issue_clock)
        );

        logic        issue_write;
        logic [7:0]  issue_address;
        logic [31:0] issue_data;
        logic [31:0] answer;

        always_ff @(posedge issue_clock) begin
            issue_write <= access_write;
            issue_address <= access_address[7:0];
            issue_data <= access_data;
        end

        assign cfg_wr[a] = issue_write;
        assign cfg_addr[a] = issue_address;
        assign cfg_wdata[a] = issue_data;

        // Open the answer gate while this partition's access waits and
        // select on the acknowledge. Keep cfg_ack off the gate enable,
        // which is timed at the gate's clock pin ahead of its registers.
        logic answer_open;

        assign answer_open = ((step == STEP_WAIT) & partition_select[a]) | answer_clear;

        rimu_clkgate u_answer_gate (
            .clk       (clk_core),
            .enable    (answer_open),
            .test_mode (test_mode),
            .gated_clk (answer_clock)
        );

        always_ff @(posedge answer_clock) begin
            if (cfg_ack[a]) begin
                answer <= cfg_rdata[a];
            end else if (answer_clear) begin
                answer <= '0;
            end
        end

        assign answer_data[a] = answer;
    end

    // Capture the partition's acknowledge
    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            answer_valid <= 4'd0;
        end else begin
            answer_valid <= cfg_ack;
        end
    end

    // Step through the access
    logic waiting;
    logic partition_answered;
    logic ring_answered;
    logic immediate;
    logic respond;

    assign waiting = (step == STEP_WAIT);
    assign partition_answered = waiting & (|(answer_valid & partition_select));
    assign ring_answered = waiting & ring_read & read_done;
    assign immediate = executing & ~partition_access & ~ring_read;
    assign respond = immediate | partition_answered | ring_answered;

    // Keep an acknowledged access through a core reset until its request
    // falls. The clk_reg side can miss a short reset and take the
    // acknowledge, so the access must not run again and reload the response
    // under it. An access whose request fell before its answer is dropped
    // unanswered, so that its acknowledge cannot serve the next request.
    always_ff @(posedge clk_core) begin
        if (!core_reset_n) begin
            if (!(acknowledge_level & request_seen)) begin
                step <= STEP_IDLE;
                acknowledge_level <= 1'b0;
            end
        end else begin
            case (step)
                STEP_IDLE: begin
                    if (capture) begin
                        step <= STEP_DECODE;
                    end
                end
                STEP_DECODE: begin
                    step <= STEP_EXECUTE;
                end
                STEP_EXECUTE: begin
                    if (immediate) begin
                        step <= STEP_RESPOND;
                    end else begin
                        step <= STEP_WAIT;
                    end
                end
                STEP_WAIT: begin
                    if (respond) begin
                        step <= STEP_RESPOND;
                    end
                end
                STEP_RESPOND: begin
                    if (request_seen) begin
                        step <= STEP_DONE;
                        acknowledge_level <= 1'b1;
                    end else begin
                        step <= STEP_IDLE;
                    end
                end
                default: begin
                    if (!request_seen) begin
                        step <= STEP_IDLE;
                        acknowledge_level <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Take the ring value when the field reader has it
    logic        ring_answer_clock;
    logic [31:0] ring_answer;

    rimu_clkgate u_ring_answer_gate (
        .clk       (clk_core),
        .enable    (ring_answered),
        .test_mode (test_mode),
        .gated_clk (ring_answer_clock)
    );

    always_ff @(posedge ring_answer_clock) begin
        ring_answer <= ring_value;
    end

    // Collect the response from registered sources, at most one of which is nonzero
    logic [31:0] partition_answer;
    logic [31:0] response_next;

    assign partition_answer = answer_data[0] | answer_data[1] | answer_data[2] | answer_data[3];
    assign response_next = top_value | (ring_answer & {32{ring_read}}) | partition_answer;

    // Hold the response until the next access
    logic response_clock;

    rimu_clkgate u_response_gate (
        .clk       (clk_core),
        .enable    (step == STEP_RESPOND),
        .test_mode (test_mode),
        .gated_clk (response_clock)
    );

    always_ff @(posedge response_clock) begin
        response_data <= response_next;
    end

endmodule
