// Four-state netlist testbench
`timescale 1ns/1fs

module four_state_tb;

  localparam [11:0] STATUS_ADDRESS = 12'h004;
  localparam [11:0] RATIO_ADDRESS = 12'h010;
  localparam [31:0] RATIO_VALUE = 32'h0220_0000;

  localparam real CLK_B_PERIOD = 16.667;
  localparam real SCAN_PERIOD = 40.0;
  localparam integer CHECK_CYCLES = 800;
  localparam integer SAMPLES = 24;
  localparam integer MAX_REPORTS = 20;
  localparam integer AXI_TIMEOUT = 400;

  // ports
  reg clk_a = 1'b0;
  reg clk_b = 1'b0;
  reg aclk = 1'b0;
  reg scan_clk = 1'b0;
  reg core_rst_n;
  reg axi_aresetn;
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

  integer seed = 1;
  integer seed_value = 1;
  integer errors = 0;
  real reset_length = 300.0;

  // Sources at random phase, aclk from clk_a
  real clk_a_period = 0.0;
  real phase_a;
  real phase_b;

  initial begin
    // Read the grade's clk_a period
    if (!$value$plusargs("period_ns=%f", clk_a_period)) begin
      $display("ERROR: no +period_ns, the clk_a period in ns");
      $display("FOUR-STATE FAIL: clk_a period not given");
      $fatal(1);
    end
    if (clk_a_period <= 0.0) begin
      $display("ERROR: clk_a period of %0.3f ns from +period_ns is not positive", clk_a_period);
      $display("FOUR-STATE FAIL: clk_a period not positive");
      $fatal(1);
    end
    $display("progress: clk_a period %0.3f ns, aclk period %0.3f ns", clk_a_period, 2.0 * clk_a_period);

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_value = seed;
    if (!$value$plusargs("reset_ns=%f", reset_length)) reset_length = 300.0;
    core_rst_n = reset_length <= 0.0;
    axi_aresetn = reset_length <= 0.0;
    phase_a = ($unsigned($random(seed)) % $rtoi(clk_a_period * 1000.0 + 0.5)) / 1000.0;
    phase_b = ($unsigned($random(seed)) % 16667) / 1000.0;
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

  // Control outputs, each with its name for the report
  wire [15:0] control = {scan_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
                         switch_pause, ref_ready, out_valid};
  reg [8*16-1:0] control_name [0:15];
  integer bit_index;
  integer unknown_count [0:15];

  initial begin
    control_name[0] = "out_valid";
    control_name[1] = "ref_ready";
    control_name[2] = "switch_pause";
    control_name[3] = "s_axi_awready";
    control_name[4] = "s_axi_wready";
    control_name[5] = "s_axi_bvalid";
    control_name[6] = "s_axi_arready";
    control_name[7] = "s_axi_rvalid";
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
      control_name[8 + bit_index] = "scan_out[ ]";
      control_name[8 + bit_index][15:8] = "0" + bit_index;
    end
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) unknown_count[bit_index] = 0;
  end

  // Check every change once the resets are released, after the delta cycles of
  // the change have settled, and at every clk_a edge as well
  reg checking = 1'b0;
  integer checks = 0;
  integer reports = 0;

  task check_control;
    integer index;
    begin
      checks = checks + 1;
      for (index = 0; index < 16; index = index + 1) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (unknown_count[index] == 0 || reports < MAX_REPORTS)
            $display("ERROR at %0.3f ns: %0s is %b", $realtime, control_name[index], control[index]);
          if (unknown_count[index] == 0) errors = errors + 1;
          unknown_count[index] = unknown_count[index] + 1;
          reports = reports + 1;
        end
      end
      if (s_axi_bvalid === 1'b1 && ^s_axi_bresp === 1'bx) begin
        $display("ERROR at %0.3f ns: s_axi_bresp is %b while s_axi_bvalid is high", $realtime, s_axi_bresp);
        errors = errors + 1;
      end
      if (s_axi_rvalid === 1'b1 && ^s_axi_rresp === 1'bx) begin
        $display("ERROR at %0.3f ns: s_axi_rresp is %b while s_axi_rvalid is high", $realtime, s_axi_rresp);
        errors = errors + 1;
      end
    end
  endtask

  always @(control or checking) begin
    if (checking) begin
      #0.001;
      check_control;
    end
  end

  always @(clk_a) if (checking) check_control;

  // Reference stream and a few composite samples on clk_a, where the core runs
  integer reference_taken = 0;
  integer composite_sent = 0;
  reg traffic = 1'b0;
  integer cycle = 0;

  always @(posedge clk_a) begin
    if (ref_valid && ref_ready === 1'b1) reference_taken = reference_taken + 1;
    cycle = cycle + 1;
    #1.0;
    ref_valid = core_rst_n;
    {ref_q, ref_i} = $random(seed);
    cmp_valid = traffic && composite_sent < SAMPLES && cycle % 8 == 0;
    if (cmp_valid) begin
      {cmp_q, cmp_i} = $random(seed);
      composite_sent = composite_sent + 1;
    end
  end

  // Sequence
  reg [1:0] response;
  reg [31:0] read_data;
  real release_time;

  initial begin
    #0.002;
    $display("progress: seed %0d, clk_a phase %0.3f ns, clk_b phase %0.3f ns, both resets low for %0.1f ns",
             seed_value, phase_a, phase_b, reset_length);
    #(reset_length);
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    check_control;
    $display("progress: resets released at %0.1f ns, checking %0d clk_a cycles", release_time, CHECK_CYCLES);

    // Traffic and register accesses while the check runs
    repeat (16) @(negedge aclk);
    traffic = 1'b1;
    axi_write(RATIO_ADDRESS, RATIO_VALUE, response);
    $display("progress: RATIO write answered %b", response);
    axi_read(RATIO_ADDRESS, read_data, response);
    $display("progress: RATIO read %h, answered %b", read_data, response);
    if (read_data !== RATIO_VALUE || response !== 2'b00) begin
      $display("ERROR: RATIO read back %h with response %b", read_data, response);
      errors = errors + 1;
    end
    axi_read(STATUS_ADDRESS, read_data, response);
    $display("progress: STATUS %h, answered %b", read_data, response);

    if ($realtime < release_time + CHECK_CYCLES * clk_a_period)
      #(release_time + CHECK_CYCLES * clk_a_period - $realtime);
    checking = 1'b0;
    $display("result: %0d checks of %0d control outputs over %0.1f ns after release, %0d reference and %0d composite samples taken",
             checks, 16, $realtime - release_time, reference_taken, composite_sent);
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
      if (unknown_count[bit_index] > 0)
        $display("result: %0s unknown at %0d checks", control_name[bit_index], unknown_count[bit_index]);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish(0);
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  `include "axi_master.vh"

  // Watchdog
  initial begin
    #(100000.0);
    $display("FOUR-STATE FAIL: time limit reached");
    $fatal(1);
  end

endmodule
