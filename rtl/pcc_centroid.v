// Tap centroid and drift estimate

module pcc_centroid (
    input             clk,
    input             rst_n,
    input             block_done,
    input      [9:0]  block_delay,
    input      [10:0] block_switch_index,
    input             block_restart,
    input      [15:0] drift_gain,
    output reg [4:0]  tap_index,
    input      [31:0] tap_data,
    output            busy,
    input             subtract_fire,
    input      [10:0] subtract_index,
    output reg [14:0] centroid,
    output reg        centroid_valid,
    output     [31:0] drift
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] SUM = 3'd1;
    localparam [2:0] DIVIDE = 3'd2;
    localparam [2:0] POSITION = 3'd3;
    localparam [2:0] DIFFERENCE = 3'd4;
    localparam [2:0] PRODUCT = 3'd5;
    localparam [2:0] SCALE = 3'd6;
    localparam [2:0] HOLD = 3'd7;

    reg  [2:0]  state;
    reg         reading;
    reg  [9:0]  delay;
    reg  [10:0] switch_index;
    reg         switch_due;
    reg         restart_seen;
    reg  [31:0] tap_word;
    reg  [4:0]  index_word;
    reg         valid_word;
    reg  [4:0]  index_square;
    reg         valid_square;
    reg  [31:0] power;
    reg  [4:0]  index_power;
    reg         valid_power;
    reg  [36:0] total;
    reg  [4:0]  index_total;
    reg         valid_total;
    reg  [39:0] moment;
    reg  [36:0] remainder;
    reg  [14:0] dividend_low;
    reg  [14:0] quotient;
    reg  [3:0]  divide_count;
    reg  [19:0] position;
    reg  [19:0] position_previous;
    reg         previous_valid;
    reg  [37:0] multiplicand;
    reg  [15:0] multiplier;
    reg  [37:0] scaled;
    reg  [3:0]  scale_count;
    reg  [23:0] drift_next;
    reg  [14:0] centroid_next;
    reg         valid_next;
    reg  [23:0] drift_value;

    wire signed [15:0] tap_i = tap_word[15:0];
    wire signed [15:0] tap_q = tap_word[31:16];
    wire signed [31:0] square_i;
    wire signed [31:0] square_q;
    wire        [20:0] difference;
    wire        [31:0] scaled_drift;
    wire        [5:0]  scaled_unused;
    wire               trial_negative;
    wire               trial_unused;
    wire        [36:0] trial;
    wire               power_zero;

    // Read the taps from 31 down to 0
    assign busy = block_done | reading;

    always @(posedge clk) begin
        tap_word <= tap_data;
    end

    // Square each tap
    pcc_mult #(.A_WIDTH(16), .B_WIDTH(16)) square_real (.clk(clk), .a(tap_i), .b(tap_i), .product(square_i));
    pcc_mult #(.A_WIDTH(16), .B_WIDTH(16)) square_imag (.clk(clk), .a(tap_q), .b(tap_q), .product(square_q));

    // Form S as the running total from tap 31 down, and M as the sum of
    // the totals above tap 0, which equals the sum of k P[k].
    always @(posedge clk) begin
        power <= square_i + square_q;
        if (state == IDLE) begin
            total <= 37'd0;
            moment <= 40'd0;
        end else begin
            if (valid_power) begin
                total <= total + {5'd0, power};
            end
            if (valid_total & (index_total != 5'd0)) begin
                moment <= moment + {3'd0, total};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_word <= 1'b0;
            valid_square <= 1'b0;
            valid_power <= 1'b0;
            valid_total <= 1'b0;
            index_word <= 5'd0;
            index_square <= 5'd0;
            index_power <= 5'd0;
            index_total <= 5'd0;
        end else begin
            valid_word <= reading;
            valid_square <= valid_word;
            valid_power <= valid_square;
            valid_total <= valid_power;
            index_word <= tap_index;
            index_square <= index_word;
            index_power <= index_square;
            index_total <= index_power;
        end
    end

    // Divide M * 1024 by S, one quotient bit per cycle. M < 32 S, so the
    // top 35 dividend bits M >> 5 already lie below S.
    assign power_zero = (total == 37'd0);
    assign {trial_negative, trial_unused, trial} = {1'b0, remainder, dividend_low[14]} - {2'b00, total};

    // Take the change of echo position since the previous block
    assign difference = {1'b0, position} - {1'b0, position_previous};
    assign {scaled_drift, scaled_unused} = scaled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            reading <= 1'b0;
            tap_index <= 5'd0;
            delay <= 10'd0;
            switch_index <= 11'd0;
            switch_due <= 1'b0;
            restart_seen <= 1'b0;
            remainder <= 37'd0;
            dividend_low <= 15'd0;
            quotient <= 15'd0;
            divide_count <= 4'd0;
            position <= 20'd0;
            position_previous <= 20'd0;
            previous_valid <= 1'b0;
            multiplicand <= 38'd0;
            multiplier <= 16'd0;
            scaled <= 38'd0;
            scale_count <= 4'd0;
            drift_next <= 24'd0;
            centroid_next <= 15'd0;
            valid_next <= 1'b0;
            centroid <= 15'd0;
            centroid_valid <= 1'b0;
            drift_value <= 24'd0;
        end else begin
            if (block_restart & (state == IDLE)) begin
                previous_valid <= 1'b0;
            end
            if (block_restart & (state != IDLE)) begin
                restart_seen <= 1'b1;
            end
            if (subtract_fire & (subtract_index == switch_index) & (state != IDLE)) begin
                switch_due <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (block_done) begin
                        reading <= 1'b1;
                        tap_index <= 5'd31;
                        delay <= block_delay;
                        switch_index <= block_switch_index;
                        switch_due <= 1'b0;
                        restart_seen <= 1'b0;
                        state <= SUM;
                    end
                end

                SUM: begin
                    if (reading) begin
                        tap_index <= tap_index - 5'd1;
                        reading <= (tap_index != 5'd0);
                    end
                    // Tap 0 has left the pipeline when the totals settle
                    if (~reading & ~valid_word & ~valid_square & ~valid_power & ~valid_total) begin
                        remainder <= {2'b00, moment[39:5]};
                        dividend_low <= {moment[4:0], 10'd0};
                        quotient <= 15'd0;
                        divide_count <= 4'd0;
                        state <= DIVIDE;
                    end
                end

                DIVIDE: begin
                    if (power_zero) begin
                        state <= POSITION;
                    end else begin
                        dividend_low <= {dividend_low[13:0], 1'b0};
                        quotient <= {quotient[13:0], ~trial_negative};
                        if (~trial_negative) begin
                            remainder <= trial;
                        end else begin
                            remainder <= {remainder[35:0], dividend_low[14]};
                        end
                        divide_count <= divide_count + 4'd1;
                        if (divide_count == 4'd14) begin
                            state <= POSITION;
                        end
                    end
                end

                POSITION: begin
                    position <= {delay, 10'd0} + {5'd0, quotient};
                    state <= DIFFERENCE;
                end

                DIFFERENCE: begin
                    multiplicand <= {{17{difference[20]}}, difference};
                    multiplier <= drift_gain;
                    scaled <= 38'd0;
                    scale_count <= 4'd0;
                    state <= PRODUCT;
                end

                // Scale the change of position by the gain, one gain bit per
                // cycle, because it is done once a block
                PRODUCT: begin
                    if (multiplier[0]) begin
                        scaled <= scaled + multiplicand;
                    end
                    multiplicand <= {multiplicand[36:0], 1'b0};
                    multiplier <= {1'b0, multiplier[15:1]};
                    scale_count <= scale_count + 4'd1;
                    if (scale_count == 4'd15) begin
                        state <= SCALE;
                    end
                end

                SCALE: begin
                    // S = 0 gives no centroid and no drift, and forgets the position
                    centroid_next <= power_zero ? 15'd0 : quotient;
                    valid_next <= ~power_zero;
                    if (power_zero | ~previous_valid) begin
                        drift_next <= 24'd0;
                    end else if (scaled_drift[31:23] == 9'h000 || scaled_drift[31:23] == 9'h1FF) begin
                        drift_next <= scaled_drift[23:0];
                    end else begin
                        drift_next <= {scaled_drift[31], {23{~scaled_drift[31]}}};
                    end
                    position_previous <= position;
                    previous_valid <= ~power_zero & ~restart_seen & ~block_restart;
                    state <= HOLD;
                end

                HOLD: begin
                    // Switch with the residual of sample n0 + 1167, so the
                    // phase update of n0 + 1168 sees the new step
                    if (switch_due | (subtract_fire & (subtract_index == switch_index))) begin
                        drift_value <= drift_next;
                        centroid <= centroid_next;
                        centroid_valid <= valid_next;
                        state <= IDLE;
                    end
                    if (block_restart) begin
                        previous_valid <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign drift = {{8{drift_value[23]}}, drift_value};

endmodule
