// Metal-programmable revision

module pcc_revision #(
    parameter [7:0] MAJOR = 8'h05,
    parameter [7:0] MINOR = 8'h00
) (
    output [15:0] revision
);

    localparam [15:0] VALUE = {MAJOR, MINOR};

    // Tie each bit from its own cell.
    // Both branches carry the same block name, so a bit's instance path does
    // not change when a metal-only change moves it to the other output.
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : bits
            if (VALUE[index]) begin : level
                sky130_fd_sc_hd__conb_1 tie (
                    .HI (revision[index]),
                    .LO ()
                );
            end else begin : level
                sky130_fd_sc_hd__conb_1 tie (
                    .HI (),
                    .LO (revision[index])
                );
            end
        end
    endgenerate

endmodule
