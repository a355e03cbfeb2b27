// Clock gate wrapper around the kit's latch-based gate with test enable
module cg_cell (
    input  logic clk,
    input  logic enable,
    input  logic test_mode,
    output logic gclk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gclk)
    );

endmodule
