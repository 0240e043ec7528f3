// Core clock switch

module pcc_clock_mux (
    input  clk_a,
    input  clk_b,
    input  aclk,
    input  scan_clk,
    input  scan_mode,
    input  core_rst_n,
    input  select,
    output core_clk,
    output axi_clk,
    output reg clock_a_active,
    output reg clock_b_active
);

    wire rst_a_n;
    wire rst_b_n;
    wire select_in_a;
    wire select_in_b;
    wire b_active_in_a;
    wire a_active_in_b;
    wire gated_a;
    wire gated_b;
    wire switched_clk;

    // Reset each source side
    pcc_reset_sync reset_a (
        .clk         (clk_a),
        .reset_in_n  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_a_n)
    );

    pcc_reset_sync reset_b (
        .clk         (clk_b),
        .reset_in_n  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_b_n)
    );

    // Bring the select and the other side's enable to clk_a
    pcc_sync select_sync_a (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (select),
        .q     (select_in_a)
    );

    pcc_sync other_sync_a (
        .clk   (clk_a),
        .rst_n (rst_a_n),
        .d     (clock_b_active),
        .q     (b_active_in_a)
    );

    // Bring the select and the other side's enable to clk_b
    pcc_sync select_sync_b (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (select),
        .q     (select_in_b)
    );

    pcc_sync other_sync_b (
        .clk   (clk_b),
        .rst_n (rst_b_n),
        .d     (clock_a_active),
        .q     (a_active_in_b)
    );

    // Enable a source only once the other one is seen stopped.
    // Reset clears both enables at once, which is clean because the gate
    // latches hold any high phase in progress to its end.
    always @(posedge clk_a or negedge rst_a_n) begin
        if (!rst_a_n) begin
            clock_a_active <= 1'b0;
        end else begin
            clock_a_active <= ~select_in_a & ~b_active_in_a;
        end
    end

    always @(posedge clk_b or negedge rst_b_n) begin
        if (!rst_b_n) begin
            clock_b_active <= 1'b0;
        end else begin
            clock_b_active <= select_in_b & ~a_active_in_b;
        end
    end

    // Gate each source and merge
    pcc_clock_gate gate_a (
        .clk       (clk_a),
        .enable    (clock_a_active),
        .gated_clk (gated_a)
    );

    pcc_clock_gate gate_b (
        .clk       (clk_b),
        .enable    (clock_b_active),
        .gated_clk (gated_b)
    );

    pcc_clock_or merge (
        .clk0    (gated_a),
        .clk1    (gated_b),
        .clk_out (switched_clk)
    );

    // Select scan_clk for shift
    pcc_clock_mux2 core_test_mux (
        .clk0    (switched_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (core_clk)
    );

    pcc_clock_mux2 axi_test_mux (
        .clk0    (aclk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (axi_clk)
    );

endmodule
