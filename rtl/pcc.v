// Paired-carrier interference canceller

module pcc (
    input         clk_a,
    input         clk_b,
    input         aclk,
    input         scan_clk,
    input         core_rst_n,
    input         axi_aresetn,

    input  [11:0] cmp_i,
    input  [11:0] cmp_q,
    input         cmp_valid,
    input  [9:0]  ref_i,
    input  [9:0]  ref_q,
    input         ref_valid,
    output        ref_ready,
    output        switch_pause,

    output [15:0] out_i,
    output [15:0] out_q,
    output        out_valid,
    input  [15:0] tc_value,
    input         tc_valid,

    input  [11:0] s_axi_awaddr,
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    input  [11:0] s_axi_araddr,
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,

    input         scan_mode,
    input         scan_en,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    wire        switch_pause_next;
    wire        input_pause;
    wire        clk;
    wire        axi_clk;
    wire        rst_n;
    wire        axi_rst_n;
    wire        core_ready;
    wire        axi_up;
    wire        clock_select;
    wire        clock_a_active;
    wire        clock_b_active;

    wire        link_ready;
    wire        link_start;
    wire        link_write;
    wire [11:2] link_address;
    wire [31:0] link_data;
    wire [3:0]  link_strobe;
    wire        link_done;
    wire [31:0] link_read_data;
    wire        link_error;

    wire        request_ready;
    wire        request;
    wire        request_write;
    wire [11:2] request_address;
    wire [31:0] request_data;
    wire [3:0]  request_strobe;
    wire        complete;
    wire [31:0] complete_data;
    wire        complete_error;

    wire        resid_valid;
    wire [15:0] resid_i;
    wire [15:0] resid_q;
    wire        sample_taken;
    wire        overrun_event;
    wire        full_scale_taken;
    wire        underrun_event;
    wire        lms_busy;
    wire        lms_enable;
    wire [4:0]  mu_shift;
    wire [15:0] drift_gain;
    wire        setting_valid;
    wire        setting_is_delay;
    wire [4:0]  setting_tap;
    wire [31:0] setting_data;
    wire        setting_ready;
    wire [4:0]  tap_read_index;
    wire [31:0] tap_read_data;
    wire [9:0]  fine_delay;
    wire [14:0] centroid;
    wire        centroid_valid;
    wire [31:0] drift;

    wire [31:0] ratio;
    wire        coef_enable;
    wire        coef_write;
    wire [3:0]  coef_mask;
    wire [8:0]  coef_address;
    wire [31:0] coef_write_data;
    wire        coef_done;
    wire [31:0] coef_read_data;
    wire        swap_request;
    wire        swap_done;
    wire        active_bank;
    wire        clamp_event;
    wire        clip_event;

    reg  [15:0] tc_value_in;
    reg         tc_valid_in;
    wire        tc_taken;

    // Clocks
    pcc_clock_mux clock_mux (
        .clk_a          (clk_a),
        .clk_b          (clk_b),
        .aclk           (aclk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .core_rst_n     (core_rst_n),
        .select         (clock_select),
        .core_clk       (clk),
        .axi_clk        (axi_clk),
        .clock_a_active (clock_a_active),
        .clock_b_active (clock_b_active)
    );

    // Resets
    pcc_reset_sync core_reset (
        .clk         (clk),
        .reset_in_n  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_n)
    );

    pcc_reset_sync axi_reset (
        .clk         (axi_clk),
        .reset_in_n  (axi_aresetn),
        .scan_mode   (scan_mode),
        .reset_out_n (axi_rst_n)
    );

    // Take each reset into the other domain.
    // Assertion and release both come at this domain's own edges, so a reset
    // of one side never clears the other side's registers between edges.
    pcc_sync core_reset_aclk (
        .clk   (axi_clk),
        .rst_n (axi_rst_n),
        .d     (core_rst_n),
        .q     (core_ready)
    );

    pcc_sync axi_reset_core (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (axi_aresetn),
        .q     (axi_up)
    );

    // AXI4-Lite slave
    pcc_axi_regs axi_regs (
        .aclk           (axi_clk),
        .rst_n          (axi_rst_n),
        .core_ready     (core_ready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .link_ready     (link_ready),
        .link_start     (link_start),
        .link_write     (link_write),
        .link_address   (link_address),
        .link_data      (link_data),
        .link_strobe    (link_strobe),
        .link_done      (link_done),
        .link_read_data (link_read_data),
        .link_error     (link_error)
    );

    // Crossing to the core
    pcc_cdc_handshake handshake (
        .aclk            (axi_clk),
        .clk             (clk),
        .axi_reset_n     (axi_rst_n),
        .core_reset_n    (rst_n),
        .core_ready      (core_ready),
        .axi_up          (axi_up),
        .scan_mode       (scan_mode),
        .start           (link_start),
        .start_write     (link_write),
        .start_address   (link_address),
        .start_data      (link_data),
        .start_strobe    (link_strobe),
        .sender_ready    (link_ready),
        .done            (link_done),
        .done_data       (link_read_data),
        .done_error      (link_error),
        .receiver_ready  (request_ready),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .request_strobe  (request_strobe),
        .complete        (complete),
        .complete_data   (complete_data),
        .complete_error  (complete_error)
    );

    // Core registers
    pcc_core_regs core_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .request_strobe   (request_strobe),
        .request_ready    (request_ready),
        .complete         (complete),
        .complete_data    (complete_data),
        .complete_error   (complete_error),
        .clock_a_active   (clock_a_active),
        .clock_b_active   (clock_b_active),
        .clock_select     (clock_select),
        .switch_pause     (switch_pause),
        .switch_pause_next(switch_pause_next),
        .input_pause      (input_pause),
        .lms_enable       (lms_enable),
        .mu_shift         (mu_shift),
        .drift_gain       (drift_gain),
        .setting_valid    (setting_valid),
        .setting_is_delay (setting_is_delay),
        .setting_tap      (setting_tap),
        .setting_data     (setting_data),
        .setting_ready    (setting_ready),
        .tap_read_index   (tap_read_index),
        .tap_read_data    (tap_read_data),
        .fine_delay       (fine_delay),
        .centroid         (centroid),
        .centroid_valid   (centroid_valid),
        .drift            (drift),
        .sample_taken     (sample_taken),
        .overrun_event    (overrun_event),
        .full_scale_taken (full_scale_taken),
        .underrun_event   (underrun_event),
        .lms_busy         (lms_busy),
        .ratio            (ratio),
        .coef_enable      (coef_enable),
        .coef_write       (coef_write),
        .coef_mask        (coef_mask),
        .coef_address     (coef_address),
        .coef_write_data  (coef_write_data),
        .coef_done        (coef_done),
        .coef_read_data   (coef_read_data),
        .swap_request     (swap_request),
        .swap_done        (swap_done),
        .active_bank      (active_bank),
        .clamp_event      (clamp_event),
        .clip_event       (clip_event),
        .out_valid        (out_valid)
    );

    // Echo canceller
    pcc_canceller canceller (
        .clk              (clk),
        .rst_n            (rst_n),
        .cmp_i            (cmp_i),
        .cmp_q            (cmp_q),
        .cmp_valid        (cmp_valid),
        .ref_i            (ref_i),
        .ref_q            (ref_q),
        .ref_valid        (ref_valid),
        .ref_ready        (ref_ready),
        .pause            (switch_pause_next),
        .input_pause      (input_pause),
        .resid_valid      (resid_valid),
        .resid_i          (resid_i),
        .resid_q          (resid_q),
        .sample_taken     (sample_taken),
        .overrun_event    (overrun_event),
        .full_scale_taken (full_scale_taken),
        .underrun_event   (underrun_event),
        .lms_busy         (lms_busy),
        .lms_enable       (lms_enable),
        .mu_shift         (mu_shift),
        .drift_gain       (drift_gain),
        .setting_valid    (setting_valid),
        .setting_is_delay (setting_is_delay),
        .setting_tap      (setting_tap),
        .setting_data     (setting_data),
        .setting_ready    (setting_ready),
        .tap_read_index   (tap_read_index),
        .tap_read_data    (tap_read_data),
        .fine_delay       (fine_delay),
        .centroid         (centroid),
        .centroid_valid   (centroid_valid),
        .drift            (drift)
    );

    // Register the timing correction
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tc_valid_in <= 1'b0;
        end else begin
            tc_valid_in <= tc_valid;
        end
    end

    always @(posedge clk) begin
        tc_value_in <= tc_value;
    end

    // Keep the last correction through a clock switch pause
    assign tc_taken = tc_valid_in & ~input_pause;

    // Resampler
    pcc_resampler resampler (
        .clk             (clk),
        .rst_n           (rst_n),
        .resid_valid     (resid_valid),
        .resid_i         (resid_i),
        .resid_q         (resid_q),
        .ratio           (ratio),
        .drift           (drift),
        .tc_value        (tc_value_in),
        .tc_valid        (tc_taken),
        .coef_enable     (coef_enable),
        .coef_write      (coef_write),
        .coef_mask       (coef_mask),
        .coef_address    (coef_address),
        .coef_write_data (coef_write_data),
        .coef_done       (coef_done),
        .coef_read_data  (coef_read_data),
        .swap_request    (swap_request),
        .swap_done       (swap_done),
        .active_bank     (active_bank),
        .clamp_event     (clamp_event),
        .clip_event      (clip_event),
        .out_i           (out_i),
        .out_q           (out_q),
        .out_valid       (out_valid)
    );

    // Chains are stitched after placement
    assign scan_out = 8'd0;

endmodule
