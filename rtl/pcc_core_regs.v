// Core register file

module pcc_core_regs (
    input             clk,
    input             rst_n,

    // Accesses from the handshake
    input             request,
    input             request_write,
    input      [11:2] request_address,
    input      [31:0] request_data,
    input      [3:0]  request_strobe,
    output            request_ready,
    output reg        complete,
    output reg [31:0] complete_data,
    output reg        complete_error,

    // Clock switch
    input             clock_a_active,
    input             clock_b_active,
    output reg        clock_select,
    output reg        switch_pause,
    output            switch_pause_next,
    output reg        input_pause,

    // Canceller settings and status
    output reg        lms_enable,
    output reg [4:0]  mu_shift,
    output reg [15:0] drift_gain,
    output reg        setting_valid,
    output reg        setting_is_delay,
    output reg [4:0]  setting_tap,
    output reg [31:0] setting_data,
    input             setting_ready,
    output reg [4:0]  tap_read_index,
    input      [31:0] tap_read_data,
    input      [9:0]  fine_delay,
    input      [14:0] centroid,
    input             centroid_valid,
    input      [31:0] drift,
    input             sample_taken,
    input             overrun_event,
    input             underrun_event,
    input             lms_busy,

    // Resampler
    output reg [31:0] ratio,
    output reg        coef_enable,
    output reg        coef_write,
    output reg [3:0]  coef_mask,
    output reg [8:0]  coef_address,
    output reg [31:0] coef_write_data,
    input             coef_done,
    input      [31:0] coef_read_data,
    output reg        swap_request,
    input             swap_done,
    input             active_bank,
    input             clamp_event,
    input             full_scale_taken,
    input             clip_event,
    input             out_valid
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] WAIT_SETTING = 3'd1;
    localparam [2:0] WAIT_COEF = 3'd2;
    localparam [2:0] WAIT_CONTROL = 3'd3;
    localparam [2:0] READ_TAP = 3'd4;

    localparam [1:0] RUN = 2'd0;
    localparam [1:0] DRAIN = 2'd1;
    localparam [1:0] SWITCH = 2'd2;
    localparam [1:0] SETTLE = 2'd3;

    localparam [5:0] WORD_CTRL = 6'd0;
    localparam [5:0] WORD_STATUS = 6'd1;
    localparam [5:0] WORD_FINE_DELAY = 6'd2;
    localparam [5:0] WORD_MU_SHIFT = 6'd3;
    localparam [5:0] WORD_RATIO = 6'd4;
    localparam [5:0] WORD_DRIFT_GAIN = 6'd5;
    localparam [5:0] WORD_DRIFT = 6'd6;
    localparam [5:0] WORD_CENTROID = 6'd7;
    localparam [5:0] WORD_SAMPLE_COUNT = 6'd8;
    localparam [5:0] WORD_OUTPUT_COUNT = 6'd9;

    reg  [2:0]  state;
    reg         ref_underrun;
    reg         overrun;
    reg         step_clamp;
    reg         cmp_full_scale;
    reg         out_clip;
    reg  [31:0] sample_count;
    reg  [31:0] output_count;
    reg         wait_swap;
    reg  [1:0]  pause_state;
    reg  [4:0]  pause_count;
    reg         pause_seen;

    wire        clock_a_seen;
    wire        clock_b_seen;
    wire        clock_settled;
    wire [5:0]  word;
    wire        coefficient_access;
    wire        register_page;
    wire        tap_access;
    wire [4:0]  tap_number;
    wire        mapped;
    wire        full_strobe;
    wire        bad_access;
    wire        accept;
    wire        write_ctrl;
    wire        select_change;
    wire        pause_end;
    wire        write_status;
    wire        write_fine_delay;
    wire        write_mu_shift;
    wire        write_ratio;
    wire        write_drift_gain;
    wire        write_tap;
    wire        ctrl_waits;
    wire [9:0]  delay_clamped;
    reg  [31:0] read_word;

    // Synchronize the switch state
    pcc_sync clock_a_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (clock_a_active),
        .q     (clock_a_seen)
    );

    pcc_sync clock_b_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (clock_b_active),
        .q     (clock_b_seen)
    );

    assign clock_settled = clock_select ? (clock_b_seen & ~clock_a_seen) : (clock_a_seen & ~clock_b_seen);

    // Decode the offset
    assign word = request_address[7:2];
    assign coefficient_access = request_address[11];
    assign register_page = ~request_address[11] & (request_address[10:8] == 3'd0);
    assign tap_access = register_page & (word >= 6'd16) & (word <= 6'd47);
    assign mapped = coefficient_access | tap_access | (register_page & (word <= WORD_OUTPUT_COUNT));
    assign full_strobe = (request_strobe == 4'hf);
    assign bad_access = ~mapped | (request_write & ~coefficient_access & ~full_strobe);
    assign tap_number = {~word[4], word[3:0]};

    assign accept = request & (state == IDLE);
    assign write_ctrl = accept & request_write & ~bad_access & register_page & (word == WORD_CTRL);
    assign write_status = accept & request_write & ~bad_access & register_page & (word == WORD_STATUS);
    assign write_fine_delay = accept & request_write & ~bad_access & register_page & (word == WORD_FINE_DELAY);
    assign write_mu_shift = accept & request_write & ~bad_access & register_page & (word == WORD_MU_SHIFT);
    assign write_ratio = accept & request_write & ~bad_access & register_page & (word == WORD_RATIO);
    assign write_drift_gain = accept & request_write & ~bad_access & register_page & (word == WORD_DRIFT_GAIN);
    assign write_tap = accept & request_write & ~bad_access & tap_access;

    assign ctrl_waits = request_data[4] | (request_data[1] != clock_select);
    assign delay_clamped = (request_data[9:0] > 10'd767) ? 10'd767 : request_data[9:0];

    // Select the read word
    always @(*) begin
        case (word)
            WORD_CTRL: read_word = {30'd0, clock_select, lms_enable};
            WORD_STATUS: read_word = {21'd0, lms_busy, clock_b_seen, active_bank, 3'd0, out_clip, cmp_full_scale, step_clamp, overrun, ref_underrun};
            WORD_FINE_DELAY: read_word = {22'd0, fine_delay};
            WORD_MU_SHIFT: read_word = {27'd0, mu_shift};
            WORD_RATIO: read_word = ratio;
            WORD_DRIFT_GAIN: read_word = {16'd0, drift_gain};
            WORD_DRIFT: read_word = drift;
            WORD_CENTROID: read_word = {centroid_valid, 16'd0, centroid};
            WORD_SAMPLE_COUNT: read_word = sample_count;
            WORD_OUTPUT_COUNT: read_word = output_count;
            default: read_word = 32'd0;
        endcase
    end

    // Serve one access at a time
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            complete <= 1'b0;
            complete_data <= 32'd0;
            complete_error <= 1'b0;
            setting_valid <= 1'b0;
            setting_is_delay <= 1'b0;
            setting_tap <= 5'd0;
            setting_data <= 32'd0;
            coef_enable <= 1'b0;
            coef_write <= 1'b0;
            coef_mask <= 4'd0;
            coef_address <= 9'd0;
            coef_write_data <= 32'd0;
            tap_read_index <= 5'd0;
        end else begin
            complete <= 1'b0;
            coef_enable <= 1'b0;
            case (state)
                IDLE: begin
                    if (request) begin
                        complete_data <= 32'd0;
                        complete_error <= bad_access;
                        if (bad_access) begin
                            complete <= 1'b1;
                        end else if (coefficient_access) begin
                            coef_enable <= 1'b1;
                            coef_write <= request_write;
                            coef_mask <= request_write ? request_strobe : 4'd0;
                            coef_address <= request_address[10:2];
                            coef_write_data <= request_data;
                            state <= WAIT_COEF;
                        end else if (write_fine_delay | write_tap) begin
                            setting_valid <= 1'b1;
                            setting_is_delay <= write_fine_delay;
                            setting_tap <= tap_number;
                            setting_data <= write_fine_delay ? {22'd0, delay_clamped} : request_data;
                            state <= WAIT_SETTING;
                        end else if (write_ctrl & ctrl_waits) begin
                            state <= WAIT_CONTROL;
                        end else if (tap_access & ~request_write) begin
                            tap_read_index <= tap_number;
                            state <= READ_TAP;
                        end else begin
                            complete <= 1'b1;
                            if (!request_write) begin
                                complete_data <= read_word;
                            end
                        end
                    end
                end
                WAIT_SETTING: begin
                    if (setting_ready) begin
                        setting_valid <= 1'b0;
                        complete <= 1'b1;
                        state <= IDLE;
                    end
                end
                WAIT_COEF: begin
                    if (coef_done) begin
                        complete <= 1'b1;
                        if (!coef_write) begin
                            complete_data <= coef_read_data;
                        end
                        state <= IDLE;
                    end
                end
                READ_TAP: begin
                    complete <= 1'b1;
                    complete_data <= tap_read_data;
                    state <= IDLE;
                end
                WAIT_CONTROL: begin
                    if (!wait_swap & !switch_pause) begin
                        complete <= 1'b1;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign request_ready = (state == IDLE);

    // Plain settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lms_enable <= 1'b0;
            mu_shift <= 5'd16;
            ratio <= 32'h0400_0000;
            drift_gain <= 16'd0;
        end else begin
            if (write_ctrl) begin
                lms_enable <= request_data[0];
            end
            if (write_mu_shift) begin
                mu_shift <= request_data[4:0];
            end
            if (write_ratio) begin
                ratio <= request_data;
            end
            if (write_drift_gain) begin
                drift_gain <= request_data[15:0];
            end
        end
    end

    // Request a bank swap and wait for it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_request <= 1'b0;
            wait_swap <= 1'b0;
        end else begin
            swap_request <= write_ctrl & request_data[4];
            if (write_ctrl & request_data[4]) begin
                wait_swap <= 1'b1;
            end else if (swap_done) begin
                wait_swap <= 1'b0;
            end
        end
    end

    // Give the pause one cycle ahead, so that ref_ready can fall with it
    // from a flop of its own
    assign select_change = write_ctrl & (request_data[1] != clock_select);
    assign pause_end = (pause_state == SETTLE) & (pause_count == 5'd0);
    assign switch_pause_next = select_change | (switch_pause & ~pause_end);

    // Drain, switch and settle.
    // The core stays on the old clock for 32 cycles, so that every output
    // already in the pipeline is given before the clock stops. The pause
    // then ends 16 cycles after the new clock is seen running here, which
    // is two synchronizer cycles after it starts.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clock_select <= 1'b0;
            switch_pause <= 1'b0;
            pause_state <= RUN;
            pause_count <= 5'd0;
        end else begin
            case (pause_state)
                RUN: begin
                    if (select_change) begin
                        switch_pause <= 1'b1;
                        pause_count <= 5'd31;
                        pause_state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (pause_count == 5'd0) begin
                        clock_select <= ~clock_select;
                        pause_state <= SWITCH;
                    end else begin
                        pause_count <= pause_count - 5'd1;
                    end
                end
                SWITCH: begin
                    if (clock_settled) begin
                        pause_count <= 5'd15;
                        pause_state <= SETTLE;
                    end
                end
                default: begin
                    if (pause_count == 5'd0) begin
                        switch_pause <= 1'b0;
                        pause_state <= RUN;
                    end else begin
                        pause_count <= pause_count - 5'd1;
                    end
                end
            endcase
        end
    end

    // Ignore cmp_valid and tc_valid from the second edge after the pause
    // rises to the edge at which it falls. A neighbour that registers the
    // pause stops one edge late, so what it sent at the first edge is
    // still taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pause_seen <= 1'b0;
            input_pause <= 1'b0;
        end else begin
            pause_seen <= switch_pause;
            input_pause <= pause_seen & switch_pause;
        end
    end

    // Sticky status, set wins over clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_underrun <= 1'b0;
            overrun <= 1'b0;
            step_clamp <= 1'b0;
            cmp_full_scale <= 1'b0;
            out_clip <= 1'b0;
        end else begin
            ref_underrun <= underrun_event | (ref_underrun & ~(write_status & request_data[0]));
            overrun <= overrun_event | (overrun & ~(write_status & request_data[1]));
            step_clamp <= clamp_event | (step_clamp & ~(write_status & request_data[2]));
            cmp_full_scale <= full_scale_taken | (cmp_full_scale & ~(write_status & request_data[3]));
            out_clip <= clip_event | (out_clip & ~(write_status & request_data[4]));
        end
    end

    // Count samples and outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 32'd0;
            output_count <= 32'd0;
        end else begin
            if (sample_taken) begin
                sample_count <= sample_count + 32'd1;
            end
            if (out_valid) begin
                output_count <= output_count + 32'd1;
            end
        end
    end

endmodule
