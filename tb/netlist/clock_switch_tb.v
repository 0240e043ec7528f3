// Clock-switch netlist testbench
`timescale 1ns/1fs

module clock_switch_tb;

  localparam [11:0] CTRL_ADDRESS = 12'h000;
  localparam [11:0] STATUS_ADDRESS = 12'h004;
  localparam [11:0] SAMPLE_COUNT_ADDRESS = 12'h020;
  localparam [11:0] OUTPUT_COUNT_ADDRESS = 12'h024;
  localparam [31:0] LMS_EN = 32'h1;
  localparam [31:0] CLK_SEL = 32'h2;
  localparam [1:0] OKAY = 2'b00;

  localparam real CLK_B_PERIOD = 16.667;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_LENGTH = 400.0;
  localparam real OUTPUT_DELAY = 1.0;
  localparam real STOP_LENGTH = 10.0;
  localparam integer DRAIN_CYCLES = 32;
  localparam integer LATENCY_LIMIT = 32;

  // Each neighbour switches within 4 cycles of the new clock after the drain
  // window, which leaves room inside any pause that lasts past its own switch.
  localparam real SWITCH_SPREAD = 4.0;

  localparam integer SWITCHES = 4;
  localparam integer MAX_SAMPLES = 16384;
  localparam integer MAX_SETUP = 1024;
  localparam integer MAX_REPORTS = 20;
  localparam integer MAX_ERRORS = 200;
  localparam integer AXI_TIMEOUT = 400;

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
  reg [11:0] s_axi_awaddr = 12'd0;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'hf;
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
  wire [7:0] scan_out;

  `include "pcc_functional.vh"

  // The core clock after the switch and the test mux, named per netlist
  `include "core_clock.vh"
  wire core_clock = `CORE_CLOCK;

  integer seed = 1;
  integer seed_value = 1;
  integer errors = 0;
  integer reports = 0;

  task fail(input [8*96-1:0] message);
    begin
      errors = errors + 1;
      if (reports < MAX_REPORTS) $display("ERROR at %0.3f ns: %0s", $realtime, message);
      reports = reports + 1;
    end
  endtask

  // Stop early once the errors are many
  always @(errors) begin
    if (errors >= MAX_ERRORS) begin
      $display("CLOCK-SWITCH FAIL: %0d errors by %0.1f ns, run stopped", errors, $realtime);
      $fatal(1);
    end
  end

  // Case files
  reg [23:0] composite [0:MAX_SAMPLES-1];
  reg [19:0] reference [0:MAX_SAMPLES-1];
  reg [31:0] expected [0:MAX_SAMPLES-1];
  reg [31:0] setup [0:2*MAX_SETUP-1];
  reg [31:0] meta [0:5];
  reg [31:0] position [0:MAX_SAMPLES-1];
  integer composite_count;
  integer reference_count;
  integer output_count;
  integer setup_count;
  reg [8*256-1:0] case_folder;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "build/netlist/switch/case";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_value = seed;
    $readmemh({case_folder, "/meta.hex"}, meta);
    composite_count = meta[0];
    reference_count = meta[1];
    output_count = meta[2];
    setup_count = meta[3];
    if (^{meta[0], meta[1], meta[2], meta[3], meta[4], meta[5]} === 1'bx || composite_count > MAX_SAMPLES
        || reference_count > MAX_SAMPLES || setup_count > MAX_SETUP || composite_count < 1 || output_count < 1) begin
      $display("CLOCK-SWITCH FAIL: case %0s unreadable or too large", case_folder);
      $fatal(1);
    end
    $readmemh({case_folder, "/cmp.hex"}, composite, 0, composite_count - 1);
    $readmemh({case_folder, "/ref.hex"}, reference, 0, reference_count - 1);
    $readmemh({case_folder, "/out.hex"}, expected, 0, output_count - 1);
    $readmemh({case_folder, "/setup.hex"}, setup, 0, 2 * setup_count - 1);
    $readmemh({case_folder, "/pos.hex"}, position, 0, output_count - 1);
    if (^position[output_count - 1] === 1'bx) begin
      $display("CLOCK-SWITCH FAIL: case %0s has no output positions", case_folder);
      $fatal(1);
    end
  end

  // Read the grade's clk_a period, which sets the shortest core clock phase
  real clk_a_period = 0.0;
  real shortest_phase = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_a_period)) begin
      $display("ERROR: no +period_ns, the clk_a period in ns");
      $display("CLOCK-SWITCH FAIL: clk_a period not given");
      $fatal(1);
    end
    if (clk_a_period <= 0.0) begin
      $display("ERROR: clk_a period of %0.3f ns from +period_ns is not positive", clk_a_period);
      $display("CLOCK-SWITCH FAIL: clk_a period not positive");
      $fatal(1);
    end
    shortest_phase = clk_a_period / 2.0;
    $display("progress: clk_a period %0.3f ns, aclk period %0.3f ns, shortest core clock phase allowed %0.4f ns",
             clk_a_period, 2.0 * clk_a_period, shortest_phase);
  end

  // Sources at random phase, and aclk from clk_a divided by 2 as in the chip clock unit
  real phase_a;
  real phase_b;

  initial begin
    #0.001;
    phase_a = ($unsigned($random(seed)) % $rtoi(clk_a_period * 1000.0 + 0.5)) / 1000.0;
    phase_b = ($unsigned($random(seed)) % 16667) / 1000.0;
    $display("progress: seed %0d, clk_a phase %0.3f ns, clk_b phase %0.3f ns", seed_value, phase_a, phase_b);
    fork
      begin
        #(phase_a);
        forever #(clk_a_period / 2.0) clk_a = ~clk_a;
      end
      begin
        #(phase_b);
        forever #(CLK_B_PERIOD / 2.0) clk_b = ~clk_b;
      end
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join
  end

  always @(posedge clk_a) aclk <= ~aclk;

  // Down-converter and demodulator clocks, each with its own glitch-free switch
  reg source_on_a = 1'b1;
  reg source_on_b = 1'b0;
  reg demodulator_on_a = 1'b1;
  reg demodulator_on_b = 1'b0;
  wire source_clk = (clk_a & source_on_a) | (clk_b & source_on_b);
  wire demodulator_clk = (clk_a & demodulator_on_a) | (clk_b & demodulator_on_b);

  task automatic switch_neighbour(input demodulator, input to_b);
    begin
      if (to_b) @(negedge clk_a);
      else @(negedge clk_b);
      if (demodulator) begin
        demodulator_on_a = demodulator_on_a & ~to_b;
        demodulator_on_b = demodulator_on_b & to_b;
      end else begin
        source_on_a = source_on_a & ~to_b;
        source_on_b = source_on_b & to_b;
      end
      if (to_b) @(negedge clk_b);
      else @(negedge clk_a);
      if (demodulator) begin
        demodulator_on_a = ~to_b;
        demodulator_on_b = to_b;
      end else begin
        source_on_a = ~to_b;
        source_on_b = to_b;
      end
    end
  endtask

  // Core clock phases
  reg monitor_on = 1'b0;
  real last_change = 0.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real longest_low = 0.0;
  real stop_length = 0.0;
  real restart_time = 0.0;
  real last_core_rise = 0.0;
  integer core_edges = 0;

  // Pause state of the core, from the rise of switch_pause
  real pause_rise = 0.0;
  real pause_length = 0.0;
  real old_period = 0.0;
  real core_period = 0.0;
  reg core_on_b = 1'b0;
  reg core_switched = 1'b0;
  integer pauses = 0;

  always @(core_clock) begin
    if (monitor_on) begin
      if (core_clock !== 1'b0 && core_clock !== 1'b1) begin
        fail("core clock is X or Z");
      end else if (core_edges > 0) begin
        if (core_clock === 1'b0 && $realtime - last_change < shortest_high) shortest_high = $realtime - last_change;
        if (core_clock === 1'b1 && $realtime - last_change < shortest_low) shortest_low = $realtime - last_change;
        if (core_clock === 1'b1 && $realtime - last_change > longest_low) longest_low = $realtime - last_change;
        if (core_clock === 1'b1 && $realtime - last_change > stop_length) begin
          stop_length = $realtime - last_change;
          restart_time = $realtime;
        end

        // The core clock must run on through the drain window
        if (core_clock === 1'b1 && $realtime - last_change > STOP_LENGTH && switch_pause === 1'b1 && !core_switched) begin
          core_switched = 1'b1;
          if (last_change - pause_rise < (DRAIN_CYCLES - 0.5) * old_period - 0.01) begin
            if (reports < MAX_REPORTS)
              $display("ERROR at %0.3f ns: core clock stopped %0.1f ns into switch_pause, inside the drain window of %0.1f ns",
                       $realtime, last_change - pause_rise, DRAIN_CYCLES * old_period);
            errors = errors + 1;
            reports = reports + 1;
          end
        end
        if ($realtime - last_change < shortest_phase - 1.0e-6) begin
          if (reports < MAX_REPORTS)
            $display("ERROR at %0.3f ns: core clock %0s phase of %0.4f ns, shorter than %0.4f ns",
                     $realtime, core_clock ? "low" : "high", $realtime - last_change, shortest_phase);
          errors = errors + 1;
          reports = reports + 1;
        end
      end
      core_edges = core_edges + 1;
      last_change = $realtime;
      if (core_clock === 1'b1) last_core_rise = $realtime;
    end
  end

  // Neighbour view of the core outputs, sampled mid-cycle of the source clock
  reg pause_seen = 1'b0;
  reg ready_seen = 1'b0;

  always @(negedge source_clk) begin
    pause_seen = switch_pause;
    ready_seen = ref_ready;
  end

  // Reference stream, offered on every cycle
  integer reference_sent = 0;
  reg reference_on = 1'b0;

  always @(posedge source_clk) begin
    if (ref_valid && ready_seen === 1'b1) reference_sent = reference_sent + 1;
    #(OUTPUT_DELAY);
    ref_valid = reference_on && reference_sent < reference_count;
    if (reference_sent < reference_count) {ref_q, ref_i} = reference[reference_sent];
  end

  // Composite stream, one sample per 8 source cycles. After a pause the source
  // waits 1 to 8 cycles and may send up to four samples at 6-cycle spacing, the
  // burst that the input queue takes without loss.
  integer composite_sent = 0;
  reg composite_on = 1'b0;
  reg resume = 1'b0;
  integer since_sample = 0;
  integer spacing = 8;
  integer burst = 0;
  integer bursts = 0;

  always @(posedge source_clk) begin
    #(OUTPUT_DELAY);
    cmp_valid = 1'b0;
    since_sample = since_sample + 1;
    if (composite_on && composite_sent < composite_count) begin
      if (pause_seen !== 1'b0) begin
        if (pause_seen !== 1'b1) fail("switch_pause is X or Z");
        resume = 1'b1;
      end else begin
        if (resume) begin
          resume = 1'b0;
          since_sample = 0;
          spacing = 1 + $unsigned($random(seed)) % 8;
          burst = $unsigned($random(seed)) % 4;
          if (burst > 0) bursts = bursts + 1;
        end
        if (since_sample >= spacing) begin
          cmp_valid = 1'b1;
          {cmp_q, cmp_i} = composite[composite_sent];
          composite_sent = composite_sent + 1;
          since_sample = 0;
          spacing = burst > 0 ? 6 : 8;
          if (burst > 0) burst = burst - 1;
        end
      end
    end
  end

  // Time and pause count of each composite sample as the core takes it
  integer composite_taken = 0;
  real sample_time [0:MAX_SAMPLES-1];
  integer sample_pauses [0:MAX_SAMPLES-1];

  always @(posedge source_clk) begin
    if (monitor_on && cmp_valid === 1'b1 && composite_taken < MAX_SAMPLES) begin
      sample_time[composite_taken] = $realtime;
      sample_pauses[composite_taken] = pauses;
      composite_taken = composite_taken + 1;
    end
  end

  // Output check against the model
  integer outputs_seen = 0;
  integer outputs_in_pause = 0;
  integer output_errors = 0;
  integer switches_done = 0;
  integer errors_after_switch [0:SWITCHES];
  integer outputs_after_switch [0:SWITCHES];
  integer index;

  initial begin
    for (index = 0; index <= SWITCHES; index = index + 1) begin
      errors_after_switch[index] = 0;
      outputs_after_switch[index] = 0;
    end
  end

  // Demodulator view, sampled mid-cycle of its own clock, so that an output
  // given on the other clock shows up as lost or repeated
  always @(negedge demodulator_clk) begin
    if (monitor_on && core_rst_n) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail("out_valid is X or Z");
      end else if (out_valid) begin
        if (outputs_seen >= output_count) begin
          fail("output beyond the expected sequence");
        end else if ({out_q, out_i} !== expected[outputs_seen]) begin
          if (reports < MAX_REPORTS)
            $display("ERROR at %0.3f ns: output %0d is %h, model %h (after switch %0d)",
                     $realtime, outputs_seen, {out_q, out_i}, expected[outputs_seen], switches_done);
          errors = errors + 1;
          reports = reports + 1;
          output_errors = output_errors + 1;
          errors_after_switch[switches_done] = errors_after_switch[switches_done] + 1;
        end
        outputs_seen = outputs_seen + 1;
        outputs_after_switch[switches_done] = outputs_after_switch[switches_done] + 1;
      end
    end
  end

  // Pause rule and latency of every output, on the core clock
  integer outputs_given = 0;
  integer latency;
  integer latency_max = 0;
  integer latency_count = 0;
  integer sample_index;
  integer drain_outputs [0:SWITCHES];
  integer drain_min [0:SWITCHES];
  integer drain_max [0:SWITCHES];
  reg in_drain;

  initial begin
    for (index = 0; index <= SWITCHES; index = index + 1) begin
      drain_outputs[index] = 0;
      drain_min[index] = 0;
      drain_max[index] = 0;
    end
  end

  always @(negedge core_clock) begin
    if (monitor_on && core_rst_n && out_valid === 1'b1) begin
      in_drain = switch_pause === 1'b1 && !core_switched
                 && last_core_rise - pause_rise < (DRAIN_CYCLES - 0.5) * old_period;
      if (switch_pause === 1'b1) begin
        outputs_in_pause = outputs_in_pause + 1;
        if (!in_drain) begin
          if (reports < MAX_REPORTS)
            $display("ERROR at %0.3f ns: out_valid %0.1f ns into switch_pause, after the drain window%0s",
                     $realtime, last_core_rise - pause_rise, core_switched ? " and the clock switch" : "");
          errors = errors + 1;
          reports = reports + 1;
        end
      end

      // Count from the edge that took the sample at the output's position
      if (outputs_given < output_count) begin
        sample_index = position[outputs_given];
        if (sample_index >= composite_taken) begin
          fail("output given before the sample at its position was taken");
        end else begin
          latency = $rtoi((last_core_rise - sample_time[sample_index]) / core_period + 0.5);
          if (sample_pauses[sample_index] != pauses && !(in_drain && sample_pauses[sample_index] == pauses - 1)) begin
            if (reports < MAX_REPORTS)
              $display("ERROR at %0.3f ns: output %0d of sample %0d held over a clock switch", $realtime,
                       outputs_given, sample_index);
            errors = errors + 1;
            reports = reports + 1;
          end else if (latency > LATENCY_LIMIT || latency < 1) begin
            if (reports < MAX_REPORTS)
              $display("ERROR at %0.3f ns: output %0d given %0d cycles after sample %0d, limit %0d", $realtime,
                       outputs_given, latency, sample_index, LATENCY_LIMIT);
            errors = errors + 1;
            reports = reports + 1;
          end
          if (latency > latency_max) latency_max = latency;
          latency_count = latency_count + 1;
          if (in_drain) begin
            if (drain_outputs[pauses] == 0 || latency < drain_min[pauses]) drain_min[pauses] = latency;
            if (latency > drain_max[pauses]) drain_max[pauses] = latency;
            drain_outputs[pauses] = drain_outputs[pauses] + 1;
          end
        end
      end
      outputs_given = outputs_given + 1;
    end
  end

  // Report progress every 250 samples
  always @(composite_sent) begin
    if (composite_sent % 250 == 0 && composite_sent > 0)
      $display("progress: %0d samples sent, %0d outputs checked, %0d errors at %0.1f ns",
               composite_sent, outputs_seen, errors, $realtime);
  end

  // Pause length, which covers the drain window and the switch
  always @(posedge switch_pause) begin
    if (core_rst_n) begin
      pause_rise = $realtime;
      old_period = core_on_b ? CLK_B_PERIOD : clk_a_period;
      core_switched = 1'b0;
      if (pauses < SWITCHES) pauses = pauses + 1;
    end
  end

  always @(negedge switch_pause) begin
    if (core_rst_n) begin
      pause_length = $realtime - pause_rise;
      if (pause_length < DRAIN_CYCLES * old_period) begin
        if (reports < MAX_REPORTS)
          $display("ERROR at %0.3f ns: switch_pause fell after %0.1f ns, inside the drain window of %0.1f ns",
                   $realtime, pause_length, DRAIN_CYCLES * old_period);
        errors = errors + 1;
        reports = reports + 1;
      end
      if (!core_switched) fail("switch_pause fell with no stop of the core clock");
      core_on_b = ~core_on_b;
      core_period = core_on_b ? CLK_B_PERIOD : clk_a_period;
    end
  end

  `include "axi_master.vh"

  task expect_okay(input [1:0] response, input [11:0] address);
    begin
      if (response !== OKAY) begin
        $display("ERROR at %0.3f ns: access to %h answered %b", $realtime, address, response);
        errors = errors + 1;
      end
    end
  endtask

  // Switch the core, then each neighbour at its own random point after the
  // drain window
  reg [31:0] control = LMS_EN;
  real switch_start;
  real switch_end;
  real source_switch_time;
  real demodulator_switch_time;
  reg [1:0] response;
  reg [31:0] read_data;

  task automatic switch_in_window(input demodulator, input to_b, output real switched);
    real offset;
    begin
      offset = ($unsigned($random(seed)) % 1000) / 1000.0 * SWITCH_SPREAD * (to_b ? CLK_B_PERIOD : clk_a_period);
      wait (switch_pause === 1'b1);
      #(DRAIN_CYCLES * (to_b ? clk_a_period : CLK_B_PERIOD) + offset);
      if (switch_pause !== 1'b1)
        fail(demodulator ? "demodulator switch due after switch_pause fell" : "down-converter switch due after switch_pause fell");
      switch_neighbour(demodulator, to_b);
      switched = $realtime - pause_rise;
      if (switch_pause !== 1'b1)
        fail(demodulator ? "demodulator switch ends after switch_pause fell" : "down-converter switch ends after switch_pause fell");
    end
  endtask

  task clock_switch(input to_b);
    begin
      control = to_b ? (LMS_EN | CLK_SEL) : LMS_EN;
      switch_start = $realtime;
      stop_length = 0.0;
      fork
        begin
          axi_write(CTRL_ADDRESS, control, response);
          expect_okay(response, CTRL_ADDRESS);
          if (switch_pause !== 1'b0) fail("B response of the CLK_SEL write given while switch_pause is high");
        end
        switch_in_window(1'b0, to_b, source_switch_time);
        switch_in_window(1'b1, to_b, demodulator_switch_time);
      join
      switch_end = $realtime;
      switches_done = switches_done + 1;

      axi_read(STATUS_ADDRESS, read_data, response);
      expect_okay(response, STATUS_ADDRESS);
      if (read_data[9] !== to_b) fail("STATUS.CLK_ACTIVE does not show the new clock");
      wait (switch_pause === 1'b0);
      $display("progress: switch %0d to clk_%0s at sample %0d: write to B %0.1f ns, pause %0.1f ns, core clock low %0.1f ns up to %0.1f ns into the pause, down-converter switched %0.1f ns and demodulator %0.1f ns into it",
               switches_done, to_b ? "b" : "a", composite_sent, switch_end - switch_start, pause_length,
               stop_length, restart_time - pause_rise, source_switch_time, demodulator_switch_time);
      $display("progress: switch %0d drain window: %0d outputs, latency %0d to %0d cycles",
               switches_done, drain_outputs[pauses], drain_min[pauses], drain_max[pauses]);
    end
  endtask

  // Sequence
  integer setup_index;
  integer switch_at [0:SWITCHES-1];
  integer segment;
  real limit_ns;

  initial begin
    #0.002;

    // Start the core on clk_a
    old_period = clk_a_period;
    core_period = clk_a_period;

    segment = composite_count / (SWITCHES + 1);
    for (index = 0; index < SWITCHES; index = index + 1)
      switch_at[index] = (index + 1) * segment - segment / 4 + $unsigned($random(seed)) % (segment / 2 + 1);
    limit_ns = 60000.0 + 2.0 * composite_count * 8.0 * CLK_B_PERIOD;

    // Reset both sides with the clocks running
    #(RESET_LENGTH);
    monitor_on = 1'b1;
    #(RESET_LENGTH);
    @(negedge aclk);
    axi_aresetn = 1'b1;
    core_rst_n = 1'b1;
    reference_on = 1'b1;
    repeat (8) @(negedge aclk);
    $display("progress: resets released at %0.1f ns", $realtime);

    // Hold the clk_b gate open for the fault run, which must fail
    if ($test$plusargs("fault=gate_b_open")) begin
      $display("progress: fault run with the clk_b clock gate enable held high");
      force `GATE_B_ENABLE = 1'b1;
    end

    // Registers, coefficient words and taps before sample 0
    for (setup_index = 0; setup_index < setup_count; setup_index = setup_index + 1) begin
      axi_write(setup[2 * setup_index], setup[2 * setup_index + 1], response);
      expect_okay(response, setup[2 * setup_index]);
    end
    $display("progress: %0d setup writes done at %0.1f ns, %0d reference samples taken",
             setup_count, $realtime, reference_sent);

    composite_on = 1'b1;
    for (index = 0; index < SWITCHES; index = index + 1) begin
      wait (composite_sent >= switch_at[index]);
      repeat ($unsigned($random(seed)) % 8) @(negedge aclk);
      clock_switch(index % 2 == 0);
    end
    wait (composite_sent >= composite_count);

    // Let the pipeline drain, then read the counters
    repeat (100) @(negedge aclk);
    axi_read(SAMPLE_COUNT_ADDRESS, read_data, response);
    expect_okay(response, SAMPLE_COUNT_ADDRESS);
    if (read_data !== meta[4]) begin
      $display("ERROR: SAMPLE_COUNT %0d, model %0d", read_data, meta[4]);
      errors = errors + 1;
    end
    axi_read(OUTPUT_COUNT_ADDRESS, read_data, response);
    expect_okay(response, OUTPUT_COUNT_ADDRESS);
    if (read_data !== meta[5]) begin
      $display("ERROR: OUTPUT_COUNT %0d, model %0d", read_data, meta[5]);
      errors = errors + 1;
    end
    axi_read(STATUS_ADDRESS, read_data, response);
    expect_okay(response, STATUS_ADDRESS);
    if (read_data[1:0] !== 2'b00 || read_data[9] !== 1'b0) begin
      $display("ERROR: STATUS %h, OVERRUN or REF_UNDERRUN set, or not back on clk_a", read_data);
      errors = errors + 1;
    end
    if (outputs_seen != output_count || outputs_given != output_count) begin
      $display("ERROR: %0d outputs given, %0d taken by the demodulator, model %0d", outputs_given, outputs_seen, output_count);
      errors = errors + 1;
    end
    if (switches_done != SWITCHES) begin
      $display("ERROR: %0d switches made of %0d", switches_done, SWITCHES);
      errors = errors + 1;
    end

    // Summary
    $display("result: %0d samples, %0d outputs checked, %0d output errors, %0d catch-up bursts, %0d outputs given during switch_pause",
             composite_sent, outputs_seen, output_errors, bursts, outputs_in_pause);
    $display("result: %0d latencies measured, largest %0d cycles", latency_count, latency_max);
    for (index = 1; index <= SWITCHES; index = index + 1)
      $display("result: drain window %0d, %0d outputs, latency %0d to %0d cycles", index, drain_outputs[index],
               drain_min[index], drain_max[index]);
    for (index = 0; index <= SWITCHES; index = index + 1)
      $display("result: after switch %0d, %0d outputs, %0d wrong", index, outputs_after_switch[index],
               errors_after_switch[index]);
    $display("result: core clock %0d edges, shortest high %0.4f ns, shortest low %0.4f ns, longest low %0.4f ns",
             core_edges, shortest_high, shortest_low, longest_low);
    if (errors == 0) begin
      $display("CLOCK-SWITCH PASS");
      $finish(0);
    end else begin
      $display("CLOCK-SWITCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #0.003;
    wait (limit_ns > 0.0);
    #(limit_ns);
    $display("CLOCK-SWITCH FAIL: time limit of %0.0f ns reached, %0d samples sent, %0d outputs seen",
             limit_ns, composite_sent, outputs_seen);
    $fatal(1);
  end

endmodule
