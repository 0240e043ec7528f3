// Clock OR cell

module pcc_clock_or (
    input  clk0,
    input  clk1,
    output clk_out
);

    sky130_fd_sc_hd__or2_4 or_cell (
        .A (clk0),
        .B (clk1),
        .X (clk_out)
    );

endmodule
