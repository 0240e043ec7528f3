// Canceller top-level testbench
`timescale 1ns/1ps

module pcc_tb;

  // register map
  localparam [11:0] CTRL_ADDRESS = 12'h000;
  localparam [11:0] STATUS_ADDRESS = 12'h004;
  localparam [11:0] FINE_DELAY_ADDRESS = 12'h008;
  localparam [11:0] MU_SHIFT_ADDRESS = 12'h00c;
  localparam [11:0] RATIO_ADDRESS = 12'h010;
  localparam [11:0] DRIFT_GAIN_ADDRESS = 12'h014;
  localparam [11:0] DRIFT_ADDRESS = 12'h018;
  localparam [11:0] CENTROID_ADDRESS = 12'h01c;
  localparam [11:0] SAMPLE_COUNT_ADDRESS = 12'h020;
  localparam [11:0] OUTPUT_COUNT_ADDRESS = 12'h024;
  localparam [11:0] ID_ADDRESS = 12'h028;
  localparam [11:0] TAP_ADDRESS = 12'h040;
  localparam [11:0] COEFFICIENT_ADDRESS = 12'h800;

  localparam [31:0] RATIO_RESET = 32'h0400_0000;
  localparam [31:0] MU_SHIFT_RESET = 32'd16;
  localparam [31:0] ID_VALUE = 32'h5043_0500;

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam integer MAX_COMPOSITE = 32768;
  localparam integer MAX_REFERENCE = 32768;
  localparam integer MAX_OUTPUT = 32768;
  localparam integer MAX_EVENTS = 4096;
  localparam integer MAX_GAPS = 256;
  localparam integer MAX_ERRORS = 20;

  localparam real CLK_B_PERIOD = 16.667;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_LENGTH = 300.0;
  localparam integer LATENCY_LIMIT = 32;
  localparam integer DRAIN_CYCLES = 32;
  localparam integer QUIET_CYCLES = 48;

  // ports
  reg clk_a = 1'b0;
  reg clk_b = 1'b0;
  reg aclk = 1'b0;
  reg scan_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg axi_aresetn = 1'b0;
  reg [11:0] cmp_i = 12'd0;
  reg [11:0] cmp_q = 12'd0;
  reg cmp_valid = 1'b0;
  reg [9:0] ref_i = 10'd0;
  reg [9:0] ref_q = 10'd0;
  reg ref_valid = 1'b0;
  wire ref_ready;
  wire switch_pause;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_valid;
  reg [15:0] tc_value = 16'd0;
  reg tc_valid = 1'b0;
  reg [11:0] s_axi_awaddr = 12'd0;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  reg [11:0] s_axi_araddr = 12'd0;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  pcc dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .aclk(aclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .axi_aresetn(axi_aresetn),
    .cmp_i(cmp_i),
    .cmp_q(cmp_q),
    .cmp_valid(cmp_valid),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .switch_pause(switch_pause),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .tc_value(tc_value),
    .tc_valid(tc_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string case_list = "";
  reg [31:0] seed = 32'd1;
  reg [31:0] random_state = 32'd1;
  real clk_a_period = 13.333;
  real clk_b_offset = 0.0;
  reg setup_done = 1'b0;
  integer error_count = 0;

  // A fault run can leave these checks out when they would fail before the
  // check that it aims at
  reg latency_check = 1'b1;
  reg pause_cause_check = 1'b1;

  // stop at the first errors
  task automatic fail(input string message);
    begin
      error_count = error_count + 1;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL: stopped after %0d errors", error_count);
        $finish;
      end
    end
  endtask

  function automatic [31:0] next_random;
    input integer unused;
    reg [31:0] state;
    begin
      state = random_state;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      random_state = state;
      next_random = state;
    end
  endfunction

  // read plusargs
  initial begin : setup
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_a_period = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("cases=%s", case_list)) case_list = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 32'd1;
    random_state = seed * 32'd2654435761 + 32'd12345;
    if (random_state == 32'd0) random_state = 32'd1;
    clk_b_offset = CLK_B_PERIOD * ((next_random(0) % 1000) / 1000.0);
    if ($test$plusargs("no_latency_check")) latency_check = 1'b0;
    if ($test$plusargs("no_pause_cause_check")) pause_cause_check = 1'b0;
    setup_done = 1'b1;
  end

  // clocks
  // clk_b can be held low from its next half period to model a failed source
  reg clock_b_stopped = 1'b0;

  initial begin : clock_a_source
    wait (setup_done);
    forever begin
      #(clk_a_period / 2.0);
      clk_a = ~clk_a;
    end
  end

  initial begin : clock_b_source
    wait (setup_done);
    #(clk_b_offset);
    forever begin
      #(CLK_B_PERIOD / 2.0);
      clk_b = ~clk_b & ~clock_b_stopped;
    end
  end

  initial begin : scan_clock_source
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // divide clk_a for the AXI clock
  always @(posedge clk_a) aclk <= ~aclk;

  realtime aclk_fall = 0.0;
  always @(negedge aclk) aclk_fall = $realtime;

  realtime clk_a_rise = 0.0;
  realtime clk_b_rise = 0.0;
  always @(posedge clk_a) clk_a_rise = $realtime;
  always @(posedge clk_b) clk_b_rise = $realtime;

  // neighbour clock
  // The neighbours run on the clock that the core should be on. It is moved
  // only while switch_pause is high or the core is in reset, and only just
  // after a falling edge of the new clock, so that no bench edge meets a DUT edge.
  reg neighbour_select = 1'b0;
  wire neighbour_clock = neighbour_select ? clk_b : clk_a;
  integer neighbour_cycle = 0;
  always @(posedge neighbour_clock) neighbour_cycle = neighbour_cycle + 1;

  function automatic real mode_period;
    input reg mode;
    begin
      mode_period = mode ? CLK_B_PERIOD : clk_a_period;
    end
  endfunction

  // bench state
  reg monitor_enable = 1'b0;
  reg core_mode = 1'b0;
  reg clock_select = 1'b0;
  reg clock_target = 1'b0;
  reg switch_expected = 1'b0;
  reg force_clock_select = 1'b0;
  reg [31:0] control_shadow = 32'd0;
  integer enable_sample = -1;
  integer switches_requested = 0;
  integer switches_done = 0;
  integer pause_count = 0;
  reg pause_active = 1'b0;
  realtime pause_rise_time = 0.0;
  realtime pause_fall_time = 0.0;
  reg neighbours_moved = 1'b0;
  integer drain_outputs = 0;
  integer drain_min = 0;
  integer drain_max = 0;
  integer drain_total = 0;
  realtime core_reset_time = -1.0e9;
  realtime core_release_time = -1.0e9;
  realtime axi_reset_time = -1.0e9;
  realtime progress_time = 0.0;
  realtime watchdog_limit = 50000.0;
  realtime run_limit = 2.0e7;

  // case data
  reg [23:0] composite_memory [0:MAX_COMPOSITE-1];
  reg [19:0] reference_memory [0:MAX_REFERENCE-1];
  reg [31:0] output_memory [0:MAX_OUTPUT-1];
  reg [31:0] event_memory [0:4*MAX_EVENTS-1];
  reg [31:0] meta_memory [0:3];
  reg [31:0] gap_memory [0:2*MAX_GAPS];
  integer composite_total = 0;
  integer reference_total = 0;
  integer output_total = 0;
  integer event_total = 0;
  integer gap_total = 0;

  // composite source
  integer samples_sent = 0;
  integer samples_offered = 0;
  integer last_sample_cycle = -1000;
  realtime sample_time [0:MAX_COMPOSITE-1];
  reg sample_mode [0:MAX_COMPOSITE-1];
  integer sample_pause [0:MAX_COMPOSITE-1];

  // output checker
  reg compare_enable = 1'b0;
  reg record_enable = 1'b0;
  integer output_index = 0;
  integer outputs_seen = 0;
  realtime last_output_time = 0.0;
  realtime output_rise_time = 0.0;

  // output positions, from RATIO, the timing correction and the wait rule
  reg track_enable = 1'b0;
  reg [31:0] track_ratio = RATIO_RESET;
  reg signed [15:0] track_correction = 16'sd0;
  reg [23:0] track_fraction = 24'd0;
  integer track_wait = 0;
  integer position_queue [0:MAX_OUTPUT-1];
  integer position_count = 0;
  reg latency_required = 1'b0;
  integer latency_max = 0;
  integer latency_min = 0;
  integer latency_count = 0;

  // reference source
  reg reference_enable = 1'b0;
  reg reference_endless = 1'b0;
  reg reference_random = 1'b0;
  integer reference_stop = -1;
  integer reference_taken = 0;
  integer reference_presented = -1;
  reg reference_pending = 1'b0;
  integer gap_pointer = 0;
  integer gap_left = -1;

  // random traffic source
  reg random_traffic = 1'b0;

  // settings in force for the exact-output runs, one set per write
  localparam integer MAX_SETTINGS = 40;
  localparam integer LATENCY_BUDGET = 28;
  localparam integer REPORT_LIMIT = 3;
  integer setting_tap_i [0:32*MAX_SETTINGS-1];
  integer setting_tap_q [0:32*MAX_SETTINGS-1];
  integer setting_delay [0:MAX_SETTINGS-1];
  integer setting_count = 0;
  integer setting_generation = 0;
  reg setting_in_flight = 1'b0;
  integer sample_setting [0:MAX_COMPOSITE-1];
  reg sample_in_flight [0:MAX_COMPOSITE-1];
  realtime output_rise_memory [0:MAX_OUTPUT-1];

  // With burst_places above 0, the latency bound of each sample follows its
  // place in a burst, counted from the first sample checked
  integer burst_places = 0;
  integer place_bound [0:3];
  integer place_worst [0:3];

  // Reference starvation: with a delay D set, x[n - D] is offered only
  // after composite sample n has been taken
  integer starve_delay = -1;

  // clip flags
  reg switch_status_check = 1'b0;
  reg pause_sample_enable = 1'b0;
  reg pause_first_enable = 1'b0;
  reg [23:0] pause_first_word = 24'd0;
  integer pause_ignored = 0;
  integer pause_outputs = 0;
  integer output_edge = 0;
  integer landing_cycles = -1;
  reg switch_transfer_over = 1'b0;
  reg flag_tracking = 1'b0;
  integer flag_tap0 = 0;
  integer flag_tap1 = 0;
  reg [23:0] flag_last = 24'd0;
  reg [1:0] flag_expected = 2'b00;
  integer flag_cmp_from = 0;
  integer flag_clip_from = 0;

  // AXI master
  reg axi_busy = 1'b0;
  reg axi_abort = 1'b0;
  reg axi_start_now = 1'b0;
  reg write_outstanding = 1'b0;
  reg read_outstanding = 1'b0;
  integer axi_timeout = 400;
  integer axi_ready_delay = 0;
  integer axi_skew = 0;

  // A read held back until this many core cycles into the next pause (-1 for
  // none), and when its address was seen accepted
  integer read_in_pause = -1;
  realtime read_accept_time = 0.0;

  // A read raised this many aclk cycles after the transfer starts
  integer read_lag = 0;

  // edges of the last handshakes, for the order of responses
  realtime read_raise_time = 0.0;
  realtime read_address_edge = 0.0;
  realtime write_response_edge = 0.0;
  realtime read_response_edge = 0.0;

  always @(posedge s_axi_arvalid) read_raise_time = $realtime;

  always @(posedge aclk) begin : handshake_edges
    if (s_axi_arvalid && s_axi_arready)
      read_address_edge = $realtime;
    if (s_axi_bvalid && s_axi_bready)
      write_response_edge = $realtime;
    if (s_axi_rvalid && s_axi_rready)
      read_response_edge = $realtime;
  end

  // watchdog
  initial begin : watchdog
    wait (setup_done);
    forever begin
      #1000.0;
      if ($realtime - progress_time > watchdog_limit) begin
        $display("BENCH FAIL at %0.3f ns: watchdog, no progress for %0.0f ns", $realtime, $realtime - progress_time);
        $finish;
      end
      if ($realtime > run_limit) begin
        $display("BENCH FAIL at %0.3f ns: watchdog, run longer than %0.0f ns", $realtime, run_limit);
        $finish;
      end
    end
  end

  // pseudo-random helpers
  function automatic [31:0] random_below;
    input [31:0] limit;
    begin
      random_below = next_random(0) % limit;
    end
  endfunction

  // reference source, driven half a cycle ahead of the core edge
  always @(negedge neighbour_clock) begin : reference_source
    reg [19:0] word;
    if (reference_pending) begin
      reference_taken = reference_taken + 1;
      progress_time = $realtime;
    end
    reference_pending = 1'b0;
    if (!reference_enable) begin
      ref_valid = 1'b0;
      reference_presented = -1;
      gap_left = -1;
    end else if (!(ref_valid && reference_presented == reference_taken)) begin
      ref_valid = 1'b0;
      // hold at reference_stop while it is set
      if ((reference_taken < reference_total || reference_endless) && !(reference_stop >= 0 && reference_taken >= reference_stop)) begin
        if (gap_pointer < gap_total && gap_memory[2*gap_pointer] == reference_taken && gap_left < 0)
          gap_left = gap_memory[2*gap_pointer+1];
        if (gap_left > 0) begin
          gap_left = gap_left - 1;
        end else begin
          if (gap_left == 0) begin
            gap_left = -1;
            gap_pointer = gap_pointer + 1;
          end
          if (reference_random)
            word = next_random(0);
          else if (reference_taken < reference_total)
            word = reference_memory[reference_taken];
          else
            word = 20'd0;
          ref_i = word[9:0];
          ref_q = word[19:10];
          ref_valid = 1'b1;
          reference_presented = reference_taken;
        end
      end
    end
    reference_pending = ref_valid && ref_ready;
  end

  // port rules at the core clock
  always @(negedge neighbour_clock) begin : port_rules
    if (monitor_enable) begin
      if (switch_pause && ref_ready)
        fail("ref_ready high while switch_pause is high");
      if (!core_rst_n && $realtime - core_reset_time > 1.0 && ref_ready)
        fail("ref_ready high while core_rst_n is low");
      if (!core_rst_n && $realtime - core_reset_time > 1.0 && out_valid)
        fail("out_valid high while core_rst_n is low");
    end
  end

  // AXI responses only when asked for
  always @(negedge aclk) begin : axi_rules
    #1.0;
    if (monitor_enable) begin
      if (!axi_aresetn && $realtime - axi_reset_time > 1.0 && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI response valid while axi_aresetn is low");
      if (axi_aresetn && s_axi_bvalid && !write_outstanding)
        fail("B response with no write outstanding");
      if (axi_aresetn && s_axi_rvalid && !read_outstanding)
        fail("R response with no read outstanding");
    end
  end

  // output monitor
  always begin : output_monitor
    realtime rise;
    @(posedge out_valid);
    rise = $realtime;
    output_rise_time = rise;
    #0.5;
    if (monitor_enable && core_rst_n)
      check_output(rise);
  end

  // output pulse width and clock alignment
  always begin : output_width_monitor
    realtime width;
    realtime rise;
    integer pauses;
    @(posedge out_valid);
    rise = $realtime;
    pauses = pause_count;
    @(negedge out_valid);
    width = $realtime - rise;
    if (monitor_enable && core_rst_n && core_reset_time < rise && !pause_active && pauses == pause_count) begin
      if (width < mode_period(core_mode) - 0.05 || width > mode_period(core_mode) + 0.05)
        fail($sformatf("out_valid high for %0.3f ns, not one %s cycle", width, core_mode ? "clk_b" : "clk_a"));
    end
  end

  // core edge of each output, counted in neighbour clock cycles
  always @(posedge out_valid) begin : output_edge_monitor
    output_edge = neighbour_cycle;
    if (switch_pause)
      pause_outputs = pause_outputs + 1;
  end

  task automatic check_output(input realtime rise);
    reg [31:0] word;
    realtime edge_time;
    real cycles;
    integer latency;
    integer position;
    reg in_drain;
    begin
      word = {out_q, out_i};
      outputs_seen = outputs_seen + 1;
      last_output_time = rise;
      progress_time = $realtime;

      // In a pause the old clock runs on for the drain window, and then no
      // output may come until switch_pause falls
      in_drain = pause_active && rise - pause_rise_time < (DRAIN_CYCLES - 0.5) * mode_period(core_mode);
      if (pause_active && !in_drain)
        fail($sformatf("out_valid %0.3f ns into switch_pause, after the drain window of %0d cycles",
                       rise - pause_rise_time, DRAIN_CYCLES));

      // check the core clock edge behind the output
      if (!pause_active || in_drain) begin
        edge_time = core_mode ? clk_b_rise : clk_a_rise;
        if (!(rise - edge_time < 1.0 || (rise - edge_time > mode_period(core_mode) - 0.05 && rise - edge_time < mode_period(core_mode) + 0.05)))
          fail($sformatf("output %0d not on a %s edge%s", output_index, core_mode ? "clk_b" : "clk_a",
                         in_drain ? ", in the drain window" : ""));
      end

      if (record_enable && outputs_seen <= MAX_OUTPUT) begin
        output_memory[outputs_seen - 1] = word;
        output_rise_memory[outputs_seen - 1] = rise;
      end

      if (compare_enable) begin
        if (output_index >= output_total) begin
          fail($sformatf("case %s: unexpected output %0d (%h), only %0d expected", case_name, output_index, word, output_total));
        end else if (word !== output_memory[output_index]) begin
          fail($sformatf("case %s: output %0d expected q %h i %h, got q %h i %h", case_name, output_index,
                         output_memory[output_index][31:16], output_memory[output_index][15:0], word[31:16], word[15:0]));
        end

        // latency from the sample at the output's position
        if (track_enable) begin
          if (output_index >= position_count) begin
            fail($sformatf("case %s: output %0d has no position, tracking lost", case_name, output_index));
          end else begin
            position = position_queue[output_index];
            if (sample_mode[position] == core_mode && (sample_pause[position] == pause_count && !pause_active
                || sample_pause[position] == pause_count - 1 && in_drain)) begin
              cycles = (rise - sample_time[position]) / mode_period(core_mode);
              latency = $rtoi(cycles + 0.5);
              if (latency_check && (latency < 1 || latency > LATENCY_LIMIT))
                fail($sformatf("case %s: output %0d latency %0d cycles from sample %0d", case_name, output_index, latency, position));
              if (latency > latency_max)
                latency_max = latency;
              if (latency < latency_min || latency_count == 0)
                latency_min = latency;
              latency_count = latency_count + 1;
              if (in_drain) begin
                if (latency < drain_min || drain_outputs == 0)
                  drain_min = latency;
                if (latency > drain_max)
                  drain_max = latency;
                drain_outputs = drain_outputs + 1;
              end
            end else if (latency_check && sample_pause[position] != pause_count && core_reset_time < sample_time[position]) begin
              fail($sformatf("case %s: output %0d of sample %0d held over a clock switch", case_name, output_index, position));
            end
          end
        end
        output_index = output_index + 1;
      end
    end
  endtask

  // clock switch monitor
  always @(negedge switch_pause) pause_fall_time = $realtime;

  always begin : pause_monitor
    realtime fall;
    realtime edge_time;
    realtime move_time;
    reg target;
    reg old_mode;
    @(posedge switch_pause);
    if (monitor_enable && core_rst_n) begin
      pause_rise_time = $realtime;
      pause_active = 1'b1;
      pause_count = pause_count + 1;
      neighbours_moved = 1'b0;
      drain_outputs = 0;
      drain_min = 0;
      drain_max = 0;
      old_mode = core_mode;
      if (switch_expected) begin
        target = clock_target;
        $display("progress: switch_pause rose at %0.3f ns, moving to %s", $realtime, target ? "clk_b" : "clk_a");
      end else begin
        target = core_mode;
        if (pause_cause_check)
          fail("switch_pause rose with no change of CTRL.CLK_SEL");
      end

      // Move the neighbours at a random new-clock cycle within 4 cycles after
      // the drain window, while switch_pause is still high
      move_time = pause_rise_time + DRAIN_CYCLES * mode_period(old_mode) + random_below(4) * mode_period(target);
      while (target != neighbour_select && switch_pause && core_rst_n) begin
        if (target)
          @(negedge clk_b);
        else
          @(negedge clk_a);
        if ($realtime >= move_time && switch_pause) begin
          #1.0;
          neighbour_select = target;
        end
      end
      neighbours_moved = 1'b1;
      if (target != neighbour_select && core_rst_n) begin
        fail("switch_pause fell before the neighbours could change clocks");
        if (target)
          @(negedge clk_b);
        else
          @(negedge clk_a);
        #1.0;
        neighbour_select = target;
      end

      fall = pause_fall_time;
      if (switch_pause && core_rst_n) begin
        @(negedge switch_pause or negedge core_rst_n);
        fall = $realtime;
      end
      #0.5;
      if (core_rst_n) begin
        edge_time = target ? clk_b_rise : clk_a_rise;
        if (fall - pause_rise_time < DRAIN_CYCLES * mode_period(old_mode))
          fail($sformatf("switch_pause high for %0.3f ns, inside the drain window of %0d cycles", fall - pause_rise_time, DRAIN_CYCLES));
        if (fall - pause_rise_time < 16.0 * mode_period(target))
          fail($sformatf("switch_pause high for %0.3f ns, less than 16 cycles of the new clock", fall - pause_rise_time));
        if (fall - edge_time > 1.0 && $realtime - fall < 1.0)
          fail("switch_pause did not fall on an edge of the new clock");
        $display("progress: switch_pause fell after %0.3f ns, drain window gave %0d measured outputs, latency %0d to %0d cycles",
                 fall - pause_rise_time, drain_outputs, drain_min, drain_max);
      end
      drain_total = drain_total + drain_outputs;
      core_mode = core_rst_n ? target : 1'b0;
      pause_active = 1'b0;
      if (switch_expected) begin
        switch_expected = 1'b0;
        switches_done = switches_done + 1;
      end
      progress_time = $realtime;
    end
  end

  // random composite traffic
  reg random_driving = 1'b0;

  always @(negedge neighbour_clock) begin : random_source
    reg [31:0] word;
    if (!random_traffic && random_driving) begin
      cmp_valid = 1'b0;
      random_driving = 1'b0;
    end
    if (random_traffic) begin
      random_driving = 1'b1;
      if (cmp_valid) begin
        cmp_valid = 1'b0;
      end else if (!switch_pause && neighbour_cycle + 1 - last_sample_cycle >= 8) begin
        word = next_random(0);
        cmp_i = word[11:0];
        cmp_q = word[23:12];
        cmp_valid = 1'b1;
        last_sample_cycle = neighbour_cycle + 1;
        progress_time = $realtime;
      end
    end
  end

  // AXI master
  task automatic axi_acquire;
    begin
      while (axi_busy)
        @(negedge aclk);
      axi_busy = 1'b1;
    end
  endtask

  task automatic axi_release;
    begin
      axi_busy = 1'b0;
    end
  endtask

  task automatic axi_idle;
    begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
    end
  endtask

  // Starts at the next falling aclk edge, or at once when axi_start_now is
  // set. Answered is low when the transfer was cut by axi_aresetn or timed out.
  task automatic axi_transfer(input reg do_write, input reg do_read,
                              input [11:0] write_address, input [31:0] write_data, input [3:0] strobe,
                              input [11:0] read_address,
                              output [1:0] write_response, output reg write_answered,
                              output [1:0] read_response, output [31:0] read_data, output reg read_answered);
    integer cycles;
    reg address_done;
    reg data_done;
    reg read_address_done;
    reg address_fire;
    reg data_fire;
    reg read_address_fire;
    reg write_fire;
    reg read_fire;
    reg [1:0] bresp_seen;
    reg [1:0] rresp_seen;
    reg [31:0] rdata_seen;
    integer response_wait;
    reg bvalid_held;
    reg rvalid_held;
    reg [1:0] bresp_held;
    reg [1:0] rresp_held;
    reg [31:0] rdata_held;
    begin
      response_wait = 0;
      bvalid_held = 1'b0;
      rvalid_held = 1'b0;
      bresp_held = 2'b00;
      rresp_held = 2'b00;
      rdata_held = 32'd0;
      write_answered = 1'b0;
      read_answered = 1'b0;
      write_response = 2'b11;
      read_response = 2'b11;
      read_data = 32'd0;
      // An early start is taken only in the low half of aclk, well before the
      // rising edge, so that the first handshake sample precedes that edge.
      if (axi_start_now && !aclk && $realtime - aclk_fall < clk_a_period - 2.0)
        axi_start_now = 1'b0;
      else begin
        axi_start_now = 1'b0;
        @(negedge aclk);
      end
      if (do_write) begin
        s_axi_awaddr = write_address;
        s_axi_awvalid = (axi_skew <= 0);
        s_axi_wdata = write_data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = (axi_skew >= 0);
        s_axi_bready = (axi_ready_delay == 0);
        write_outstanding = 1'b1;
      end
      if (do_read) begin
        s_axi_araddr = read_address;
        s_axi_arvalid = (read_in_pause < 0 && read_lag <= 0);
        s_axi_rready = (axi_ready_delay == 0);
        read_outstanding = 1'b1;
      end
      address_done = !do_write;
      data_done = !do_write;
      read_address_done = !do_read;
      cycles = 0;
      while ((write_outstanding || read_outstanding) && !axi_abort && cycles < axi_timeout) begin
        #1.0;
        address_fire = s_axi_awvalid && s_axi_awready;
        data_fire = s_axi_wvalid && s_axi_wready;
        read_address_fire = s_axi_arvalid && s_axi_arready;
        write_fire = write_outstanding && s_axi_bvalid && s_axi_bready;
        read_fire = read_outstanding && s_axi_rvalid && s_axi_rready;
        bresp_seen = s_axi_bresp;
        rresp_seen = s_axi_rresp;
        rdata_seen = s_axi_rdata;
        if (write_fire && !(address_done && data_done))
          fail($sformatf("B response before the write to %h was accepted", write_address));
        if (read_fire && !read_address_done)
          fail($sformatf("R response before the read of %h was accepted", read_address));

        // a response must stay until it is taken
        if (bvalid_held && !(s_axi_bvalid && s_axi_bresp === bresp_held))
          fail($sformatf("B response to the write of %h withdrawn before bready", write_address));
        if (rvalid_held && !(s_axi_rvalid && s_axi_rresp === rresp_held && s_axi_rdata === rdata_held))
          fail($sformatf("R response to the read of %h changed before rready", read_address));
        bvalid_held = write_outstanding && s_axi_bvalid && !s_axi_bready;
        rvalid_held = read_outstanding && s_axi_rvalid && !s_axi_rready;
        bresp_held = s_axi_bresp;
        rresp_held = s_axi_rresp;
        rdata_held = s_axi_rdata;
        @(negedge aclk);
        if (axi_abort)
          break;
        if (address_fire) begin
          s_axi_awvalid = 1'b0;
          address_done = 1'b1;
        end
        if (data_fire) begin
          s_axi_wvalid = 1'b0;
          data_done = 1'b1;
        end
        if (read_address_fire) begin
          s_axi_arvalid = 1'b0;
          read_address_done = 1'b1;
          read_accept_time = $realtime;
        end
        if (write_fire) begin
          s_axi_bready = 1'b0;
          write_outstanding = 1'b0;
          write_answered = 1'b1;
          write_response = bresp_seen;
        end
        if (read_fire) begin
          s_axi_rready = 1'b0;
          read_outstanding = 1'b0;
          read_answered = 1'b1;
          read_response = rresp_seen;
          read_data = rdata_seen;
        end
        cycles = cycles + 1;

        // late valids and readies for the protocol variants
        if (do_write && !address_done && cycles == axi_skew)
          s_axi_awvalid = 1'b1;
        if (do_write && !data_done && cycles == -axi_skew)
          s_axi_wvalid = 1'b1;
        if (do_read && !read_address_done && read_in_pause < 0 && cycles == read_lag)
          s_axi_arvalid = 1'b1;
        if (write_outstanding && s_axi_bvalid && !s_axi_bready) begin
          response_wait = response_wait + 1;
          if (response_wait >= axi_ready_delay)
            s_axi_bready = 1'b1;
        end
        if (read_outstanding && s_axi_rvalid && !s_axi_rready) begin
          response_wait = response_wait + 1;
          if (response_wait >= axi_ready_delay)
            s_axi_rready = 1'b1;
        end

        // raise a held-back read once the pause has run that long, or once
        // the write is over so that the transfer still ends
        if (do_read && !read_address_done && !s_axi_arvalid && read_in_pause >= 0
            && ((switch_pause && pause_active && $realtime - pause_rise_time >= read_in_pause * mode_period(core_mode))
                || !write_outstanding))
          s_axi_arvalid = 1'b1;
      end
      if (!axi_abort && cycles >= axi_timeout) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      progress_time = $realtime;
    end
  endtask

  task automatic axi_write(input [11:0] address, input [31:0] data, input [3:0] strobe,
                           output [1:0] response, output reg answered);
    reg [1:0] unused_response;
    reg [31:0] unused_data;
    reg unused_answered;
    begin
      axi_acquire;
      axi_transfer(1'b1, 1'b0, address, data, strobe, 12'd0, response, answered, unused_response, unused_data, unused_answered);
      axi_release;
    end
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data, output [1:0] response, output reg answered);
    reg [1:0] unused_response;
    reg unused_answered;
    begin
      axi_acquire;
      axi_transfer(1'b0, 1'b1, 12'd0, 32'd0, 4'h0, address, unused_response, unused_answered, response, data, answered);
      axi_release;
    end
  endtask

  task automatic write_expect(input [11:0] address, input [31:0] data, input [3:0] strobe, input [1:0] expected);
    reg [1:0] response;
    reg answered;
    begin
      axi_write(address, data, strobe, response, answered);
      if (!answered)
        fail($sformatf("write %h to %h: no response", data, address));
      else if (response !== expected)
        fail($sformatf("write %h to %h (strobe %h): response %0d, expected %0d", data, address, strobe, response, expected));
    end
  endtask

  task automatic write_register(input [11:0] address, input [31:0] data);
    begin
      write_expect(address, data, 4'hf, OKAY);
    end
  endtask

  task automatic read_expect(input [11:0] address, input [31:0] expected, input [31:0] mask, input [1:0] expected_response);
    reg [31:0] data;
    reg [1:0] response;
    reg answered;
    begin
      axi_read(address, data, response, answered);
      if (!answered)
        fail($sformatf("read of %h: no response", address));
      else if (response !== expected_response)
        fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected_response));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("read of %h: got %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic read_register(input [11:0] address, output [31:0] data);
    reg [1:0] response;
    reg answered;
    begin
      axi_read(address, data, response, answered);
      if (!answered)
        fail($sformatf("read of %h: no response", address));
      else if (response !== OKAY)
        fail($sformatf("read of %h: response %0d, expected OKAY", address, response));
    end
  endtask

  // wait for the core to leave reset
  task automatic wait_core_ready;
    begin
      repeat (8) @(negedge aclk);
    end
  endtask

  // Writes CTRL. The B response of a write that changes CLK_SEL must wait
  // for switch_pause to fall.
  task automatic write_control_only(input [31:0] data);
    reg [1:0] response;
    reg answered;
    reg changes;
    integer pauses_before;
    begin
      changes = data[1] != clock_select;
      if (changes) begin
        clock_target = data[1];
        switch_expected = 1'b1;
        switches_requested = switches_requested + 1;
        clock_select = data[1];
      end
      if (data[0] && !control_shadow[0])
        enable_sample = samples_sent;
      control_shadow = data & 32'h0000_0003;
      pauses_before = pause_count;
      axi_write(CTRL_ADDRESS, data, 4'hf, response, answered);
      if (!answered || response !== OKAY)
        fail($sformatf("CTRL write %h: response %0d, answered %0d", data, response, answered));
      else if (changes && (switch_pause || pause_count == pauses_before))
        fail($sformatf("CTRL write %h: B response before switch_pause fell", data));
    end
  endtask

  // Writes CTRL and, when CLK_SEL changes, waits for the switch to finish.
  task automatic write_control(input [31:0] data);
    integer wait_cycles;
    begin
      write_control_only(data);
      wait_cycles = 0;
      while (switches_done != switches_requested && wait_cycles < 2000) begin
        @(negedge aclk);
        wait_cycles = wait_cycles + 1;
      end
      if (switches_done != switches_requested) begin
        fail("clock switch did not finish (no switch_pause pulse)");
        switch_expected = 1'b0;
        switches_done = switches_requested;
      end
    end
  endtask

  task automatic switch_clock(input reg target);
    begin
      $display("progress: switching the core to %s", target ? "clk_b" : "clk_a");
      write_control({control_shadow[31:2], target, control_shadow[0]});
      read_expect(STATUS_ADDRESS, {22'd0, target, 9'd0}, 32'h0000_0200, OKAY);
    end
  endtask

  // resets
  task automatic on_core_reset;
    begin
      core_reset_time = $realtime;
      control_shadow = 32'd0;
      enable_sample = -1;
      clock_select = 1'b0;
      clock_target = 1'b0;
      if (switch_expected) begin
        switch_expected = 1'b0;
        switches_done = switches_requested;
      end
    end
  endtask

  // Asserts the chosen resets at once, holds them for length ns and releases
  // them together. The neighbours return to clk_a with the core.
  task automatic pulse_resets(input reg core, input reg axi, input real length);
    realtime start;
    begin
      start = $realtime;
      if (core) begin
        core_rst_n = 1'b0;
        on_core_reset;
      end
      if (axi) begin
        axi_aresetn = 1'b0;
        axi_reset_time = $realtime;
        axi_abort = 1'b1;
        axi_idle;
      end
      if (core && neighbour_select) begin
        @(negedge clk_a);
        #1.0;
        neighbour_select = 1'b0;
      end
      if (core)
        core_mode = 1'b0;
      if ($realtime < start + length)
        #(start + length - $realtime);
      if (core) begin
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
      if (axi)
        axi_aresetn = 1'b1;
      progress_time = $realtime;
    end
  endtask

  // case files
  function automatic reg file_exists(input string path);
    integer handle;
    begin
      handle = $fopen(path, "r");
      if (handle != 0) begin
        $fclose(handle);
        file_exists = 1'b1;
      end else begin
        file_exists = 1'b0;
      end
    end
  endfunction

  task automatic load_case(input string name, output reg loaded);
    string folder;
    integer index;
    begin
      loaded = 1'b0;
      case_name = name;
      folder = {"tests/cases/", name, "/"};
      if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "cmp.hex"}) || !file_exists({folder, "ref.hex"})
          || !file_exists({folder, "out.hex"}) || !file_exists({folder, "events.hex"})) begin
        fail($sformatf("case %s: vector files missing in %s", name, folder));
      end else begin
        $readmemh({folder, "meta.hex"}, meta_memory);
        composite_total = meta_memory[0];
        reference_total = meta_memory[1];
        output_total = meta_memory[2];
        event_total = meta_memory[3];
        if (composite_total > MAX_COMPOSITE || reference_total > MAX_REFERENCE || output_total > MAX_OUTPUT
            || event_total >= MAX_EVENTS || composite_total < 1) begin
          fail($sformatf("case %s: sizes %0d %0d %0d %0d out of the bench's range", name,
                         composite_total, reference_total, output_total, event_total));
        end else begin
          $readmemh({folder, "cmp.hex"}, composite_memory);
          if (reference_total > 0)
            $readmemh({folder, "ref.hex"}, reference_memory);
          if (output_total > 0)
            $readmemh({folder, "out.hex"}, output_memory);
          $readmemh({folder, "events.hex"}, event_memory);
          gap_total = 0;
          if (file_exists({folder, "gaps.hex"})) begin
            for (index = 0; index <= 2 * MAX_GAPS; index = index + 1)
              gap_memory[index] = 32'hffff_ffff;
            $readmemh({folder, "gaps.hex"}, gap_memory);
            while (gap_total < MAX_GAPS && gap_memory[2*gap_total] != 32'hffff_ffff)
              gap_total = gap_total + 1;
          end
          if (event_memory[4*event_total] != 32'd0)
            fail($sformatf("case %s: event list does not end with KIND 0", name));
          $display("progress: case %s loaded: %0d composite, %0d reference, %0d outputs, %0d events, %0d gaps",
                   name, composite_total, reference_total, output_total, event_total, gap_total);
          loaded = 1'b1;
        end
      end
    end
  endtask

  // composite source
  // Drives one sample at a falling edge of the neighbour clock, at least
  // spacing cycles after the last one, and never while switch_pause is high.
  task automatic send_sample(input [23:0] word, input integer spacing);
    reg ready;
    realtime stamp;
    reg in_reset;
    integer setting;
    reg in_flight;
    begin
      ready = 1'b0;
      while (!ready) begin
        @(negedge neighbour_clock);
        if (!switch_pause && neighbour_cycle + 1 - last_sample_cycle >= spacing)
          ready = 1'b1;
      end
      cmp_i = word[11:0];
      cmp_q = word[23:12];
      cmp_valid = 1'b1;
      @(posedge neighbour_clock);
      stamp = $realtime;
      in_reset = !core_rst_n || $realtime - core_release_time < 8.0 * 2.0 * clk_a_period;
      setting = setting_generation;
      in_flight = setting_in_flight;
      if (starve_delay >= 0 && !in_reset)
        reference_stop = (samples_sent + 1 > starve_delay) ? samples_sent + 1 - starve_delay : 0;
      @(negedge neighbour_clock);
      cmp_valid = 1'b0;
      last_sample_cycle = neighbour_cycle;
      samples_offered = samples_offered + 1;
      if (!in_reset) begin
        if (samples_sent < MAX_COMPOSITE) begin
          sample_time[samples_sent] = stamp;
          sample_mode[samples_sent] = core_mode;
          sample_pause[samples_sent] = pause_count;
          sample_setting[samples_sent] = setting;
          sample_in_flight[samples_sent] = in_flight;
          if (track_enable)
            track_sample(samples_sent);
        end
        samples_sent = samples_sent + 1;
      end
      progress_time = $realtime;
    end
  endtask

  // output position of the resampler's wait rule
  task automatic track_sample(input integer index);
    reg signed [63:0] advance;
    begin
      if (track_wait == 0) begin
        if (position_count < MAX_OUTPUT) begin
          position_queue[position_count] = index;
          position_count = position_count + 1;
        end
        advance = {40'd0, track_fraction};
        if (track_ratio < 32'h0100_0000)
          advance = advance + 64'sh0100_0000;
        else
          advance = advance + {32'd0, track_ratio};
        advance = advance + 256 * {{48{track_correction[15]}}, track_correction};
        if (advance < 64'sh0100_0000)
          advance = 64'sh0100_0000;
        track_fraction = advance[23:0];
        track_wait = advance[63:24] - 1;
      end else begin
        track_wait = track_wait - 1;
      end
    end
  endtask

  task automatic reset_case_state;
    begin
      output_index = 0;
      outputs_seen = 0;
      samples_sent = 0;
      samples_offered = 0;
      position_count = 0;
      track_ratio = RATIO_RESET;
      track_correction = 16'sd0;
      track_fraction = 24'd0;
      track_wait = 0;
      track_enable = 1'b1;
      latency_max = 0;
      latency_min = 0;
      latency_count = 0;
    end
  endtask

  task automatic start_reference(input reg endless, input reg random_words);
    begin
      reference_enable = 1'b0;
      @(negedge neighbour_clock);
      @(negedge neighbour_clock);
      reference_taken = 0;
      reference_presented = -1;
      reference_pending = 1'b0;
      gap_pointer = 0;
      gap_left = -1;
      reference_stop = -1;
      reference_endless = endless;
      reference_random = random_words;
      reference_enable = 1'b1;
    end
  endtask

  task automatic stop_reference;
    begin
      reference_enable = 1'b0;
      @(negedge neighbour_clock);
      @(negedge neighbour_clock);
    end
  endtask

  // Waits until no sample was sent and no output given for QUIET_CYCLES core
  // cycles, so that every output of the samples sent has been checked.
  task automatic wait_quiet;
    integer quiet;
    begin
      quiet = 0;
      while (quiet < QUIET_CYCLES) begin
        @(negedge neighbour_clock);
        if (switch_pause || out_valid || $realtime - last_output_time < mode_period(core_mode) * 2.0
            || neighbour_cycle - last_sample_cycle < QUIET_CYCLES)
          quiet = 0;
        else
          quiet = quiet + 1;
      end
    end
  endtask

  // At a quiet point the reference must stand exactly 32 samples ahead of
  // the composite samples taken, or at the end of what was offered.
  task automatic check_reference_lead;
    integer expected;
    begin
      expected = samples_sent + 32;
      if (!reference_endless && expected > reference_total)
        expected = reference_total;
      if (reference_enable && gap_left < 0 && !switch_pause && reference_taken != expected)
        fail($sformatf("case %s: %0d reference samples taken after %0d composite samples, expected %0d",
                       case_name, reference_taken, samples_sent, expected));
    end
  endtask

  // timing correction for one core cycle
  task automatic apply_correction(input [15:0] value);
    begin
      @(negedge neighbour_clock);
      while (switch_pause)
        @(negedge neighbour_clock);
      tc_value = value;
      tc_valid = 1'b1;
      @(negedge neighbour_clock);
      tc_valid = 1'b0;
    end
  endtask

  task automatic apply_event(input integer number);
    reg [31:0] kind;
    reg [31:0] address;
    reg [31:0] data;
    reg [31:0] got;
    reg [31:0] expected;
    reg [1:0] response;
    reg answered;
    begin
      kind = event_memory[4*number];
      address = event_memory[4*number+2];
      data = event_memory[4*number+3];
      case (kind)
        32'd1: begin
          if (address[11:0] == CTRL_ADDRESS) begin
            if (force_clock_select)
              data[1] = clock_select;
            write_control(data);
          end else begin
            axi_write(address[11:0], data, 4'hf, response, answered);
            if (!answered || response !== OKAY)
              fail($sformatf("case %s event %0d: write %h to %h, response %0d answered %0d", case_name, number, data, address, response, answered));
          end
          if (address[11:0] == RATIO_ADDRESS)
            track_ratio = data;
          if (address[11:0] == STATUS_ADDRESS && data[3])
            flag_cmp_from = samples_sent;
          if (address[11:0] == STATUS_ADDRESS && data[4])
            flag_clip_from = output_index;
          if (address[11:0] == DRIFT_GAIN_ADDRESS && data[15:0] != 16'd0 && track_enable) begin
            $display("note: case %s sets DRIFT_GAIN, so latency is not measured", case_name);
            track_enable = 1'b0;
            if (latency_required)
              fail("latency cannot be measured in a case with drift");
          end
        end
        32'd2: begin
          apply_correction(data[15:0]);
          track_correction = data[15:0];
        end
        32'd3: begin
          axi_read(address[11:0], got, response, answered);
          expected = data;
          if (address[11:0] == CTRL_ADDRESS && force_clock_select)
            expected[1] = clock_select;
          if (!answered || response !== OKAY)
            fail($sformatf("case %s event %0d: read of %h, response %0d answered %0d", case_name, number, address, response, answered));
          else if (got !== expected)
            fail($sformatf("case %s event %0d: read of %h got %h, expected %h", case_name, number, address, got, expected));
        end
        32'd4: begin
          axi_read(STATUS_ADDRESS, got, response, answered);
          if (!answered || response !== OKAY)
            fail($sformatf("case %s event %0d: STATUS read, response %0d answered %0d", case_name, number, response, answered));
          else if (got[2:0] !== data[2:0])
            fail($sformatf("case %s event %0d: STATUS bits 2:0 got %b, expected %b", case_name, number, got[2:0], data[2:0]));
        end
        default: begin
          fail($sformatf("case %s event %0d: unknown kind %0d", case_name, number, kind));
        end
      endcase
    end
  endtask

  // figures of the sustained stretch
  integer stretch_first_sample = 0;
  integer stretch_first_cycle = 0;
  integer stretch_first_pauses = 0;
  integer best_stretch_samples = 0;
  integer best_stretch_cycles = 0;

  // Runs the loaded case from a fresh core reset. Spacing is the composite
  // spacing in core cycles, and burst gives bursts of 4 at spacing 6 after
  // 16 idle cycles instead. With stop below the case length the task returns
  // right after sample stop - 1 has been sent, without the final checks.
  task automatic run_case(input integer spacing, input reg burst, input integer stop);
    integer event_pointer;
    integer index;
    integer wait_cycles;
    integer gap;
    reg [31:0] value;
    begin
      reset_case_state;
      compare_enable = 1'b1;
      best_stretch_samples = 0;
      best_stretch_cycles = 0;
      start_reference(1'b0, 1'b0);
      event_pointer = 0;

      // fill the reference lead
      wait_cycles = 0;
      while (reference_taken < ((reference_total < 32) ? reference_total : 32) && wait_cycles < 4000) begin
        @(negedge neighbour_clock);
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 4000)
        fail($sformatf("case %s: reference lead not taken (%0d samples)", case_name, reference_taken));

      stretch_first_sample = 0;
      stretch_first_cycle = neighbour_cycle;
      stretch_first_pauses = pause_count;
      for (index = 0; index < stop && index < composite_total; index = index + 1) begin
        if (event_pointer < event_total && event_memory[4*event_pointer+1] == index) begin
          wait_quiet;
          check_reference_lead;
          while (event_pointer < event_total && event_memory[4*event_pointer+1] == index) begin
            apply_event(event_pointer);
            event_pointer = event_pointer + 1;
          end
          stretch_first_sample = -1;
        end

        if (burst)
          gap = (index % 4 == 0) ? 17 : 6;
        else
          gap = spacing;
        send_sample(composite_memory[index], gap);

        // longest stretch without events or switches
        if (stretch_first_sample < 0 || stretch_first_pauses != pause_count) begin
          stretch_first_sample = index;
          stretch_first_cycle = last_sample_cycle;
          stretch_first_pauses = pause_count;
        end else if (index - stretch_first_sample > best_stretch_samples) begin
          best_stretch_samples = index - stretch_first_sample;
          best_stretch_cycles = last_sample_cycle - stretch_first_cycle;
        end

        if (index % 500 == 499)
          $display("progress: case %s: %0d of %0d samples sent, %0d outputs checked", case_name, index + 1, composite_total, output_index);
      end

      if (stop < composite_total)
        return;
      wait_quiet;
      check_reference_lead;
      while (event_pointer < event_total) begin
        if (event_memory[4*event_pointer+1] != composite_total)
          fail($sformatf("case %s: event %0d at sample %0d is out of order", case_name, event_pointer, event_memory[4*event_pointer+1]));
        apply_event(event_pointer);
        event_pointer = event_pointer + 1;
      end
      wait_quiet;
      check_case_end;
      if (track_enable)
        $display("progress: case %s: %0d latencies measured, %0d to %0d core cycles", case_name, latency_count, latency_min, latency_max);
    end
  endtask

  task automatic check_case_end;
    reg [31:0] value;
    begin
      if (output_index != output_total)
        fail($sformatf("case %s: %0d outputs given, %0d expected", case_name, output_index, output_total));
      read_register(SAMPLE_COUNT_ADDRESS, value);
      if (value != samples_sent)
        fail($sformatf("case %s: SAMPLE_COUNT %0d, %0d samples sent", case_name, value, samples_sent));
      read_register(OUTPUT_COUNT_ADDRESS, value);
      if (value != outputs_seen)
        fail($sformatf("case %s: OUTPUT_COUNT %0d, %0d outputs seen", case_name, value, outputs_seen));
      read_register(STATUS_ADDRESS, value);
      if (value[1])
        fail($sformatf("case %s: STATUS.OVERRUN set", case_name));
      if (gap_total == 0 && value[0])
        fail($sformatf("case %s: STATUS.REF_UNDERRUN set", case_name));
      if (value[9] != core_mode)
        fail($sformatf("case %s: STATUS.CLK_ACTIVE %0d, core should be on %s", case_name, value[9], core_mode ? "clk_b" : "clk_a"));

      // a block runs from the first sample after the enable while it stays set
      if (value[10] != (control_shadow[0] && enable_sample >= 0 && samples_sent > enable_sample))
        fail($sformatf("case %s: STATUS.LMS_BUSY %0d with CTRL.LMS_EN %0d", case_name, value[10], control_shadow[0]));
      $display("progress: case %s done: %0d samples, %0d outputs, STATUS %h", case_name, samples_sent, output_index, value);
    end
  endtask

  task automatic fresh_reset;
    begin
      pulse_resets(1'b1, 1'b1, RESET_LENGTH);
      axi_abort = 1'b0;
      wait_core_ready;
    end
  endtask

  // every register at its reset value
  task automatic check_reset_values(input reg skip_fine_delay);
    integer tap;
    begin
      read_expect(CTRL_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(STATUS_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      if (!skip_fine_delay)
        read_expect(FINE_DELAY_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(MU_SHIFT_ADDRESS, MU_SHIFT_RESET, 32'hffff_ffff, OKAY);
      read_expect(RATIO_ADDRESS, RATIO_RESET, 32'hffff_ffff, OKAY);
      read_expect(DRIFT_GAIN_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(DRIFT_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(CENTROID_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(SAMPLE_COUNT_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(OUTPUT_COUNT_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      for (tap = 0; tap < 32; tap = tap + 1)
        read_expect(TAP_ADDRESS + 4 * tap, 32'd0, 32'hffff_ffff, OKAY);
    end
  endtask

  // workload: sustained rate, latency and activity
  task automatic test_workload;
    reg loaded;
    integer cycles_per_sample;
    begin
      if (case_name == "")
        case_name = "workload";
      load_case(case_name, loaded);
      if (loaded) begin
        latency_required = 1'b1;
        run_case(8, 1'b0, MAX_COMPOSITE);
        // Cycles per sample is the longest stretch without events, from the
        // core edge that took its first sample to the edge that took its last,
        // over the samples in between, rounded up. It counts only when every
        // output matched and OVERRUN stayed clear.
        if (best_stretch_samples < 100)
          fail("workload has no sustained stretch of 100 samples");
        else if (error_count == 0) begin
          cycles_per_sample = (best_stretch_cycles + best_stretch_samples - 1) / best_stretch_samples;
          $display("FIGURE cycles_per_sample %0d", cycles_per_sample);
        end
        // Latency is counted from the core edge that takes composite sample n
        // to the edge at which out_valid rises for the output whose input
        // position is n. Positions come from RATIO, the timing correction and
        // the wait rule of the resampler, tracked in the bench.
        if (latency_count == 0)
          fail("no latency measured");
        else if (error_count == 0)
          $display("FIGURE latency_cycles %0d", latency_max);
        $display("progress: %0d latencies measured, largest %0d cycles", latency_count, latency_max);
      end
    end
  endtask

  // switches under traffic
  integer switch_points [0:7];
  integer switch_point_count = 0;
  reg switch_agent_enable = 1'b0;

  always begin : switch_agent
    integer point;
    wait (switch_agent_enable);
    point = 0;
    while (switch_agent_enable && point < switch_point_count) begin
      @(negedge aclk);
      if (samples_sent >= switch_points[point]) begin
        $display("progress: switch under traffic at sample %0d", samples_sent);
        if (switch_status_check)
          switch_checking_flags(!clock_select);
        else
          switch_clock(!clock_select);
        point = point + 1;
      end
    end
    switch_agent_enable = 1'b0;
  end

  // ID accesses between the other register accesses of a case run, in turn
  // alone, behind a STATUS write of 0 in the same cycle or 3 cycles later,
  // and with a full-strobe ID write. The gaps follow a fixed pattern, so the
  // bench's random sequence is left as it was.
  reg identity_agent_enable = 1'b0;
  integer identity_accesses = 0;

  always begin : identity_agent
    reg [1:0] write_response;
    reg write_answered;
    reg [1:0] read_response;
    reg [31:0] value;
    reg read_answered;
    wait (identity_agent_enable);
    while (identity_agent_enable) begin
      repeat (150 + (identity_accesses * 37) % 100) @(negedge aclk);
      if (identity_agent_enable) begin
        case (identity_accesses % 4)
          0: read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, OKAY);
          1: identity_behind_write(STATUS_ADDRESS, 32'd0, OKAY, 0, "under traffic");
          2: identity_behind_write(STATUS_ADDRESS, 32'd0, OKAY, 3, "under traffic");
          default: begin
            axi_acquire;
            axi_transfer(1'b1, 1'b1, ID_ADDRESS, ~ID_VALUE, 4'hf, ID_ADDRESS, write_response, write_answered,
                         read_response, value, read_answered);
            axi_release;
            if (!write_answered || write_response !== OKAY || !read_answered || read_response !== OKAY || value !== ID_VALUE)
              fail($sformatf("ID written and read together under traffic: write %0d/%0d, read %0d/%0d data %h",
                             write_answered, write_response, read_answered, read_response, value));
          end
        endcase
        identity_accesses = identity_accesses + 1;
      end
    end
  end

  // Registers and their aliases at 0x400 read on clk_b, each after a
  // random gap, so that the handshake meets clk_b at many aclk phases. The
  // register file is at its reset values here apart from CTRL.
  task automatic check_address_decode;
    integer access;
    begin
      $display("progress: register and alias accesses on clk_b at random aclk phases");
      for (access = 0; access < 32; access = access + 1) begin
        repeat (random_below(4)) @(negedge aclk);
        case (access % 8)
          0: read_expect(CTRL_ADDRESS, 32'h0000_0002, 32'hffff_ffff, OKAY);
          1: read_expect(MU_SHIFT_ADDRESS, MU_SHIFT_RESET, 32'hffff_ffff, OKAY);
          2: read_expect(RATIO_ADDRESS, RATIO_RESET, 32'hffff_ffff, OKAY);
          3: read_expect(TAP_ADDRESS + 4 * 31, 32'd0, 32'hffff_ffff, OKAY);
          4: read_expect(RATIO_ADDRESS | 12'h400, 32'd0, 32'hffff_ffff, SLVERR);
          5: read_expect(MU_SHIFT_ADDRESS | 12'h400, 32'd0, 32'hffff_ffff, SLVERR);
          6: write_expect(MU_SHIFT_ADDRESS | 12'h400, 32'd3, 4'hf, SLVERR);
          default: read_expect(TAP_ADDRESS + 4 * 31 + 12'h400, 32'd0, 32'hffff_ffff, SLVERR);
        endcase
      end
      read_expect(MU_SHIFT_ADDRESS, MU_SHIFT_RESET, 32'hffff_ffff, OKAY);
    end
  endtask

  // mode B
  task automatic test_mode_b;
    reg loaded;
    integer point;
    begin
      if (case_name == "")
        case_name = "mode_b";
      load_case(case_name, loaded);
      if (loaded) begin
        switch_clock(1'b1);
        read_expect(CTRL_ADDRESS, 32'h0000_0002, 32'hffff_ffff, OKAY);
        check_address_decode;
        force_clock_select = 1'b1;
        latency_required = 1'b1;
        for (point = 0; point < 4; point = point + 1)
          switch_points[point] = composite_total * (point + 1) / 5;
        switch_point_count = 4;
        switch_agent_enable = 1'b1;
        run_case(8, 1'b0, MAX_COMPOSITE);
        switch_agent_enable = 1'b0;
        if (switches_done < 5)
          fail($sformatf("only %0d clock switches completed", switches_done));
        if (core_mode != 1'b1)
          fail("core did not end on clk_b");
        if (latency_count == 0)
          fail("no latency measured");
        else if (error_count == 0)
          $display("FIGURE latency_cycles %0d", latency_max);
        $display("progress: %0d latencies measured, largest %0d cycles", latency_count, latency_max);
        force_clock_select = 1'b0;
      end
    end
  endtask

  // Timing corrections offered during a pause, three in the drain window and
  // one after the neighbours have moved. The core must ignore all four.
  reg pause_correction_enable = 1'b0;
  integer pause_corrections = 0;

  always begin : pause_correction_agent
    integer pulse;
    @(posedge switch_pause);
    if (pause_correction_enable) begin
      for (pulse = 0; pulse < 4; pulse = pulse + 1) begin
        if (pulse < 3)
          repeat (2 + random_below(7)) @(negedge neighbour_clock);
        else begin
          wait (neighbours_moved || !switch_pause);
          @(negedge neighbour_clock);
        end
        if (switch_pause && core_rst_n) begin
          tc_value = next_random(0);
          tc_valid = 1'b1;
          @(negedge neighbour_clock);
          tc_valid = 1'b0;
          pause_corrections = pause_corrections + 1;
        end
      end
    end
  end

  // Composite samples offered in a pause. With pause_first_enable, one is
  // on the pins at E + 1 and must be taken. Full-scale ones follow from
  // E + 2, in the drain window and after the neighbours have moved, and must
  // be ignored without setting a flag. The wait before the fourth comes from
  // the pause count, so that the bench's random sequence stays as it was.
  always begin : pause_sample_agent
    integer pulse;
    realtime stamp;
    @(posedge switch_pause);
    if (pause_sample_enable && core_rst_n) begin
      @(negedge neighbour_clock);
      if (pause_first_enable) begin
        cmp_i = pause_first_word[11:0];
        cmp_q = pause_first_word[23:12];
        cmp_valid = 1'b1;
        @(posedge neighbour_clock);
        stamp = $realtime;
        @(negedge neighbour_clock);
        cmp_valid = 1'b0;
        last_sample_cycle = neighbour_cycle;
        samples_offered = samples_offered + 1;
        if (flag_tracking)
          flag_record(pause_first_word);
        if (samples_sent < MAX_COMPOSITE) begin
          sample_time[samples_sent] = stamp;
          sample_mode[samples_sent] = core_mode;
          sample_pause[samples_sent] = pause_count - 1;
        end
        samples_sent = samples_sent + 1;
      end else begin
        @(negedge neighbour_clock);
      end
      for (pulse = 0; pulse < 6; pulse = pulse + 1) begin
        if (pulse == 3)
          repeat (4 + pause_count % 8) @(negedge neighbour_clock);
        if (pulse == 5) begin
          wait (neighbours_moved || !switch_pause);
          @(negedge neighbour_clock);
        end
        if (switch_pause && core_rst_n) begin
          cmp_i = pulse[0] ? 12'h7ff : 12'h800;
          cmp_q = pulse[0] ? 12'h800 : 12'h7ff;
          cmp_valid = 1'b1;
          @(negedge neighbour_clock);
          cmp_valid = 1'b0;
          pause_ignored = pause_ignored + 1;
        end
      end
    end
  end

  // Switches under traffic with corrections offered in each pause, which
  // must leave every output as the model gives it. Then, under random
  // traffic, BANK_SWAP writes on either clock and two CLK_SEL writes back to
  // back.
  task automatic test_switch;
    reg loaded;
    reg [31:0] value;
    integer pauses_before;
    integer point;
    begin
      if (case_name == "")
        case_name = "resampler_r5";
      load_case(case_name, loaded);
      if (loaded) begin
        // keep the switches 100 samples or more from the case's events
        switch_points[0] = 500;
        switch_points[1] = 700;
        switch_points[2] = 1500;
        switch_points[3] = 3750;
        switch_point_count = 4;
        force_clock_select = 1'b1;
        pause_correction_enable = 1'b1;
        switch_status_check = 1'b1;
        pause_sample_enable = 1'b1;
        flag_cmp_from = 0;
        flag_clip_from = 0;
        switch_agent_enable = 1'b1;
        identity_accesses = 0;
        identity_agent_enable = 1'b1;
        run_case(8, 1'b0, MAX_COMPOSITE);
        identity_agent_enable = 1'b0;
        switch_agent_enable = 1'b0;
        $display("progress: %0d ID accesses under traffic", identity_accesses);
        if (identity_accesses < 20)
          fail($sformatf("only %0d ID accesses under traffic", identity_accesses));
        pause_sample_enable = 1'b0;
        switch_status_check = 1'b0;
        pause_correction_enable = 1'b0;
        force_clock_select = 1'b0;
        if (switches_done < 4)
          fail($sformatf("only %0d clock switches completed", switches_done));
        if (pause_corrections < 12)
          fail($sformatf("only %0d timing corrections offered during pauses", pause_corrections));
        if (pause_ignored < 24)
          fail($sformatf("only %0d full-scale samples offered during pauses", pause_ignored));
        $display("progress: %0d timing corrections offered during %0d pauses, %0d outputs measured in drain windows",
                 pause_corrections, pause_count, drain_total);

        // BANK_SWAP under traffic on clk_a and on clk_b
        reset_case_state;
        track_enable = 1'b0;
        compare_enable = 1'b0;
        start_reference(1'b1, 1'b1);
        random_traffic = 1'b1;
        for (point = 0; point < 2; point = point + 1) begin
          if (point == 1)
            switch_clock(1'b1);
          repeat (100 + random_below(50)) @(negedge neighbour_clock);
          read_register(STATUS_ADDRESS, value);
          pauses_before = pause_count;
          $display("progress: BANK_SWAP under traffic on %s", point ? "clk_b" : "clk_a");
          write_register(CTRL_ADDRESS, {27'd0, 1'b1, 2'b00, control_shadow[1:0]});
          repeat (60) @(negedge neighbour_clock);
          if (pause_count != pauses_before)
            fail("BANK_SWAP write started a pause");
          read_expect(STATUS_ADDRESS, {21'd0, control_shadow[1], ~value[8], 8'd0}, 32'h0000_0300, OKAY);
        end

        // CLK_SEL written twice back to back, from clk_b to clk_a and back
        $display("progress: two CLK_SEL writes back to back");
        pauses_before = pause_count;
        write_control_only({control_shadow[31:2], 1'b0, control_shadow[0]});
        write_control_only({control_shadow[31:2], 1'b1, control_shadow[0]});
        repeat (100) @(negedge aclk);
        if (pause_count != pauses_before + 2 || switches_done != switches_requested)
          fail($sformatf("%0d pauses and %0d of %0d switches after two CLK_SEL writes", pause_count - pauses_before,
                         switches_done, switches_requested));
        read_expect(STATUS_ADDRESS, 32'h0000_0200, 32'h0000_0200, OKAY);
        if (core_mode != 1'b1)
          fail("core did not end on clk_b");
        random_traffic = 1'b0;
        stop_reference;

        // clip flags of outputs given in a drain window
        $display("progress: clip flags of outputs given in a drain window");
        fresh_reset;
        start_reference(1'b1, 1'b1);
        while (reference_taken < 32)
          @(negedge neighbour_clock);
        flag_setup(32767, 32767);
        flag_send(24'd0);
        flag_send({12'd0, 12'd1024});
        wait_quiet;
        flag_check("before the switch");
        pause_flag_check(1'b1, {12'd0, 12'd1025}, 2'b10, "sample at E + 1 whose output clips in the drain window");
        flag_clear(2'b10);
        flag_send(24'd0);
        wait_quiet;
        pause_flag_check(1'b0, {12'd0, 12'h7ff}, 2'b01, "full-scale sample at E + 1 whose output stays inside the limits");
        flag_tracking = 1'b0;
        compare_enable = 1'b0;
        stop_reference;

        // ID read raised in the drain window, at the switch and on the new clock
        $display("progress: ID reads raised in clock-switch pauses");
        reset_case_state;
        track_enable = 1'b0;
        compare_enable = 1'b0;
        start_reference(1'b1, 1'b1);
        random_traffic = 1'b1;
        for (point = 0; point < 4; point = point + 1) begin
          repeat (60) @(negedge neighbour_clock);
          case (point)
            0: switch_reading_identity(!clock_select, 4);
            1: switch_reading_identity(!clock_select, 33);
            2: switch_reading_identity(!clock_select, 40);
            default: switch_reading_identity(!clock_select, 44);
          endcase
        end
        random_traffic = 1'b0;
        stop_reference;
      end
    end
  endtask

  // A CLK_SEL write with an ID read raised offset cycles of the old clock
  // into the pause. The read waits for the write, whose B response is held
  // until switch_pause falls, so it is answered after that.
  task automatic switch_reading_identity(input reg target, input integer offset);
    reg [31:0] data;
    reg [1:0] write_response;
    reg write_answered;
    reg [1:0] read_response;
    reg [31:0] value;
    reg read_answered;
    integer pauses_before;
    integer wait_cycles;
    begin
      $display("progress: switching the core to %s, with an ID read raised %0d cycles into the pause",
               target ? "clk_b" : "clk_a", offset);
      data = {control_shadow[31:2], target, control_shadow[0]};
      clock_target = target;
      switch_expected = 1'b1;
      switches_requested = switches_requested + 1;
      clock_select = target;
      control_shadow = data & 32'h0000_0003;
      pauses_before = pause_count;
      axi_acquire;
      read_in_pause = offset;
      axi_transfer(1'b1, 1'b1, CTRL_ADDRESS, data, 4'hf, ID_ADDRESS, write_response, write_answered,
                   read_response, value, read_answered);
      read_in_pause = -1;
      axi_release;
      if (!write_answered || write_response !== OKAY)
        fail($sformatf("CTRL write %h: response %0d, answered %0d", data, write_response, write_answered));
      else if (switch_pause || pause_count == pauses_before)
        fail($sformatf("CTRL write %h: B response before switch_pause fell", data));
      if (!(pause_count != pauses_before && read_raise_time > pause_rise_time && read_raise_time < pause_fall_time))
        fail($sformatf("ID read meant for %0d cycles into the pause was not raised while switch_pause was high", offset));
      if (!read_answered || read_response !== OKAY || value !== ID_VALUE)
        fail($sformatf("ID read raised in a pause: answered %0d response %0d data %h", read_answered, read_response, value));
      else if (read_response_edge < pause_fall_time || read_response_edge < write_response_edge)
        fail($sformatf("ID read raised in a pause answered %0.3f ns before switch_pause fell, ahead of the CLK_SEL write",
                       pause_fall_time - read_response_edge));
      else
        $display("progress: ID read raised %0.3f ns into the pause, answered %0.3f ns after switch_pause fell",
                 read_raise_time - pause_rise_time, read_response_edge - pause_fall_time);
      wait_cycles = 0;
      while (switches_done != switches_requested && wait_cycles < 2000) begin
        @(negedge aclk);
        wait_cycles = wait_cycles + 1;
      end
      if (switches_done != switches_requested) begin
        fail("clock switch did not finish (no switch_pause pulse)");
        switch_expected = 1'b0;
        switches_done = switches_requested;
      end
    end
  endtask

  // vector cases one after another
  task automatic test_cases;
    string list;
    string item;
    integer index;
    integer start;
    reg loaded;
    reg first;
    begin
      if (case_list != "")
        list = case_list;
      else
        list = case_name;
      if (list == "")
        fail("no case named (+cases=A,B or +case=A)");
      start = 0;
      first = 1'b1;
      for (index = 0; index <= list.len(); index = index + 1) begin
        if (index == list.len() || list[index] == ",") begin
          item = list.substr(start, index - 1);
          start = index + 1;
          if (item.len() > 0) begin
            if (!first)
              fresh_reset;
            first = 1'b0;
            load_case(item, loaded);
            if (loaded)
              run_case(8, 1'b0, MAX_COMPOSITE);
          end
        end
      end
    end
  endtask

  // overrun and underrun
  task automatic test_overrun;
    reg loaded;
    reg [31:0] value;
    integer index;
    integer first_taken;
    begin
      if (case_name == "")
        case_name = "workload";
      load_case(case_name, loaded);
      if (loaded) begin
        $display("progress: bursts of 4 at 6-cycle spacing after 16 idle cycles");
        run_case(8, 1'b1, MAX_COMPOSITE);

        // sustained 7-cycle spacing must overflow
        $display("progress: sustained 7-cycle spacing");
        compare_enable = 1'b0;
        track_enable = 1'b0;
        reference_endless = 1'b1;
        first_taken = samples_sent;
        for (index = 0; index < 200; index = index + 1)
          send_sample(composite_memory[index % composite_total], 7);
        wait_quiet;
        read_expect(STATUS_ADDRESS, 32'h0000_0002, 32'h0000_0002, OKAY);
        read_register(SAMPLE_COUNT_ADDRESS, value);
        if (value >= samples_sent)
          fail($sformatf("SAMPLE_COUNT %0d with 7-cycle spacing, no sample dropped of %0d", value, samples_sent));
        $display("progress: %0d of %0d samples taken at 7-cycle spacing", value - first_taken, samples_sent - first_taken);
        write_register(STATUS_ADDRESS, 32'h0000_0002);
        read_expect(STATUS_ADDRESS, 32'h0000_0000, 32'h0000_0002, OKAY);

        // a reference gap must underrun
        $display("progress: reference gap");
        stop_reference;
        fresh_reset;
        reset_case_state;
        track_enable = 1'b0;
        start_reference(1'b1, 1'b1);
        repeat (100) @(negedge neighbour_clock);
        for (index = 0; index < 40; index = index + 1)
          send_sample(next_random(0), 8);
        read_expect(STATUS_ADDRESS, 32'h0000_0000, 32'h0000_0003, OKAY);
        reference_enable = 1'b0;
        for (index = 0; index < 48; index = index + 1)
          send_sample(next_random(0), 8);
        wait_quiet;
        read_expect(STATUS_ADDRESS, 32'h0000_0001, 32'h0000_0003, OKAY);
        read_register(SAMPLE_COUNT_ADDRESS, value);
        if (value != samples_sent)
          fail($sformatf("SAMPLE_COUNT %0d after a reference gap, %0d samples sent at 8-cycle spacing", value, samples_sent));
        write_register(STATUS_ADDRESS, 32'h0000_0002);
        reference_enable = 1'b1;
        repeat (100) @(negedge neighbour_clock);
        write_register(STATUS_ADDRESS, 32'h0000_0001);
        for (index = 0; index < 20; index = index + 1)
          send_sample(next_random(0), 8);
        wait_quiet;
        read_expect(STATUS_ADDRESS, 32'h0000_0000, 32'h0000_0003, OKAY);
        stop_reference;
      end
    end
  endtask

  // resets
  reg reset_agent_armed = 1'b0;
  reg reset_agent_core = 1'b0;
  reg reset_agent_axi = 1'b0;
  integer reset_agent_cycle = 0;
  reg reset_agent_done = 1'b0;

  // Asserts the armed resets in the chosen aclk cycle after the master raises
  // a valid, at a random point inside the cycle.
  always begin : reset_agent
    wait (reset_agent_armed);
    wait (s_axi_awvalid || s_axi_arvalid);
    repeat (reset_agent_cycle) @(posedge aclk);
    #(1.0 + (next_random(0) % 2400) / 100.0);
    pulse_resets(reset_agent_core, reset_agent_axi, RESET_LENGTH);
    reset_agent_armed = 1'b0;
    reset_agent_done = 1'b1;
  end

  reg axi_reset_agent_enable = 1'b0;
  integer axi_reset_agent_sample = 0;
  reg axi_reset_agent_done = 1'b0;

  reg [1:0] agent_write_response;
  reg agent_write_answered;
  reg [1:0] agent_read_response;
  reg [31:0] agent_read_data;
  reg agent_read_answered;

  // axi_aresetn alone at a sample count, then an access one period after it
  always begin : axi_reset_agent
    wait (axi_reset_agent_enable);
    wait (samples_sent >= axi_reset_agent_sample);
    axi_acquire;
    $display("progress: axi_aresetn alone at sample %0d", samples_sent);
    @(posedge aclk);
    #1.0;
    pulse_resets(1'b0, 1'b1, RESET_LENGTH);
    axi_abort = 1'b0;
    #(2.0 * clk_a_period);
    axi_start_now = 1'b1;
    axi_transfer(1'b0, 1'b1, 12'd0, 32'd0, 4'h0, CTRL_ADDRESS, agent_write_response, agent_write_answered,
                 agent_read_response, agent_read_data, agent_read_answered);
    axi_release;
    if (!agent_read_answered || agent_read_response !== OKAY || agent_read_data !== {30'd0, control_shadow[1:0]})
      fail($sformatf("CTRL read right after axi_aresetn: answered %0d response %0d data %h",
                     agent_read_answered, agent_read_response, agent_read_data));
    read_expect(STATUS_ADDRESS, 32'h0000_0200, 32'h0000_0200, OKAY);
    axi_reset_agent_enable = 1'b0;
    axi_reset_agent_done = 1'b1;
  end

  // registers that a random start state sets
  reg [31:0] state_fine_delay;
  reg [31:0] state_mu;
  reg [31:0] state_ratio;
  reg [31:0] state_gain;
  reg [31:0] state_tap [0:3];
  reg state_bank;

  task automatic random_start_state;
    integer tap;
    begin
      state_fine_delay = random_below(768);
      state_mu = random_below(32);
      state_ratio = 32'h0100_0000 + random_below(32'h0800_0000);
      state_gain = random_below(65536);
      write_register(FINE_DELAY_ADDRESS, state_fine_delay);
      write_register(MU_SHIFT_ADDRESS, state_mu);
      write_register(RATIO_ADDRESS, state_ratio);
      write_register(DRIFT_GAIN_ADDRESS, state_gain);
      for (tap = 0; tap < 4; tap = tap + 1) begin
        state_tap[tap] = next_random(0);
        write_register(TAP_ADDRESS + 4 * tap, state_tap[tap]);
      end
      state_bank = random_below(2);
      if (state_bank)
        write_register(CTRL_ADDRESS, {27'd0, 1'b1, 2'b00, control_shadow[1:0]});
      write_control({30'd0, random_below(2) != 0, random_below(2) != 0});
      $display("progress: random start state: FINE_DELAY %0d MU %0d RATIO %h GAIN %h bank %0d CTRL %h",
               state_fine_delay, state_mu, state_ratio, state_gain, state_bank, control_shadow);
    end
  endtask

  task automatic check_random_state;
    integer tap;
    begin
      read_expect(CTRL_ADDRESS, control_shadow, 32'hffff_ffff, OKAY);
      read_expect(STATUS_ADDRESS, {21'd0, control_shadow[1], state_bank, 8'd0}, 32'h0000_0300, OKAY);
      read_expect(FINE_DELAY_ADDRESS, state_fine_delay, 32'hffff_ffff, OKAY);
      read_expect(MU_SHIFT_ADDRESS, state_mu, 32'hffff_ffff, OKAY);
      read_expect(RATIO_ADDRESS, state_ratio, 32'hffff_ffff, OKAY);
      read_expect(DRIFT_GAIN_ADDRESS, state_gain, 32'hffff_ffff, OKAY);
      for (tap = 0; tap < 4; tap = tap + 1)
        read_expect(TAP_ADDRESS + 4 * tap, state_tap[tap], 32'hffff_ffff, OKAY);
    end
  endtask

  task automatic check_reset_state_loose;
    begin
      read_expect(CTRL_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(STATUS_ADDRESS, 32'd0, 32'h0000_0300, OKAY);
      read_expect(FINE_DELAY_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(MU_SHIFT_ADDRESS, MU_SHIFT_RESET, 32'hffff_ffff, OKAY);
      read_expect(RATIO_ADDRESS, RATIO_RESET, 32'hffff_ffff, OKAY);
      read_expect(DRIFT_GAIN_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(TAP_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(TAP_ADDRESS + 12, 32'd0, 32'hffff_ffff, OKAY);
    end
  endtask

  task automatic test_resets;
    reg loaded;
    reg [31:0] value;
    reg [1:0] response;
    reg answered;
    integer index;
    integer kind;
    integer cycle;
    integer half;
    integer trial;
    reg [31:0] old_value;
    reg [31:0] new_value;
    reg [31:0] read_data;
    reg [1:0] read_response;
    reg read_answered;
    begin
      if (case_name == "")
        case_name = "resampler_r2";
      load_case(case_name, loaded);
      if (loaded) begin
        // core reset alone in mid-traffic
        $display("progress: core_rst_n alone in mid-traffic");
        half = composite_total / 2;
        run_case(8, 1'b0, half);
        core_rst_n = 1'b0;
        on_core_reset;
        for (index = 0; index < 6; index = index + 1)
          send_sample(composite_memory[index], 8);
        write_expect(FINE_DELAY_ADDRESS, 32'd9, 4'hf, SLVERR);
        read_expect(RATIO_ADDRESS, 32'd0, 32'hffff_ffff, SLVERR);
        read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, OKAY);
        for (index = 0; index < 6; index = index + 1)
          send_sample(composite_memory[index], 8);
        stop_reference;
        @(posedge aclk);
        #1.0;
        core_rst_n = 1'b1;
        core_release_time = $realtime;
        #(2.0 * clk_a_period);
        axi_start_now = 1'b1;
        axi_write(FINE_DELAY_ADDRESS, 32'd9, 4'hf, response, answered);
        if (!answered)
          fail("write right after core_rst_n: no response");
        $display("progress: write right after core_rst_n rose: response %0d", response);
        wait_core_ready;
        read_expect(FINE_DELAY_ADDRESS, (response == OKAY) ? 32'd9 : 32'd0, 32'hffff_ffff, OKAY);
        check_reset_values(1'b1);
        write_register(FINE_DELAY_ADDRESS, 32'd0);
        $display("progress: case %s again after the reset", case_name);
        run_case(8, 1'b0, MAX_COMPOSITE);

        // axi reset alone in mode B under traffic
        $display("progress: axi_aresetn alone in mode B under traffic");
        fresh_reset;
        switch_clock(1'b1);
        force_clock_select = 1'b1;
        axi_reset_agent_sample = composite_total / 2;
        axi_reset_agent_done = 1'b0;
        axi_reset_agent_enable = 1'b1;
        run_case(8, 1'b0, MAX_COMPOSITE);
        if (!axi_reset_agent_done)
          fail("axi_aresetn was not applied under traffic");
        if (core_mode != 1'b1)
          fail("core left clk_b after axi_aresetn");
        force_clock_select = 1'b0;
        stop_reference;

        // resets at their minimum length from a random start state
        for (kind = 0; kind < 3; kind = kind + 1) begin
          if (kind == 0)
            $display("progress: core_rst_n alone at %0.0f ns from a random start state", RESET_LENGTH);
          else if (kind == 1)
            $display("progress: axi_aresetn alone at %0.0f ns from a random start state", RESET_LENGTH);
          else
            $display("progress: both resets at %0.0f ns from a random start state", RESET_LENGTH);
          fresh_reset;
          reset_case_state;
          track_enable = 1'b0;
          compare_enable = 1'b0;
          random_start_state;
          start_reference(1'b1, 1'b1);
          random_traffic = 1'b1;
          repeat (200 + random_below(200)) @(negedge neighbour_clock);
          #(random_below(1300) / 100.0);
          axi_acquire;
          pulse_resets(kind != 1, kind != 0, RESET_LENGTH);
          axi_abort = 1'b0;
          if (kind == 0) begin
            // the core leaves reset within 4 aclk periods
            #(4.0 * 2.0 * clk_a_period);
            axi_start_now = 1'b1;
            axi_release;
            read_expect(MU_SHIFT_ADDRESS, MU_SHIFT_RESET, 32'hffff_ffff, OKAY);
          end else begin
            // one period after axi_aresetn
            #(2.0 * clk_a_period);
            axi_start_now = 1'b1;
            axi_release;
            axi_read(MU_SHIFT_ADDRESS, value, response, answered);
            if (!answered)
              fail("read right after axi_aresetn: no response");
            else if (kind == 1 && (response !== OKAY || value !== state_mu))
              fail($sformatf("read right after axi_aresetn alone: response %0d data %h", response, value));
            else if (kind == 2 && !((response === OKAY && value === MU_SHIFT_RESET) || (response === SLVERR && value === 32'd0)))
              fail($sformatf("read right after both resets: response %0d data %h", response, value));
            wait_core_ready;
          end
          random_traffic = 1'b0;
          stop_reference;
          if (kind == 1)
            check_random_state;
          else
            check_reset_state_loose;
          write_register(MU_SHIFT_ADDRESS, 32'd5);
          read_expect(MU_SHIFT_ADDRESS, 32'd5, 32'hffff_ffff, OKAY);
        end

        // resets in each aclk cycle of a register transfer
        for (kind = 0; kind < 6; kind = kind + 1) begin
          if (kind >= 4)
            $display("progress: both resets in each aclk cycle of a register %s", (kind == 4) ? "write" : "read ");
          else if (kind % 2 == 0)
            $display("progress: core_rst_n in each aclk cycle of a register %s", (kind < 2) ? "write" : "read ");
          else
            $display("progress: axi_aresetn in each aclk cycle of a register %s", (kind < 2) ? "write" : "read ");
          for (cycle = 0; cycle < 16; cycle = cycle + 1) begin
            fresh_reset;
            old_value = 32'h0400_0000;
            new_value = 32'h5a3c_0000 + cycle * 32'h0001_0001 + 32'h0000_1357;
            reset_agent_core = (kind % 2 == 0) || kind >= 4;
            reset_agent_axi = (kind % 2 == 1) || kind >= 4;
            reset_agent_cycle = cycle;
            reset_agent_done = 1'b0;
            axi_timeout = 100;
            reset_agent_armed = 1'b1;
            if (kind == 0 || kind == 1 || kind == 4)
              axi_write(RATIO_ADDRESS, new_value, 4'hf, response, answered);
            else
              axi_read(RATIO_ADDRESS, read_data, read_response, read_answered);
            wait (reset_agent_done);
            axi_abort = 1'b0;
            axi_timeout = 400;
            wait_core_ready;
            read_register(RATIO_ADDRESS, value);
            if (kind == 0 || kind == 2 || kind >= 4) begin
              if (value !== RATIO_RESET)
                fail($sformatf("core_rst_n in cycle %0d: RATIO %h, expected the reset value", cycle, value));
            end else if (kind == 1) begin
              if (answered && response === OKAY && value !== new_value)
                fail($sformatf("axi_aresetn in cycle %0d: write answered OKAY but RATIO %h", cycle, value));
              else if (value !== old_value && value !== new_value)
                fail($sformatf("axi_aresetn in cycle %0d: RATIO %h is neither old nor new", cycle, value));
            end else begin
              if (read_answered && read_response === OKAY && read_data !== old_value)
                fail($sformatf("axi_aresetn in cycle %0d: read answered OKAY with %h", cycle, read_data));
              if (value !== old_value)
                fail($sformatf("axi_aresetn in cycle %0d of a read: RATIO %h", cycle, value));
            end
            if (kind == 2 && read_answered && !((read_response === OKAY && (read_data === old_value)) || (read_response === SLVERR && read_data === 32'd0)))
              fail($sformatf("core_rst_n in cycle %0d of a read: response %0d data %h", cycle, read_response, read_data));
            if (kind == 0 && answered && response !== OKAY && response !== SLVERR)
              fail($sformatf("core_rst_n in cycle %0d of a write: response %0d", cycle, response));
            $display("progress: cycle %0d: write answered %0d response %0d, read answered %0d response %0d, RATIO %h",
                     cycle, answered, response, read_answered, read_response, value);
            answered = 1'b0;
            read_answered = 1'b0;
            write_register(RATIO_ADDRESS, 32'h0234_5678 + cycle);
            read_expect(RATIO_ADDRESS, 32'h0234_5678 + cycle, 32'hffff_ffff, OKAY);
            write_register(TAP_ADDRESS + 4 * cycle, 32'h1111_0000 + cycle);
            read_expect(TAP_ADDRESS + 4 * cycle, 32'h1111_0000 + cycle, 32'hffff_ffff, OKAY);
          end
        end

        // core reset in the middle of a coefficient bank load
        $display("progress: core_rst_n in the middle of a coefficient bank load");
        fresh_reset;
        for (index = 0; index < 16; index = index + 1)
          write_register(COEFFICIENT_ADDRESS + 4 * index, 32'hc0de_0000 + index);
        write_register(CTRL_ADDRESS, 32'h0000_0010);
        read_expect(STATUS_ADDRESS, 32'h0000_0100, 32'h0000_0100, OKAY);
        reset_agent_core = 1'b1;
        reset_agent_axi = 1'b0;
        reset_agent_cycle = 3;
        reset_agent_done = 1'b0;
        axi_timeout = 100;
        for (index = 0; index <= 8; index = index + 1) begin
          if (index == 8)
            reset_agent_armed = 1'b1;
          axi_write(COEFFICIENT_ADDRESS + 4 * index, 32'hbeef_0000 + index, 4'hf, response, answered);
        end
        wait (reset_agent_done);
        wait_core_ready;
        axi_timeout = 400;
        read_expect(CTRL_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
        read_expect(STATUS_ADDRESS, 32'd0, 32'h0000_0707, OKAY);
        // the spare bank is the one loaded before the swap
        for (index = 0; index < 16; index = index + 1)
          read_expect(COEFFICIENT_ADDRESS + 4 * index, 32'hc0de_0000 + index, 32'hffff_ffff, OKAY);
        write_register(COEFFICIENT_ADDRESS + 4 * 20, 32'h1234_abcd);
        read_expect(COEFFICIENT_ADDRESS + 4 * 20, 32'h1234_abcd, 32'hffff_ffff, OKAY);

        check_first_access;
        check_identity_release;
      end
    end
  endtask

  // A read started in each aclk cycle from 6 before to 5 after core_rst_n
  // rises. Every read is answered, SLVERR with 0 while the AXI side still
  // sees the core in reset and OKAY with the reset value after that, and no
  // SLVERR follows an OKAY in a later start cycle.
  task automatic check_first_access;
    integer cycle;
    integer lead;
    integer taken;
    reg okay_seen;
    reg [31:0] value;
    reg [1:0] response;
    reg answered;
    realtime start;
    begin
      $display("progress: a read in each aclk cycle around the release of core_rst_n");
      okay_seen = 1'b0;
      for (cycle = 0; cycle < 12; cycle = cycle + 1) begin
        lead = cycle - 6;
        fresh_reset;
        write_register(MU_SHIFT_ADDRESS, 32'd7);
        axi_acquire;
        core_rst_n = 1'b0;
        on_core_reset;
        #(RESET_LENGTH);
        @(posedge aclk);
        #1.0;
        start = $realtime;
        axi_release;
        fork
          begin
            repeat ((lead < 0) ? -lead : 0) @(posedge aclk);
            #1.0;
            core_rst_n = 1'b1;
            core_release_time = $realtime;
          end
          begin
            repeat ((lead > 0) ? lead : 0) @(posedge aclk);
            #1.0;
            start = $realtime;
            axi_read(MU_SHIFT_ADDRESS, value, response, answered);
          end
        join
        taken = ($realtime - start) / (2.0 * clk_a_period);
        $display("progress: read started %0d aclk cycles after core_rst_n rose: response %0d, data %h, %0d aclk cycles",
                 lead, response, value, taken);
        if (!answered)
          fail($sformatf("read %0d aclk cycles after core_rst_n: no response", lead));
        else if (response === OKAY && value !== MU_SHIFT_RESET)
          fail($sformatf("read %0d aclk cycles after core_rst_n: OKAY with %h", lead, value));
        else if (response === SLVERR && (value !== 32'd0 || okay_seen))
          fail($sformatf("read %0d aclk cycles after core_rst_n: SLVERR with %h%s", lead, value,
                         okay_seen ? " after an earlier start was answered OKAY" : ""));
        else if (response !== OKAY && response !== SLVERR)
          fail($sformatf("read %0d aclk cycles after core_rst_n: response %0d", lead, response));
        if (answered && response === OKAY)
          okay_seen = 1'b1;
        wait_core_ready;
      end
      if (!okay_seen)
        fail("no read around the release of core_rst_n answered OKAY");
    end
  endtask

  // ID reads started in each aclk cycle from 6 before the release of
  // core_rst_n, alone until one is taken after edge 4, and then behind a
  // MU_SHIFT write in the same cycle up to 5 cycles after the release. Edges
  // count from the rise, so edge 0 is the last one with core_rst_n low. Every
  // read must be answered OKAY with the ID, and edges 1 to 3 must each take a
  // read alone.
  task automatic check_identity_release;
    integer kind;
    integer lead;
    integer edge_number;
    reg [4:0] edges_taken;
    string how;
    reg [1:0] write_response;
    reg write_answered;
    reg [1:0] read_response;
    reg [31:0] value;
    reg read_answered;
    begin
      $display("progress: ID read at each aclk edge around the release of core_rst_n");
      edges_taken = 5'd0;
      for (kind = 0; kind < 2; kind = kind + 1) begin
        how = "alone";
        if (kind == 1)
          how = "behind a MU_SHIFT write";
        edge_number = -100;
        for (lead = -6; lead < 6 && (kind == 1 || edge_number < 5); lead = lead + 1) begin
          axi_acquire;
          core_rst_n = 1'b0;
          on_core_reset;
          #(RESET_LENGTH);
          @(posedge aclk);
          #1.0;
          fork
            begin
              repeat ((lead < 0) ? -lead : 0) @(posedge aclk);
              #1.0;
              core_rst_n = 1'b1;
              core_release_time = $realtime;
            end
            begin
              repeat ((lead > 0) ? lead : 0) @(posedge aclk);
              #1.0;
              axi_transfer(kind == 1, 1'b1, MU_SHIFT_ADDRESS, 32'd9, 4'hf, ID_ADDRESS, write_response, write_answered,
                           read_response, value, read_answered);
            end
          join
          axi_release;

          // count edges from the rise of core_rst_n, 1 ns after an aclk edge
          edge_number = $rtoi((read_address_edge - core_release_time + 1.0) / (2.0 * clk_a_period) + 100.5) - 100;
          $display("progress: ID read %s taken at aclk edge %0d of the release of core_rst_n: response %0d, data %h",
                   how, edge_number, read_response, value);
          if (!read_answered || read_response !== OKAY || value !== ID_VALUE)
            fail($sformatf("ID read %s taken at aclk edge %0d of the release of core_rst_n: answered %0d response %0d data %h",
                           how, edge_number, read_answered, read_response, value));
          if (kind == 0 && edge_number >= 0 && edge_number <= 4)
            edges_taken[edge_number] = 1'b1;
          if (kind == 1) begin
            if (!write_answered || (write_response !== OKAY && write_response !== SLVERR))
              fail($sformatf("MU_SHIFT write ahead of an ID read near the release of core_rst_n: answered %0d response %0d",
                             write_answered, write_response));
            else if (read_response_edge < write_response_edge)
              fail("ID read answered before the MU_SHIFT write taken ahead of it");
          end
          wait_core_ready;
          if (kind == 1)
            read_expect(MU_SHIFT_ADDRESS, (write_response === OKAY) ? 32'd9 : MU_SHIFT_RESET, 32'hffff_ffff, OKAY);
        end
      end
      if (edges_taken[3:1] !== 3'b111)
        fail($sformatf("ID reads alone were taken at aclk edges %b (4 down to 0) of the release, not at each of 1 to 3",
                       edges_taken));
    end
  endtask

  // LMS commits against tap writes
  function automatic [23:0] commit_composite(input integer index);
    reg [31:0] value;
    begin
      value = index * 32'h9e37_79b9 + 32'h7f4a_7c15;
      value = value ^ (value >> 15);
      value = value * 32'h2c1b_3c6d;
      commit_composite = value[23:0] ^ value[31:8];
    end
  endfunction

  function automatic [19:0] commit_reference(input integer index);
    reg [31:0] value;
    begin
      value = index * 32'h85eb_ca6b + 32'h1234_5678;
      value = value ^ (value >> 13);
      value = value * 32'hc2b2_ae35;
      commit_reference = value[19:0] ^ value[31:12];
    end
  endfunction

  // sample index of an LMS group boundary in the commits stream
  function automatic reg commit_boundary_at(input integer index);
    integer offset;
    begin
      offset = index % 1152;
      commit_boundary_at = index >= 592 && (offset == 0 || (offset >= 592 && (offset - 592) % 80 == 0));
    end
  endfunction

  function automatic [15:0] saturate16(input integer value);
    begin
      if (value > 32767)
        saturate16 = 16'h7fff;
      else if (value < -32768)
        saturate16 = 16'h8000;
      else
        saturate16 = value[15:0];
    end
  endfunction

  // Runs four LMS blocks on a fixed stream four times. Run 0 is the
  // reference. In runs 1 to 3, at every group boundary the composite
  // pauses, so that the commit is made ahead of its boundary sample, and a
  // tap of another group is written with the value it holds while the
  // boundary sample is sent a chosen number of cycles later. The write moves
  // no value, so the taps and outputs must match run 0.
  // Run 2 also holds the reference one sample past each boundary, so that
  // the filter stands idle when the boundary sample comes, and at the
  // group 6 boundary of the last block it writes new values to the taps of
  // that group while its commit is pending. Those taps must end as the
  // written values plus the update that run 0 made. Run 3 stops at the
  // group 3 boundary of the second block with a FINE_DELAY write.
  task automatic test_commits;
    integer run;
    integer index;
    integer offset;
    integer group;
    integer tap;
    integer trial;
    integer slot;
    integer delay;
    integer total;
    integer target;
    integer lane;
    integer expected_i;
    integer expected_q;
    reg boundary;
    reg moved;
    reg [31:0] value;
    reg [31:0] final_taps [0:31];
    reg [31:0] before_taps [0:3];
    reg [31:0] held_taps [0:31];
    reg [31:0] committed_taps [0:31];
    integer move_sample;
    reg [31:0] written_taps [0:3];
    reg [15:0] written_high;
    reg [15:0] written_low;
    reg [1:0] response;
    reg answered;
    begin
      case_name = "commits";
      total = 4 * 1152 + 8;
      target = 3 * 1152 + 592 + 80 * 6;
      move_sample = 1152 + 592 + 80 * 3;
      for (index = 0; index < total; index = index + 1)
        composite_memory[index] = commit_composite(index);
      for (index = 0; index < total + 64; index = index + 1)
        reference_memory[index] = commit_reference(index);
      composite_total = total;
      reference_total = total + 64;
      gap_total = 0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        written_high = 16'h0d00 - lane * 16'h0123;
        written_low = 16'hf300 + lane * 16'h0321;
        written_taps[lane] = {written_high, written_low};
      end
      for (run = 0; run < 4; run = run + 1) begin
        if (run == 0)
          $display("progress: commits run 0, reference");
        else if (run == 1)
          $display("progress: commits run 1, tap writes at the group boundaries");
        else if (run == 2)
          $display("progress: commits run 2, tap writes with the filter idle, new taps at sample %0d", target);
        else
          $display("progress: commits run 3, FINE_DELAY moved at sample %0d while its commit is pending", move_sample);
        if (run > 0)
          fresh_reset;
        reset_case_state;
        compare_enable = (run > 0);
        record_enable = (run == 0);
        track_enable = 1'b0;
        start_reference(1'b0, 1'b0);
        write_register(MU_SHIFT_ADDRESS, 32'd22);
        while (reference_taken < 32)
          @(negedge neighbour_clock);
        write_control(32'h0000_0001);
        trial = 0;
        slot = 0;
        for (index = 0; index < total; index = index + 1) begin
          offset = index % 1152;
          boundary = commit_boundary_at(index);

          // stop the reference one sample past the next boundary
          if (run == 2 && commit_boundary_at(index + 40))
            reference_stop = index + 41;

          // taps in force between two commits
          if (run == 3 && index == move_sample - 69) begin
            wait_quiet;
            for (tap = 0; tap < 32; tap = tap + 1)
              read_register(TAP_ADDRESS + 4 * tap, held_taps[tap]);
          end

          // Move the delay while the group 3 commit is made but not yet in
          // force. The pass of the sample before its boundary has been
          // subtracted, so the group is committed and stays, and the taps
          // read back as the committed ones moved. The block is abandoned.
          if (run == 3 && index == move_sample) begin
            wait_quiet;
            moved = 1'b0;
            for (tap = 0; tap < 32; tap = tap + 1) begin
              read_register(TAP_ADDRESS + 4 * tap, committed_taps[tap]);
              if (committed_taps[tap] !== held_taps[tap])
                moved = 1'b1;
            end
            if (!moved)
              fail($sformatf("commits: no tap changed by the group 3 commit before sample %0d", index));
            write_register(FINE_DELAY_ADDRESS, 32'd5);
            for (tap = 0; tap < 32; tap = tap + 1)
              read_expect(TAP_ADDRESS + 4 * tap, (tap + 5 <= 31) ? committed_taps[tap + 5] : 32'd0, 32'hffff_ffff, OKAY);
            $display("progress: commits: FINE_DELAY 0 to 5 at sample %0d, 32 taps read back", index);
            break;
          end

          if (boundary) begin
            wait_quiet;
            group = (offset == 0) ? 7 : (offset - 592) / 80;
            tap = (group == 0) ? 0 : 32 - 4 * group;
            read_register(TAP_ADDRESS + 4 * tap, value);

            // group 6 of the last block before its commit
            if (run == 0 && index == target - 80)
              for (lane = 0; lane < 4; lane = lane + 1)
                read_register(TAP_ADDRESS + 4 * (4 + lane), before_taps[lane]);

            // new values while the group 6 commit is pending
            if (run == 2 && index == target) begin
              for (lane = 0; lane < 4; lane = lane + 1)
                write_register(TAP_ADDRESS + 4 * (4 + lane), written_taps[lane]);
              compare_enable = 1'b0;
            end

            // Choose the delay of the boundary sample. Run 2 sweeps 4 to 27
            // cycles over groups 0 to 6 alone, because the centroid holds a
            // tap write back at the group 7 boundary.
            if (run == 1) begin
              delay = trial % 32;
            end else if (group == 7) begin
              delay = 0;
            end else begin
              delay = 4 + slot % 24;
              slot = slot + 1;
            end

            if (run > 0) begin
              @(negedge aclk);
              axi_acquire;
              axi_start_now = 1'b1;
              fork
                axi_transfer(1'b1, 1'b0, TAP_ADDRESS + 4 * tap, value, 4'hf, 12'd0, response, answered,
                             agent_read_response, agent_read_data, agent_read_answered);
                begin
                  repeat (delay) @(negedge neighbour_clock);
                  send_sample(composite_memory[index], 8);
                end
              join
              axi_release;
              if (!answered || response !== OKAY)
                fail($sformatf("commits: tap %0d write at sample %0d, response %0d answered %0d", tap, index, response, answered));
              $display("progress: commits: tap %0d written as sample %0d is sent %0d cycles later, %0d outputs so far",
                       tap, index, delay, outputs_seen);
              trial = trial + 1;
            end else begin
              send_sample(composite_memory[index], 8);
            end

            // let the reference run again ahead of the next sample
            if (run == 2) begin
              reference_stop = -1;
              while (reference_taken < index + 2)
                @(negedge neighbour_clock);
              repeat (8) @(negedge neighbour_clock);
            end
          end else begin
            send_sample(composite_memory[index], 8);
          end
          if (index % 1152 == 1151)
            $display("progress: commits run %0d: %0d of %0d samples sent", run, index + 1, total);
        end
        wait_quiet;
        record_enable = 1'b0;
        if (run == 3) begin
          compare_enable = 1'b0;
          stop_reference;
          continue;
        end
        if (run == 0)
          output_total = outputs_seen;
        else if (outputs_seen != output_total)
          fail($sformatf("commits: %0d outputs, %0d without the boundary writes", outputs_seen, output_total));
        read_register(SAMPLE_COUNT_ADDRESS, value);
        if (value != total)
          fail($sformatf("commits run %0d: SAMPLE_COUNT %0d, %0d sent", run, value, total));
        read_expect(STATUS_ADDRESS, 32'd0, 32'h0000_0003, OKAY);

        // taps against run 0, and group 6 of run 2 against its written values
        for (tap = 0; tap < 32; tap = tap + 1) begin
          read_register(TAP_ADDRESS + 4 * tap, value);
          if (run == 0) begin
            final_taps[tap] = value;
          end else if (run == 2 && tap >= 4 && tap < 8) begin
            lane = tap - 4;
            expected_i = $signed(written_taps[lane][15:0]) + $signed(final_taps[tap][15:0]) - $signed(before_taps[lane][15:0]);
            expected_q = $signed(written_taps[lane][31:16]) + $signed(final_taps[tap][31:16]) - $signed(before_taps[lane][31:16]);
            if (value !== {saturate16(expected_q), saturate16(expected_i)})
              fail($sformatf("commits: tap %0d is %h after a write of %h before its commit, expected %h (update %h to %h in run 0)",
                             tap, value, written_taps[lane], {saturate16(expected_q), saturate16(expected_i)}, before_taps[lane], final_taps[tap]));
          end else if (value !== final_taps[tap]) begin
            fail($sformatf("commits: tap %0d is %h after the boundary writes, %h without them", tap, value, final_taps[tap]));
          end
        end
        if (run == 0 && final_taps[0] == 32'd0 && final_taps[31] == 32'd0)
          fail("commits: the taps did not move");

        // the group 6 update must be known and not zero
        if (run == 0) begin
          moved = 1'b0;
          for (lane = 0; lane < 4; lane = lane + 1) begin
            if (final_taps[4 + lane] !== before_taps[lane])
              moved = 1'b1;
            if (final_taps[4 + lane][15:0] == 16'h7fff || final_taps[4 + lane][15:0] == 16'h8000
                || final_taps[4 + lane][31:16] == 16'h7fff || final_taps[4 + lane][31:16] == 16'h8000)
              fail($sformatf("commits: tap %0d saturated in run 0, so its update is not known", 4 + lane));
          end
          if (!moved)
            fail("commits: the group 6 commit of the last block moved no tap");
        end
        compare_enable = 1'b0;
        stop_reference;
      end
    end
  endtask

  // re-centring state: taps and delay in force, as the bench expects them
  integer recentre_tap_i [0:31];
  integer recentre_tap_q [0:31];
  integer recentre_delay = 0;
  integer recentre_set = 0;

  function automatic [31:0] recentre_hash(input integer index, input integer salt);
    reg [31:0] value;
    begin
      value = index * 32'h9e37_79b9 + salt * 32'h85eb_ca6b + 32'h2545_f491;
      value = value ^ (value >> 16);
      value = value * 32'h7feb_352d;
      value = value ^ (value >> 15);
      value = value * 32'h846c_a68b;
      recentre_hash = value ^ (value >> 16);
    end
  endfunction

  function automatic integer reference_part(input [9:0] part);
    begin
      reference_part = $signed(part);
    end
  endfunction

  // saturated residual e[n] of composite sample n, Q in bits 31:16, under
  // the recentre taps for set -1 and under setting set otherwise
  function automatic [31:0] residual_word(input integer n, input integer delay, input integer set);
    integer k;
    integer index;
    integer x_i;
    integer x_q;
    integer tap_i;
    integer tap_q;
    reg signed [47:0] acc_i;
    reg signed [47:0] acc_q;
    reg signed [47:0] residual_i;
    reg signed [47:0] residual_q;
    begin
      acc_i = 0;
      acc_q = 0;
      for (k = 0; k < 32; k = k + 1) begin
        index = n - delay - k;
        if (index >= 0) begin
          x_i = reference_part(reference_memory[index][9:0]);
          x_q = reference_part(reference_memory[index][19:10]);
          tap_i = (set < 0) ? recentre_tap_i[k] : setting_tap_i[32 * set + k];
          tap_q = (set < 0) ? recentre_tap_q[k] : setting_tap_q[32 * set + k];
          acc_i = acc_i + tap_i * x_i - tap_q * x_q;
          acc_q = acc_q + tap_i * x_q + tap_q * x_i;
        end
      end
      residual_i = 16 * $signed(composite_memory[n][11:0]) - ((acc_i + 256) >>> 9);
      residual_q = 16 * $signed(composite_memory[n][23:12]) - ((acc_q + 256) >>> 9);
      residual_word = {saturate16(residual_q), saturate16(residual_i)};
    end
  endfunction

  // pass-through output of composite sample n
  function automatic [31:0] residual_output(input integer n, input integer delay, input integer set);
    reg [31:0] residual;
    reg signed [47:0] y_i;
    reg signed [47:0] y_q;
    begin
      residual = residual_word(n, delay, set);
      y_i = ($signed(residual[15:0]) * 32767 + 16384) >>> 15;
      y_q = ($signed(residual[31:16]) * 32767 + 16384) >>> 15;
      residual_output = {saturate16(y_q), saturate16(y_i)};
    end
  endfunction

  function automatic [31:0] recentre_output(input integer n);
    begin
      recentre_output = residual_output(n, recentre_delay, -1);
    end
  endfunction

  // Sends count samples. With check set, each output is compared with the
  // residual of its sample under the taps and delay that the bench holds.
  task automatic recentre_send(input integer count, input reg check);
    integer index;
    integer n;
    begin
      for (index = 0; index < count; index = index + 1) begin
        n = samples_sent;
        if (check)
          output_memory[n] = recentre_output(n);
        send_sample(composite_memory[n], 8);
      end
      wait_quiet;
    end
  endtask

  // loads a new random tap set in a gap
  task automatic recentre_load_taps;
    integer k;
    reg [31:0] word;
    reg [15:0] tap_i;
    reg [15:0] tap_q;
    begin
      recentre_set = recentre_set + 1;
      for (k = 0; k < 32; k = k + 1) begin
        word = recentre_hash(k, 100 + recentre_set);
        tap_i = {{5{word[10]}}, word[10:0]};
        tap_q = {{5{word[26]}}, word[26:16]};
        recentre_tap_i[k] = $signed(tap_i);
        recentre_tap_q[k] = $signed(tap_q);
        write_register(TAP_ADDRESS + 4 * k, {tap_q, tap_i});
      end
      $display("progress: recentre: tap set %0d written at FINE_DELAY %0d", recentre_set, recentre_delay);
    end
  endtask

  // reads every tap into the bench's copy
  task automatic recentre_read_taps;
    integer k;
    reg [31:0] value;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        read_register(TAP_ADDRESS + 4 * k, value);
        recentre_tap_i[k] = $signed(value[15:0]);
        recentre_tap_q[k] = $signed(value[31:16]);
      end
    end
  endtask

  task automatic recentre_check_taps(input string when);
    integer k;
    reg [31:0] expected;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        expected = {saturate16(recentre_tap_q[k]), saturate16(recentre_tap_i[k])};
        read_expect(TAP_ADDRESS + 4 * k, expected, 32'hffff_ffff, OKAY);
      end
      $display("progress: recentre: 32 taps read back %s", when);
    end
  endtask

  // Writes FINE_DELAY in a gap and moves the bench's taps by the change of
  // the stored delay: w'[k] = w[k + s], zero where k + s leaves 0 to 31.
  task automatic recentre_move(input [31:0] written);
    integer stored;
    integer shift;
    integer k;
    integer moved_i [0:31];
    integer moved_q [0:31];
    begin
      stored = written[9:0];
      if (stored > 767)
        stored = 767;
      shift = stored - recentre_delay;
      for (k = 0; k < 32; k = k + 1) begin
        if (k + shift >= 0 && k + shift <= 31) begin
          moved_i[k] = recentre_tap_i[k + shift];
          moved_q[k] = recentre_tap_q[k + shift];
        end else begin
          moved_i[k] = 0;
          moved_q[k] = 0;
        end
      end
      for (k = 0; k < 32; k = k + 1) begin
        recentre_tap_i[k] = moved_i[k];
        recentre_tap_q[k] = moved_q[k];
      end
      $display("progress: recentre: FINE_DELAY %0d to %0d (written %0d), shift %0d, after %0d samples",
               recentre_delay, stored, written, shift, samples_sent);
      recentre_delay = stored;
      write_register(FINE_DELAY_ADDRESS, written);
      read_expect(FINE_DELAY_ADDRESS, stored, 32'hffff_ffff, OKAY);
      recentre_check_taps($sformatf("after a shift of %0d", shift));
    end
  endtask

  // Re-centring: FINE_DELAY writes in gaps of the composite input move the
  // taps, which are read back over AXI and seen in the residual. A pass-through
  // coefficient set at RATIO 1.0 puts every residual on the narrow output.
  task automatic test_recentre;
    integer index;
    integer total;
    integer loaded_i [0:31];
    integer loaded_q [0:31];
    reg moved;
    reg [31:0] value;
    begin
      case_name = "recentre";
      total = 2600;
      for (index = 0; index < total; index = index + 1) begin
        value = recentre_hash(index, 1);
        composite_memory[index] = {value[27:16] % 12'd1024 - 12'd512, value[11:0] % 12'd1024 - 12'd512};
      end
      for (index = 0; index < total + 64; index = index + 1)
        reference_memory[index] = recentre_hash(index, 2);
      composite_total = total;
      reference_total = total + 64;
      gap_total = 0;
      reset_case_state;
      output_total = total;
      compare_enable = 1'b1;

      // pass-through phase 0 in the spare bank, then swap
      write_register(COEFFICIENT_ADDRESS, 32'h0000_7fff);
      for (index = 1; index < 4; index = index + 1)
        write_register(COEFFICIENT_ADDRESS + 4 * index, 32'd0);
      write_register(CTRL_ADDRESS, 32'h0000_0010);
      read_expect(STATUS_ADDRESS, 32'h0000_0100, 32'h0000_0100, OKAY);
      write_register(RATIO_ADDRESS, 32'h0100_0000);
      track_ratio = 32'h0100_0000;

      // taps and delay before the first sample
      recentre_delay = 100;
      write_register(FINE_DELAY_ADDRESS, 32'd100);
      recentre_load_taps;
      recentre_check_taps("as written");
      start_reference(1'b0, 1'b0);
      while (reference_taken < 32)
        @(negedge neighbour_clock);
      recentre_send(160, 1'b1);

      // shifts inside the tap span, both ways, and no change
      recentre_move(105);
      recentre_send(120, 1'b1);
      recentre_move(96);
      recentre_send(120, 1'b1);
      recentre_move(96);
      recentre_send(80, 1'b1);
      recentre_move(127);
      recentre_send(80, 1'b1);
      recentre_load_taps;
      recentre_move(96);
      recentre_send(80, 1'b1);

      // changes of 32 or more clear the taps
      recentre_load_taps;
      recentre_move(128);
      recentre_send(80, 1'b1);
      recentre_load_taps;
      recentre_move(96);
      recentre_send(80, 1'b1);
      recentre_load_taps;
      recentre_move(760);
      recentre_send(60, 1'b1);

      // a value above 767 stores 767, and the shift follows the stored value
      recentre_load_taps;
      recentre_move(1000);
      recentre_send(100, 1'b1);
      recentre_load_taps;
      recentre_move(40);
      recentre_send(60, 1'b1);

      // taps from LMS commits move as well
      $display("progress: recentre: LMS blocks at FINE_DELAY %0d", recentre_delay);
      recentre_load_taps;
      write_control(32'h0000_0001);
      compare_enable = 1'b0;
      recentre_send(1152 + 120, 1'b0);
      for (index = 0; index < 32; index = index + 1) begin
        loaded_i[index] = recentre_tap_i[index];
        loaded_q[index] = recentre_tap_q[index];
      end
      recentre_read_taps;
      moved = 1'b0;
      for (index = 0; index < 32; index = index + 1)
        if (recentre_tap_i[index] != loaded_i[index] || recentre_tap_q[index] != loaded_q[index])
          moved = 1'b1;
      if (!moved)
        fail("recentre: the LMS block committed no change to the taps");
      recentre_move(34);
      write_control(32'h0000_0000);
      recentre_check_taps("after the LMS is stopped");
      output_index = outputs_seen;
      compare_enable = 1'b1;
      recentre_send(total - samples_sent, 1'b1);

      // counts and status
      if (output_index != output_total)
        fail($sformatf("recentre: %0d outputs checked up to %0d, %0d expected", output_index, outputs_seen, output_total));
      read_register(SAMPLE_COUNT_ADDRESS, value);
      if (value != samples_sent)
        fail($sformatf("recentre: SAMPLE_COUNT %0d, %0d samples sent", value, samples_sent));
      read_expect(STATUS_ADDRESS, 32'd0, 32'h0000_0003, OKAY);
      stop_reference;
      $display("progress: recentre done: %0d samples, %0d outputs", samples_sent, outputs_seen);
    end
  endtask

  // register contents before and after writes that must change nothing
  localparam integer SNAPSHOT_SIZE = 43;
  reg [31:0] snapshot [0:SNAPSHOT_SIZE-1];

  function automatic [11:0] snapshot_address(input integer index);
    begin
      if (index < 10)
        snapshot_address = CTRL_ADDRESS + 4 * index;
      else if (index < 42)
        snapshot_address = TAP_ADDRESS + 4 * (index - 10);
      else
        snapshot_address = COEFFICIENT_ADDRESS + 4 * 10;
    end
  endfunction

  task automatic take_snapshot;
    integer index;
    begin
      for (index = 0; index < SNAPSHOT_SIZE; index = index + 1)
        read_register(snapshot_address(index), snapshot[index]);
    end
  endtask

  task automatic check_snapshot(input string label);
    integer index;
    reg [31:0] value;
    begin
      for (index = 0; index < SNAPSHOT_SIZE; index = index + 1) begin
        read_register(snapshot_address(index), value);
        if (value !== snapshot[index])
          fail($sformatf("%s: %h reads %h, was %h", label, snapshot_address(index), value, snapshot[index]));
      end
    end
  endtask

  // An ID read raised lag aclk cycles after a register write starts. The
  // read waits for the write, so its response may not come first.
  task automatic identity_behind_write(input [11:0] address, input [31:0] data, input [1:0] expected,
                                       input integer lag, input string label);
    reg [1:0] write_response;
    reg write_answered;
    reg [1:0] read_response;
    reg [31:0] value;
    reg read_answered;
    begin
      axi_acquire;
      read_lag = lag;
      axi_transfer(1'b1, 1'b1, address, data, 4'hf, ID_ADDRESS, write_response, write_answered,
                   read_response, value, read_answered);
      read_lag = 0;
      axi_release;
      if (!write_answered || write_response !== expected)
        fail($sformatf("%s: write %h to %h with an ID read %0d cycles behind: answered %0d response %0d, expected %0d",
                       label, data, address, lag, write_answered, write_response, expected));
      if (!read_answered || read_response !== OKAY || value !== ID_VALUE)
        fail($sformatf("%s: ID read %0d cycles behind a write to %h: answered %0d response %0d data %h",
                       label, lag, address, read_answered, read_response, value));
      else if (write_answered && read_response_edge < write_response_edge)
        fail($sformatf("%s: ID read %0d cycles behind a write to %h answered %0.3f ns before the write",
                       label, lag, address, write_response_edge - read_response_edge));
    end
  endtask

  // register interface
  task automatic test_axi;
    integer tap;
    integer index;
    integer address;
    reg [31:0] value;
    reg [1:0] write_response;
    reg write_answered;
    reg [1:0] read_response;
    reg [31:0] read_data;
    reg read_answered;
    begin
      $display("progress: reset values");
      check_reset_values(1'b0);

      // read and write
      $display("progress: read and write");
      write_register(FINE_DELAY_ADDRESS, 32'd5);
      read_expect(FINE_DELAY_ADDRESS, 32'd5, 32'hffff_ffff, OKAY);
      write_register(FINE_DELAY_ADDRESS, 32'd767);
      read_expect(FINE_DELAY_ADDRESS, 32'd767, 32'hffff_ffff, OKAY);
      write_register(FINE_DELAY_ADDRESS, 32'd800);
      read_expect(FINE_DELAY_ADDRESS, 32'd767, 32'hffff_ffff, OKAY);
      write_register(FINE_DELAY_ADDRESS, 32'd1023);
      read_expect(FINE_DELAY_ADDRESS, 32'd767, 32'hffff_ffff, OKAY);
      write_register(FINE_DELAY_ADDRESS, 32'd0);
      read_expect(FINE_DELAY_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      write_register(MU_SHIFT_ADDRESS, 32'hffff_ffff);
      read_expect(MU_SHIFT_ADDRESS, 32'h0000_001f, 32'hffff_ffff, OKAY);
      write_register(MU_SHIFT_ADDRESS, 32'd3);
      read_expect(MU_SHIFT_ADDRESS, 32'd3, 32'hffff_ffff, OKAY);
      write_register(RATIO_ADDRESS, 32'ha5c3_5a3c);
      read_expect(RATIO_ADDRESS, 32'ha5c3_5a3c, 32'hffff_ffff, OKAY);
      write_register(RATIO_ADDRESS, RATIO_RESET);
      read_expect(RATIO_ADDRESS, RATIO_RESET, 32'hffff_ffff, OKAY);
      write_register(DRIFT_GAIN_ADDRESS, 32'hffff_ffff);
      read_expect(DRIFT_GAIN_ADDRESS, 32'h0000_ffff, 32'hffff_ffff, OKAY);
      write_register(DRIFT_GAIN_ADDRESS, 32'h0000_0000);
      for (tap = 0; tap < 32; tap = tap + 1)
        write_register(TAP_ADDRESS + 4 * tap, tap_pattern(tap));
      for (tap = 0; tap < 32; tap = tap + 1)
        read_expect(TAP_ADDRESS + 4 * tap, tap_pattern(tap), 32'hffff_ffff, OKAY);
      write_register(CTRL_ADDRESS, 32'h0000_0001);
      read_expect(CTRL_ADDRESS, 32'h0000_0001, 32'hffff_ffff, OKAY);
      control_shadow = 32'h0000_0001;
      switch_clock(1'b1);
      read_expect(CTRL_ADDRESS, 32'h0000_0003, 32'hffff_ffff, OKAY);
      switch_clock(1'b0);
      read_expect(CTRL_ADDRESS, 32'h0000_0001, 32'hffff_ffff, OKAY);
      write_register(CTRL_ADDRESS, 32'h0000_0000);
      control_shadow = 32'h0000_0000;
      read_expect(CTRL_ADDRESS, 32'h0000_0000, 32'hffff_ffff, OKAY);

      // read-only registers keep their values
      $display("progress: read-only registers");
      write_register(DRIFT_ADDRESS, 32'h1234_5678);
      read_expect(DRIFT_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      write_register(CENTROID_ADDRESS, 32'hffff_ffff);
      read_expect(CENTROID_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      write_register(SAMPLE_COUNT_ADDRESS, 32'h0000_0100);
      read_expect(SAMPLE_COUNT_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      write_register(OUTPUT_COUNT_ADDRESS, 32'h0000_0100);
      read_expect(OUTPUT_COUNT_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      write_register(STATUS_ADDRESS, 32'hffff_fff8);
      read_expect(STATUS_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);

      // ID ignores full-strobe writes and refuses partial ones
      $display("progress: identity register");
      read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, OKAY);
      read_expect(ID_ADDRESS | 12'h003, ID_VALUE, 32'hffff_ffff, OKAY);
      take_snapshot;
      write_expect(ID_ADDRESS, 32'hffff_ffff, 4'hf, OKAY);
      write_expect(ID_ADDRESS, 32'h0000_0000, 4'hf, OKAY);
      write_expect(ID_ADDRESS, ~ID_VALUE, 4'hf, OKAY);
      read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, OKAY);
      write_expect(ID_ADDRESS, 32'h0000_0000, 4'h1, SLVERR);
      write_expect(ID_ADDRESS, 32'h0000_0000, 4'h3, SLVERR);
      write_expect(ID_ADDRESS, 32'h0000_0000, 4'h7, SLVERR);
      write_expect(ID_ADDRESS, 32'h0000_0000, 4'he, SLVERR);
      write_expect(ID_ADDRESS, 32'h0000_0000, 4'h0, SLVERR);
      read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, OKAY);
      read_expect(ID_ADDRESS | 12'h400, 32'd0, 32'hffff_ffff, SLVERR);
      check_snapshot("after the writes to ID");

      // strobes other than 0xF on registers
      $display("progress: partial strobes");
      // a change of 100 clears the taps, and refused writes move nothing
      write_register(FINE_DELAY_ADDRESS, 32'd100);
      read_expect(TAP_ADDRESS + 8, 32'd0, 32'hffff_ffff, OKAY);
      write_register(TAP_ADDRESS + 8, tap_pattern(2));
      write_expect(FINE_DELAY_ADDRESS, 32'd200, 4'h1, SLVERR);
      write_expect(FINE_DELAY_ADDRESS, 32'd201, 4'h3, SLVERR);
      write_expect(FINE_DELAY_ADDRESS, 32'd202, 4'h7, SLVERR);
      write_expect(FINE_DELAY_ADDRESS, 32'd203, 4'he, SLVERR);
      write_expect(FINE_DELAY_ADDRESS, 32'd204, 4'h0, SLVERR);
      read_expect(FINE_DELAY_ADDRESS, 32'd100, 32'hffff_ffff, OKAY);
      read_expect(TAP_ADDRESS + 8, tap_pattern(2), 32'hffff_ffff, OKAY);
      write_expect(TAP_ADDRESS + 8, 32'h0000_0000, 4'h3, SLVERR);
      read_expect(TAP_ADDRESS + 8, tap_pattern(2), 32'hffff_ffff, OKAY);
      write_expect(CTRL_ADDRESS, 32'h0000_0012, 4'h1, SLVERR);
      read_expect(CTRL_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(STATUS_ADDRESS, 32'd0, 32'h0000_0300, OKAY);

      // unmapped offsets
      $display("progress: unmapped offsets");
      for (index = 0; index < 9; index = index + 1) begin
        case (index)
          0: address = 12'h02c;
          1: address = 12'h034;
          2: address = 12'h03c;
          3: address = 12'h0c0;
          4: address = 12'h0fc;
          5: address = 12'h100;
          6: address = 12'h400;
          7: address = 12'h7fc;
          default: address = 12'h030;
        endcase
        write_expect(address, 32'hffff_ffff, 4'hf, SLVERR);
        read_expect(address, 32'd0, 32'hffff_ffff, SLVERR);
      end
      read_expect(FINE_DELAY_ADDRESS, 32'd100, 32'hffff_ffff, OKAY);
      read_expect(CTRL_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);

      // a write and a read in the same cycle
      $display("progress: write and read in the same cycle");
      axi_acquire;
      axi_transfer(1'b1, 1'b1, FINE_DELAY_ADDRESS, 32'd321, 4'hf, FINE_DELAY_ADDRESS,
                   write_response, write_answered, read_response, read_data, read_answered);
      axi_release;
      if (!write_answered || write_response !== OKAY || !read_answered || read_response !== OKAY || read_data !== 32'd321)
        fail($sformatf("write and read together: write %0d/%0d, read %0d/%0d data %h, expected 321",
                       write_answered, write_response, read_answered, read_response, read_data));
      axi_acquire;
      axi_transfer(1'b1, 1'b1, TAP_ADDRESS + 4 * 7, 32'h0bad_cafe, 4'hf, TAP_ADDRESS + 4 * 7,
                   write_response, write_answered, read_response, read_data, read_answered);
      axi_release;
      if (!write_answered || write_response !== OKAY || !read_answered || read_response !== OKAY || read_data !== 32'h0bad_cafe)
        fail($sformatf("tap write and read together: read %0d/%0d data %h", read_answered, read_response, read_data));

      // address and data apart, and responses held back
      $display("progress: write address and data apart, responses held back");
      axi_skew = 3;
      write_register(RATIO_ADDRESS, 32'h0311_2233);
      axi_skew = -3;
      write_register(DRIFT_GAIN_ADDRESS, 32'h0000_1234);
      axi_skew = 0;
      read_expect(RATIO_ADDRESS, 32'h0311_2233, 32'hffff_ffff, OKAY);
      read_expect(DRIFT_GAIN_ADDRESS, 32'h0000_1234, 32'hffff_ffff, OKAY);
      axi_ready_delay = 6;
      write_register(RATIO_ADDRESS, RATIO_RESET);
      read_expect(RATIO_ADDRESS, RATIO_RESET, 32'hffff_ffff, OKAY);
      write_expect(12'h0fc, 32'd1, 4'hf, SLVERR);
      read_expect(12'h0fc, 32'd0, 32'hffff_ffff, SLVERR);
      axi_ready_delay = 0;
      write_register(DRIFT_GAIN_ADDRESS, 32'h0000_0000);

      // coefficient window
      $display("progress: coefficient window");
      for (index = 0; index < 24; index = index + 1)
        write_register(COEFFICIENT_ADDRESS + 4 * coefficient_word(index), 32'h1000_0000 + index * 32'h0003_0007);
      for (index = 0; index < 24; index = index + 1)
        read_expect(COEFFICIENT_ADDRESS + 4 * coefficient_word(index), 32'h1000_0000 + index * 32'h0003_0007, 32'hffff_ffff, OKAY);
      write_register(COEFFICIENT_ADDRESS + 4 * 33, 32'hffff_ffff);
      write_expect(COEFFICIENT_ADDRESS + 4 * 33, 32'h1234_5678, 4'h5, OKAY);
      read_expect(COEFFICIENT_ADDRESS + 4 * 33, 32'hff34_ff78, 32'hffff_ffff, OKAY);
      write_expect(COEFFICIENT_ADDRESS + 4 * 33, 32'habcd_ef01, 4'h8, OKAY);
      read_expect(COEFFICIENT_ADDRESS + 4 * 33, 32'hab34_ff78, 32'hffff_ffff, OKAY);
      axi_acquire;
      axi_transfer(1'b1, 1'b1, COEFFICIENT_ADDRESS + 4 * 34, 32'h600d_f00d, 4'hf, COEFFICIENT_ADDRESS + 4 * 34,
                   write_response, write_answered, read_response, read_data, read_answered);
      axi_release;
      if (!read_answered || read_response !== OKAY || read_data !== 32'h600d_f00d)
        fail($sformatf("coefficient write and read together: read data %h", read_data));

      // swap, load the other bank, swap back
      $display("progress: bank swap");
      write_register(CTRL_ADDRESS, 32'h0000_0010);
      read_expect(STATUS_ADDRESS, 32'h0000_0100, 32'h0000_0100, OKAY);
      read_expect(CTRL_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      for (index = 0; index < 24; index = index + 1)
        write_register(COEFFICIENT_ADDRESS + 4 * coefficient_word(index), 32'h2000_0000 + index * 32'h0005_000b);
      for (index = 0; index < 24; index = index + 1)
        read_expect(COEFFICIENT_ADDRESS + 4 * coefficient_word(index), 32'h2000_0000 + index * 32'h0005_000b, 32'hffff_ffff, OKAY);
      write_register(CTRL_ADDRESS, 32'h0000_0010);
      read_expect(STATUS_ADDRESS, 32'h0000_0000, 32'h0000_0100, OKAY);
      for (index = 0; index < 24; index = index + 1)
        read_expect(COEFFICIENT_ADDRESS + 4 * coefficient_word(index), 32'h1000_0000 + index * 32'h0003_0007, 32'hffff_ffff, OKAY);

      // sticky bits and write-one-to-clear
      $display("progress: sticky bits");
      set_sticky_bits;
      read_expect(STATUS_ADDRESS, 32'h0000_0007, 32'h0000_0007, OKAY);
      write_register(STATUS_ADDRESS, 32'h0000_0000);
      read_expect(STATUS_ADDRESS, 32'h0000_0007, 32'h0000_0007, OKAY);
      write_register(STATUS_ADDRESS, 32'h0000_0001);
      read_expect(STATUS_ADDRESS, 32'h0000_0006, 32'h0000_0007, OKAY);
      write_register(STATUS_ADDRESS, 32'h0000_0004);
      read_expect(STATUS_ADDRESS, 32'h0000_0002, 32'h0000_0007, OKAY);
      write_register(STATUS_ADDRESS, 32'h0000_0002);
      read_expect(STATUS_ADDRESS, 32'h0000_0000, 32'h0000_0007, OKAY);
      set_sticky_bits;
      write_register(STATUS_ADDRESS, 32'hffff_ffff);
      read_expect(STATUS_ADDRESS, 32'h0000_0000, 32'h0000_0307, OKAY);

      // accesses while the core is in reset
      $display("progress: accesses while the core is in reset");
      core_rst_n = 1'b0;
      on_core_reset;
      read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, OKAY);
      #(RESET_LENGTH);
      write_expect(FINE_DELAY_ADDRESS, 32'd77, 4'hf, SLVERR);
      read_expect(FINE_DELAY_ADDRESS, 32'd0, 32'hffff_ffff, SLVERR);
      read_expect(RATIO_ADDRESS, 32'd0, 32'hffff_ffff, SLVERR);
      write_expect(COEFFICIENT_ADDRESS, 32'd77, 4'hf, SLVERR);
      read_expect(COEFFICIENT_ADDRESS, 32'd0, 32'hffff_ffff, SLVERR);
      write_expect(CTRL_ADDRESS, 32'h0000_0002, 4'hf, SLVERR);
      read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, OKAY);
      write_expect(ID_ADDRESS, 32'hffff_ffff, 4'hf, OKAY);
      write_expect(ID_ADDRESS, 32'hffff_ffff, 4'h7, SLVERR);
      identity_behind_write(FINE_DELAY_ADDRESS, 32'd77, SLVERR, 0, "in core reset");
      identity_behind_write(FINE_DELAY_ADDRESS, 32'd77, SLVERR, 3, "in core reset");
      read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, OKAY);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      wait_core_ready;
      read_expect(FINE_DELAY_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(CTRL_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      read_expect(STATUS_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      if (pause_count < 2)
        fail($sformatf("%0d switch_pause pulses, expected 2", pause_count));
    end
  endtask

  function automatic [31:0] tap_pattern(input integer tap);
    reg [15:0] high;
    reg [15:0] low;
    begin
      high = 16'h8000 + tap * 16'h0421;
      low = 16'h7fff - tap * 16'h0313;
      tap_pattern = {high, low};
    end
  endfunction

  function automatic integer coefficient_word(input integer index);
    begin
      if (index < 8)
        coefficient_word = index;
      else if (index < 16)
        coefficient_word = 504 + (index - 8);
      else
        coefficient_word = (index * 37) % 512;
    end
  endfunction

  // Sets all three sticky bits: a composite sample with no reference
  // underruns, samples two cycles apart overrun, and a ratio of zero clamps.
  task automatic set_sticky_bits;
    integer index;
    begin
      write_register(RATIO_ADDRESS, 32'd0);
      write_register(FINE_DELAY_ADDRESS, 32'd0);
      reset_case_state;
      track_enable = 1'b0;
      compare_enable = 1'b0;
      stop_reference;
      for (index = 0; index < 24; index = index + 1)
        send_sample(next_random(0), 2);
      wait_quiet;
      write_register(RATIO_ADDRESS, RATIO_RESET);
    end
  endtask

  // clip flags
  function automatic reg full_scale(input [23:0] word);
    begin
      full_scale = word[11:0] == 12'h800 || word[11:0] == 12'h7ff || word[23:12] == 12'h800 || word[23:12] == 12'h7ff;
    end
  endfunction

  // Output of sample word after sample previous, with the taps at zero so that
  // e[n] = 16 d[n], at RATIO 1.0 with phase 0 coefficients flag_tap0 and
  // flag_tap1. Bit 32 is set when sat16 clips I or Q.
  function automatic [32:0] flag_output(input [23:0] word, input [23:0] previous);
    reg signed [47:0] tap0;
    reg signed [47:0] tap1;
    reg signed [47:0] residual0;
    reg signed [47:0] residual1;
    reg signed [47:0] sum;
    integer part;
    begin
      flag_output = 33'd0;
      tap0 = flag_tap0;
      tap1 = flag_tap1;
      for (part = 0; part < 2; part = part + 1) begin
        residual0 = part ? 16 * $signed(word[23:12]) : 16 * $signed(word[11:0]);
        residual1 = part ? 16 * $signed(previous[23:12]) : 16 * $signed(previous[11:0]);
        sum = (tap0 * residual0 + tap1 * residual1 + 16384) >>> 15;
        if (sum > 32767 || sum < -32768)
          flag_output[32] = 1'b1;
        if (part)
          flag_output[31:16] = saturate16(sum);
        else
          flag_output[15:0] = saturate16(sum);
      end
    end
  endfunction

  // expected output and flags of the next sample taken
  task automatic flag_record(input [23:0] word);
    reg [32:0] result;
    begin
      result = flag_output(word, flag_last);
      if (samples_sent < MAX_OUTPUT)
        output_memory[samples_sent] = result[31:0];
      if (full_scale(word))
        flag_expected[0] = 1'b1;
      if (result[32])
        flag_expected[1] = 1'b1;
      flag_last = word;
    end
  endtask

  task automatic flag_send(input [23:0] word);
    begin
      flag_record(word);
      send_sample(word, 8);
    end
  endtask

  // Samples on the pins at chosen neighbour clock edges, in rising order
  integer schedule_edge [0:7];
  reg [23:0] schedule_word [0:7];

  task automatic send_scheduled(input integer count);
    integer index;
    reg driving;
    begin
      index = 0;
      driving = 1'b0;
      while (index < count || driving) begin
        @(negedge neighbour_clock);
        if (driving) begin
          cmp_valid = 1'b0;
          driving = 1'b0;
          last_sample_cycle = neighbour_cycle;
          samples_offered = samples_offered + 1;
          if (samples_sent < MAX_COMPOSITE) begin
            sample_mode[samples_sent] = core_mode;
            sample_pause[samples_sent] = pause_count;
          end
          samples_sent = samples_sent + 1;
          progress_time = $realtime;
        end
        if (index < count && neighbour_cycle + 1 > schedule_edge[index]) begin
          fail($sformatf("flags: sample meant for edge %0d, already at edge %0d", schedule_edge[index], neighbour_cycle + 1));
          index = index + 1;
        end else if (index < count && neighbour_cycle + 1 == schedule_edge[index]) begin
          if (flag_tracking)
            flag_record(schedule_word[index]);
          cmp_i = schedule_word[index][11:0];
          cmp_q = schedule_word[index][23:12];
          cmp_valid = 1'b1;
          driving = 1'b1;
          index = index + 1;
        end
      end
    end
  endtask

  task automatic flag_check(input string label);
    reg [31:0] value;
    begin
      read_register(STATUS_ADDRESS, value);
      if (value[4:3] !== flag_expected)
        fail($sformatf("flags: %s: STATUS %h gives CMP_FULL_SCALE %0d OUT_CLIP %0d, expected %0d and %0d",
                       label, value, value[3], value[4], flag_expected[0], flag_expected[1]));
      else
        $display("progress: flags: %s: STATUS %h", label, value);
    end
  endtask

  // W1C of STATUS bits 4:3, given as {OUT_CLIP, CMP_FULL_SCALE}
  task automatic flag_clear(input [1:0] bits);
    begin
      write_register(STATUS_ADDRESS, {27'd0, bits, 3'b000});
      flag_expected = flag_expected & ~bits;
    end
  endtask

  // phase 0 coefficients in the spare bank, then a swap
  task automatic flag_load(input integer tap0, input integer tap1);
    reg [15:0] low;
    reg [15:0] high;
    integer word;
    begin
      low = tap0;
      high = tap1;
      write_register(COEFFICIENT_ADDRESS, {high, low});
      for (word = 1; word < 4; word = word + 1)
        write_register(COEFFICIENT_ADDRESS + 4 * word, 32'd0);
      write_register(CTRL_ADDRESS, {27'd0, 1'b1, 2'b00, control_shadow[1:0]});
      flag_tap0 = tap0;
      flag_tap1 = tap1;
    end
  endtask

  // RATIO 1.0 after a core reset, so that every sample gives one output
  task automatic flag_setup(input integer tap0, input integer tap1);
    begin
      reset_case_state;
      case_name = "flags";
      track_enable = 1'b0;
      compare_enable = 1'b1;
      record_enable = 1'b0;
      output_total = MAX_OUTPUT;
      flag_tracking = 1'b1;
      flag_last = 24'd0;
      flag_expected = 2'b00;
      write_register(RATIO_ADDRESS, 32'h0100_0000);
      track_ratio = 32'h0100_0000;
      flag_load(tap0, tap1);
    end
  endtask

  // Writes CLK_SEL with a STATUS read raised 4 core cycles into the pause,
  // in its drain window. The read waits behind the write and is answered
  // after the pause. landing_cycles gives the core cycles from the start of
  // the write to the edge at which switch_pause rises.
  task automatic switch_reading_status(input reg target, output [31:0] status);
    reg [31:0] data;
    reg [1:0] write_response;
    reg write_answered;
    reg [1:0] read_response;
    reg read_answered;
    reg old_mode;
    integer pauses_before;
    integer start_cycle;
    integer wait_cycles;
    begin
      data = {control_shadow[31:2], target, control_shadow[0]};
      if (target == clock_select)
        fail("switch with a STATUS read: CLK_SEL is already at its target");
      clock_target = target;
      switch_expected = 1'b1;
      switches_requested = switches_requested + 1;
      clock_select = target;
      control_shadow = data & 32'h0000_0003;
      pauses_before = pause_count;
      old_mode = core_mode;
      landing_cycles = -1;
      switch_transfer_over = 1'b0;
      axi_acquire;
      read_in_pause = 4;
      fork
        begin
          axi_transfer(1'b1, 1'b1, CTRL_ADDRESS, data, 4'hf, STATUS_ADDRESS, write_response, write_answered,
                       read_response, status, read_answered);
          switch_transfer_over = 1'b1;
        end
        begin
          @(negedge aclk);
          start_cycle = neighbour_cycle;
          @(posedge switch_pause or posedge switch_transfer_over);
          if (switch_pause)
            landing_cycles = neighbour_cycle - start_cycle;
        end
      join
      read_in_pause = -1;
      axi_release;
      if (!write_answered || write_response !== OKAY)
        fail($sformatf("CTRL write %h: response %0d, answered %0d", data, write_response, write_answered));
      else if (switch_pause || pause_count == pauses_before)
        fail($sformatf("CTRL write %h: B response before switch_pause fell", data));
      if (!read_answered || read_response !== OKAY)
        fail($sformatf("STATUS read raised in the drain window: response %0d, answered %0d", read_response, read_answered));
      else if (!(read_accept_time > pause_rise_time && read_accept_time - pause_rise_time < DRAIN_CYCLES * mode_period(old_mode)))
        fail($sformatf("STATUS read accepted %0.3f ns after switch_pause rose, outside the drain window",
                       read_accept_time - pause_rise_time));
      wait_cycles = 0;
      while (switches_done != switches_requested && wait_cycles < 2000) begin
        @(negedge aclk);
        wait_cycles = wait_cycles + 1;
      end
      if (switches_done != switches_requested) begin
        fail("clock switch did not finish (no switch_pause pulse)");
        switch_expected = 1'b0;
        switches_done = switches_requested;
      end
    end
  endtask

  // Flags that the case data give so far, with bit 2 set when an output
  // sits at a limit, where its value alone does not tell whether it clipped
  function automatic [2:0] case_flags(input integer unused);
    integer index;
    reg [31:0] word;
    begin
      case_flags = 3'b000;
      for (index = flag_cmp_from; index < samples_sent && index < MAX_COMPOSITE; index = index + 1)
        if (full_scale(composite_memory[index]))
          case_flags[0] = 1'b1;
      for (index = flag_clip_from; index < output_index && index < MAX_OUTPUT; index = index + 1) begin
        word = output_memory[index];
        if (word[15:0] == 16'h7fff || word[15:0] == 16'h8000 || word[31:16] == 16'h7fff || word[31:16] == 16'h8000)
          case_flags[2] = 1'b1;
      end
    end
  endfunction

  // A switch of the case run, with STATUS read in its drain window
  task automatic switch_checking_flags(input reg target);
    reg [31:0] value;
    reg [2:0] expected;
    begin
      $display("progress: switching the core to %s, with a STATUS read in the drain window", target ? "clk_b" : "clk_a");
      switch_reading_status(target, value);
      expected = case_flags(0);
      if (expected[2])
        fail("flags: an output of the case sits at a limit, so OUT_CLIP cannot be predicted from the case");
      else if (value[4:3] !== expected[1:0])
        fail($sformatf("flags: STATUS %h read in the drain window gives CMP_FULL_SCALE %0d OUT_CLIP %0d, the case gives %0d and %0d",
                       value, value[3], value[4], expected[0], expected[1]));
      else
        $display("progress: flags: STATUS %h read in the drain window, %0d full-scale samples ignored in pauses so far",
                 value, pause_ignored);
      if (value[9] !== target)
        fail($sformatf("STATUS read in the drain window shows CLK_ACTIVE %0d after the pause", value[9]));
      read_expect(STATUS_ADDRESS, {22'd0, target, 9'd0}, 32'h0000_0200, OKAY);
    end
  endtask

  // A switch with one sample at E + 1 and full-scale samples ignored after
  // it. Expected is {OUT_CLIP, CMP_FULL_SCALE} as the check is meant, and
  // the bench's own arithmetic must agree with it.
  task automatic pause_flag_check(input reg target, input [23:0] first_word, input [1:0] expected, input string label);
    reg [31:0] value;
    reg [31:0] count_before;
    reg [31:0] count_after;
    integer ignored_before;
    begin
      read_register(SAMPLE_COUNT_ADDRESS, count_before);
      ignored_before = pause_ignored;
      pause_outputs = 0;
      pause_first_word = first_word;
      pause_first_enable = 1'b1;
      pause_sample_enable = 1'b1;
      if (target)
        $display("progress: flags: switching the core to clk_b: %s", label);
      else
        $display("progress: flags: switching the core to clk_a: %s", label);
      switch_reading_status(target, value);
      pause_sample_enable = 1'b0;
      pause_first_enable = 1'b0;
      if (flag_expected !== expected)
        fail($sformatf("flags: %s: the bench's arithmetic gives flags %b, the check is meant for %b", label, flag_expected, expected));
      if (value[4:3] !== expected)
        fail($sformatf("flags: %s: STATUS %h read in the drain window gives CMP_FULL_SCALE %0d OUT_CLIP %0d, expected %0d and %0d",
                       label, value, value[3], value[4], expected[0], expected[1]));
      else
        $display("progress: flags: %s: STATUS %h read in the drain window", label, value);
      read_register(SAMPLE_COUNT_ADDRESS, count_after);
      if (count_after != count_before + 1)
        fail($sformatf("flags: %s: SAMPLE_COUNT went from %0d to %0d over the pause, expected one sample taken",
                       label, count_before, count_after));
      if (pause_ignored - ignored_before < 6)
        fail($sformatf("flags: %s: only %0d full-scale samples offered in the pause", label, pause_ignored - ignored_before));
      if (pause_outputs != 1)
        fail($sformatf("flags: %s: %0d outputs while switch_pause was high, expected the one of the sample at E + 1",
                       label, pause_outputs));
      wait_quiet;
    end
  endtask

  // A STATUS W1C of both flags against a set in a chosen cycle. The set edge
  // is offset core cycles after the edge at which the clear lands, which is
  // taken to be landing core cycles after the start of the write, as for
  // the CLK_SEL writes. A composite sample sets CMP_FULL_SCALE at the edge
  // at which SAMPLE_COUNT counts it, one after the edge that puts it in the
  // input register, and a clipped output sets OUT_CLIP at the edge where its
  // out_valid rises. The write starts 32 cycles ahead, so that the samples
  // of an output can go before it.
  task automatic flag_coincidence(input reg output_flag, input integer offset, input integer landing, input integer latency);
    string label;
    integer write_start;
    integer seen_start;
    integer target;
    reg [1:0] response;
    reg answered;
    reg [1:0] unused_response;
    reg [31:0] unused_data;
    reg unused_answered;
    begin
      flag_clear(2'b11);
      flag_send(24'd0);
      wait_quiet;
      axi_acquire;
      @(negedge aclk);
      write_start = neighbour_cycle + 32;
      target = write_start + landing + offset;
      if (output_flag) begin
        schedule_edge[0] = target - latency - 8;
        schedule_word[0] = {12'd0, 12'd1024};
        schedule_edge[1] = target - latency;
        schedule_word[1] = {12'd0, 12'd1025};
      end else begin
        schedule_edge[0] = target - 1;
        schedule_word[0] = {12'd0, 12'h7ff};
      end
      seen_start = -1;
      fork
        begin
          while (neighbour_cycle < write_start - 2)
            @(negedge aclk);
          axi_transfer(1'b1, 1'b0, STATUS_ADDRESS, 32'h0000_0018, 4'hf, 12'd0, response, answered,
                       unused_response, unused_data, unused_answered);
        end
        begin
          @(posedge s_axi_awvalid);
          seen_start = neighbour_cycle;
        end
        send_scheduled(output_flag ? 2 : 1);
      join
      axi_release;
      if (!answered || response !== OKAY)
        fail($sformatf("flags: STATUS clear: response %0d, answered %0d", response, answered));
      if (seen_start != write_start)
        fail($sformatf("flags: STATUS clear started at edge %0d, meant for edge %0d", seen_start, write_start));
      wait_quiet;
      if (output_flag && output_edge != target)
        fail($sformatf("flags: the clipped output rose at edge %0d, meant for edge %0d", output_edge, target));
      if (output_flag)
        flag_expected = {offset >= 0, 1'b0};
      else
        flag_expected = {1'b0, offset >= 0};
      if (output_flag)
        label = "OUT_CLIP set";
      else
        label = "CMP_FULL_SCALE set";
      if (offset < 0)
        label = {label, " one cycle before the clear lands"};
      else if (offset == 0)
        label = {label, " in the cycle in which the clear lands"};
      else
        label = {label, " one cycle after the clear lands"};
      flag_check(label);
    end
  endtask

  task automatic test_flags;
    integer trial;
    integer offset;
    integer target;
    integer latency;
    integer landing;
    reg [23:0] first;
    reg [23:0] second;
    reg [31:0] meant;
    reg [32:0] result;
    reg [31:0] value;
    reg [31:0] count_before;
    reg [31:0] count_after;
    integer place;
    integer dropped;
    integer first_dropped;
    integer clear_places;
    begin
      $display("progress: flags: reset state");
      read_expect(STATUS_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      start_reference(1'b1, 1'b1);
      while (reference_taken < 32)
        @(negedge neighbour_clock);

      // Half gain on tap 0 keeps every output inside the limits
      flag_setup(16384, 0);

      // composite levels at and next to full scale, on I and on Q
      $display("progress: flags: composite samples at and next to full scale");
      for (trial = 0; trial < 12; trial = trial + 1) begin
        case (trial)
          0: first = {12'd0, 12'h7ff};
          1: first = {12'd0, 12'h800};
          2: first = {12'h7ff, 12'd0};
          3: first = {12'h800, 12'd0};
          4: first = {12'h7fe, 12'h7ff};
          5: first = {12'h800, 12'h801};
          6: first = {12'd0, 12'h7fe};
          7: first = {12'd0, 12'h801};
          8: first = {12'h7fe, 12'd0};
          9: first = {12'h801, 12'd0};
          10: first = {12'h801, 12'h7fe};
          default: first = {12'h7fe, 12'h801};
        endcase
        flag_clear(2'b11);
        flag_send(first);
        wait_quiet;
        if (flag_expected !== {1'b0, trial < 6})
          fail($sformatf("flags: the bench's own full-scale test is wrong for sample I %0d Q %0d", $signed(first[11:0]), $signed(first[23:12])));
        flag_check($sformatf("sample I %0d Q %0d", $signed(first[11:0]), $signed(first[23:12])));
      end
      read_expect(SAMPLE_COUNT_ADDRESS, samples_sent, 32'hffff_ffff, OKAY);

      // a switch pause, landing time of CLK_SEL writes from clk_a
      $display("progress: flags: composite samples in a clock switch pause");
      flag_clear(2'b11);
      pause_flag_check(1'b1, {12'hf9c, 12'd100}, 2'b00, "sample at E + 1 inside the range, full-scale samples from E + 2");
      landing = landing_cycles;
      pause_flag_check(1'b0, {12'd5, 12'h800}, 2'b01, "full-scale sample at E + 1, taken");
      flag_clear(2'b01);
      pause_flag_check(1'b1, 24'd0, 2'b00, "zero sample at E + 1, full-scale samples from E + 2");
      if (landing_cycles != landing || landing < 0)
        fail($sformatf("flags: CLK_SEL writes from clk_a landed %0d and %0d core cycles after their start", landing, landing_cycles));
      pause_flag_check(1'b0, 24'd0, 2'b00, "zero sample at E + 1, full-scale samples from E + 2");
      $display("progress: flags: CLK_SEL writes land %0d core cycles after their start", landing);

      // outputs at the limits and past them
      $display("progress: flags: outputs at and past the saturation limits");
      for (trial = 0; trial < 6; trial = trial + 1) begin
        if (trial == 0)
          flag_load(32767, 32767);
        if (trial == 3)
          flag_load(-32768, -32768);
        case (trial)
          0: begin first = {12'd1024, 12'd1024}; second = {12'd1024, 12'd1024}; meant = 32'h7fff_7fff; end
          1: begin first = {12'd0, 12'd1024}; second = {12'd0, 12'd1025}; meant = 32'h0000_7fff; end
          2: begin first = {12'd1024, 12'd0}; second = {12'd1025, 12'd0}; meant = 32'h7fff_0000; end
          3: begin first = {12'd1024, 12'd1024}; second = {12'd1024, 12'd1024}; meant = 32'h8000_8000; end
          4: begin first = {12'd0, 12'd1024}; second = {12'd0, 12'd1025}; meant = 32'h0000_8000; end
          default: begin first = {12'd1024, 12'd0}; second = {12'd1025, 12'd0}; meant = 32'h8000_0000; end
        endcase
        result = flag_output(second, first);
        if (result !== {trial != 0 && trial != 3, meant})
          fail($sformatf("flags: the bench's arithmetic gives %h for trial %0d, %h meant", result, trial, {trial != 0 && trial != 3, meant}));
        flag_clear(2'b11);
        flag_send(24'd0);
        flag_send(first);
        flag_send(second);
        wait_quiet;
        if (result[32])
          flag_check($sformatf("output q %h i %h, clipped", meant[31:16], meant[15:0]));
        else
          flag_check($sformatf("output q %h i %h, at the limit and not clipped", meant[31:16], meant[15:0]));
      end

      // one flag cleared alone
      $display("progress: flags: clearing one flag leaves the other");
      flag_load(32767, 32767);
      flag_clear(2'b11);
      flag_send(24'd0);
      flag_send({12'd0, 12'd1024});
      flag_send({12'd0, 12'h7ff});
      wait_quiet;
      if (flag_expected !== 2'b11)
        fail("flags: the bench expects the pair 1024, 2047 to set both flags");
      flag_check("both set");
      write_register(STATUS_ADDRESS, 32'h0000_0000);
      flag_check("after a write of 0");
      write_register(STATUS_ADDRESS, 32'h0000_0007);
      flag_check("after a W1C of bits 2:0");
      flag_clear(2'b01);
      flag_check("after a W1C of CMP_FULL_SCALE alone");
      flag_send(24'd0);
      flag_send({12'd0, 12'h800});
      wait_quiet;
      flag_check("CMP_FULL_SCALE set again");
      flag_clear(2'b10);
      flag_check("after a W1C of OUT_CLIP alone");
      flag_send({12'd0, 12'd1024});
      flag_send({12'd0, 12'h7ff});
      wait_quiet;
      write_register(STATUS_ADDRESS, 32'hffff_ffff);
      flag_expected = 2'b00;
      flag_check("after a W1C of every bit");

      // a set in the cycle of a clear
      flag_send(24'd0);
      wait_quiet;
      latency = output_edge - last_sample_cycle;
      $display("progress: flags: set against clear, %0d cycles from a sample to its output", latency);
      if (latency < 1 || latency > LATENCY_LIMIT || landing < 2)
        fail($sformatf("flags: latency %0d and landing %0d leave no room to place the samples", latency, landing));
      else begin
        for (offset = -1; offset <= 1; offset = offset + 1)
          flag_coincidence(1'b0, offset, landing, latency);
        for (offset = -1; offset <= 1; offset = offset + 1)
          flag_coincidence(1'b1, offset, landing, latency);
      end

      // A burst at one-cycle spacing overfills the queue. The full-scale word
      // takes each place of the burst in turn, and CMP_FULL_SCALE must stay
      // clear at as many places as samples are dropped, since which places
      // drop depends on the queue depth. The outputs are not compared here,
      // and the checker picks up again after it. The last burst has the word
      // first, so that the residual history ends on zero words as the
      // checker assumes.
      $display("progress: flags: full-scale sample dropped on an overrun");
      flag_clear(2'b11);
      write_register(STATUS_ADDRESS, 32'h0000_0002);
      flag_send(24'd0);
      wait_quiet;
      compare_enable = 1'b0;
      flag_tracking = 1'b0;
      first_dropped = 0;
      clear_places = 0;
      for (place = 5; place >= 0; place = place - 1) begin
        read_register(SAMPLE_COUNT_ADDRESS, count_before);
        @(negedge neighbour_clock);
        for (trial = 0; trial < 6; trial = trial + 1) begin
          schedule_edge[trial] = neighbour_cycle + 4 + trial;
          schedule_word[trial] = (trial == place) ? {12'h7ff, 12'h800} : 24'd0;
        end
        send_scheduled(6);
        wait_quiet;
        read_register(SAMPLE_COUNT_ADDRESS, count_after);
        read_register(STATUS_ADDRESS, value);
        dropped = 6 - (count_after - count_before);
        if (place == 5)
          first_dropped = dropped;
        if (dropped <= 0 || !value[1])
          fail($sformatf("flags: a burst of 6 at one-cycle spacing dropped nothing (SAMPLE_COUNT up by %0d, STATUS %h)",
                         count_after - count_before, value));
        else if (dropped != first_dropped)
          fail($sformatf("flags: a burst of 6 dropped %0d samples, the first one %0d", dropped, first_dropped));
        if (!value[3])
          clear_places = clear_places + 1;
        $display("progress: flags: full-scale word at place %0d of the burst, %0d of 6 taken, STATUS %h", place, 6 - dropped, value);
        write_register(STATUS_ADDRESS, 32'h0000_001a);
      end
      if (clear_places != first_dropped)
        fail($sformatf("flags: CMP_FULL_SCALE clear at %0d places of the burst, with %0d samples dropped from each",
                       clear_places, first_dropped));
      samples_sent = outputs_seen;
      output_index = outputs_seen;
      flag_last = 24'd0;
      compare_enable = 1'b1;
      flag_tracking = 1'b1;

      // the AXI reset alone keeps the flags
      $display("progress: flags: axi_aresetn alone");
      flag_send({12'd0, 12'd1024});
      flag_send({12'd0, 12'h7ff});
      wait_quiet;
      flag_check("both set before axi_aresetn");
      axi_acquire;
      pulse_resets(1'b0, 1'b1, RESET_LENGTH);
      axi_abort = 1'b0;
      axi_release;
      wait_core_ready;
      flag_check("after axi_aresetn alone");

      // Both flags set in the last cycle before core_rst_n, once without
      // the reset to show that the samples set them
      for (trial = 0; trial < 2; trial = trial + 1) begin
        if (trial == 0)
          $display("progress: flags: full-scale sample and clipped output, no reset");
        else
          $display("progress: flags: full-scale sample and clipped output in the last cycle before core_rst_n");
        flag_clear(2'b11);
        flag_send(24'd0);
        wait_quiet;
        @(negedge neighbour_clock);
        target = neighbour_cycle + 12 + latency;
        schedule_edge[0] = target - latency - 8;
        schedule_word[0] = {12'd0, 12'd1024};
        schedule_edge[1] = target - latency;
        schedule_word[1] = {12'd0, 12'd1025};
        schedule_edge[2] = target - 1;
        schedule_word[2] = {12'd0, 12'h7ff};
        schedule_edge[3] = target;
        schedule_word[3] = {12'd5, 12'h800};
        fork
          send_scheduled(4);
          if (trial == 1) begin
            while (neighbour_cycle < target)
              @(posedge out_valid);
            if (neighbour_cycle != target)
              fail($sformatf("flags: the clipped output rose at edge %0d, meant for edge %0d", neighbour_cycle, target));
            #1.0;
            pulse_resets(1'b1, 1'b0, RESET_LENGTH);
          end
        join
        if (trial == 0) begin
          wait_quiet;
          flag_check("set at the same edges without a reset");
        end else begin
          output_total = output_index;
          wait_core_ready;
          read_register(STATUS_ADDRESS, value);
          if (value !== 32'd0)
            fail($sformatf("flags: STATUS %h after a core reset in the cycle after both flags were set, expected 0", value));
          read_expect(SAMPLE_COUNT_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
        end
      end

      // full-scale samples while the core is in reset
      $display("progress: flags: full-scale samples while core_rst_n is low");
      core_rst_n = 1'b0;
      on_core_reset;
      reset_case_state;
      track_enable = 1'b0;
      output_total = 0;
      for (trial = 0; trial < 4; trial = trial + 1)
        send_sample(trial[0] ? {12'h800, 12'h7ff} : {12'h7ff, 12'h800}, 8);
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
      wait_core_ready;
      read_register(STATUS_ADDRESS, value);
      if (value[4:3] !== 2'b00)
        fail($sformatf("flags: STATUS %h after full-scale samples sent during core_rst_n", value));
      read_expect(SAMPLE_COUNT_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      flag_tracking = 1'b0;
      compare_enable = 1'b0;
      stop_reference;
    end
  endtask

  // output of sample n under setting set, at RATIO 1.0 with the pass-through bank
  function automatic [31:0] setting_output(input integer n, input integer set);
    begin
      setting_output = residual_output(n, setting_delay[set], set);
    end
  endfunction

  // random composite and reference words for the exact-output runs
  task automatic exact_streams(input integer salt, input integer total);
    integer index;
    reg [31:0] value;
    begin
      for (index = 0; index < total; index = index + 1) begin
        value = recentre_hash(index, salt);
        composite_memory[index] = {value[27:16] % 12'd1024 - 12'd512, value[11:0] % 12'd1024 - 12'd512};
      end
      for (index = 0; index < total + 64; index = index + 1)
        reference_memory[index] = recentre_hash(index, salt + 1);
      composite_total = total;
      reference_total = total + 64;
      gap_total = 0;
    end
  endtask

  // Loads the pass-through bank at RATIO 1.0, the delay and random taps as
  // setting 0. Tap 0 stays zero when the reference is to be starved, so that
  // a pass that reads x[n - D] before it is written still gives the exact echo.
  task automatic exact_setup(input integer salt, input integer delay, input reg zero_first);
    integer k;
    reg [31:0] word;
    reg [15:0] tap_i;
    reg [15:0] tap_q;
    begin
      write_register(COEFFICIENT_ADDRESS, 32'h0000_7fff);
      for (k = 1; k < 4; k = k + 1)
        write_register(COEFFICIENT_ADDRESS + 4 * k, 32'd0);
      write_register(CTRL_ADDRESS, {27'd0, 1'b1, 2'd0, clock_select, 1'b0});
      write_register(RATIO_ADDRESS, 32'h0100_0000);
      track_ratio = 32'h0100_0000;
      write_register(FINE_DELAY_ADDRESS, delay);
      setting_count = 1;
      setting_generation = 0;
      setting_in_flight = 1'b0;
      setting_delay[0] = delay;
      for (k = 0; k < 32; k = k + 1) begin
        word = recentre_hash(k, salt + 2);
        tap_i = {{5{word[10]}}, word[10:0]};
        tap_q = {{5{word[26]}}, word[26:16]};
        if (zero_first && k == 0) begin
          tap_i = 16'd0;
          tap_q = 16'd0;
        end
        setting_tap_i[k] = $signed(tap_i);
        setting_tap_q[k] = $signed(tap_q);
        write_register(TAP_ADDRESS + 4 * k, {tap_q, tap_i});
      end
    end
  endtask

  // new setting, a copy of the last one
  task automatic setting_copy;
    integer k;
    begin
      if (setting_count >= MAX_SETTINGS) begin
        fail("more settings than the bench holds");
        setting_count = MAX_SETTINGS - 1;
      end
      for (k = 0; k < 32; k = k + 1) begin
        setting_tap_i[32 * setting_count + k] = setting_tap_i[32 * (setting_count - 1) + k];
        setting_tap_q[32 * setting_count + k] = setting_tap_q[32 * (setting_count - 1) + k];
      end
      setting_delay[setting_count] = setting_delay[setting_count - 1];
      setting_count = setting_count + 1;
    end
  endtask

  // Writes the last setting. A sample taken before the B response may use
  // the old or the new value.
  task automatic setting_write(input [11:0] address, input [31:0] data);
    begin
      setting_in_flight = 1'b1;
      write_register(address, data);
      setting_generation = setting_count - 1;
      setting_in_flight = 1'b0;
    end
  endtask

  task automatic write_tap_setting(input integer tap, input [31:0] value);
    integer set;
    begin
      setting_copy;
      set = setting_count - 1;
      setting_tap_i[32 * set + tap] = $signed(value[15:0]);
      setting_tap_q[32 * set + tap] = $signed(value[31:16]);
      $display("progress: TAP[%0d] written at sample %0d", tap, samples_sent);
      setting_write(TAP_ADDRESS + 4 * tap, value);
    end
  endtask

  // Writes FINE_DELAY and moves the setting's taps with it, w'[k] = w[k + s]
  task automatic write_delay_setting(input integer delay);
    integer set;
    integer shift;
    integer k;
    begin
      setting_copy;
      set = setting_count - 1;
      shift = delay - setting_delay[set - 1];
      for (k = 0; k < 32; k = k + 1) begin
        if (k + shift >= 0 && k + shift <= 31) begin
          setting_tap_i[32 * set + k] = setting_tap_i[32 * (set - 1) + k + shift];
          setting_tap_q[32 * set + k] = setting_tap_q[32 * (set - 1) + k + shift];
        end else begin
          setting_tap_i[32 * set + k] = 0;
          setting_tap_q[32 * set + k] = 0;
        end
      end
      setting_delay[set] = delay;
      $display("progress: FINE_DELAY %0d to %0d at sample %0d", setting_delay[set - 1], delay, samples_sent);
      setting_write(FINE_DELAY_ADDRESS, delay);
    end
  endtask

  // Checks the output of every sample from first to last - 1, with output k
  // given for sample k: its value under the setting in force when it was
  // taken, or the next one while a write was in flight, and its latency.
  task automatic check_exact_outputs(input string label, input integer first, input integer last);
    integer n;
    integer set;
    integer wrong;
    integer late;
    integer latency;
    integer worst;
    integer bound;
    integer place;
    reg [31:0] expected;
    reg next_fits;
    string either;
    begin
      wrong = 0;
      late = 0;
      worst = 0;
      for (place = 0; place < 4; place = place + 1)
        place_worst[place] = 0;
      for (n = first; n < last && n < outputs_seen; n = n + 1) begin
        set = sample_setting[n];
        expected = setting_output(n, set);
        next_fits = sample_in_flight[n] && set + 1 < setting_count && output_memory[n] === setting_output(n, set + 1);
        if (output_memory[n] !== expected && !next_fits) begin
          wrong = wrong + 1;
          either = sample_in_flight[n] ? " or the next" : "";
          if (wrong <= REPORT_LIMIT)
            fail($sformatf("%s: output of sample %0d is %h, expected %h (setting %0d%s)", label, n, output_memory[n],
                           expected, set, either));
        end
        latency = $rtoi((output_rise_memory[n] - sample_time[n]) / mode_period(sample_mode[n]) + 0.5);
        if (latency > worst)
          worst = latency;
        bound = LATENCY_BUDGET;
        if (burst_places > 0) begin
          place = (n - first) % burst_places;
          bound = place_bound[place];
          if (latency > place_worst[place])
            place_worst[place] = latency;
        end
        if (latency > bound) begin
          late = late + 1;
          if (late <= REPORT_LIMIT)
            fail($sformatf("%s: sample %0d has a latency of %0d cycles, over %0d", label, n, latency, bound));
        end
      end
      if (wrong > REPORT_LIMIT)
        fail($sformatf("%s: %0d outputs wrong in all", label, wrong));
      if (late > REPORT_LIMIT)
        fail($sformatf("%s: %0d outputs over their latency bound in all", label, late));
      $display("progress: %s: outputs of samples %0d to %0d checked, %0d wrong, latency up to %0d cycles",
               label, first, n - 1, wrong, worst);
      if (burst_places == 4)
        $display("progress: %s: latency by place in the burst %0d %0d %0d %0d, bounds %0d %0d %0d %0d", label,
                 place_worst[0], place_worst[1], place_worst[2], place_worst[3],
                 place_bound[0], place_bound[1], place_bound[2], place_bound[3]);
    end
  endtask

  // every sample counted and given an output, none dropped
  task automatic check_exact_counts(input string label);
    reg [31:0] value;
    begin
      if (outputs_seen != samples_sent)
        fail($sformatf("%s: %0d outputs for %0d samples", label, outputs_seen, samples_sent));
      read_register(SAMPLE_COUNT_ADDRESS, value);
      if (value != samples_sent)
        fail($sformatf("%s: SAMPLE_COUNT %0d, %0d samples sent", label, value, samples_sent));
      read_register(OUTPUT_COUNT_ADDRESS, value);
      if (value != outputs_seen)
        fail($sformatf("%s: OUTPUT_COUNT %0d, %0d outputs seen", label, value, outputs_seen));
      read_register(STATUS_ADDRESS, value);
      if (value[1])
        fail($sformatf("%s: STATUS.OVERRUN set", label));
    end
  endtask

  // Loads a composite with an echo of the reference at lag 45, starts the
  // reference and sets LMS_EN with LMS_MU_SHIFT 14
  task automatic lms_echo_start(input integer total, input integer salt);
    integer index;
    reg [31:0] value;
    reg [31:0] echo;
    begin
      // composite with an echo of the reference at lag 45
      for (index = 0; index < total + 64; index = index + 1)
        reference_memory[index] = recentre_hash(index, salt);
      for (index = 0; index < total; index = index + 1) begin
        value = recentre_hash(index, salt + 1);
        echo = (index >= 45) ? reference_memory[index - 45] : 32'd0;
        composite_memory[index][11:0] = {{2{echo[9]}}, echo[9:0]} + {{6{value[5]}}, value[5:0]};
        composite_memory[index][23:12] = {{2{echo[19]}}, echo[19:10]} + {{6{value[21]}}, value[21:16]};
      end
      composite_total = total;
      reference_total = total + 64;
      gap_total = 0;
      exact_setup(salt + 2, 40, 1'b0);
      write_register(MU_SHIFT_ADDRESS, 32'd14);
      start_reference(1'b0, 1'b0);
      while (reference_taken < 32)
        @(negedge neighbour_clock);
      write_control({30'd0, clock_select, 1'b1});
    end
  endtask

  // bench state for an exact-output run
  task automatic exact_start;
    begin
      reset_case_state;
      track_enable = 1'b0;
      compare_enable = 1'b0;
      record_enable = 1'b1;
    end
  endtask

  task automatic exact_end;
    begin
      record_enable = 1'b0;
      starve_delay = -1;
      stop_reference;
    end
  endtask

  // Setting writes while samples come at the sustained rate, or at 12 to 14
  // cycles with the reference starved. The writes land 25 samples apart, so
  // that latency added by one write shows at the next.
  task automatic settings_run(input string label, input integer salt, input reg mode, input reg starved);
    integer total;
    integer index;
    integer delay;
    integer step;
    reg [31:0] value;
    begin
      $display("progress: %s", label);
      total = starved ? 180 : 260;
      delay = starved ? 2 : 100;
      exact_start;
      if (mode)
        switch_clock(1'b1);
      exact_streams(salt, total);
      exact_setup(salt, delay, starved);
      start_reference(1'b0, 1'b0);
      if (starved) begin
        starve_delay = delay;
        reference_stop = 0;
      end else begin
        while (reference_taken < 32)
          @(negedge neighbour_clock);
      end

      fork
        for (index = 0; index < total; index = index + 1)
          send_sample(composite_memory[index], starved ? 12 + random_below(3) : 8);
        for (step = 0; step < (starved ? 3 : 7); step = step + 1) begin
          wait (samples_sent >= 30 + (starved ? 50 : 25) * step);
          value = recentre_hash(step, salt + 3);
          if (starved || step < 3 || step == 6)
            write_tap_setting(1 + (7 * step + salt) % 31, {{5{value[26]}}, value[26:16], {5{value[10]}}, value[10:0]});
          else if (step == 5)
            write_delay_setting(setting_delay[setting_count - 1] - 3);
          else
            write_delay_setting(setting_delay[setting_count - 1] + 3);
        end
      join
      wait_quiet;
      check_exact_outputs(label, 0, total);
      check_exact_counts(label);
      exact_end;
    end
  endtask

  // Setting writes at the sustained rate in both modes, and with the
  // reference starved
  task automatic test_settings_latency;
    begin
      settings_run("settings_latency: TAP and FINE_DELAY writes every 25 samples at 8 cycles, mode A", 11, 1'b0, 1'b0);
      fresh_reset;
      settings_run("settings_latency: TAP and FINE_DELAY writes every 25 samples at 8 cycles, mode B", 21, 1'b1, 1'b0);
      fresh_reset;
      settings_run("settings_latency: TAP writes at 12 to 14 cycles with the reference starved", 31, 1'b0, 1'b1);
    end
  endtask

  // An LMS_EN clear that lands 0 to 3 samples before the boundary b of
  // group 0. Trial 0 runs without the clear and gives the group's new taps.
  // In every other trial the samples before b must use the old taps, and
  // every sample from b on must use one set, the same that TAP reads back.
  task automatic test_revoke_order;
    integer boundary;
    integer total;
    integer trial;
    integer index;
    integer n;
    integer k;
    integer choice;
    integer wrong;
    integer clear_sample;
    integer first_wrong;
    reg [31:0] value;
    reg differs;
    string taken;
    string read_back;
    string first_fit;
    begin
      boundary = 512 + 80;
      total = boundary + 24;
      for (trial = 0; trial < 17; trial = trial + 1) begin
        if (trial > 0)
          fresh_reset;
        exact_start;

        lms_echo_start(total, 41);
        for (index = 0; index < boundary - 40; index = index + 1)
          send_sample(composite_memory[index], 8);

        // taps in force up to b
        wait_quiet;
        for (k = 0; k < 32; k = k + 1) begin
          read_register(TAP_ADDRESS + 4 * k, value);
          if (trial == 0) begin
            setting_tap_i[k] = $signed(value[15:0]);
            setting_tap_q[k] = $signed(value[31:16]);
          end
        end

        clear_sample = -1;
        fork
          for (index = boundary - 40; index < total; index = index + 1)
            send_sample(composite_memory[index], 8);
          if (trial > 0) begin
            wait (samples_sent >= boundary - 7);
            repeat (16 + 2 * (trial - 1)) @(negedge neighbour_clock);
            write_control(32'h0000_0000);
            clear_sample = samples_sent;
          end
        join
        wait_quiet;

        // taps after b: set 1 in trial 0, set 2 after a clear
        set_taps_from_reads(trial == 0 ? 1 : 2);
        setting_delay[1] = 40;
        setting_delay[2] = 40;
        setting_count = 3;
        if (trial == 0) begin
          differs = 1'b0;
          for (k = 0; k < 32; k = k + 1)
            if (setting_tap_i[32 + k] != setting_tap_i[k] || setting_tap_q[32 + k] != setting_tap_q[k])
              differs = 1'b1;
          if (!differs)
            fail("revoke_order: the group 0 commit moved no tap");
        end

        // the order that sample b took, and the taps that it implies
        choice = -1;
        if (outputs_seen > boundary) begin
          if (output_memory[boundary] === setting_output(boundary, 1))
            choice = 1;
          else if (output_memory[boundary] === setting_output(boundary, 0))
            choice = 0;
        end
        taken = (choice == 1) ? "new" : (choice == 0) ? "old" : "unknown";
        read_back = same_taps(2, 0) ? "old" : same_taps(2, 1) ? "new" : "other";
        if (trial == 0 && choice != 1)
          fail($sformatf("revoke_order: sample %0d does not use the group's new taps with LMS_EN set", boundary));
        if (trial > 0) begin
          if (choice < 0)
            fail($sformatf("revoke_order trial %0d: output of sample %0d fits neither the old nor the new taps", trial, boundary));
          else if (!same_taps(2, choice))
            fail($sformatf("revoke_order trial %0d: sample %0d used the %s taps, but TAP reads back the %s ones", trial, boundary,
                           taken, read_back));
        end

        // every output against the set in force for its sample
        wrong = 0;
        first_wrong = -1;
        for (n = 0; n < total && n < outputs_seen; n = n + 1) begin
          k = (n < boundary || choice < 0) ? 0 : choice;
          if (output_memory[n] !== setting_output(n, k)) begin
            wrong = wrong + 1;
            if (first_wrong < 0)
              first_wrong = n;
          end
        end
        if (outputs_seen != total)
          fail($sformatf("revoke_order trial %0d: %0d outputs for %0d samples", trial, outputs_seen, total));
        if (wrong > 0) begin
          first_fit = (output_memory[first_wrong] === setting_output(first_wrong, 0)) ? "old"
                      : (output_memory[first_wrong] === setting_output(first_wrong, 1)) ? "new" : "neither";
          fail($sformatf("revoke_order trial %0d: %0d outputs do not fit one order, the first of sample %0d (on the %s taps, sample %0d on the %s)",
                         trial, wrong, first_wrong, first_fit, boundary, taken));
        end
        if (trial == 0)
          $display("progress: revoke_order: reference run, group 0 in force from sample %0d", boundary);
        else
          $display("progress: revoke_order trial %0d: LMS_EN cleared by sample %0d, sample %0d on the %s taps, %s taps read back, %0d outputs checked",
                   trial, clear_sample, boundary, taken, read_back, outputs_seen);
        exact_end;
      end
    end
  endtask

  // reads the taps into a setting
  task automatic set_taps_from_reads(input integer set);
    integer k;
    reg [31:0] value;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        read_register(TAP_ADDRESS + 4 * k, value);
        setting_tap_i[32 * set + k] = $signed(value[15:0]);
        setting_tap_q[32 * set + k] = $signed(value[31:16]);
      end
    end
  endtask

  function automatic reg same_taps(input integer first, input integer second);
    integer k;
    begin
      same_taps = 1'b1;
      for (k = 0; k < 32; k = k + 1)
        if (setting_tap_i[32 * first + k] != setting_tap_i[32 * second + k]
            || setting_tap_q[32 * first + k] != setting_tap_q[32 * second + k])
          same_taps = 1'b0;
    end
  endfunction

  // Drives two samples spacing cycles apart, 1 cycle included.
  task automatic send_close_pair(input [23:0] first, input [23:0] second, input integer spacing,
                                 output realtime first_time, output realtime second_time);
    begin
      @(negedge neighbour_clock);
      cmp_i = first[11:0];
      cmp_q = first[23:12];
      cmp_valid = 1'b1;
      @(posedge neighbour_clock);
      first_time = $realtime;
      @(negedge neighbour_clock);
      cmp_valid = 1'b0;
      repeat (spacing - 1) @(negedge neighbour_clock);
      cmp_i = second[11:0];
      cmp_q = second[23:12];
      cmp_valid = 1'b1;
      @(posedge neighbour_clock);
      second_time = $realtime;
      @(negedge neighbour_clock);
      cmp_valid = 1'b0;
      last_sample_cycle = neighbour_cycle;
      samples_offered = samples_offered + 2;
      progress_time = $realtime;
    end
  endtask

  // Pairs of samples 1 to 4 cycles apart after a long gap. Each counted
  // sample needs its exact output. A dropped one must be the second, set
  // OVERRUN and not be counted.
  task automatic test_close_samples;
    integer spacing;
    integer pair;
    integer taken;
    integer given;
    integer outputs_before;
    integer index;
    integer latency;
    integer worst;
    realtime first_time;
    realtime second_time;
    reg [31:0] count;
    reg [31:0] status;
    reg [31:0] expected;
    begin
      exact_start;
      exact_streams(51, 64);
      exact_setup(51, 20, 1'b0);
      start_reference(1'b0, 1'b0);
      while (reference_taken < 32)
        @(negedge neighbour_clock);
      worst = 0;
      for (spacing = 1; spacing <= 4; spacing = spacing + 1) begin
        for (pair = 0; pair < 6; pair = pair + 1) begin
          wait_quiet;
          outputs_before = outputs_seen;
          send_close_pair(composite_memory[samples_sent], composite_memory[samples_sent + 1], spacing, first_time, second_time);
          wait_quiet;
          read_register(SAMPLE_COUNT_ADDRESS, count);
          read_register(STATUS_ADDRESS, status);
          taken = count - samples_sent;
          given = outputs_seen - outputs_before;
          if (taken == 1 && status[1]) begin
            $display("progress: close_samples: spacing %0d, second sample dropped with OVERRUN", spacing);
            write_register(STATUS_ADDRESS, 32'h0000_0002);
          end else if (taken == 1) begin
            fail($sformatf("close_samples: spacing %0d, one of two samples not counted and OVERRUN clear", spacing));
          end else if (taken != 2) begin
            fail($sformatf("close_samples: spacing %0d, SAMPLE_COUNT moved by %0d for two samples", spacing, taken));
          end else if (status[1]) begin
            fail($sformatf("close_samples: spacing %0d, OVERRUN set with both samples counted", spacing));
          end
          if (given != taken)
            fail($sformatf("close_samples: spacing %0d, %0d outputs for %0d counted samples", spacing, given, taken));

          // exact output and latency of each counted sample
          for (index = 0; index < taken && index < given && index < 2; index = index + 1) begin
            expected = setting_output(samples_sent + index, 0);
            if (output_memory[outputs_before + index] !== expected)
              fail($sformatf("close_samples: spacing %0d, output of sample %0d is %h, expected %h%s", spacing, samples_sent + index,
                             output_memory[outputs_before + index], expected,
                             output_memory[outputs_before + index] === setting_output(samples_sent + 1 - index, 0) ? " (the other sample's)" : ""));
            latency = $rtoi((output_rise_memory[outputs_before + index] - (index == 0 ? first_time : second_time))
                            / mode_period(core_mode) + 0.5);
            if (latency > worst)
              worst = latency;
            if (latency > LATENCY_BUDGET)
              fail($sformatf("close_samples: spacing %0d, sample %0d has a latency of %0d cycles", spacing, samples_sent + index, latency));
          end
          samples_sent = count;
        end
        $display("progress: close_samples: 6 pairs %0d cycles apart, %0d samples counted, %0d outputs", spacing, samples_sent, outputs_seen);
      end
      $display("progress: close_samples: latency up to %0d cycles", worst);
      exact_end;
    end
  endtask

  // Bursts of 4 at spacing 6 after 16 idle cycles, FINE_DELAY 1, and x[n - 1]
  // offered only after sample n is taken. The passes follow each other every
  // 8 cycles, so the third and fourth samples of a burst may take 30 and 32.
  task automatic test_starved_burst;
    integer total;
    integer index;
    begin
      total = 200;
      exact_start;
      exact_streams(61, total);
      exact_setup(61, 1, 1'b1);
      start_reference(1'b0, 1'b0);
      starve_delay = 1;
      reference_stop = 0;
      for (index = 0; index < total; index = index + 1)
        send_sample(composite_memory[index], (index % 4 == 0) ? 17 : 6);
      wait_quiet;

      // latency bound by place in the burst
      burst_places = 4;
      place_bound[0] = LATENCY_BUDGET;
      place_bound[1] = LATENCY_BUDGET;
      place_bound[2] = 30;
      place_bound[3] = LATENCY_LIMIT;
      check_exact_outputs("starved_burst", 0, total);
      burst_places = 0;
      check_exact_counts("starved_burst");
      exact_end;
    end
  endtask

  // gap_setting_burst state: worst latency by place, the lone sample at 0
  // and the burst at 1 to 4, and trials that failed in the current group
  integer gap_worst [0:4];
  integer gap_late_trials = 0;
  integer gap_wrong_trials = 0;

  // One trial of gap_setting_burst: a lone sample, then a burst of 4 at a
  // spacing of 6 whose first sample comes 18 cycles after it. A TAP write
  // (kind 0) or a FINE_DELAY write that changes the delay (kind 1) is first
  // shown step aclk cycles after the lone sample's edge. In mode A the lone
  // sample is taken on a rising aclk edge, or with phase set one core cycle
  // later, and in mode B at any phase of aclk. Offset returns the write's
  // first edge in core cycles after the lone sample.
  task automatic gap_trial(input string label, input integer kind, input reg phase, input integer step,
                           input integer trial, output real offset);
    integer first;
    integer old_set;
    integer new_set;
    integer place;
    integer n;
    integer latency;
    integer old_only;
    integer latencies [0:4];
    reg seen_new;
    reg fits_old;
    reg fits_new;
    reg late;
    reg wrong;
    realtime shown_time;
    realtime response_time;
    real period;
    real response_offset;
    reg [31:0] value;
    begin
      period = mode_period(core_mode);
      wait_quiet;
      first = samples_sent;
      old_set = setting_count - 1;
      value = recentre_hash(trial, 93);
      shown_time = 0.0;
      response_time = 0.0;

      // samples, write and the edge that first shows the write
      @(negedge aclk);
      fork
        begin
          repeat (2) @(negedge aclk);
          if (phase)
            @(posedge aclk);
          send_sample(composite_memory[samples_sent], 1);
          send_sample(composite_memory[samples_sent], 18);
          for (place = 2; place <= 4; place = place + 1)
            send_sample(composite_memory[samples_sent], 6);
        end
        begin
          repeat (1 + step) @(negedge aclk);
          if (kind == 1)
            write_delay_setting(setting_delay[old_set] + 1);
          else
            write_tap_setting((7 * trial + 3) % 32, {{5{value[26]}}, value[26:16], {5{value[10]}}, value[10:0]});
          response_time = write_response_edge;
        end
        begin
          wait (s_axi_awvalid);
          @(posedge aclk);
          shown_time = $realtime;
        end
      join
      new_set = setting_count - 1;
      wait_quiet;
      offset = (shown_time - sample_time[first]) / period;
      response_offset = (response_time - sample_time[first]) / period;

      // Each sample takes the old or the new setting. One taken before the
      // write is shown must take the old, one taken after the B response the
      // new, and no sample may go back to the old after one took the new.
      seen_new = 1'b0;
      old_only = 0;
      late = 1'b0;
      wrong = 1'b0;
      if (outputs_seen != samples_sent) begin
        wrong = 1'b1;
        fail($sformatf("%s: %0d outputs for %0d samples", label, outputs_seen, samples_sent));
      end
      for (place = 0; place <= 4; place = place + 1) begin
        n = first + place;
        latencies[place] = -1;
        if (n < outputs_seen) begin
          fits_old = output_memory[n] === setting_output(n, old_set);
          fits_new = output_memory[n] === setting_output(n, new_set);
          if (!fits_old && !fits_new) begin
            wrong = 1'b1;
            if (gap_wrong_trials < REPORT_LIMIT)
              fail($sformatf("%s: output of sample %0d is %h, neither the old %h nor the new %h", label, n,
                             output_memory[n], setting_output(n, old_set), setting_output(n, new_set)));
          end else if (!fits_old && sample_time[n] < shown_time - 0.5) begin
            wrong = 1'b1;
            if (gap_wrong_trials < REPORT_LIMIT)
              fail($sformatf("%s: sample %0d taken before the write was shown uses the new setting", label, n));
          end else if (!fits_new && sample_time[n] > response_time + 0.5) begin
            wrong = 1'b1;
            if (gap_wrong_trials < REPORT_LIMIT)
              fail($sformatf("%s: sample %0d taken %0.1f cycles after the B response uses the old setting", label, n,
                             (sample_time[n] - response_time) / period));
          end else if (!fits_new && seen_new) begin
            wrong = 1'b1;
            if (gap_wrong_trials < REPORT_LIMIT)
              fail($sformatf("%s: sample %0d uses the old setting after an earlier sample took the new one", label, n));
          end
          if (fits_new && !fits_old)
            seen_new = 1'b1;
          if (fits_old && !fits_new)
            old_only = old_only + 1;

          // latency, 28 cycles for the burst and 32 for the lone sample
          latency = $rtoi((output_rise_memory[n] - sample_time[n]) / period + 0.5);
          latencies[place] = latency;
          if (latency > gap_worst[place])
            gap_worst[place] = latency;
          if (latency > (place == 0 ? LATENCY_LIMIT : LATENCY_BUDGET))
            late = 1'b1;
        end
      end
      if (late && gap_late_trials < REPORT_LIMIT)
        fail($sformatf("%s: write shown at cycle %0.1f, latency %0d then %0d %0d %0d %0d, over %0d in the burst or %0d for the lone sample",
                       label, offset, latencies[0], latencies[1], latencies[2], latencies[3], latencies[4], LATENCY_BUDGET,
                       LATENCY_LIMIT));
      if (late)
        gap_late_trials = gap_late_trials + 1;
      if (wrong)
        gap_wrong_trials = gap_wrong_trials + 1;
      $display("progress: %s: write shown at cycle %0.1f, B response at %0.1f, latency %0d then %0d %0d %0d %0d, %0d of 5 samples on the old setting only",
               label, offset, response_offset, latencies[0], latencies[1], latencies[2], latencies[3], latencies[4], old_only);
    end
  endtask

  // A TAP or FINE_DELAY write that waits through the idle gap after a lone
  // sample, with the reference ahead, must leave the burst after the gap
  // within 28 cycles a sample, lose no sample, and keep every output exact.
  // The write's first edge moves over the gap in aclk steps, from 2 or 3 core
  // cycles before the lone sample to the burst's first sample, and then a
  // few steps into the burst, in mode A at both phases of aclk and in mode B.
  task automatic test_gap_setting_burst;
    integer group;
    integer kind;
    integer phase;
    integer step;
    integer extra;
    integer trial;
    integer place;
    integer total;
    integer lead_in;
    integer steps [0:3];
    reg mode;
    real offset;
    reg [31:0] status;
    string label;
    string kind_name;
    begin
      steps[0] = 1;
      steps[1] = 3;
      steps[2] = 6;
      steps[3] = 9;
      lead_in = 40;
      total = lead_in + 5 * 36;
      for (group = 0; group < 4; group = group + 1) begin
        mode = group / 2;
        kind = group % 2;
        kind_name = kind ? "FINE_DELAY" : "TAP";
        label = $sformatf("gap_setting_burst, %s writes, mode %s", kind_name, mode ? "B" : "A");
        $display("progress: %s", label);
        if (group > 0)
          fresh_reset;
        exact_start;
        if (mode)
          switch_clock(1'b1);
        exact_streams(91 + group, total);
        exact_setup(91 + group, 2, 1'b0);
        start_reference(1'b0, 1'b0);
        while (reference_taken < 32)
          @(negedge neighbour_clock);

        // Fill the span of the taps first, since a reference sample with a
        // negative index reads as zero and would hide a change of setting
        while (samples_sent < lead_in)
          send_sample(composite_memory[samples_sent], 8);
        wait_quiet;
        check_exact_outputs({label, ", lead-in"}, 0, lead_in);
        for (place = 0; place <= 4; place = place + 1)
          gap_worst[place] = 0;
        gap_late_trials = 0;
        gap_wrong_trials = 0;

        trial = 0;
        for (phase = 0; phase <= (mode ? 0 : 1); phase = phase + 1) begin
          // every aclk step of the gap, up to the first at or after the burst's first sample
          step = -1;
          offset = -100.0;
          while (offset < 17.99 && step < 14) begin
            gap_trial(label, kind, phase, step, trial, offset);
            step = step + 1;
            trial = trial + 1;
          end
          if (offset < 17.99)
            fail($sformatf("%s: the sweep did not reach the burst", label));

          // steps that land among the burst
          for (extra = 0; extra < 4; extra = extra + 1) begin
            gap_trial(label, kind, phase, step - 1 + steps[extra], trial, offset);
            trial = trial + 1;
          end
        end

        if (gap_wrong_trials > REPORT_LIMIT)
          fail($sformatf("%s: %0d trials with wrong outputs in all", label, gap_wrong_trials));
        if (gap_late_trials > REPORT_LIMIT)
          fail($sformatf("%s: %0d trials over the latency bound in all", label, gap_late_trials));
        check_exact_counts(label);
        read_register(STATUS_ADDRESS, status);
        if (status[0])
          fail($sformatf("%s: STATUS.REF_UNDERRUN set with the reference ahead", label));
        $display("progress: %s: %0d trials, worst latency %0d for the lone sample and %0d %0d %0d %0d by place in the burst, %0d trials late, %0d wrong",
                 label, trial, gap_worst[0], gap_worst[1], gap_worst[2], gap_worst[3], gap_worst[4], gap_late_trials,
                 gap_wrong_trials);
        exact_end;
      end
    end
  endtask

  // TAP writes that land in idle gaps while the pass of a sample not yet
  // sent is still running. The reference stays one sample ahead of the
  // pass that has run, and the word for the next pass is released 0 to 23
  // cycles after each write starts, so the write meets that pass at
  // different points. Every output must use the new taps and none may be lost.
  task automatic test_idle_recompute;
    integer total;
    integer delay;
    integer trial;
    integer release_cycles;
    integer index;
    reg [31:0] value;
    begin
      $display("progress: idle_recompute: TAP writes in idle gaps with a pass running");
      total = 4 + 3 * 24 + 4;
      delay = 20;
      exact_start;
      exact_streams(71, total);
      exact_setup(71, delay, 1'b1);
      start_reference(1'b0, 1'b0);
      starve_delay = delay - 1;
      reference_stop = 0;
      for (index = 0; index < 4; index = index + 1)
        send_sample(composite_memory[samples_sent], 8);

      for (trial = 0; trial < 24; trial = trial + 1) begin
        release_cycles = trial;
        repeat (32) @(negedge neighbour_clock);
        value = recentre_hash(trial, 72);
        fork
          write_tap_setting(1 + (5 * trial) % 31, {{5{value[26]}}, value[26:16], {5{value[10]}}, value[10:0]});
          begin
            repeat (release_cycles) @(negedge neighbour_clock);
            reference_stop = reference_stop + 1;
          end
        join
        for (index = 0; index < 3; index = index + 1)
          send_sample(composite_memory[samples_sent], 8);
      end
      while (samples_sent < total)
        send_sample(composite_memory[samples_sent], 8);
      wait_quiet;
      check_exact_outputs("idle_recompute", 0, total);
      check_exact_counts("idle_recompute");
      exact_end;
    end
  endtask

  // Moves the setting in force to slot 0, so that a long sweep of writes
  // stays within the settings that the bench holds
  task automatic setting_keep_last;
    integer k;
    integer last;
    begin
      last = setting_count - 1;
      for (k = 0; k < 32; k = k + 1) begin
        setting_tap_i[k] = setting_tap_i[32 * last + k];
        setting_tap_q[k] = setting_tap_q[32 * last + k];
      end
      setting_delay[0] = setting_delay[last];
      setting_count = 1;
      setting_generation = 0;
    end
  endtask

  // late_pass_burst state: failed trials and the worst latency
  integer late_wrong_trials = 0;
  integer late_worst = 0;

  // One trial of late_pass_burst. The lone sample m, taken at edge E on a
  // rising aclk edge, lets the pass of m + 1 run at once. The pass of m + 2
  // waits for x[m + 2 - D], which is offered from edge E + release_cycles + 1,
  // and a TAP write to group 0 is shown at edge E. Samples m + 1 to m + 3
  // follow from edge E + 18 + lag at a spacing of 6, without waiting for
  // the B response.
  task automatic late_pass_trial(input integer release_cycles, input integer lag, input integer trial);
    integer first;
    integer old_set;
    integer new_set;
    integer place;
    integer n;
    integer latency;
    integer latencies [0:3];
    integer reported;
    reg seen_new;
    reg fits_old;
    reg fits_new;
    reg wrong;
    reg late;
    realtime shown_time;
    realtime response_time;
    real period;
    reg [31:0] value;
    string label;
    string problem;
    begin
      period = mode_period(core_mode);
      label = $sformatf("late_pass_burst: release %0d, lag %0d", release_cycles, lag);
      wait_quiet;
      first = samples_sent;
      old_set = setting_count - 1;
      value = recentre_hash(trial, 113);
      shown_time = 0.0;
      response_time = 0.0;

      // lone sample, release, write and the samples after the gap
      @(negedge aclk);
      fork
        begin
          repeat (2) @(negedge aclk);
          send_sample(composite_memory[samples_sent], 1);
          send_sample(composite_memory[samples_sent], 18 + lag);
          for (place = 2; place <= 3; place = place + 1)
            send_sample(composite_memory[samples_sent], 6);
        end
        begin
          wait (samples_sent > first);
          repeat (release_cycles) @(posedge neighbour_clock);
          if (samples_sent == first + 1)
            reference_stop = first + 3 - starve_delay;
        end
        begin
          @(negedge aclk);
          write_tap_setting(1 + trial % 3, {{5{value[26]}}, value[26:16], {5{value[10]}}, value[10:0]});
          response_time = write_response_edge;
        end
        begin
          wait (s_axi_awvalid);
          @(posedge aclk);
          shown_time = $realtime;
        end
      join
      new_set = setting_count - 1;
      wait_quiet;

      // Each output is the old or the new one. A sample taken after the B
      // response takes the new one, and none goes back to the old after
      // one took the new.
      seen_new = 1'b0;
      wrong = 1'b0;
      late = 1'b0;
      reported = (late_wrong_trials < REPORT_LIMIT) ? 0 : REPORT_LIMIT;
      if (outputs_seen != samples_sent) begin
        wrong = 1'b1;
        fail($sformatf("%s: %0d outputs for %0d samples", label, outputs_seen, samples_sent));
      end
      for (place = 0; place <= 3; place = place + 1) begin
        n = first + place;
        latencies[place] = -1;
        if (n < outputs_seen) begin
          fits_old = output_memory[n] === setting_output(n, old_set);
          fits_new = output_memory[n] === setting_output(n, new_set);
          problem = "";
          if (!fits_old && !fits_new)
            problem = $sformatf("output of sample %0d is %h, neither the old %h nor the new %h", n, output_memory[n],
                                setting_output(n, old_set), setting_output(n, new_set));
          else if (!fits_old && sample_time[n] < shown_time - 0.5)
            problem = $sformatf("sample %0d taken before the write was shown uses the new setting", n);
          else if (!fits_new && sample_time[n] > response_time + 0.5)
            problem = $sformatf("sample %0d taken %0.1f cycles after the B response uses the old setting", n,
                                (sample_time[n] - response_time) / period);
          else if (!fits_new && seen_new)
            problem = $sformatf("sample %0d uses the old setting after an earlier sample took the new one", n);
          if (problem != "") begin
            wrong = 1'b1;
            if (reported < REPORT_LIMIT)
              fail({label, ": ", problem});
            reported = reported + 1;
          end
          if (fits_new && !fits_old)
            seen_new = 1'b1;
          latency = $rtoi((output_rise_memory[n] - sample_time[n]) / period + 0.5);
          latencies[place] = latency;
          if (latency > late_worst)
            late_worst = latency;
          if (latency > (place == 3 ? 30 : LATENCY_BUDGET))
            late = 1'b1;
        end
      end
      if (late && reported < REPORT_LIMIT)
        fail($sformatf("%s: latency %0d %0d %0d %0d, over %0d %0d %0d %0d", label, latencies[0], latencies[1], latencies[2],
                       latencies[3], LATENCY_BUDGET, LATENCY_BUDGET, LATENCY_BUDGET, 30));
      if (wrong || late)
        late_wrong_trials = late_wrong_trials + 1;
      $display("progress: %s: write shown at cycle %0.1f, B response at %0.1f, latency %0d %0d %0d %0d%s", label,
               (shown_time - sample_time[first]) / period, (response_time - sample_time[first]) / period,
               latencies[0], latencies[1], latencies[2], latencies[3], (wrong || late) ? ", failed" : "");
      setting_keep_last;
    end
  endtask

  // A TAP write shown with a lone sample reaches the core late in the idle
  // gap that follows, while the reference word that the pass after next
  // needs is released 2 to 17 cycles into the gap. The recompute after 16
  // idle cycles must wait for a pass that has just started, so that three
  // samples sent from 18 to 27 cycles into the gap, while the write is in
  // flight, switch once from the old setting to the new one.
  task automatic test_late_pass_burst;
    integer total;
    integer delay;
    integer lead_in;
    integer release_cycles;
    integer lag;
    integer trial;
    begin
      $display("progress: late_pass_burst: TAP writes late in the gap, reference word of the next pass released late");
      delay = 20;
      lead_in = 56;
      total = lead_in + 4 * 64;
      exact_start;
      exact_streams(111, total);
      exact_setup(111, delay, 1'b1);
      start_reference(1'b0, 1'b0);
      starve_delay = delay - 1;
      reference_stop = 0;
      while (samples_sent < lead_in)
        send_sample(composite_memory[samples_sent], 8);
      wait_quiet;
      check_exact_outputs("late_pass_burst, lead-in", 0, lead_in);
      late_wrong_trials = 0;
      late_worst = 0;

      trial = 0;
      for (lag = 0; lag <= 9; lag = lag + 3)
        for (release_cycles = 2; release_cycles <= 17; release_cycles = release_cycles + 1) begin
          late_pass_trial(release_cycles, lag, trial);
          trial = trial + 1;
        end

      if (late_wrong_trials > REPORT_LIMIT)
        fail($sformatf("late_pass_burst: %0d trials with wrong or late outputs in all", late_wrong_trials));
      check_exact_counts("late_pass_burst");
      $display("progress: late_pass_burst: %0d trials, worst latency %0d, %0d failed", trial, late_worst, late_wrong_trials);
      exact_end;
    end
  endtask

  // State of the commit tests. Slots 0 to 7 hold the taps of the reference
  // block before the boundaries of groups 0 to 7, slot 8 the taps before a
  // trial's boundary and slot 9 those read back after it.
  reg [31:0] commit_taps [0:32*10-1];
  string commit_test = "";
  integer commit_wrong_trials = 0;
  integer commit_worst = 0;

  task automatic commit_read_taps(input integer slot);
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1)
        read_register(TAP_ADDRESS + 4 * k, commit_taps[32 * slot + k]);
    end
  endtask

  // Fills a bench setting from a slot with its taps moved by shift, as a
  // FINE_DELAY change of shift moves them
  task automatic commit_fill_set(input integer set, input integer slot, input integer shift, input integer delay);
    integer k;
    reg [31:0] word;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        word = (k + shift >= 0 && k + shift <= 31) ? commit_taps[32 * slot + k + shift] : 32'd0;
        setting_tap_i[32 * set + k] = $signed(word[15:0]);
        setting_tap_q[32 * set + k] = $signed(word[31:16]);
      end
      setting_delay[set] = delay;
    end
  endtask

  // tap k with the update that its group made in the reference block
  function automatic [31:0] commit_updated(input integer group, input [31:0] tap_value, input integer k);
    integer update_i;
    integer update_q;
    begin
      update_i = $signed(commit_taps[32 * (group + 1) + k][15:0]) - $signed(commit_taps[32 * group + k][15:0]);
      update_q = $signed(commit_taps[32 * (group + 1) + k][31:16]) - $signed(commit_taps[32 * group + k][31:16]);
      commit_updated = {saturate16($signed(tap_value[31:16]) + update_q), saturate16($signed(tap_value[15:0]) + update_i)};
    end
  endfunction

  // the taps read back in slot 9 against a setting moved by shift
  function automatic reg commit_moved_taps(input integer set, input integer shift);
    integer k;
    integer tap_i;
    integer tap_q;
    begin
      commit_moved_taps = 1'b1;
      for (k = 0; k < 32; k = k + 1) begin
        tap_i = (k + shift >= 0 && k + shift <= 31) ? setting_tap_i[32 * set + k + shift] : 0;
        tap_q = (k + shift >= 0 && k + shift <= 31) ? setting_tap_q[32 * set + k + shift] : 0;
        if ($signed(commit_taps[32 * 9 + k][15:0]) != tap_i || $signed(commit_taps[32 * 9 + k][31:16]) != tap_q)
          commit_moved_taps = 1'b0;
      end
    end
  endfunction

  // One trial at the boundary b of group. The samples up to last = b -
  // distance come at a spacing of 8, last at edge E on a rising aclk edge,
  // and a burst of 4 at a spacing of 6 from edge E + 18 + lag. Eight more
  // follow after a gap. A TAP write to tap target (kind 0) or a FINE_DELAY
  // change of target (kind 1) is shown at edge E, while the commit of the
  // group rides with the passes computed ahead. Settings 0 and 1 are the
  // old taps before and from b, 2 and 3 the new ones.
  task automatic commit_gap_trial(input integer kind, input integer group, input integer distance, input integer lag,
                                  input integer target, input integer trial);
    integer boundary;
    integer last;
    integer first;
    integer finish;
    integer n;
    integer k;
    integer set;
    integer latency;
    integer burst_latency [0:3];
    integer reported;
    integer old_only;
    integer delay;
    integer outcome;
    integer expected_outcome;
    reg [31:0] value;
    reg [31:0] written;
    reg seen_new;
    reg fits_old;
    reg fits_new;
    reg wrong;
    reg late;
    reg [1:0] response;
    reg answered;
    realtime shown_time;
    realtime response_time;
    real period;
    string label;
    string outcome_name;
    string problem;
    begin
      period = mode_period(core_mode);
      boundary = 592 + 80 * group;
      last = boundary - distance;
      finish = last + 13;
      label = $sformatf("%s: %s at group %0d, gap ends at b - %0d, lag %0d", commit_test,
                        kind ? "FINE_DELAY" : "TAP", group, distance, lag);
      value = recentre_hash(trial, 121);
      written = {{5{value[26]}}, value[26:16], {5{value[10]}}, value[10:0]};
      delay = setting_delay[0];
      first = samples_sent;
      while (samples_sent < last)
        send_sample(composite_memory[samples_sent], 8);

      // last sample, write, burst and the samples after it
      shown_time = 0.0;
      response_time = 0.0;
      @(negedge aclk);
      fork
        begin
          repeat (4) @(negedge aclk);
          send_sample(composite_memory[samples_sent], 8);
          send_sample(composite_memory[samples_sent], 18 + lag);
          while (samples_sent < last + 5)
            send_sample(composite_memory[samples_sent], 6);
          send_sample(composite_memory[samples_sent], 40);
          while (samples_sent < finish)
            send_sample(composite_memory[samples_sent], 8);
        end
        begin
          repeat (3) @(negedge aclk);
          axi_write(kind ? FINE_DELAY_ADDRESS : TAP_ADDRESS + 4 * target, kind ? delay + target : written, 4'hf,
                    response, answered);
          if (!answered || response !== OKAY)
            fail($sformatf("%s: write response %0d, answered %0d", label, response, answered));
          response_time = write_response_edge;
        end
        begin
          wait (s_axi_awvalid);
          @(posedge aclk);
          shown_time = $realtime;
        end
      join
      wait_quiet;
      commit_read_taps(9);

      // Set 0 holds the old taps and set 4 the old taps with the group's
      // update. After a TAP write the commit is made again, so the tap
      // reads the written value plus the update. After a FINE_DELAY write
      // the group is abandoned when the pass of b - 1 is computed again, so
      // the taps read back as the old ones moved, and kept when sample b - 1
      // was subtracted before the gap, since the group is then committed.
      commit_fill_set(0, 8, 0, delay);
      commit_fill_set(4, 8, 0, delay);
      for (k = 28 - 4 * group; k < 32 - 4 * group; k = k + 1) begin
        value = commit_updated(group, commit_taps[32 * 8 + k], k);
        setting_tap_i[128 + k] = $signed(value[15:0]);
        setting_tap_q[128 + k] = $signed(value[31:16]);
      end
      if (kind) begin
        commit_fill_set(1, 8, 0, delay);
        commit_fill_set(2, 9, 0, delay + target);
        commit_fill_set(3, 9, 0, delay + target);
        outcome = commit_moved_taps(0, target) ? 0 : commit_moved_taps(4, target) ? 1 : 2;
        outcome_name = (outcome == 0) ? "group abandoned" : (outcome == 1) ? "group kept" : "taps moved wrongly";
        expected_outcome = (distance == 1) ? 1 : 0;
        if (outcome != expected_outcome)
          fail($sformatf("%s: %s after the write, expected the group %s", label, outcome_name,
                         expected_outcome == 1 ? "kept" : "abandoned"));
        if (outcome == 1)
          for (k = 0; k < 32; k = k + 1) begin
            setting_tap_i[32 + k] = setting_tap_i[128 + k];
            setting_tap_q[32 + k] = setting_tap_q[128 + k];
          end
      end else begin
        value = commit_taps[32 * (group + 1) + target];
        if (value[15:0] == 16'h7fff || value[15:0] == 16'h8000 || value[31:16] == 16'h7fff || value[31:16] == 16'h8000)
          fail($sformatf("%s: tap %0d saturated in the reference block, so its update is not known", label, target));
        commit_fill_set(2, 8, 0, delay);
        setting_tap_i[64 + target] = $signed(written[15:0]);
        setting_tap_q[64 + target] = $signed(written[31:16]);
        commit_fill_set(1, 8, 0, delay);
        commit_fill_set(3, 8, 0, delay);
        for (k = 0; k < 32; k = k + 1) begin
          setting_tap_i[32 + k] = setting_tap_i[128 + k];
          setting_tap_q[32 + k] = setting_tap_q[128 + k];
          setting_tap_i[96 + k] = setting_tap_i[128 + k];
          setting_tap_q[96 + k] = setting_tap_q[128 + k];
        end
        value = commit_updated(group, written, target);
        setting_tap_i[96 + target] = $signed(value[15:0]);
        setting_tap_q[96 + target] = $signed(value[31:16]);
        outcome = 0;
        expected_outcome = 0;
        outcome_name = "written value plus the update";
        if (!commit_moved_taps(3, 0)) begin
          outcome = 1;
          outcome_name = (commit_taps[32 * 9 + target] === written) ? "written value alone" : "taps wrong";
          fail($sformatf("%s: tap %0d reads %h after a write of %h, expected %h (%s)", label, target,
                         commit_taps[32 * 9 + target], written, value, outcome_name));
          commit_fill_set(3, 9, 0, delay);
        end
      end
      setting_count = 5;

      // one order over every sample of the trial, 28 cycles a sample
      seen_new = 1'b0;
      old_only = 0;
      wrong = 1'b0;
      late = 1'b0;
      reported = (commit_wrong_trials < REPORT_LIMIT) ? 0 : REPORT_LIMIT;
      for (k = 0; k < 4; k = k + 1)
        burst_latency[k] = -1;
      if (outputs_seen != samples_sent) begin
        wrong = 1'b1;
        fail($sformatf("%s: %0d outputs for %0d samples", label, outputs_seen, samples_sent));
      end
      for (n = first; n < finish && n < outputs_seen; n = n + 1) begin
        set = (n >= boundary) ? 1 : 0;
        fits_old = output_memory[n] === setting_output(n, set);
        fits_new = output_memory[n] === setting_output(n, set + 2);
        problem = "";
        if (!fits_old && !fits_new)
          problem = $sformatf("output of sample %0d is %h, neither the old %h nor the new %h%s", n, output_memory[n],
                              setting_output(n, set), setting_output(n, set + 2),
                              (kind && n >= boundary && output_memory[n] === setting_output(n, 4)) ? ", but the old taps with the abandoned group" : "");
        else if (!fits_old && sample_time[n] < shown_time - 0.5)
          problem = $sformatf("sample %0d taken before the write was shown uses the new setting", n);
        else if (!fits_new && sample_time[n] > response_time + 0.5)
          problem = $sformatf("sample %0d taken after the B response uses the old setting", n);
        else if (!fits_new && seen_new)
          problem = $sformatf("sample %0d uses the old setting after an earlier sample took the new one", n);
        if (problem != "") begin
          wrong = 1'b1;
          if (reported < REPORT_LIMIT)
            fail({label, ": ", problem});
          reported = reported + 1;
        end
        if (fits_new && !fits_old)
          seen_new = 1'b1;
        if (fits_old && !fits_new && n > last)
          old_only = old_only + 1;

        // latency, with the burst's samples at places 1 to 4 after the gap
        latency = $rtoi((output_rise_memory[n] - sample_time[n]) / period + 0.5);
        if (n > last && n <= last + 4)
          burst_latency[n - last - 1] = latency;
        if (latency > commit_worst)
          commit_worst = latency;
        if (latency > LATENCY_BUDGET) begin
          late = 1'b1;
          if (reported < REPORT_LIMIT)
            fail($sformatf("%s: sample %0d, place %0d after the gap, has a latency of %0d cycles, over %0d", label, n,
                           n - last, latency, LATENCY_BUDGET));
          reported = reported + 1;
        end
      end
      if (wrong || late || outcome != expected_outcome)
        commit_wrong_trials = commit_wrong_trials + 1;
      $display("progress: %s: write shown at cycle %0.1f, B response at %0.1f, %s, burst latency %0d %0d %0d %0d, %0d burst samples on the old taps only",
               label, (shown_time - sample_time[last]) / period, (response_time - sample_time[last]) / period,
               outcome_name, burst_latency[0], burst_latency[1], burst_latency[2], burst_latency[3], old_only);
      for (k = 0; k < 32; k = k + 1)
        commit_taps[32 * 8 + k] = commit_taps[32 * 9 + k];
    end
  endtask

  // Starts the LMS block of a commit test and sends the samples up to 40
  // before the boundary of group 0
  task automatic commit_gap_start(input integer total);
    begin
      exact_start;
      lms_echo_start(total, 123);
      while (samples_sent < 592 - 40)
        send_sample(composite_memory[samples_sent], 8);
      wait_quiet;
    end
  endtask

  // Runs a reference block without writes up to the boundary of groups - 1,
  // and reads the taps before each boundary into slots 0 to groups
  task automatic commit_gap_reference(input integer groups, input integer total);
    integer group;
    begin
      $display("progress: %s: reference block, taps read before %0d group boundaries", commit_test, groups + 1);
      commit_gap_start(total);
      commit_read_taps(0);
      for (group = 0; group < groups; group = group + 1) begin
        while (samples_sent < 592 + 80 * group + 24)
          send_sample(composite_memory[samples_sent], 8);
        wait_quiet;
        commit_read_taps(group + 1);
      end
      if (commit_taps[32 + 28] === commit_taps[28] && commit_taps[32 + 29] === commit_taps[29]
          && commit_taps[32 + 30] === commit_taps[30] && commit_taps[32 + 31] === commit_taps[31])
        fail({commit_test, ": the group 0 commit of the reference block moved no tap"});
      exact_end;
    end
  endtask

  // A FINE_DELAY write at the group 0 boundary, in a block of its own
  task automatic commit_delay_trial(input integer distance, input integer lag, input integer trial, input integer total);
    integer k;
    begin
      fresh_reset;
      commit_gap_start(total);
      for (k = 0; k < 32; k = k + 1)
        commit_taps[32 * 8 + k] = commit_taps[k];
      commit_gap_trial(1, 0, distance, lag, (trial % 2) ? 1 : -1, trial);
      exact_end;
    end
  endtask

  // An idle gap that ends just before the boundary sample b of an LMS
  // group, while the group's commit rides with the passes computed ahead
  // and a TAP or FINE_DELAY write waits through the gap. A burst of 4 at a
  // spacing of 6 that holds b must take the old or the new setting in one
  // order and at most 28 cycles a sample. After a TAP write the commit is
  // made again, so the tap holds the written value plus the update. A
  // FINE_DELAY write abandons the group, so no sample from b on uses it.
  task automatic test_commit_gap_burst;
    integer total;
    integer group;
    integer trial;
    integer distance;
    integer lag;
    integer k;
    begin
      total = 592 + 80 * 7 + 40;
      commit_test = "commit_gap_burst";
      commit_wrong_trials = 0;
      commit_worst = 0;
      commit_gap_reference(7, total);

      // TAP writes at groups 0 to 6 of one block
      $display("progress: commit_gap_burst: TAP writes at groups 0 to 6");
      fresh_reset;
      commit_gap_start(total);
      for (k = 0; k < 32; k = k + 1)
        commit_taps[32 * 8 + k] = commit_taps[k];
      for (group = 0; group < 7; group = group + 1)
        commit_gap_trial(0, group, 1 + group % 4, (group < 4) ? 0 : 3, 28 - 4 * group + group % 4, group);
      exact_end;

      // FINE_DELAY writes with the gap ending at b - 2 or b - 3
      trial = 7;
      for (distance = 2; distance <= 3; distance = distance + 1)
        for (lag = 0; lag <= 3; lag = lag + 3) begin
          commit_delay_trial(distance, lag, trial, total);
          trial = trial + 1;
        end

      if (commit_wrong_trials > REPORT_LIMIT)
        fail($sformatf("commit_gap_burst: %0d trials with wrong or late outputs in all", commit_wrong_trials));
      $display("progress: commit_gap_burst: %0d trials, worst latency %0d, %0d wrong or late", trial, commit_worst,
               commit_wrong_trials);
    end
  endtask

  // A FINE_DELAY write that waits through an idle gap ending at b - 1, so
  // that the recompute drops the echoes of b and b + 1 computed with the
  // abandoned group. The burst of 4 that follows must still keep one order
  // and 28 cycles a sample.
  task automatic test_abandon_gap_burst;
    integer total;
    integer lag;
    integer trial;
    begin
      total = 592 + 80 + 40;
      commit_test = "abandon_gap_burst";
      commit_wrong_trials = 0;
      commit_worst = 0;
      commit_gap_reference(1, total);
      trial = 0;
      for (lag = 0; lag <= 4; lag = lag + 2) begin
        commit_delay_trial(1, lag, trial, total);
        trial = trial + 1;
      end
      if (commit_wrong_trials > REPORT_LIMIT)
        fail($sformatf("abandon_gap_burst: %0d trials with wrong or late outputs in all", commit_wrong_trials));
      $display("progress: abandon_gap_burst: %0d trials, worst latency %0d, %0d wrong or late", trial, commit_worst,
               commit_wrong_trials);
    end
  endtask

  // group_gap_burst state: the LMS update of every tap in the block that
  // starts at group_block_start, the next trial slot, and the tally of the
  // case being run
  integer group_delta_i [0:31];
  integer group_delta_q [0:31];
  integer group_block_start = 0;
  integer group_slot = 0;
  integer group_trials = 0;
  integer group_failed = 0;
  integer group_late = 0;
  integer group_lost = 0;
  integer group_wrong = 0;
  integer group_flagged = 0;
  integer group_taps_wrong = 0;
  integer group_recompute_checked = 0;
  integer group_recompute_missed = 0;
  integer group_worst [0:4];
  string group_first_failure = "";

  realtime aclk_rise = 0.0;
  always @(posedge aclk) aclk_rise = $realtime;

  // Forms the update of every tap from the 512 residuals of the block that
  // starts at sample start under setting 0, as the LMS does with mu 14
  task automatic group_block_update(input integer start);
    integer i;
    integer k;
    integer index;
    integer x_i;
    integer x_q;
    integer capture_i [0:511];
    integer capture_q [0:511];
    reg [31:0] residual;
    reg signed [63:0] sum_i;
    reg signed [63:0] sum_q;
    reg signed [63:0] step_i;
    reg signed [63:0] step_q;
    begin
      group_block_start = start;
      for (i = 0; i < 512; i = i + 1) begin
        residual = residual_word(start + i, setting_delay[0], 0);
        capture_i[i] = $signed(residual[15:0]);
        capture_q[i] = $signed(residual[31:16]);
      end
      for (k = 0; k < 32; k = k + 1) begin
        sum_i = 0;
        sum_q = 0;
        for (i = 0; i < 512; i = i + 1) begin
          index = start + i - setting_delay[0] - k;
          if (index >= 0) begin
            x_i = reference_part(reference_memory[index][9:0]);
            x_q = reference_part(reference_memory[index][19:10]);
            sum_i = sum_i + capture_i[i] * x_i + capture_q[i] * x_q;
            sum_q = sum_q + capture_q[i] * x_i - capture_i[i] * x_q;
          end
        end
        step_i = (sum_i + 64'sd8192) >>> 14;
        step_q = (sum_q + 64'sd8192) >>> 14;
        group_delta_i[k] = step_i;
        group_delta_q[k] = step_q;
      end
    end
  endtask

  task automatic group_copy_set(input integer from, input integer to);
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        setting_tap_i[32 * to + k] = setting_tap_i[32 * from + k];
        setting_tap_q[32 * to + k] = setting_tap_q[32 * from + k];
      end
      setting_delay[to] = setting_delay[from];
    end
  endtask

  // setting to is setting from with the update of group added
  task automatic group_add_update(input integer from, input integer to, input integer group);
    integer k;
    begin
      group_copy_set(from, to);
      for (k = 28 - 4 * group; k < 32 - 4 * group; k = k + 1) begin
        setting_tap_i[32 * to + k] = $signed(saturate16(setting_tap_i[32 * from + k] + group_delta_i[k]));
        setting_tap_q[32 * to + k] = $signed(saturate16(setting_tap_q[32 * from + k] + group_delta_q[k]));
      end
    end
  endtask

  // setting to is setting from after a FINE_DELAY change of shift
  task automatic group_move_set(input integer from, input integer to, input integer shift);
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        setting_tap_i[32 * to + k] = (k + shift >= 0 && k + shift <= 31) ? setting_tap_i[32 * from + k + shift] : 0;
        setting_tap_q[32 * to + k] = (k + shift >= 0 && k + shift <= 31) ? setting_tap_q[32 * from + k + shift] : 0;
      end
      setting_delay[to] = setting_delay[from] + shift;
    end
  endtask

  // taps read back against a setting
  task automatic group_read_taps(input integer set, input integer low, input integer high, output reg match);
    integer k;
    reg [31:0] value;
    begin
      match = 1'b1;
      for (k = low; k <= high; k = k + 1) begin
        read_register(TAP_ADDRESS + 4 * k, value);
        if ($signed(value[15:0]) != setting_tap_i[32 * set + k] || $signed(value[31:16]) != setting_tap_q[32 * set + k])
          match = 1'b0;
      end
    end
  endtask

  task automatic group_case_begin(input string label);
    integer place;
    begin
      $display("progress: %s", label);
      group_trials = 0;
      group_failed = 0;
      group_late = 0;
      group_lost = 0;
      group_wrong = 0;
      group_flagged = 0;
      group_taps_wrong = 0;
      group_recompute_checked = 0;
      group_recompute_missed = 0;
      for (place = 0; place <= 4; place = place + 1)
        group_worst[place] = 0;
      group_first_failure = "";
    end
  endtask

  task automatic group_case_end(input string label);
    begin
      $display("progress: %s: %0d trials, %0d failed (%0d late, %0d with a sample lost, %0d wrong, %0d flagged, %0d with wrong taps), worst latency %0d before the gap and %0d %0d %0d %0d by place in the burst",
               label, group_trials, group_failed, group_late, group_lost, group_wrong, group_flagged, group_taps_wrong,
               group_worst[0], group_worst[1], group_worst[2], group_worst[3], group_worst[4]);
      if (group_recompute_checked > 0)
        $display("progress: %s: recompute shown in %0d of %0d trials", label,
                 group_recompute_checked - group_recompute_missed, group_recompute_checked);
      if (group_failed > 0)
        fail($sformatf("%s: %0d of %0d trials failed, worst latency %0d %0d %0d %0d in the burst; first: %s", label,
                       group_failed, group_trials, group_worst[1], group_worst[2], group_worst[3], group_worst[4],
                       group_first_failure));
    end
  endtask

  // Samples from first to finish - 1 against settings 0 and 1, split at
  // boundary, with no write
  task automatic group_plain_span(input string label, input integer boundary, input integer finish);
    integer first;
    integer n;
    integer latency;
    integer wrong;
    integer worst;
    begin
      first = samples_sent;
      while (samples_sent < finish)
        send_sample(composite_memory[samples_sent], 8);
      wait_quiet;
      wrong = 0;
      worst = 0;
      for (n = first; n < finish && n < outputs_seen; n = n + 1) begin
        if (output_memory[n] !== setting_output(n, (n >= boundary) ? 1 : 0))
          wrong = wrong + 1;
        latency = $rtoi((output_rise_memory[n] - sample_time[n]) / mode_period(sample_mode[n]) + 0.5);
        if (latency > worst)
          worst = latency;
      end
      if (outputs_seen != samples_sent || wrong > 0 || worst > LATENCY_BUDGET)
        fail($sformatf("%s: %0d outputs for %0d samples, %0d wrong up to sample %0d, latency up to %0d", label,
                       outputs_seen, samples_sent, wrong, finish - 1, worst));
    end
  endtask

  // Takes the next group of the running block for a trial. Group 7 is left
  // without a trial, since its boundary starts the next block, whose
  // residuals must not depend on the order a write took.
  task automatic group_next(input string label, output integer group);
    integer boundary;
    begin
      group = group_slot % 7;
      if (group == 0 && group_slot > 0) begin
        boundary = group_block_start + 1152;
        group_add_update(0, 1, 7);
        group_plain_span({label, ", group 7"}, boundary, boundary + 8);
        group_copy_set(1, 0);
        group_block_update(boundary);
      end
      group_slot = group_slot + 1;
    end
  endtask

  // One trial at the boundary b of group in the block from
  // group_block_start. The input stops after sample b - distance, taken at
  // edge E, and a burst of 4 at a spacing of 6 starts at E + start. The
  // write is shown at the aclk edge nearest E + shown core cycles: a TAP
  // write (kind 0), a FINE_DELAY change of 1 (kind 1), a TAP write with a
  // CTRL write that clears LMS_EN right ahead of it (kind 2), or the TAP
  // write with the clear behind it (kind 3). In kind 2 the clear is shown
  // first, one CTRL access earlier, and the trial fails unless the TAP
  // write is seen recomputed in the gap exactly when no sample comes at the
  // 17 edges after E. The TAP write goes to a tap of
  // the group in even trials and to another group in odd ones.
  // Setting 0 holds the taps in force before b, and on return those after
  // the trial.
  task automatic group_trial(input string label, input integer kind, input integer group, input integer distance,
                             input integer shown, input integer start, input integer trial);
    integer boundary;
    integer last;
    integer finish;
    integer first;
    integer target;
    integer shift;
    integer cycles;
    integer first_cycle;
    integer ahead;
    integer index;
    integer place;
    integer n;
    integer set;
    integer latency;
    integer latencies [0:4];
    integer old_only;
    integer outcome;
    reg [31:0] value;
    reg [31:0] written;
    reg [31:0] merged;
    reg [31:0] status;
    reg [1:0] response;
    reg answered;
    reg placed;
    reg match;
    reg in_group;
    reg seen_new;
    reg fits_old;
    reg fits_new;
    reg late;
    reg lost;
    reg wrong;
    reg flagged;
    reg taps_wrong;
    reg new_at_boundary;
    reg recompute_missed;
    reg recompute_wrong;
    realtime earliest;
    realtime show_time;
    realtime edge_time;
    realtime edge_base;
    realtime first_shown;
    realtime second_shown;
    realtime first_address;
    realtime second_address;
    realtime tap_shown;
    realtime tap_address;
    realtime response_time;
    real period;
    real write_period;
    string problem;
    string summary;
    string outcome_name;
    begin
      period = mode_period(core_mode);
      write_period = 2.0 * clk_a_period;
      boundary = group_block_start + 592 + 80 * group;
      last = boundary - distance;
      finish = last + 5;
      first = samples_sent;
      value = recentre_hash(trial, 131);
      written = {{5{value[26]}}, value[26:16], {5{value[10]}}, value[10:0]};
      if (trial % 2 == 0)
        target = 28 - 4 * group + (trial / 2) % 4;
      else
        target = 28 - 4 * ((group + 1 + trial % 7) % 8) + trial % 4;
      in_group = target / 4 == 7 - group;
      shift = (trial % 2) ? 1 : -1;

      // settings of a TAP write that replaces the committed value
      group_add_update(0, 1, group);
      group_copy_set(0, 2);
      group_copy_set(1, 3);
      setting_tap_i[64 + target] = $signed(written[15:0]);
      setting_tap_q[64 + target] = $signed(written[31:16]);
      setting_tap_i[96 + target] = $signed(written[15:0]);
      setting_tap_q[96 + target] = $signed(written[31:16]);

      // Show the LMS_EN clear one CTRL access, 15 aclk cycles, ahead of the
      // TAP write, so that the TAP write follows it at once near cycle
      // shown. The clear then comes before E, so the last 4 samples before
      // E are sent from the fork to keep them 8 cycles apart.
      first_cycle = shown;
      ahead = 0;
      if (kind == 2) begin
        first_cycle = shown - $rtoi(15.0 * write_period / period + 0.5);
        ahead = 4;
      end
      while (samples_sent < last - ahead)
        send_sample(composite_memory[samples_sent], 8);

      // choose the aclk edge that shows the write and the core edge E
      earliest = sample_time[samples_sent - 1] + (8.0 * (ahead + 1) - 0.25) * period;
      @(negedge aclk);
      show_time = aclk_rise + 3.0 * write_period;
      edge_base = core_mode ? clk_b_rise : clk_a_rise;
      placed = 1'b0;
      while (!placed) begin
        cycles = $rtoi((show_time - first_cycle * period - edge_base) / period + 1000.5) - 1000;
        edge_time = edge_base + cycles * period;
        if (edge_time > earliest && edge_time - (8.0 * ahead + 1.5) * period > $realtime + 0.5)
          placed = 1'b1;
        else
          show_time = show_time + write_period;
      end

      // last sample, writes and burst
      first_shown = 0.0;
      second_shown = 0.0;
      first_address = 0.0;
      second_address = 0.0;
      response_time = 0.0;
      fork
        begin
          for (index = samples_sent; index <= last; index = index + 1) begin
            while ($realtime < edge_time - (8.0 * (last - index) + 1.6) * period)
              @(negedge neighbour_clock);
            send_sample(composite_memory[samples_sent], 1);
          end
          send_sample(composite_memory[samples_sent], start);
          for (place = 2; place <= 4; place = place + 1)
            send_sample(composite_memory[samples_sent], 6);
        end
        begin
          while ($realtime < show_time - 1.6 * write_period)
            @(negedge aclk);
          if (kind == 2)
            write_control_only({30'd0, clock_select, 1'b0});
          if (kind == 1)
            axi_write(FINE_DELAY_ADDRESS, setting_delay[0] + shift, 4'hf, response, answered);
          else
            axi_write(TAP_ADDRESS + 4 * target, written, 4'hf, response, answered);
          if (!answered || response !== OKAY)
            fail($sformatf("%s: write response %0d, answered %0d", label, response, answered));
          response_time = write_response_edge;
          if (kind == 3)
            write_control_only({30'd0, clock_select, 1'b0});
        end
        begin
          wait (s_axi_awvalid);
          @(posedge aclk);
          first_shown = $realtime;
          @(negedge s_axi_awvalid);
          first_address = $realtime - 0.5 * write_period;
          if (kind >= 2) begin
            wait (s_axi_awvalid);
            @(posedge aclk);
            second_shown = $realtime;
            @(negedge s_axi_awvalid);
            second_address = $realtime - 0.5 * write_period;
          end
        end
      join
      tap_shown = (kind == 2) ? second_shown : first_shown;
      tap_address = (kind == 2) ? second_address : first_address;
      wait_quiet;

      // Allow 0.05 ns past half a cycle. The edges are placed from the
      // nominal periods, while the clocks run at half periods rounded to
      // 1 ps and drift by up to that much over the cycles placed.
      if (first_shown - sample_time[last] < (first_cycle - 0.5) * period - 0.05
          || first_shown - sample_time[last] > (first_cycle + 0.5) * period + 0.05)
        fail($sformatf("%s: write shown at cycle %0.1f, not at %0d", label, (first_shown - sample_time[last]) / period,
                       first_cycle));

      // A FINE_DELAY write keeps the group when the pass of b - 1 that
      // carried its commit was subtracted before the write applied, which a
      // stop at b - 1 ensures, and abandons it when that pass is computed
      // again. Settings 4 and 5 hold the taps moved with and without it.
      outcome = 1;
      outcome_name = "";
      taps_wrong = 1'b0;
      if (kind == 1) begin
        group_move_set(1, 4, shift);
        group_move_set(0, 5, shift);
        group_read_taps(4, 0, 31, match);
        if (!match) begin
          group_read_taps(5, 0, 31, match);
          outcome = match ? 0 : 2;
        end
        outcome_name = (outcome == 1) ? ", group kept" : (outcome == 0) ? ", group abandoned" : ", taps moved wrongly";
        if (outcome == 2 || (outcome == 0 && distance == 1))
          taps_wrong = 1'b1;
        if (outcome == 2)
          outcome = (distance == 1) ? 1 : 0;
        group_move_set(0, 2, shift);
        group_copy_set(outcome ? 4 : 5, 3);
      end else begin
        // A TAP write to the group that still waits after 16 idle cycles
        // is updated by the commit made again, and one that meets the
        // commit later replaces it once b is taken. The first must hold
        // when the B response comes before b, the second when the AW
        // handshake comes after it.
        read_register(TAP_ADDRESS + 4 * target, value);
        merged = {saturate16($signed(written[31:16]) + group_delta_q[target]),
                  saturate16($signed(written[15:0]) + group_delta_i[target])};
        if (in_group) begin
          outcome = (value === merged) ? 1 : (value === written) ? 0 : 2;
          if (outcome == 1)
            outcome_name = ", TAP written and updated";
          else if (outcome == 0)
            outcome_name = ", TAP written over the update";
          else
            outcome_name = $sformatf(", TAP reads %h, neither %h nor %h", value, written, merged);
          if (outcome == 2
              || (outcome == 0 && merged !== written && response_time < sample_time[boundary] - 0.5)
              || (outcome == 1 && merged !== written && tap_address > sample_time[boundary] + period + 0.5)) begin
            taps_wrong = 1'b1;
            outcome_name = {outcome_name, ", against its timing"};
          end
          if (outcome == 1) begin
            setting_tap_i[96 + target] = $signed(merged[15:0]);
            setting_tap_q[96 + target] = $signed(merged[31:16]);
          end
        end else if (value !== written) begin
          taps_wrong = 1'b1;
          outcome_name = $sformatf(", TAP reads %h, written %h", value, written);
        end
        group_read_taps(3, 28 - 4 * group, 31 - 4 * group, match);
        if (!match) begin
          taps_wrong = 1'b1;
          outcome_name = {outcome_name, ", group taps wrong"};
        end
      end

      // loss and flags
      lost = outputs_seen != samples_sent;
      read_register(STATUS_ADDRESS, status);
      flagged = status[4:0] != 5'd0;
      if (flagged)
        write_register(STATUS_ADDRESS, {27'd0, status[4:0]});

      // one order over the trial's samples, 28 cycles a sample
      seen_new = 1'b0;
      new_at_boundary = 1'b0;
      old_only = 0;
      wrong = 1'b0;
      late = 1'b0;
      problem = "";
      for (place = 0; place <= 4; place = place + 1)
        latencies[place] = -1;
      for (n = first; n < finish && n < outputs_seen; n = n + 1) begin
        set = (n >= boundary) ? 1 : 0;
        fits_old = output_memory[n] === setting_output(n, set);
        fits_new = output_memory[n] === setting_output(n, set + 2);
        if (problem == "") begin
          if (!fits_old && !fits_new)
            problem = $sformatf("output of sample %0d is %h, neither the old %h nor the new %h", n, output_memory[n],
                                setting_output(n, set), setting_output(n, set + 2));
          else if (!fits_old && sample_time[n] < tap_shown - 0.5)
            problem = $sformatf("sample %0d taken before the write was shown uses the new setting", n);
          else if (!fits_new && sample_time[n] > response_time + 0.5)
            problem = $sformatf("sample %0d taken after the B response uses the old setting", n);
          else if (!fits_new && seen_new)
            problem = $sformatf("sample %0d uses the old setting after an earlier sample took the new one", n);
          else if (kind == 1 && outcome == 0 && n >= boundary && !fits_new)
            problem = $sformatf("sample %0d uses the old setting with the group that the write abandoned", n);
          else if (kind == 1 && outcome == 1 && distance == 2 && n == boundary && !fits_old)
            problem = $sformatf("the group is kept, but sample %0d took the new setting, so its pass was computed again", n);
        end
        if (fits_new && !fits_old)
          seen_new = 1'b1;
        if (fits_new && !fits_old && (n == boundary || n == boundary + 1))
          new_at_boundary = 1'b1;
        if (fits_old && !fits_new && n > last)
          old_only = old_only + 1;
        latency = $rtoi((output_rise_memory[n] - sample_time[n]) / period + 0.5);
        if (n >= last)
          latencies[n - last] = latency;
        if (latency > LATENCY_BUDGET)
          late = 1'b1;
      end
      wrong = problem != "";

      // The passes of b and b + 1 ran ahead before the TAP write could
      // apply, so only a recompute in the gap lets either take the new
      // value, or lets the B response come before b is taken. The recompute
      // needs 17 edges without a sample after E, so a burst from E + 17
      // must show none and a later one must show it, also when both
      // settings give the same output.
      recompute_missed = 1'b0;
      recompute_wrong = 1'b0;
      if (kind == 2) begin
        recompute_missed = !new_at_boundary && !(response_time < sample_time[boundary] - 0.5);
        recompute_wrong = (start > 17) ? recompute_missed : !recompute_missed;
        group_recompute_checked = group_recompute_checked + 1;
        if (recompute_missed)
          group_recompute_missed = group_recompute_missed + 1;
      end

      for (place = 0; place <= 4; place = place + 1)
        if (latencies[place] > group_worst[place])
          group_worst[place] = latencies[place];

      // tally
      summary = $sformatf("group %0d, stop at b - %0d, write shown at cycle %0.1f, AW handshake at %0.1f", group, distance,
                          (first_shown - sample_time[last]) / period, (first_address - sample_time[last]) / period);
      if (kind == 2)
        summary = $sformatf("%s, TAP shown at cycle %0.1f, AW handshake at %0.1f", summary,
                            (second_shown - sample_time[last]) / period, (second_address - sample_time[last]) / period);
      if (kind == 3)
        summary = $sformatf("%s, LMS_EN clear shown at cycle %0.1f", summary, (second_shown - sample_time[last]) / period);
      summary = $sformatf("%s, B response at %0.1f, burst from cycle %0d, latency %0d then %0d %0d %0d %0d%s", summary,
                          (response_time - sample_time[last]) / period, start, latencies[0], latencies[1],
                          latencies[2], latencies[3], latencies[4], outcome_name);
      if (lost)
        summary = $sformatf("%s, %0d outputs for %0d samples", summary, outputs_seen, samples_sent);
      if (flagged)
        summary = $sformatf("%s, STATUS %h", summary, status);
      if (taps_wrong)
        summary = {summary, ", taps read back wrong"};
      if (wrong)
        summary = {summary, ", ", problem};
      if (kind == 2 && recompute_missed)
        summary = {summary, ", no recompute shown in the gap"};
      else if (kind == 2)
        summary = {summary, ", recomputed in the gap"};
      group_trials = group_trials + 1;
      if (late)
        group_late = group_late + 1;
      if (lost)
        group_lost = group_lost + 1;
      if (wrong)
        group_wrong = group_wrong + 1;
      if (flagged)
        group_flagged = group_flagged + 1;
      if (taps_wrong)
        group_taps_wrong = group_taps_wrong + 1;
      if (late || lost || wrong || flagged || taps_wrong || recompute_wrong) begin
        group_failed = group_failed + 1;
        if (group_first_failure == "")
          group_first_failure = summary;
      end
      $display("progress: %s: %s, %0d burst samples on the old setting only%s", label, summary, old_only,
               (late || lost || wrong || flagged || taps_wrong || recompute_wrong) ? ", failed" : "");

      // taps in force for the next trial
      group_copy_set(3, 0);
    end
  endtask

  // Fresh core with the LMS running from sample 0, in the chosen mode
  task automatic group_start(input reg mode, input integer total);
    begin
      fresh_reset;
      exact_start;
      if (mode)
        switch_clock(1'b1);
      lms_echo_start(total, 141);
      group_block_update(0);
      group_slot = 0;
    end
  endtask

  // Write and burst timings of the kinds that take a fresh block for each
  // trial
  function automatic reg group_chosen(input integer kind, input integer shown, input integer start);
    begin
      if (kind == 2)
        group_chosen = (shown == 1 && start <= 30) || (shown == 20 && start >= 36 && start % 4 == 0);
      else
        group_chosen = shown <= 10 && start <= 30
                       && (shown == 3 || (start == 26 && (shown == 0 || shown == 6 || shown == 10)));
    end
  endfunction

  // An idle gap that ends with sample b - 1 of an LMS group boundary b,
  // whose commit rode with the pass of b - 1, while a TAP write waits in
  // the core for the recompute of the gap. The group must stay in force
  // from b, and a burst of 4 at a spacing of 6 that starts 17 or more
  // cycles after the stop must keep 28 cycles a sample, every sample and
  // exact outputs, with no flag. The write is shown 0 to 10 cycles after
  // the stop, at groups 0 to 6 of one block after another. A stop at b - 2
  // follows with the write shown at even cycles. A FINE_DELAY write, and
  // LMS_EN cleared before or after the TAP write, each take a fresh block
  // for a trial at group 0. The FINE_DELAY write and the TAP write ahead
  // of the clear are shown at cycle 3 with the burst from 17 to 30, and at
  // 0, 6 and 10 with the burst from 26. The TAP write behind the clear is
  // shown at cycle 1 with the burst from 17 to 30, the clear landing
  // between the carrying pass and the stop, and at cycle 20 with the burst
  // from 36, 40 and 44, the clear landing in the gap.
  task automatic test_group_gap_burst;
    integer mode;
    integer kind;
    integer distance;
    integer shown;
    integer start;
    integer group;
    integer trial;
    string label;
    string mode_name;
    string kind_name;
    begin
      // about 30 ms of simulated time
      run_limit = $realtime + 5.0e7;
      trial = 0;
      for (mode = 0; mode <= 1; mode = mode + 1) begin
        mode_name = mode ? "B" : "A";

        // TAP writes in blocks that run on
        for (distance = 1; distance <= 2; distance = distance + 1) begin
          label = $sformatf("group_gap_burst, mode %s, TAP, stop at b - %0d", mode_name, distance);
          group_start(mode, 32700);
          group_case_begin(label);
          for (shown = 0; shown <= 10; shown = shown + 1)
            for (start = 17; start <= 30; start = start + 1)
              if (distance == 1 || shown % 2 == 0) begin
                group_next(label, group);
                group_trial(label, 0, group, distance, shown, start, trial);
                trial = trial + 1;
              end
          group_case_end(label);
          check_exact_counts(label);
          exact_end;
        end

        // The other writes, each in a fresh block. The TAP write behind an
        // LMS_EN clear runs with a stop at b - 1 alone.
        for (kind = 1; kind <= 3; kind = kind + 1)
          for (distance = 1; distance <= (kind == 2 ? 1 : 2); distance = distance + 1) begin
            kind_name = (kind == 1) ? "FINE_DELAY" : (kind == 2) ? "LMS_EN cleared, then TAP" : "TAP, then LMS_EN cleared";
            label = $sformatf("group_gap_burst, mode %s, %s, stop at b - %0d", mode_name, kind_name, distance);
            group_case_begin(label);
            for (shown = 0; shown <= 20; shown = shown + 1)
              for (start = 17; start <= 44; start = start + 1)
                if (group_chosen(kind, shown, start)) begin
                  group_start(mode, 592 + 40);
                  group_next(label, group);
                  group_trial(label, kind, group, distance, shown, start, trial);
                  trial = trial + 1;
                  exact_end;
                end
            group_case_end(label);
          end
      end
    end
  endtask

  // An LMS block restarted by a FINE_DELAY write must start at the first
  // sample taken after the write completes in the core, at most 12 core
  // cycles before its B response. Samples come 14 cycles apart around the
  // write, so that no idle gap applies the delay at once and the write waits
  // for the two passes computed ahead. The block start is found from the
  // boundary of group 0, the first sample whose output takes the committed taps.
  task automatic test_delay_block_start;
    integer total;
    integer write_sample;
    integer boundary;
    integer block_start;
    integer earliest;
    integer latest;
    integer index;
    integer n;
    integer wrong;
    realtime response_time;
    realtime window_start;
    begin
      $display("progress: delay_block_start: LMS block after a FINE_DELAY write");
      write_sample = 40;
      total = write_sample + 12 + 592 + 56;
      exact_start;

      lms_echo_start(total, 81);

      // write the delay between samples 14 cycles apart
      fork
        while (samples_sent < total)
          send_sample(composite_memory[samples_sent], (samples_sent >= write_sample - 4 && samples_sent < write_sample + 12) ? 14 : 8);
        begin
          wait (samples_sent >= write_sample);
          write_delay_setting(44);
          response_time = write_response_edge;
        end
      join
      wait_quiet;

      // taps after the group 0 commit
      set_taps_from_reads(2);
      setting_delay[2] = 44;
      setting_count = 3;
      if (same_taps(2, 1))
        fail("delay_block_start: the group 0 commit moved no tap");

      // first sample on the committed taps
      boundary = -1;
      for (n = write_sample + 12; n < total && n < outputs_seen && boundary < 0; n = n + 1)
        if (output_memory[n] !== setting_output(n, 1))
          boundary = n;
      if (boundary < 0) begin
        fail("delay_block_start: no output takes the committed taps");
      end else begin
        check_exact_outputs("delay_block_start, before the boundary", 0, boundary);
        wrong = 0;
        for (n = boundary; n < total && n < outputs_seen; n = n + 1)
          if (output_memory[n] !== setting_output(n, 2))
            wrong = wrong + 1;
        if (wrong > 0)
          fail($sformatf("delay_block_start: %0d outputs from sample %0d on do not use the committed taps", wrong, boundary));

        // block start against the B response
        window_start = response_time - 12.0 * mode_period(core_mode) - 1.0;
        earliest = -1;
        latest = -1;
        for (n = write_sample - 4; n < write_sample + 12; n = n + 1) begin
          if (earliest < 0 && sample_time[n] >= window_start)
            earliest = n;
          if (latest < 0 && sample_time[n] > response_time)
            latest = n;
        end
        block_start = boundary - 592;
        if (block_start < earliest || block_start > latest)
          fail($sformatf("delay_block_start: block started at sample %0d, taken %0.1f cycles before the B response, expected sample %0d to %0d",
                         block_start, (response_time - sample_time[block_start]) / mode_period(core_mode), earliest, latest));
        $display("progress: delay_block_start: group 0 in force from sample %0d, block from sample %0d, taken %0.1f cycles before the B response",
                 boundary, block_start, (response_time - sample_time[block_start]) / mode_period(core_mode));
      end
      if (outputs_seen != total)
        fail($sformatf("delay_block_start: %0d outputs for %0d samples", outputs_seen, total));
      write_control(32'h0000_0000);
      exact_end;
    end
  endtask

  // axi_aresetn falls inside a core cycle while a CTRL write that changes
  // CLK_SEL, a RATIO write or a DRIFT_GAIN write crosses. The register must
  // hold the whole write or its old value, a CLK_SEL change must come with
  // its pause, and samples and a BANK_SWAP write must be taken afterwards.
  task automatic test_axi_reset_crossing;
    integer trial;
    integer kind;
    integer pauses_before;
    integer index;
    reg [11:0] address;
    reg [31:0] previous;
    reg [31:0] written;
    reg [31:0] value;
    reg [31:0] count;
    reg [1:0] response;
    reg answered;
    reg [1:0] unused_response;
    reg [31:0] unused_data;
    reg unused_answered;
    real offset;
    string name;
    string outcome;
    begin
      reset_case_state;
      track_enable = 1'b0;
      start_reference(1'b1, 1'b1);
      for (trial = 0; trial < 30; trial = trial + 1) begin
        kind = trial % 3;
        value = next_random(0);
        if (kind == 0) begin
          address = CTRL_ADDRESS;
          previous = {30'd0, clock_select, 1'b0};
          written = {30'd0, !clock_select, 1'b0};
          clock_target = !clock_select;
          switch_expected = 1'b1;
          switches_requested = switches_requested + 1;
        end else if (kind == 1) begin
          address = RATIO_ADDRESS;
          read_register(RATIO_ADDRESS, previous);
          written = {value[31:24] | 8'h01, value[23:0]};
        end else begin
          address = DRIFT_GAIN_ADDRESS;
          read_register(DRIFT_GAIN_ADDRESS, previous);
          written = {16'd0, value[15:0]};
        end
        pauses_before = pause_count;

        // the reset falls 0.2 to 0.8 of a cycle after a clk_a edge, 9 to 18 cycles into the write
        offset = (9 + trial / 3 + 0.2 + 0.3 * ((trial / 3) % 3)) * clk_a_period;
        fork
          begin
            axi_acquire;
            axi_transfer(1'b1, 1'b0, address, written, 4'hf, 12'd0, response, answered,
                         unused_response, unused_data, unused_answered);
            axi_release;
          end
          begin
            wait (s_axi_awvalid);
            #(offset);
            pulse_resets(1'b0, 1'b1, RESET_LENGTH);
          end
        join
        axi_abort = 1'b0;

        // let a landed CLK_SEL change run its pause
        repeat (24) @(negedge aclk);
        while (switch_pause)
          @(negedge aclk);
        read_register(address, value);
        if (kind == 0) begin
          if (value[1] == written[1]) begin
            if (pause_count == pauses_before)
              fail($sformatf("axi_reset_crossing trial %0d: CLK_SEL changed with no pause", trial));
            clock_select = written[1];
          end else begin
            if (pause_count != pauses_before)
              fail($sformatf("axi_reset_crossing trial %0d: a pause with CLK_SEL left as it was", trial));
            switch_expected = 1'b0;
            switches_done = switches_requested;
            clock_target = clock_select;
          end
          control_shadow = {30'd0, clock_select, 1'b0};
          read_expect(STATUS_ADDRESS, {22'd0, clock_select, 9'd0}, 32'h0000_0200, OKAY);
        end else if (value !== previous && value !== written) begin
          fail($sformatf("axi_reset_crossing trial %0d: %s reads %h, neither the old %h nor the written %h", trial,
                         kind == 1 ? "RATIO" : "DRIFT_GAIN", value, previous, written));
        end

        // samples and a BANK_SWAP write still taken
        read_register(SAMPLE_COUNT_ADDRESS, count);
        for (index = 0; index < 4; index = index + 1)
          send_sample(next_random(0), 8);
        repeat (8) @(negedge neighbour_clock);
        read_expect(SAMPLE_COUNT_ADDRESS, count + 4, 32'hffff_ffff, OKAY);
        write_control({27'd0, 1'b1, 2'd0, clock_select, 1'b0});
        name = (kind == 0) ? "CLK_SEL" : (kind == 1) ? "RATIO" : "DRIFT_GAIN";
        outcome = (kind == 0 ? value[1] == written[1] : value === written) ? "taken" : "not taken";
        $display("progress: axi_reset_crossing trial %0d: %s write, reset %0.1f cycles in, %s", trial, name,
                 offset / clk_a_period, outcome);
      end
      stop_reference;
    end
  endtask

  // core_rst_n falls inside an aclk cycle while an access waits for the
  // core: a CLK_SEL write in its pause, a RATIO write and two reads. Every
  // access needs exactly one response, and an ID read right behind it and
  // the accesses after the reset must complete.
  task automatic test_core_reset_crossing;
    integer trial;
    integer kind;
    reg do_write;
    reg [11:0] address;
    reg [1:0] write_response;
    reg write_answered;
    reg [1:0] read_response;
    reg [31:0] read_data;
    reg read_answered;
    reg [1:0] response;
    reg answered;
    real offset;
    string name;
    begin
      reset_case_state;
      track_enable = 1'b0;
      start_reference(1'b1, 1'b1);
      for (trial = 0; trial < 20; trial = trial + 1) begin
        kind = trial % 4;
        do_write = kind < 2;
        name = do_write ? "write" : "read";
        address = (kind == 0) ? CTRL_ADDRESS : (kind == 1) ? RATIO_ADDRESS : (kind == 2) ? STATUS_ADDRESS : TAP_ADDRESS + 12'd20;
        if (kind == 0) begin
          clock_target = 1'b1;
          switch_expected = 1'b1;
          switches_requested = switches_requested + 1;
          clock_select = 1'b1;
        end

        // a CLK_SEL write is still busy 4 to 24 aclk cycles in, the others 1 to 9
        offset = ((kind == 0) ? 4 + 5 * (trial / 4) : 1 + 2 * (trial / 4)) + 0.15 + 0.07 * ((trial * 37) % 10);
        offset = offset * 2.0 * clk_a_period;
        fork
          begin
            axi_acquire;
            axi_transfer(do_write, !do_write, address, 32'h0000_0002, 4'hf, address, write_response, write_answered,
                         read_response, read_data, read_answered);
            axi_release;
            response = do_write ? write_response : read_response;
            answered = do_write ? write_answered : read_answered;
            if (!answered)
              fail($sformatf("core_reset_crossing trial %0d: no response to the %s of %h", trial, name, address));
            else if (response !== OKAY && response !== SLVERR)
              fail($sformatf("core_reset_crossing trial %0d: response %0d", trial, response));
            read_expect(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, OKAY);
          end
          begin
            wait (s_axi_awvalid || s_axi_arvalid);
            #(offset);
            pulse_resets(1'b1, 1'b0, RESET_LENGTH);
          end
        join
        wait_core_ready;
        read_expect(RATIO_ADDRESS, RATIO_RESET, 32'hffff_ffff, OKAY);
        read_expect(CTRL_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
        $display("progress: core_reset_crossing trial %0d: %s of %h, reset %0.2f aclk cycles in, response %0d",
                 trial, name, address, offset / (2.0 * clk_a_period), response);
      end
      stop_reference;
    end
  endtask

  // core_rst_n in mode B with clk_b stopped. The reset clears the switch's
  // clk_b side without a clk_b edge, so the core must restart on clk_a,
  // and mode B must work again once clk_b runs.
  task automatic test_clock_b_stopped;
    integer index;
    begin
      reset_case_state;
      track_enable = 1'b0;
      start_reference(1'b1, 1'b1);
      switch_clock(1'b1);
      for (index = 0; index < 4; index = index + 1)
        send_sample(next_random(0), 8);
      wait_quiet;

      // stop clk_b and reset the core
      $display("progress: clock_b_stopped: clk_b held low, core_rst_n pulsed in mode B");
      clock_b_stopped = 1'b1;
      #(4.0 * CLK_B_PERIOD);
      pulse_resets(1'b1, 1'b0, RESET_LENGTH);
      wait_core_ready;
      read_expect(STATUS_ADDRESS, 32'd0, 32'h0000_0200, OKAY);
      read_expect(SAMPLE_COUNT_ADDRESS, 32'd0, 32'hffff_ffff, OKAY);
      for (index = 0; index < 4; index = index + 1)
        send_sample(next_random(0), 8);
      wait_quiet;
      read_expect(SAMPLE_COUNT_ADDRESS, 32'd4, 32'hffff_ffff, OKAY);
      $display("progress: clock_b_stopped: core on clk_a, 4 samples taken with clk_b stopped");

      // run clk_b again and switch both ways
      clock_b_stopped = 1'b0;
      repeat (8) @(negedge aclk);
      switch_clock(1'b1);
      for (index = 0; index < 4; index = index + 1)
        send_sample(next_random(0), 8);
      wait_quiet;
      switch_clock(1'b0);
      read_expect(SAMPLE_COUNT_ADDRESS, 32'd8, 32'hffff_ffff, OKAY);
      stop_reference;
    end
  endtask

  task automatic run_test(input string name);
    begin
      if (name == "workload")
        test_workload;
      else if (name == "mode_b")
        test_mode_b;
      else if (name == "cases")
        test_cases;
      else if (name == "overrun")
        test_overrun;
      else if (name == "resets")
        test_resets;
      else if (name == "axi")
        test_axi;
      else if (name == "commits")
        test_commits;
      else if (name == "recentre")
        test_recentre;
      else if (name == "switch")
        test_switch;
      else if (name == "flags")
        test_flags;
      else if (name == "settings_latency")
        test_settings_latency;
      else if (name == "revoke_order")
        test_revoke_order;
      else if (name == "close_samples")
        test_close_samples;
      else if (name == "idle_recompute")
        test_idle_recompute;
      else if (name == "delay_block_start")
        test_delay_block_start;
      else if (name == "starved_burst")
        test_starved_burst;
      else if (name == "gap_setting_burst")
        test_gap_setting_burst;
      else if (name == "late_pass_burst")
        test_late_pass_burst;
      else if (name == "commit_gap_burst")
        test_commit_gap_burst;
      else if (name == "abandon_gap_burst")
        test_abandon_gap_burst;
      else if (name == "group_gap_burst")
        test_group_gap_burst;
      else if (name == "axi_reset_crossing")
        test_axi_reset_crossing;
      else if (name == "core_reset_crossing")
        test_core_reset_crossing;
      else if (name == "clock_b_stopped")
        test_clock_b_stopped;
      else
        fail({"unknown test ", name});
    end
  endtask

  // main sequence
  initial begin : main
    string item;
    integer index;
    integer start;
    wait (setup_done);
    progress_time = 0.0;
    $display("progress: test %s, clk_a %0.3f ns, clk_b %0.3f ns at offset %0.3f ns, seed %0d",
             test_name, clk_a_period, CLK_B_PERIOD, clk_b_offset, seed);
    if (!latency_check)
      $display("progress: latency bound and held-output check left out");
    if (!pause_cause_check)
      $display("progress: check of the CTRL write behind each pause left out");
    if (test_name == "workload" || test_name == "mode_b" || test_name == "cases" || test_name == "overrun"
        || test_name == "commits" || test_name == "recentre" || test_name == "switch")
      run_limit = 3.0e7;

    // both resets from the start
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    core_reset_time = 0.0;
    axi_reset_time = 0.0;
    #(RESET_LENGTH);
    @(negedge aclk);
    #3.0;
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    core_release_time = $realtime;
    wait_core_ready;
    monitor_enable = 1'b1;

    // tests named in a list run in turn, each from a fresh reset
    start = 0;
    for (index = 0; index <= test_name.len(); index = index + 1) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        item = test_name.substr(start, index - 1);
        if (start > 0) begin
          $display("progress: test %s", item);
          fresh_reset;
        end
        start = index + 1;
        run_test(item);
      end
    end

    repeat (20) @(negedge aclk);
    if (error_count == 0) begin
      $display("progress: test %s finished at %0.3f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
