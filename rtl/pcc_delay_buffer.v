// Fine-delay buffer, four banks

module pcc_delay_buffer (
    input             clk,
    input             rst_n,
    input             write_valid,
    input      [19:0] write_data,
    input      [10:0] write_index,
    output reg [31:0] written_count,
    input             lms_read_enable,
    input      [1:0]  lms_read_bank,
    input      [8:0]  lms_read_address,
    input             lms_read_zero,
    output reg [19:0] lms_read_data,
    input             pass_read_enable,
    input      [35:0] pass_read_address,
    input      [1:0]  pass_read_rotate,
    input      [3:0]  pass_read_zero,
    output     [79:0] lane_data
);

    reg  [19:0]  hold_data;
    reg  [10:0]  hold_index;
    reg          hold_valid;
    reg  [1:0]   lms_bank_late;
    reg          lms_zero_late;
    reg          lms_valid_late;
    reg          pass_valid_late;
    reg  [1:0]   lms_bank_held;
    reg          lms_zero_held;
    reg          lms_valid_held;
    reg  [1:0]   pass_rotate_late;
    reg  [3:0]   pass_zero_late;
    reg  [1:0]   pass_rotate_held;
    reg  [3:0]   pass_zero_held;
    reg          pass_valid_held;

    wire [3:0]   lms_hit;
    wire [3:0]   hold_write;
    wire [3:0]   new_write;
    wire [127:0] port0_data;
    wire [127:0] port1_data;
    wire [79:0]  port0_held;
    wire [79:0]  port1_held;
    wire         new_blocked;
    wire [1:0]   write_count;

    genvar b;
    genvar j;

    // Arbitrate port 0 per bank: LMS read, held write, new write
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            wire        hold_hit;
            wire        new_hit;
            wire        port0_enable;
            wire [8:0]  port0_address;
            wire [19:0] port0_write_data;

            assign lms_hit[b] = lms_read_enable & (lms_read_bank == b);
            assign hold_hit = hold_valid & (hold_index[1:0] == b);
            assign new_hit = write_valid & (write_index[1:0] == b);
            assign hold_write[b] = hold_hit & ~lms_hit[b];
            assign new_write[b] = new_hit & ~lms_hit[b] & ~hold_hit;

            assign port0_enable = lms_hit[b] | hold_write[b] | new_write[b];
            assign port0_address = lms_hit[b] ? lms_read_address :
                                   hold_write[b] ? hold_index[10:2] : write_index[10:2];
            assign port0_write_data = hold_write[b] ? hold_data : write_data;

            pcc_sram_512x32 sram (
                .clk           (clk),
                .p0_enable     (port0_enable),
                .p0_write      (~lms_hit[b]),
                .p0_mask       (4'b1111),
                .p0_address    (port0_address),
                .p0_write_data ({12'd0, port0_write_data}),
                .p0_read_data  (port0_data[32*b +: 32]),
                .p1_enable     (pass_read_enable),
                .p1_address    (pass_read_address[9*b +: 9]),
                .p1_read_data  (port1_data[32*b +: 32])
            );

            // Register both read ports beside the bank. The data comes out
            // after the falling edge, so these flops take the half-cycle
            // path and the rotation and bank select get a whole cycle.
            reg [19:0] read_data;
            reg [19:0] port0_read_data;

            always @(posedge clk) begin
                if (pass_valid_late) begin
                    read_data <= port1_data[32*b +: 20];
                end
                if (lms_valid_late & (lms_bank_late == b)) begin
                    port0_read_data <= port0_data[32*b +: 20];
                end
            end

            assign port1_held[20*b +: 20] = read_data;
            assign port0_held[20*b +: 20] = port0_read_data;
        end
    endgenerate

    // Park a write that meets an LMS read on its bank for one cycle.
    // The LMS reads consecutive samples, so the parked write finds its
    // bank free in the next cycle.
    assign new_blocked = write_valid & (lms_hit[write_index[1:0]] | (hold_valid & (hold_index[1:0] == write_index[1:0])));
    assign write_count = {1'b0, |hold_write} + {1'b0, |new_write};

    always @(posedge clk) begin
        if (new_blocked) begin
            hold_data <= write_data;
            hold_index <= write_index;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            written_count <= 32'd0;
        end else begin
            hold_valid <= new_blocked | (hold_valid & ~(|hold_write));
            written_count <= written_count + {30'd0, write_count};
        end
    end

    // Align the read controls with the SRAM output and the bank registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lms_valid_late <= 1'b0;
            lms_valid_held <= 1'b0;
            pass_valid_late <= 1'b0;
            pass_valid_held <= 1'b0;
        end else begin
            lms_valid_late <= lms_read_enable;
            lms_valid_held <= lms_valid_late;
            pass_valid_late <= pass_read_enable;
            pass_valid_held <= pass_valid_late;
        end
    end

    always @(posedge clk) begin
        lms_bank_late <= lms_read_bank;
        lms_zero_late <= lms_read_zero;
        pass_rotate_late <= pass_read_rotate;
        pass_zero_late <= pass_read_zero;
        lms_bank_held <= lms_bank_late;
        lms_zero_held <= lms_zero_late;
        pass_rotate_held <= pass_rotate_late;
        pass_zero_held <= pass_zero_late;
    end

    // Register the LMS read after the bank select
    always @(posedge clk) begin
        if (lms_valid_held) begin
            if (lms_zero_held) begin
                lms_read_data <= 20'd0;
            end else begin
                lms_read_data <= port0_held[20*lms_bank_held +: 20];
            end
        end
    end

    // Rotate the four banks onto the lanes and register them
    generate
        for (j = 0; j < 4; j = j + 1) begin : lane
            localparam [1:0] OFFSET = j;

            wire [1:0] source = pass_rotate_held - OFFSET;
            reg  [19:0] data;

            always @(posedge clk) begin
                if (pass_valid_held) begin
                    if (pass_zero_held[j]) begin
                        data <= 20'd0;
                    end else begin
                        data <= port1_held[20*source +: 20];
                    end
                end
            end

            assign lane_data[20*j +: 20] = data;
        end
    endgenerate

endmodule
