// Clock gate cell

module pcc_clock_gate (
    input  clk,
    input  enable,
    output gated_clk
);

    sky130_fd_sc_hd__dlclkp_4 gate_cell (
        .CLK  (clk),
        .GATE (enable),
        .GCLK (gated_clk)
    );

endmodule
