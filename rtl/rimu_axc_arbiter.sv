// Round-robin pick of sixteen

module rimu_axc_arbiter (
    input  logic [15:0] request,
    input  logic [15:0] above_last,
    output logic [15:0] pick,
    output logic [15:0] above_pick
);

    logic [15:0] request_above;
    logic [15:0] pick_above;
    logic [15:0] pick_any;
    logic [15:0] seen_above;
    logic [15:0] seen_any;

    // Find the lowest request above the last pick, else the lowest overall
    always_comb begin
        request_above = request & above_last;
        seen_above = '0;
        seen_any = '0;
        for (int r = 1; r < 16; r++) begin
            seen_above[r] = seen_above[r-1] | request_above[r-1];
            seen_any[r] = seen_any[r-1] | request[r-1];
        end
        pick_above = request_above & ~seen_above;
        pick_any = request & ~seen_any;
    end

    assign pick = (|request_above) ? pick_above : pick_any;

    // Mark the positions above the pick for the next round. Position r lies
    // above the pick exactly when a request lies below r, so the seen masks
    // give the answer without a second chain after the pick.
    assign above_pick = (|request_above) ? seen_above : seen_any;

endmodule
