// Gated register feeding a free register

module gated_pair (
    input  clk,
    input  enable,
    input  test_mode,
    input  data_in,
    output data_out
);

    wire gated_clk;
    wire gated_qn;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_mode),
        .GCLK (gated_clk)
    );

    DFFHQNx1_ASAP7_75t_L gated_reg (
        .CLK (gated_clk),
        .D   (data_in),
        .QN  (gated_qn)
    );

    DFFHQNx1_ASAP7_75t_L free_reg (
        .CLK (clk),
        .D   (gated_qn),
        .QN  (data_out)
    );

endmodule
