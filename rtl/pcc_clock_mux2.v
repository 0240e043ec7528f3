// Clock multiplexer cell

module pcc_clock_mux2 (
    input  clk0,
    input  clk1,
    input  select,
    output clk_out
);

    sky130_fd_sc_hd__mux2_4 mux_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk_out)
    );

endmodule
