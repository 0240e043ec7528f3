// Resampler phase accumulator

module pcc_phase_acc (
    input             clk,
    input             rst_n,
    input      [31:0] ratio,
    input      [31:0] drift,
    input      [15:0] tc_value,
    input             tc_valid,
    input             sample,
    output reg        wait_zero,
    output     [6:0]  phase,
    output reg        clamp_event
);

    localparam [33:0] STEP_MIN = 34'h0_0100_0000;
    localparam [33:0] STEP_MAX = 34'h0_FFFF_FFFF;

    reg  [33:0] step_sum;
    reg  [31:0] step_less_one;
    reg         step_clipped;
    reg  [15:0] tc_held;
    reg  [23:0] fraction;
    reg  [8:0]  wait_count;

    wire        advance;
    wire        step_low;
    wire        step_high;
    wire [33:0] term_fraction;
    wire [33:0] term_step;
    wire [33:0] term_correction;
    wire [33:0] carry_save_sum;
    wire [33:0] carry_save_carry;
    wire [33:0] position;
    wire        position_low;

    assign advance = sample & wait_zero;

    // Sum and clip the step outside the update loop, over two cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_sum <= 34'h0_0400_0000;
        end else begin
            step_sum <= {2'b00, ratio} + {{2{drift[31]}}, drift};
        end
    end

    assign step_low = step_sum[33] | (step_sum[32:24] == 9'd0);
    assign step_high = ~step_sum[33] & step_sum[32];

    // Hold the step less one input sample, so the wait count drops out of
    // the add directly.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_less_one <= 32'h0300_0000;
            step_clipped <= 1'b0;
        end else begin
            step_clipped <= step_low | step_high;
            if (step_low) begin
                step_less_one <= 32'd0;
            end else if (step_high) begin
                step_less_one <= STEP_MAX[31:0] - STEP_MIN[31:0];
            end else begin
                step_less_one <= step_sum[31:0] - STEP_MIN[31:0];
            end
        end
    end

    // Hold the timing correction
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tc_held <= 16'd0;
        end else if (tc_valid) begin
            tc_held <= tc_value;
        end
    end

    // Add fraction, step and correction in carry-save form
    assign term_fraction = {10'd0, fraction};
    assign term_step = {2'b00, step_less_one};
    assign term_correction = {{10{tc_held[15]}}, tc_held, 8'd0};
    assign carry_save_sum = term_fraction ^ term_step ^ term_correction;
    assign carry_save_carry = {(term_fraction[32:0] & term_step[32:0]) |
                               (term_fraction[32:0] & term_correction[32:0]) |
                               (term_step[32:0] & term_correction[32:0]), 1'b0};
    assign position = carry_save_sum + carry_save_carry;

    // Raise a position below one sample to exactly one
    assign position_low = position[33];

    // Update on an output, count down otherwise
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fraction <= 24'd0;
            wait_count <= 9'd0;
            wait_zero <= 1'b1;
            clamp_event <= 1'b0;
        end else begin
            clamp_event <= advance & (step_clipped | position_low);
            if (advance) begin
                if (position_low) begin
                    fraction <= 24'd0;
                    wait_count <= 9'd0;
                    wait_zero <= 1'b1;
                end else begin
                    fraction <= position[23:0];
                    wait_count <= position[32:24];
                    wait_zero <= (position[32:24] == 9'd0);
                end
            end else if (sample) begin
                wait_count <= wait_count - 9'd1;
                wait_zero <= (wait_count == 9'd1);
            end
        end
    end

    assign phase = fraction[23:17];

endmodule
