// Block LMS engine

module pcc_lms (
    input             clk,
    input             rst_n,
    input             lms_enable,
    input      [4:0]  mu_shift,
    input      [9:0]  fine_delay,
    input             delay_apply,
    input             delay_busy,
    input             sample_taken,
    input      [10:0] sample_count,
    input             sample_mature,
    input             resid_valid,
    input      [15:0] resid_i,
    input      [15:0] resid_q,
    input      [10:0] resid_index,
    output            lms_read_enable,
    output     [1:0]  lms_read_bank,
    output     [8:0]  lms_read_address,
    output            lms_read_zero,
    input      [19:0] lms_read_data,
    output reg        commit_pending,
    output reg        commit_ready,
    output reg [10:0] commit_boundary,
    output     [2:0]  commit_quad,
    output     [67:0] commit_delta_i,
    output     [67:0] commit_delta_q,
    input             commit_final,
    output            block_done,
    output reg [9:0]  block_delay,
    output     [10:0] block_switch_index,
    output            block_restart,
    output            lms_busy
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] ARMED = 3'd1;
    localparam [2:0] CAPTURE = 3'd2;
    localparam [2:0] READ = 3'd3;
    localparam [2:0] SWEEP = 3'd4;
    localparam [2:0] COMMIT = 3'd5;

    // The first group reads from x[n0 - D0 - 31], three samples before its first step
    localparam [11:0] FIRST_OFFSET = 12'd31;
    localparam [10:0] FIRST_BOUNDARY = 11'd592;
    localparam [10:0] GROUP_SPACING = 11'd80;
    localparam [10:0] SWITCH_OFFSET = 11'd15;

    reg  [2:0]   state;
    reg  [10:0]  block_start;
    reg          block_mature;
    reg  [2:0]   group;
    reg  [11:0]  group_base;
    reg          capture_on;
    reg          capture_started;
    reg  [8:0]   capture_count;
    reg  [9:0]   read_step;
    reg  [11:0]  x_index;
    reg  [8:0]   e_address;
    reg  [31:0]  e_data;
    reg  [79:0]  window;
    reg          x_valid_late;
    reg          x_valid_bank;
    reg          x_valid_data;
    reg          step_valid_late;
    reg          step_valid_data;
    reg          step_first_late;
    reg          step_first_data;
    reg  [3:0]   sweep_step;
    reg  [4:0]   mu_used;
    reg  [35:0]  sweep_value;
    reg  [2:0]   sweep_index_value;
    reg          sweep_valid_value;
    reg  signed [36:0] sweep_sum;
    reg  [2:0]   sweep_index_sum;
    reg          sweep_valid_sum;
    reg  [36:0]  sweep_shifted;
    reg  [2:0]   sweep_index_shifted;
    reg          sweep_valid_shifted;
    reg  [135:0] delta;

    wire         x_fetch;
    wire         e_fetch;
    wire         step_first;
    wire         capture_write;
    wire [11:0]  first_base;
    wire [31:0]  capture_unused;
    wire [31:0]  capture_read_data;
    wire [287:0] gradient;
    wire [36:0]  rounding;
    wire [36:0]  shifted_value;
    wire [16:0]  clipped;

    genvar j;

    // Capture 512 residuals from n0
    assign capture_write = capture_on & resid_valid & (capture_started | (resid_index == block_start));

    pcc_sram_512x32 capture (
        .clk           (clk),
        .p0_enable     (capture_write),
        .p0_write      (1'b1),
        .p0_mask       (4'b1111),
        .p0_address    (capture_count),
        .p0_write_data ({resid_q, resid_i}),
        .p0_read_data  (capture_unused),
        .p1_enable     (e_fetch),
        .p1_address    (e_address),
        .p1_read_data  (capture_read_data)
    );

    // Read x once per cycle, and e five cycles behind it, because x comes
    // through the bank register one cycle later than e
    assign x_fetch = (state == READ) & (read_step <= 10'd514);
    assign e_fetch = (state == READ) & (read_step >= 10'd5) & (read_step <= 10'd516);
    assign step_first = (state == READ) & (read_step == 10'd5);

    assign lms_read_enable = x_fetch;
    assign lms_read_bank = x_index[1:0];
    assign lms_read_address = x_index[10:2];
    assign lms_read_zero = ~block_mature & x_index[11];

    assign first_base = {1'b0, block_start} - {2'b00, block_delay} - FIRST_OFFSET;

    // Register e straight from the bank
    always @(posedge clk) begin
        e_data <= capture_read_data;
    end

    // Shift each new x into the four-sample window
    always @(posedge clk) begin
        if (x_valid_data) begin
            window <= {window[59:0], lms_read_data};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_valid_late <= 1'b0;
            x_valid_bank <= 1'b0;
            x_valid_data <= 1'b0;
            step_valid_late <= 1'b0;
            step_valid_data <= 1'b0;
            step_first_late <= 1'b0;
            step_first_data <= 1'b0;
        end else begin
            x_valid_late <= x_fetch;
            x_valid_bank <= x_valid_late;
            x_valid_data <= x_valid_bank;
            step_valid_late <= e_fetch;
            step_valid_data <= step_valid_late;
            step_first_late <= step_first;
            step_first_data <= step_first_late;
        end
    end

    // Multiply e[n0 + i] by conj(x[n0 + i - D0 - 4 quad - j]) in lane j
    generate
        for (j = 0; j < 4; j = j + 1) begin : lane
            pcc_lms_mac mac (
                .clk              (clk),
                .rst_n            (rst_n),
                .residual         (e_data),
                .reference_sample (window[20*j +: 20]),
                .step_valid       (step_valid_data),
                .step_first       (step_first_data),
                .gradient_i       (gradient[72*j +: 36]),
                .gradient_q       (gradient[72*j+36 +: 36])
            );
        end
    endgenerate

    // Round, shift and clip the eight gradients one per cycle.
    // A delta clipped to 17 bits saturates the 16-bit tap exactly as the
    // full value would.
    assign rounding = (mu_used == 5'd0) ? 37'd0 : (37'd1 << (mu_used - 5'd1));
    assign shifted_value = sweep_sum >>> mu_used;
    assign clipped = (sweep_shifted[36:16] == 21'h000000 || sweep_shifted[36:16] == 21'h1FFFFF) ? sweep_shifted[16:0] : {sweep_shifted[36], {16{~sweep_shifted[36]}}};

    always @(posedge clk) begin
        sweep_value <= gradient[36*sweep_step[2:0] +: 36];
        sweep_index_value <= sweep_step[2:0];
        sweep_sum <= {sweep_value[35], sweep_value} + rounding;
        sweep_index_sum <= sweep_index_value;
        sweep_shifted <= shifted_value;
        sweep_index_shifted <= sweep_index_sum;
    end

    // Store each delta in its own slot.
    // The slot is decoded explicitly, because a variable part-select on the
    // left of an assignment is elaborated wrongly by one of the front ends
    // that the sign-off flow uses.
    generate
        for (j = 0; j < 8; j = j + 1) begin : delta_slot
            always @(posedge clk) begin
                if (sweep_valid_shifted && (sweep_index_shifted == j)) begin
                    delta[17*j +: 17] <= clipped;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_valid_value <= 1'b0;
            sweep_valid_sum <= 1'b0;
            sweep_valid_shifted <= 1'b0;
        end else begin
            sweep_valid_value <= (state == SWEEP) & ~sweep_step[3];
            sweep_valid_sum <= sweep_valid_value;
            sweep_valid_shifted <= sweep_valid_sum;
        end
    end

    // Hand the deltas to the lanes
    generate
        for (j = 0; j < 4; j = j + 1) begin : output_delta
            assign commit_delta_i[17*j +: 17] = delta[34*j +: 17];
            assign commit_delta_q[17*j +: 17] = delta[34*j+17 +: 17];
        end
    endgenerate

    // commit_pending is state READ, SWEEP or COMMIT, held in a flop of its
    // own because it starts the filter's longest control path
    assign commit_quad = ~group;
    assign block_done = (state == COMMIT) & commit_final & (group == 3'd7);
    assign block_switch_index = commit_boundary + SWITCH_OFFSET;
    assign block_restart = ((state == IDLE) & lms_enable) | delay_apply;
    assign lms_busy = (state != IDLE);

    // Sequence the blocks and groups
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            commit_pending <= 1'b0;
            block_start <= 11'd0;
            block_delay <= 10'd0;
            block_mature <= 1'b0;
            group <= 3'd0;
            group_base <= 12'd0;
            capture_on <= 1'b0;
            capture_started <= 1'b0;
            capture_count <= 9'd0;
            read_step <= 10'd0;
            x_index <= 12'd0;
            e_address <= 9'd0;
            sweep_step <= 4'd0;
            mu_used <= 5'd0;
            commit_ready <= 1'b0;
            commit_boundary <= 11'd0;
        end else if (!lms_enable) begin
            // Abandon the block. A group whose pass has started is written
            // and stays.
            state <= IDLE;
            commit_pending <= 1'b0;
            capture_on <= 1'b0;
            commit_ready <= 1'b0;
        end else begin
            if (capture_write) begin
                capture_started <= 1'b1;
                capture_count <= capture_count + 9'd1;
            end

            case (state)
                IDLE: begin
                    state <= ARMED;
                end

                // Start the block only after a delay write is answered, so
                // that every residual of the block uses the new delay
                ARMED: begin
                    if (sample_taken & ~delay_busy) begin
                        block_start <= sample_count;
                        block_delay <= fine_delay;
                        block_mature <= sample_mature;
                        capture_on <= 1'b1;
                        capture_started <= 1'b0;
                        capture_count <= 9'd0;
                        state <= CAPTURE;
                    end
                end

                CAPTURE: begin
                    if (capture_write & (capture_count == 9'd511)) begin
                        capture_on <= 1'b0;
                        group <= 3'd0;
                        group_base <= first_base;
                        x_index <= first_base;
                        read_step <= 10'd0;
                        e_address <= 9'd0;
                        commit_boundary <= block_start + FIRST_BOUNDARY;
                        state <= READ;
                        commit_pending <= 1'b1;
                    end
                end

                READ: begin
                    read_step <= read_step + 10'd1;
                    if (x_fetch) begin
                        x_index <= x_index + 12'd1;
                    end
                    if (e_fetch) begin
                        e_address <= e_address + 9'd1;
                    end
                    // Last accumulation lands four cycles after the last e read
                    if (read_step == 10'd520) begin
                        sweep_step <= 4'd0;
                        mu_used <= mu_shift;
                        state <= SWEEP;
                    end
                end

                SWEEP: begin
                    sweep_step <= sweep_step + 4'd1;
                    if (sweep_step == 4'd10) begin
                        commit_ready <= 1'b1;
                        state <= COMMIT;
                    end
                    // The boundary sample of group 7 starts the next block, and
                    // its residual may come with the final commit, so the
                    // capture is armed now
                    if ((sweep_step == 4'd10) & (group == 3'd7)) begin
                        block_start <= commit_boundary;
                        capture_on <= 1'b1;
                        capture_started <= 1'b0;
                        capture_count <= 9'd0;
                    end
                end

                COMMIT: begin
                    if (commit_final) begin
                        commit_ready <= 1'b0;
                        if (group == 3'd7) begin
                            block_delay <= fine_delay;
                            block_mature <= sample_mature;
                            state <= CAPTURE;
                            commit_pending <= 1'b0;
                        end else begin
                            group <= group + 3'd1;
                            group_base <= group_base + 12'd4;
                            x_index <= group_base + 12'd4;
                            read_step <= 10'd0;
                            e_address <= 9'd0;
                            commit_boundary <= commit_boundary + GROUP_SPACING;
                            state <= READ;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                    commit_pending <= 1'b0;
                end
            endcase

            // A delay write abandons the block. It overrides only the state
            // and the commit flags, because it comes late in the cycle and
            // every other register of the block is set again before its next
            // use.
            if (delay_apply) begin
                state <= ARMED;
                commit_pending <= 1'b0;
                capture_on <= 1'b0;
                commit_ready <= 1'b0;
            end
        end
    end

endmodule
