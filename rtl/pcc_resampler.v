// Polyphase resampler

module pcc_resampler (
    input             clk,
    input             rst_n,
    input             resid_valid,
    input      [15:0] resid_i,
    input      [15:0] resid_q,
    input      [31:0] ratio,
    input      [31:0] drift,
    input      [15:0] tc_value,
    input             tc_valid,
    input             coef_enable,
    input             coef_write,
    input      [3:0]  coef_mask,
    input      [8:0]  coef_address,
    input      [31:0] coef_write_data,
    output reg        coef_done,
    output     [31:0] coef_read_data,
    input             swap_request,
    output reg        swap_done,
    output reg        active_bank,
    output            clamp_event,
    output            clip_event,
    output reg [15:0] out_i,
    output reg [15:0] out_q,
    output reg        out_valid
);

    localparam [34:0] ROUNDING = 35'd16384;

    wire        wait_zero;
    wire [6:0]  phase;
    wire        due;
    wire        issue;
    wire [8:0]  read_address;
    wire [31:0] bank0_read_data;
    wire [31:0] bank1_read_data;
    wire [31:0] bank0_coef_data;
    wire [31:0] bank1_coef_data;
    wire        swap_now;

    reg  [127:0] history_i;
    reg  [127:0] history_q;
    reg          reading;
    reg  [1:0]   read_count;
    reg  [6:0]   read_phase;
    reg          swap_pending;
    reg          coef_pending;

    reg          issue_valid;
    reg          issue_first;
    reg          issue_last;
    reg          issue_bank;
    reg  [1:0]   issue_pair;
    reg  [31:0]  bank0_word;
    reg  [31:0]  bank1_word;
    reg  [31:0]  bank0_coef_word;
    reg  [31:0]  bank1_coef_word;
    reg          word_valid;
    reg          word_first;
    reg          word_last;
    reg          word_bank;
    reg  [1:0]   word_pair;
    reg  [31:0]  coefficients;
    reg  [15:0]  sample_i_even;
    reg  [15:0]  sample_q_even;
    reg  [15:0]  sample_i_odd;
    reg  [15:0]  sample_q_odd;
    reg          operand_valid;
    reg          operand_first;
    reg          operand_last;
    reg          product_valid;
    reg          product_first;
    reg          product_last;
    reg  [32:0]  pair_sum_i;
    reg  [32:0]  pair_sum_q;
    reg          pair_valid;
    reg          pair_first;
    reg          pair_last;
    reg  [34:0]  accumulator_i;
    reg  [34:0]  accumulator_q;
    wire [15:0]  saturated_i;
    wire [15:0]  saturated_q;
    reg          accumulator_done;

    wire [31:0] product_i_even;
    wire [31:0] product_q_even;
    wire [31:0] product_i_odd;
    wire [31:0] product_q_odd;

    // Phase and wait count
    pcc_phase_acc phase_acc (
        .clk         (clk),
        .rst_n       (rst_n),
        .ratio       (ratio),
        .drift       (drift),
        .tc_value    (tc_value),
        .tc_valid    (tc_valid),
        .sample      (resid_valid),
        .wait_zero   (wait_zero),
        .phase       (phase),
        .clamp_event (clamp_event)
    );

    assign due = resid_valid & wait_zero;

    // Shift each residual into the history
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_i <= 128'd0;
            history_q <= 128'd0;
        end else if (resid_valid) begin
            history_i <= {history_i[111:0], resid_i};
            history_q <= {history_q[111:0], resid_q};
        end
    end

    // Sequence the four coefficient reads of an output.
    // The first read is issued straight from the phase register in the
    // cycle the output falls due.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_count <= 2'd0;
            read_phase <= 7'd0;
        end else if (due) begin
            reading <= 1'b1;
            read_count <= 2'd1;
            read_phase <= phase;
        end else if (reading) begin
            reading <= (read_count != 2'd3);
            read_count <= read_count + 2'd1;
        end
    end

    assign issue = due | reading;
    assign read_address = due ? {phase, 2'b00} : {read_phase, read_count};

    // Swap banks only between the reads of two outputs
    assign swap_now = swap_pending & ~issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_pending <= 1'b0;
            swap_done <= 1'b0;
            active_bank <= 1'b0;
        end else begin
            swap_done <= swap_now;
            if (swap_now) begin
                swap_pending <= 1'b0;
                active_bank <= ~active_bank;
            end else if (swap_request) begin
                swap_pending <= 1'b1;
            end
        end
    end

    // Coefficient banks, port 1 for the active bank and port 0 for the spare
    pcc_sram_512x32 bank0 (
        .clk           (clk),
        .p0_enable     (coef_enable & active_bank),
        .p0_write      (coef_write),
        .p0_mask       (coef_mask),
        .p0_address    (coef_address),
        .p0_write_data (coef_write_data),
        .p0_read_data  (bank0_coef_data),
        .p1_enable     (issue & ~active_bank),
        .p1_address    (read_address),
        .p1_read_data  (bank0_read_data)
    );

    pcc_sram_512x32 bank1 (
        .clk           (clk),
        .p0_enable     (coef_enable & ~active_bank),
        .p0_write      (coef_write),
        .p0_mask       (coef_mask),
        .p0_address    (coef_address),
        .p0_write_data (coef_write_data),
        .p0_read_data  (bank1_coef_data),
        .p1_enable     (issue & active_bank),
        .p1_address    (read_address),
        .p1_read_data  (bank1_read_data)
    );

    // Capture read data straight from the macros
    always @(posedge clk) begin
        bank0_word <= bank0_read_data;
        bank1_word <= bank1_read_data;
        bank0_coef_word <= bank0_coef_data;
        bank1_coef_word <= bank1_coef_data;
    end

    // Return spare bank reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_pending <= 1'b0;
            coef_done <= 1'b0;
        end else begin
            coef_pending <= coef_enable;
            coef_done <= coef_pending;
        end
    end

    assign coef_read_data = active_bank ? bank0_coef_word : bank1_coef_word;

    // Track each read through the pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_bank <= 1'b0;
            issue_pair <= 2'd0;
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_last <= 1'b0;
            word_bank <= 1'b0;
            word_pair <= 2'd0;
            operand_valid <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            pair_valid <= 1'b0;
            pair_first <= 1'b0;
            pair_last <= 1'b0;
            accumulator_done <= 1'b0;
        end else begin
            issue_valid <= issue;
            issue_first <= due;
            issue_last <= reading & (read_count == 2'd3);
            issue_bank <= active_bank;
            issue_pair <= due ? 2'd0 : read_count;
            word_valid <= issue_valid;
            word_first <= issue_first;
            word_last <= issue_last;
            word_bank <= issue_bank;
            word_pair <= issue_pair;
            operand_valid <= word_valid;
            operand_first <= word_first;
            operand_last <= word_last;
            product_valid <= operand_valid;
            product_first <= operand_first;
            product_last <= operand_last;
            pair_valid <= product_valid;
            pair_first <= product_first;
            pair_last <= product_last;
            accumulator_done <= pair_valid & pair_last;
        end
    end

    // Select the coefficient pair and its two residuals.
    // The history is read up to four cycles after the output fell due, so
    // residuals must arrive at least five cycles apart.
    always @(posedge clk) begin
        coefficients <= word_bank ? bank1_word : bank0_word;
        case (word_pair)
            2'd0: begin
                sample_i_even <= history_i[15:0];
                sample_q_even <= history_q[15:0];
                sample_i_odd <= history_i[31:16];
                sample_q_odd <= history_q[31:16];
            end
            2'd1: begin
                sample_i_even <= history_i[47:32];
                sample_q_even <= history_q[47:32];
                sample_i_odd <= history_i[63:48];
                sample_q_odd <= history_q[63:48];
            end
            2'd2: begin
                sample_i_even <= history_i[79:64];
                sample_q_even <= history_q[79:64];
                sample_i_odd <= history_i[95:80];
                sample_q_odd <= history_q[95:80];
            end
            default: begin
                sample_i_even <= history_i[111:96];
                sample_q_even <= history_q[111:96];
                sample_i_odd <= history_i[127:112];
                sample_q_odd <= history_q[127:112];
            end
        endcase
    end

    // Multiply two taps for I and Q
    pcc_mult #(.A_WIDTH(16), .B_WIDTH(16)) multiply_i_even (
        .clk     (clk),
        .a       (coefficients[15:0]),
        .b       (sample_i_even),
        .product (product_i_even)
    );

    pcc_mult #(.A_WIDTH(16), .B_WIDTH(16)) multiply_q_even (
        .clk     (clk),
        .a       (coefficients[15:0]),
        .b       (sample_q_even),
        .product (product_q_even)
    );

    pcc_mult #(.A_WIDTH(16), .B_WIDTH(16)) multiply_i_odd (
        .clk     (clk),
        .a       (coefficients[31:16]),
        .b       (sample_i_odd),
        .product (product_i_odd)
    );

    pcc_mult #(.A_WIDTH(16), .B_WIDTH(16)) multiply_q_odd (
        .clk     (clk),
        .a       (coefficients[31:16]),
        .b       (sample_q_odd),
        .product (product_q_odd)
    );

    // Add the pair
    always @(posedge clk) begin
        pair_sum_i <= {product_i_even[31], product_i_even} + {product_i_odd[31], product_i_odd};
        pair_sum_q <= {product_q_even[31], product_q_even} + {product_q_odd[31], product_q_odd};
    end

    // Accumulate four pairs, starting from the rounding constant
    always @(posedge clk) begin
        if (pair_valid) begin
            if (pair_first) begin
                accumulator_i <= ROUNDING + {{2{pair_sum_i[32]}}, pair_sum_i};
                accumulator_q <= ROUNDING + {{2{pair_sum_q[32]}}, pair_sum_q};
            end else begin
                accumulator_i <= accumulator_i + {{2{pair_sum_i[32]}}, pair_sum_i};
                accumulator_q <= accumulator_q + {{2{pair_sum_q[32]}}, pair_sum_q};
            end
        end
    end

    // Saturate to the output.
    // The function is called outside the clocked block, because a function
    // variable inside a block with an asynchronous reset elaborates as a flop
    // without a reset value in some front ends.
    assign saturated_i = saturate(accumulator_i[34:15]);
    assign saturated_q = saturate(accumulator_q[34:15]);

    // Flag an output that the saturation clips
    assign clip_event = accumulator_done & (clips(accumulator_i[34:30]) | clips(accumulator_q[34:30]));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= 16'd0;
            out_q <= 16'd0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= accumulator_done;
            if (accumulator_done) begin
                out_i <= saturated_i;
                out_q <= saturated_q;
            end
        end
    end

    function [15:0] saturate;
        input [19:0] value;
        begin
            if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
                saturate = value[15:0];
            end else if (value[19]) begin
                saturate = 16'h8000;
            end else begin
                saturate = 16'h7fff;
            end
        end
    endfunction

    function clips;
        input [4:0] value;
        begin
            clips = (value != 5'b00000) & (value != 5'b11111);
        end
    endfunction

endmodule
