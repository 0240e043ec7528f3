// Reset synchronizer

module pcc_reset_sync (
    input  clk,
    input  reset_in_n,
    input  scan_mode,
    output reset_out_n
);

    reg [2:0] stages;

    // Assert at once, release after three edges
    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stages <= 3'b000;
        end else begin
            stages <= {stages[1:0], 1'b1};
        end
    end

    // Hold the reset released for scan shift
    assign reset_out_n = stages[2] | scan_mode;

endmodule
