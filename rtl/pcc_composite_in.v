// Composite input and holding registers

module pcc_composite_in (
    input             clk,
    input             rst_n,
    input      [11:0] cmp_i,
    input      [11:0] cmp_q,
    input             cmp_valid,
    input             input_pause,
    input             sample_consume,
    output            sample_valid,
    output     [11:0] sample_i,
    output     [11:0] sample_q,
    output            sample_taken,
    output            sample_fits,
    output reg [10:0] sample_count,
    output reg        sample_mature,
    output reg        overrun_event,
    output            full_scale_taken
);

    reg  [11:0] input_i;
    reg  [11:0] input_q;
    reg         input_valid;
    reg  [11:0] older_i;
    reg  [11:0] older_q;
    reg         older_valid;
    reg  [11:0] middle_i;
    reg  [11:0] middle_q;
    reg         middle_valid;
    reg  [11:0] newer_i;
    reg  [11:0] newer_q;
    reg         newer_valid;

    wire        arrived;
    wire        pop_older;
    wire        store_input;
    wire        full_scale_i;
    wire        full_scale_q;

    // Register the pins
    always @(posedge clk) begin
        input_i <= cmp_i;
        input_q <= cmp_q;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= cmp_valid;
        end
    end

    // Drop what arrives during a clock switch pause
    assign arrived = input_valid & ~input_pause;

    // Offer the oldest sample to the subtractor
    assign sample_valid = older_valid | arrived;
    assign sample_i = older_valid ? older_i : input_i;
    assign sample_q = older_valid ? older_q : input_q;

    // Hold up to three samples waiting for their echo. While the reference
    // is starved each pass starts only when its sample arrives and its echo
    // comes 16 cycles later, so a burst of 4 at a spacing of 6 has three
    // samples waiting when its last one arrives.
    assign sample_taken = arrived & (~newer_valid | sample_consume);
    assign sample_fits = arrived & ~newer_valid;
    assign pop_older = sample_consume & older_valid;
    assign store_input = sample_taken & (older_valid | ~sample_consume);

    // Shift towards the older end on a pop and fill the first free entry
    always @(posedge clk) begin
        if (pop_older & middle_valid) begin
            older_i <= middle_i;
            older_q <= middle_q;
        end else if (store_input & (pop_older | ~older_valid)) begin
            older_i <= input_i;
            older_q <= input_q;
        end
        if (pop_older & newer_valid) begin
            middle_i <= newer_i;
            middle_q <= newer_q;
        end else if (store_input & older_valid & ~newer_valid & (middle_valid == pop_older)) begin
            middle_i <= input_i;
            middle_q <= input_q;
        end
        if (store_input & middle_valid & (newer_valid == pop_older)) begin
            newer_i <= input_i;
            newer_q <= input_q;
        end
    end

    // Flag a taken sample at either end of the input range
    assign full_scale_i = (input_i == 12'h800) | (input_i == 12'h7ff);
    assign full_scale_q = (input_q == 12'h800) | (input_q == 12'h7ff);
    assign full_scale_taken = sample_taken & (full_scale_i | full_scale_q);

    // Count samples and flag drops
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_valid <= 1'b0;
            middle_valid <= 1'b0;
            newer_valid <= 1'b0;
            sample_count <= 11'd0;
            sample_mature <= 1'b0;
            overrun_event <= 1'b0;
        end else begin
            older_valid <= (older_valid & ~pop_older) | middle_valid | store_input;
            middle_valid <= (middle_valid & ~pop_older) | newer_valid | (store_input & older_valid & (middle_valid | ~pop_older));
            newer_valid <= (newer_valid & ~pop_older) | (store_input & middle_valid & (newer_valid | ~pop_older));
            overrun_event <= arrived & ~sample_taken;
            if (sample_taken) begin
                sample_count <= sample_count + 11'd1;
            end
            if (sample_count[10]) begin
                sample_mature <= 1'b1;
            end
        end
    end

endmodule
