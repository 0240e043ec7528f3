// Signed multiplier with registered product

module pcc_mult #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16
) (
    input                                   clk,
    input      signed [A_WIDTH-1:0]         a,
    input      signed [B_WIDTH-1:0]         b,
    output reg signed [A_WIDTH+B_WIDTH-1:0] product
);

    always @(posedge clk) begin
        product <= a * b;
    end

endmodule
