// Reference input and pacing

module pcc_ref_ingest (
    input             clk,
    input             rst_n,
    input      [9:0]  ref_i,
    input      [9:0]  ref_q,
    input             ref_valid,
    output            ref_ready,
    input             pause,
    input             sample_taken,
    output            write_valid,
    output     [19:0] write_data,
    output reg [10:0] write_index
);

    reg  [9:0]  input_i;
    reg  [9:0]  input_q;
    reg         input_valid;
    reg         ready_sampled;
    reg         ready_register;
    reg  [31:0] lead;

    wire [31:0] lead_next;
    wire [31:0] lead_bound;
    wire        room;

    // Register the pins
    always @(posedge clk) begin
        input_i <= ref_i;
        input_q <= ref_q;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            ready_sampled <= 1'b0;
        end else begin
            input_valid <= ref_valid;
            ready_sampled <= ref_ready;
        end
    end

    // Take a sample where both were high
    assign write_valid = input_valid & ready_sampled;
    assign write_data = {input_q, input_i};

    // Track samples taken less composite samples taken, as a signed count.
    // The bound counts a transfer that may be on the pins in this cycle,
    // because ref_valid is seen only one cycle later.
    assign lead_next = lead + {31'd0, write_valid} - {31'd0, sample_taken};
    assign lead_bound = lead_next + {31'd0, ref_ready};
    assign room = lead_bound[31] | (lead_bound < 32'd32);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead <= 32'd0;
            ready_register <= 1'b0;
            write_index <= 11'd0;
        end else begin
            lead <= lead_next;
            ready_register <= room & ~pause;
            if (write_valid) begin
                write_index <= write_index + 11'd1;
            end
        end
    end

    // Drop ready in the same cycle as the pause, which arrives here one
    // cycle ahead
    assign ref_ready = ready_register;

endmodule
