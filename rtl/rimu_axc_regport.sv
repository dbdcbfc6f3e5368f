// Register port handshake on clk_reg

module rimu_axc_regport (
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        rst_core_n,
    input  logic        test_mode,

    input  logic        reg_req,
    input  logic        reg_wr,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        request_level,
    output logic        request_write,
    output logic [15:0] request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge_level,
    input  logic [31:0] response_data
);

    // Synchronize the resets and the core's acknowledge
    logic reg_reset_n;
    logic core_running;
    logic acknowledge_seen;

    rimu_rst_sync u_reset_sync (
        .clk       (clk_reg),
        .rst_n_in  (rst_reg_n),
        .rst_n_out (reg_reset_n)
    );

    rimu_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk (clk_reg),
        .d   (rst_core_n),
        .q   (core_running)
    );

    rimu_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (clk_reg),
        .d   (acknowledge_level),
        .q   (acknowledge_seen)
    );

    // Capture the requester's inputs; they stay stable while the request is high
    logic request_seen;

    always_ff @(posedge clk_reg) begin
        request_seen <= reg_req;
        request_write <= reg_wr;
        request_address <= reg_addr;
        request_data <= reg_wdata;
    end

    // Run the handshake towards the core
    logic take_response;
    logic request_last;

    assign take_response = request_level & acknowledge_seen & core_running;

    always_ff @(posedge clk_reg) begin
        request_last <= request_level;
    end

    // Withdraw the request while the core is seen in reset, and raise it
    // again afterwards, so that the access runs once more after the reset.
    // Keep a withdrawn request low for two cycles. The core drops its
    // acknowledge within five of its own cycles of the fall, so every
    // acknowledge sample that a later take can use is the core's answer to
    // the new request.
    always_ff @(posedge clk_reg) begin
        if (!reg_reset_n) begin
            request_level <= 1'b0;
            reg_ack <= 1'b0;
        end else if (request_level) begin
            if (!core_running) begin
                request_level <= 1'b0;
            end else if (take_response) begin
                request_level <= 1'b0;
                reg_ack <= 1'b1;
            end
        end else if (reg_ack) begin
            if (!request_seen) begin
                reg_ack <= 1'b0;
            end
        end else if (request_seen & ~acknowledge_seen & core_running & ~request_last) begin
            request_level <= 1'b1;
        end
    end

    // Take the read data with the acknowledge
    logic response_clock;

    rimu_clkgate u_response_gate (
        .clk       (clk_reg),
        .enable    (take_response),
        .test_mode (test_mode),
        .gated_clk (response_clock)
    );

    always_ff @(posedge response_clock) begin
        reg_rdata <= response_data;
    end

    // The core must hold its response stable through the cycle that ends on the loading edge
    assert property (@(posedge clk_reg) disable iff (!reg_reset_n) !take_response || (response_data == $past(response_data)));

endmodule
