// Echo canceller datapath

module pcc_canceller (
    input         clk,
    input         rst_n,
    input  [11:0] cmp_i,
    input  [11:0] cmp_q,
    input         cmp_valid,
    input  [9:0]  ref_i,
    input  [9:0]  ref_q,
    input         ref_valid,
    output        ref_ready,
    input         pause,
    input         input_pause,
    output        resid_valid,
    output [15:0] resid_i,
    output [15:0] resid_q,
    output        sample_taken,
    output        overrun_event,
    output        full_scale_taken,
    output        underrun_event,
    output        lms_busy,
    input         lms_enable,
    input  [4:0]  mu_shift,
    input  [15:0] drift_gain,
    input         setting_valid,
    input         setting_is_delay,
    input  [4:0]  setting_tap,
    input  [31:0] setting_data,
    output        setting_ready,
    input  [4:0]  tap_read_index,
    output [31:0] tap_read_data,
    output [9:0]  fine_delay,
    output [14:0] centroid,
    output        centroid_valid,
    output [31:0] drift
);

    // Composite samples
    wire        sample_consume;
    wire        sample_valid;
    wire        sample_fits;
    wire [11:0] sample_i;
    wire [11:0] sample_q;
    wire [10:0] sample_count;
    wire        sample_mature;

    // Reference writes and reads
    wire        write_valid;
    wire [19:0] write_data;
    wire [10:0] write_index;
    wire [31:0] written_count;
    wire        lms_read_enable;
    wire [1:0]  lms_read_bank;
    wire [8:0]  lms_read_address;
    wire        lms_read_zero;
    wire [19:0] lms_read_data;
    wire        pass_read_enable;
    wire [35:0] pass_read_address;
    wire [1:0]  pass_read_rotate;
    wire [3:0]  pass_read_zero;
    wire [79:0] lane_data;

    // Residuals
    wire [10:0] resid_index;
    wire [10:0] subtract_index;

    // Commits and block results
    wire        delay_apply;
    wire        commit_pending;
    wire        commit_ready;
    wire [10:0] commit_boundary;
    wire [2:0]  commit_quad;
    wire [67:0] commit_delta_i;
    wire [67:0] commit_delta_q;
    wire        commit_final;
    wire        old_echo_window;
    wire        block_done;
    wire [9:0]  block_delay;
    wire [10:0] block_switch_index;
    wire        block_restart;
    wire [4:0]  centroid_tap_index;
    wire [31:0] centroid_tap_data;
    wire        centroid_busy;

    pcc_composite_in composite_in (
        .clk            (clk),
        .rst_n          (rst_n),
        .cmp_i          (cmp_i),
        .cmp_q          (cmp_q),
        .cmp_valid      (cmp_valid),
        .input_pause    (input_pause),
        .sample_consume (sample_consume),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .sample_taken   (sample_taken),
        .sample_fits    (sample_fits),
        .sample_count   (sample_count),
        .sample_mature  (sample_mature),
        .overrun_event  (overrun_event),
        .full_scale_taken (full_scale_taken)
    );

    pcc_ref_ingest ref_ingest (
        .clk          (clk),
        .rst_n        (rst_n),
        .ref_i        (ref_i),
        .ref_q        (ref_q),
        .ref_valid    (ref_valid),
        .ref_ready    (ref_ready),
        .pause        (pause),
        .sample_taken (sample_taken),
        .write_valid  (write_valid),
        .write_data   (write_data),
        .write_index  (write_index)
    );

    pcc_delay_buffer delay_buffer (
        .clk               (clk),
        .rst_n             (rst_n),
        .write_valid       (write_valid),
        .write_data        (write_data),
        .write_index       (write_index),
        .written_count     (written_count),
        .lms_read_enable   (lms_read_enable),
        .lms_read_bank     (lms_read_bank),
        .lms_read_address  (lms_read_address),
        .lms_read_zero     (lms_read_zero),
        .lms_read_data     (lms_read_data),
        .pass_read_enable  (pass_read_enable),
        .pass_read_address (pass_read_address),
        .pass_read_rotate  (pass_read_rotate),
        .pass_read_zero    (pass_read_zero),
        .lane_data         (lane_data)
    );

    pcc_filter filter (
        .clk                (clk),
        .rst_n              (rst_n),
        .sample_valid       (sample_valid),
        .sample_i           (sample_i),
        .sample_q           (sample_q),
        .sample_consume     (sample_consume),
        .sample_taken       (sample_taken),
        .sample_fits        (sample_fits),
        .sample_count       (sample_count),
        .sample_mature      (sample_mature),
        .written_count      (written_count),
        .pass_read_enable   (pass_read_enable),
        .pass_read_address  (pass_read_address),
        .pass_read_rotate   (pass_read_rotate),
        .pass_read_zero     (pass_read_zero),
        .lane_data          (lane_data),
        .resid_valid        (resid_valid),
        .resid_i            (resid_i),
        .resid_q            (resid_q),
        .resid_index        (resid_index),
        .subtract_index     (subtract_index),
        .underrun_event     (underrun_event),
        .setting_valid      (setting_valid),
        .setting_is_delay   (setting_is_delay),
        .setting_tap        (setting_tap),
        .setting_data       (setting_data),
        .setting_ready      (setting_ready),
        .delay_apply        (delay_apply),
        .fine_delay         (fine_delay),
        .tap_read_index     (tap_read_index),
        .tap_read_data      (tap_read_data),
        .centroid_tap_index (centroid_tap_index),
        .centroid_tap_data  (centroid_tap_data),
        .centroid_busy      (centroid_busy),
        .commit_pending     (commit_pending),
        .commit_ready       (commit_ready),
        .commit_boundary    (commit_boundary),
        .commit_quad        (commit_quad),
        .commit_delta_i     (commit_delta_i),
        .commit_delta_q     (commit_delta_q),
        .commit_final       (commit_final),
        .old_echo_window    (old_echo_window)
    );

    pcc_lms lms (
        .clk                (clk),
        .rst_n              (rst_n),
        .lms_enable         (lms_enable),
        .mu_shift           (mu_shift),
        .fine_delay         (fine_delay),
        .delay_apply        (delay_apply),
        .delay_busy         ((setting_valid | old_echo_window) & setting_is_delay),
        .sample_taken       (sample_taken),
        .sample_count       (sample_count),
        .sample_mature      (sample_mature),
        .resid_valid        (resid_valid),
        .resid_i            (resid_i),
        .resid_q            (resid_q),
        .resid_index        (resid_index),
        .lms_read_enable    (lms_read_enable),
        .lms_read_bank      (lms_read_bank),
        .lms_read_address   (lms_read_address),
        .lms_read_zero      (lms_read_zero),
        .lms_read_data      (lms_read_data),
        .commit_pending     (commit_pending),
        .commit_ready       (commit_ready),
        .commit_boundary    (commit_boundary),
        .commit_quad        (commit_quad),
        .commit_delta_i     (commit_delta_i),
        .commit_delta_q     (commit_delta_q),
        .commit_final       (commit_final),
        .block_done         (block_done),
        .block_delay        (block_delay),
        .block_switch_index (block_switch_index),
        .block_restart      (block_restart),
        .lms_busy           (lms_busy)
    );

    pcc_centroid centroid_unit (
        .clk                (clk),
        .rst_n              (rst_n),
        .block_done         (block_done),
        .block_delay        (block_delay),
        .block_switch_index (block_switch_index),
        .block_restart      (block_restart),
        .drift_gain         (drift_gain),
        .tap_index          (centroid_tap_index),
        .tap_data           (centroid_tap_data),
        .busy               (centroid_busy),
        .subtract_fire      (sample_consume),
        .subtract_index     (subtract_index),
        .centroid           (centroid),
        .centroid_valid     (centroid_valid),
        .drift              (drift)
    );

endmodule
