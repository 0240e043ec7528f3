// SRAM wrapper, 512 x 32, one read-write and one read port

module pcc_sram_512x32 (
    input         clk,
    input         p0_enable,
    input         p0_write,
    input  [3:0]  p0_mask,
    input  [8:0]  p0_address,
    input  [31:0] p0_write_data,
    output [31:0] p0_read_data,
    input         p1_enable,
    input  [8:0]  p1_address,
    output [31:0] p1_read_data
);

    // Run both ports on the core clock
    sky130_sram_2kbyte_1rw1r_32x512_8 macro (
        .clk0   (clk),
        .csb0   (~p0_enable),
        .web0   (~p0_write),
        .wmask0 (p0_mask),
        .addr0  (p0_address),
        .din0   (p0_write_data),
        .dout0  (p0_read_data),
        .clk1   (clk),
        .csb1   (~p1_enable),
        .addr1  (p1_address),
        .dout1  (p1_read_data)
    );

endmodule
