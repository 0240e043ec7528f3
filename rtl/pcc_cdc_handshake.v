// Register access crossing

module pcc_cdc_handshake (
    input             aclk,
    input             clk,
    input             axi_reset_n,
    input             core_reset_n,
    input             core_ready,
    input             axi_up,
    input             scan_mode,

    // aclk side
    input             start,
    input             start_write,
    input      [11:2] start_address,
    input      [31:0] start_data,
    input      [3:0]  start_strobe,
    output            sender_ready,
    output reg        done,
    output reg [31:0] done_data,
    output reg        done_error,

    // Core side
    input             receiver_ready,
    output reg        request,
    output reg        request_write,
    output reg [11:2] request_address,
    output reg [31:0] request_data,
    output reg [3:0]  request_strobe,
    input             complete,
    input      [31:0] complete_data,
    input             complete_error
);

    wire sender_rst_n;
    wire receiver_rst_n;
    wire acknowledge_seen;
    wire request_seen;

    reg        request_toggle;
    reg        pending;
    reg        sender_up;
    reg        held_write;
    reg [11:2] held_address;
    reg [31:0] held_data;
    reg [3:0]  held_strobe;
    reg        taken_toggle;
    reg        acknowledge_toggle;
    reg        active;
    reg [31:0] response_data;
    reg        response_error;

    // Clear each side on either reset.
    // The other domain's reset arrives through a synchronizer in this domain,
    // so it asserts just after an edge and clears the whole side before the
    // next one. A request or done taken at that edge never reaches the
    // registers behind it.
    assign sender_rst_n = axi_reset_n & (core_ready | scan_mode);
    assign receiver_rst_n = core_reset_n & (axi_up | scan_mode);

    // Send a request and wait for its acknowledgment
    pcc_sync acknowledge_sync (
        .clk   (aclk),
        .rst_n (sender_rst_n),
        .d     (acknowledge_toggle),
        .q     (acknowledge_seen)
    );

    always @(posedge aclk or negedge sender_rst_n) begin
        if (!sender_rst_n) begin
            request_toggle <= 1'b0;
            pending <= 1'b0;
            sender_up <= 1'b0;
            done <= 1'b0;
            done_data <= 32'd0;
            done_error <= 1'b0;
        end else begin
            sender_up <= 1'b1;
            done <= 1'b0;
            if (start & sender_ready) begin
                request_toggle <= ~request_toggle;
                pending <= 1'b1;
            end else if (pending & (acknowledge_seen == request_toggle)) begin
                pending <= 1'b0;
                done <= 1'b1;
                done_data <= response_data;
                done_error <= response_error;
            end
        end
    end

    assign sender_ready = sender_up & ~pending;

    // Hold the request words without a reset.
    // The core side may be taking them when the AXI reset is asserted, and
    // they are read only after the request toggle has changed.
    always @(posedge aclk) begin
        if (start & sender_ready) begin
            held_write <= start_write;
            held_address <= start_address;
            held_data <= start_data;
            held_strobe <= start_strobe;
        end
    end

    // Take a request once the register file is free
    pcc_sync request_sync (
        .clk   (clk),
        .rst_n (receiver_rst_n),
        .d     (request_toggle),
        .q     (request_seen)
    );

    always @(posedge clk or negedge receiver_rst_n) begin
        if (!receiver_rst_n) begin
            taken_toggle <= 1'b0;
            acknowledge_toggle <= 1'b0;
            active <= 1'b0;
            request <= 1'b0;
            request_write <= 1'b0;
            request_address <= 10'd0;
            request_data <= 32'd0;
            request_strobe <= 4'd0;
        end else begin
            request <= 1'b0;
            if (!active & (request_seen != taken_toggle) & receiver_ready) begin
                taken_toggle <= request_seen;
                active <= 1'b1;
                request <= 1'b1;
                request_write <= held_write;
                request_address <= held_address;
                request_data <= held_data;
                request_strobe <= held_strobe;
            end else if (active & complete) begin
                active <= 1'b0;
                acknowledge_toggle <= taken_toggle;
            end
        end
    end

    // Hold the response words without a reset.
    // The AXI side may be taking them when the core reset is asserted, and
    // they are read only after the acknowledge toggle has changed.
    always @(posedge clk) begin
        if (active & complete) begin
            response_data <= complete_data;
            response_error <= complete_error;
        end
    end

endmodule
