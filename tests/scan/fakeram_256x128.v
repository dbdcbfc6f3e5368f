// SRAM bank stub for the scan shift test only

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];

    // Read before write, with no corruption or warning on unknown controls,
    // because the functional inputs are unknown while the chains shift
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            rd_out <= mem[addr_in];
            if (we_in === 1'b1) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
