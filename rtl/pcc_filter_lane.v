// Echo filter lane, complex 10 x 16 MAC

module pcc_filter_lane #(
    parameter BIAS = 0
) (
    input              clk,
    input              rst_n,
    input      [255:0] taps,
    input      [2:0]   tap_select,
    input      [19:0]  x_data,
    input              step_valid,
    input              step_first,
    output reg [31:0]  tap_value,
    output reg [29:0]  sum_i,
    output reg [29:0]  sum_q
);

    localparam [29:0] START = BIAS;

    wire signed [9:0]  x_i = x_data[9:0];
    wire signed [9:0]  x_q = x_data[19:10];
    wire signed [15:0] w_i = tap_value[15:0];
    wire signed [15:0] w_q = tap_value[31:16];
    wire signed [25:0] product_ii;
    wire signed [25:0] product_qq;
    wire signed [25:0] product_iq;
    wire signed [25:0] product_qi;
    wire        [29:0] base_i;
    wire        [29:0] base_q;

    reg  signed [26:0] real_part;
    reg  signed [26:0] imag_part;
    reg                combine_valid;
    reg                combine_first;
    reg                accumulate_valid;
    reg                accumulate_first;

    // Register the tap of this step
    always @(posedge clk) begin
        tap_value <= taps[32*tap_select +: 32];
    end

    // Multiply
    pcc_mult #(.A_WIDTH(10), .B_WIDTH(16)) mult_ii (.clk(clk), .a(x_i), .b(w_i), .product(product_ii));
    pcc_mult #(.A_WIDTH(10), .B_WIDTH(16)) mult_qq (.clk(clk), .a(x_q), .b(w_q), .product(product_qq));
    pcc_mult #(.A_WIDTH(10), .B_WIDTH(16)) mult_iq (.clk(clk), .a(x_q), .b(w_i), .product(product_iq));
    pcc_mult #(.A_WIDTH(10), .B_WIDTH(16)) mult_qi (.clk(clk), .a(x_i), .b(w_q), .product(product_qi));

    // Combine into the complex product
    always @(posedge clk) begin
        real_part <= product_ii - product_qq;
        imag_part <= product_iq + product_qi;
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

    // Accumulate the eight steps of a pass
    assign base_i = accumulate_first ? START : sum_i;
    assign base_q = accumulate_first ? START : sum_q;

    always @(posedge clk) begin
        if (accumulate_valid) begin
            sum_i <= base_i + {{3{real_part[26]}}, real_part};
            sum_q <= base_q + {{3{imag_part[26]}}, imag_part};
        end
    end

endmodule
