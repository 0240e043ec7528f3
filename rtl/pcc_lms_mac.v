// LMS gradient lane, complex 16 x 10 MAC

module pcc_lms_mac (
    input             clk,
    input             rst_n,
    input      [31:0] residual,
    input      [19:0] reference_sample,
    input             step_valid,
    input             step_first,
    output reg [35:0] gradient_i,
    output reg [35:0] gradient_q
);

    wire signed [15:0] e_i = residual[15:0];
    wire signed [15:0] e_q = residual[31:16];
    wire signed [9:0]  x_i = reference_sample[9:0];
    wire signed [9:0]  x_q = reference_sample[19:10];
    wire signed [25:0] product_ii;
    wire signed [25:0] product_qq;
    wire signed [25:0] product_qi;
    wire signed [25:0] product_iq;
    wire        [35:0] base_i;
    wire        [35:0] base_q;

    reg  signed [26:0] real_part;
    reg  signed [26:0] imag_part;
    reg                combine_valid;
    reg                combine_first;
    reg                accumulate_valid;
    reg                accumulate_first;

    // Multiply e by conj(x)
    pcc_mult #(.A_WIDTH(16), .B_WIDTH(10)) mult_ii (.clk(clk), .a(e_i), .b(x_i), .product(product_ii));
    pcc_mult #(.A_WIDTH(16), .B_WIDTH(10)) mult_qq (.clk(clk), .a(e_q), .b(x_q), .product(product_qq));
    pcc_mult #(.A_WIDTH(16), .B_WIDTH(10)) mult_qi (.clk(clk), .a(e_q), .b(x_i), .product(product_qi));
    pcc_mult #(.A_WIDTH(16), .B_WIDTH(10)) mult_iq (.clk(clk), .a(e_i), .b(x_q), .product(product_iq));

    always @(posedge clk) begin
        real_part <= product_ii + product_qq;
        imag_part <= product_qi - product_iq;
    end

    // Follow the products with their step flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combine_valid <= 1'b0;
            combine_first <= 1'b0;
            accumulate_valid <= 1'b0;
            accumulate_first <= 1'b0;
        end else begin
            combine_valid <= step_valid;
            combine_first <= step_first;
            accumulate_valid <= combine_valid;
            accumulate_first <= combine_first;
        end
    end

    // Accumulate the 512 steps of a group
    assign base_i = accumulate_first ? 36'd0 : gradient_i;
    assign base_q = accumulate_first ? 36'd0 : gradient_q;

    always @(posedge clk) begin
        if (accumulate_valid) begin
            gradient_i <= base_i + {{9{real_part[26]}}, real_part};
            gradient_q <= base_q + {{9{imag_part[26]}}, imag_part};
        end
    end

endmodule
