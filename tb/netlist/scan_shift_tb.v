// Scan shift netlist testbench
`timescale 1ns/1fs

module scan_shift_tb;

  localparam real CLK_B_PERIOD = 16.667;
  localparam real SCAN_PERIOD = 40.0;
  localparam integer CHAINS = 8;
  localparam integer MAX_CYCLES = 8192;
  localparam integer EXTRA_CYCLES = 256;
  localparam integer MAX_REPORTS = 20;

  // ports
  reg clk_a = 1'b0;
  reg clk_b = 1'b0;
  reg aclk = 1'b0;
  reg scan_clk = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire ref_ready;
  wire switch_pause;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  // Shift mode with both resets released, which scan_mode holds released inside
  pcc dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .aclk(aclk),
    .scan_clk(scan_clk),
    .core_rst_n(1'b1),
    .axi_aresetn(1'b1),
    .cmp_i(12'd0),
    .cmp_q(12'd0),
    .cmp_valid(1'b0),
    .ref_i(10'd0),
    .ref_q(10'd0),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .switch_pause(switch_pause),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .tc_value(16'd0),
    .tc_valid(1'b0),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer seed = 1;
  integer seed_value = 1;
  real clk_a_period = 0.0;
  reg [8*256-1:0] lengths_file;
  reg [31:0] length [0:CHAINS-1];
  integer longest = 0;
  integer cycles;

  initial begin
    // Read the grade's clk_a period
    if (!$value$plusargs("period_ns=%f", clk_a_period)) begin
      $display("ERROR: no +period_ns, the clk_a period in ns");
      $display("SCAN-SHIFT FAIL: clk_a period not given");
      $fatal(1);
    end
    if (clk_a_period <= 0.0) begin
      $display("ERROR: clk_a period of %0.3f ns from +period_ns is not positive", clk_a_period);
      $display("SCAN-SHIFT FAIL: clk_a period not positive");
      $fatal(1);
    end
    $display("progress: clk_a period %0.3f ns, aclk period %0.3f ns", clk_a_period, 2.0 * clk_a_period);

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_value = seed;
    if (!$value$plusargs("lengths=%s", lengths_file)) lengths_file = "build/netlist/chains.hex";
    $readmemh(lengths_file, length);
  end

  // Functional clocks keep running, as they do on the tester
  initial begin
    #(($unsigned($random(seed)) % $rtoi(clk_a_period * 1000.0 + 0.5)) / 1000.0);
    forever #(clk_a_period / 2.0) clk_a = ~clk_a;
  end

  initial begin
    #(($unsigned($random(seed)) % 16667) / 1000.0);
    forever #(CLK_B_PERIOD / 2.0) clk_b = ~clk_b;
  end

  always @(posedge clk_a) aclk <= ~aclk;

  // Start high, so that the first rising edge follows the first pattern bit
  initial begin
    #(SCAN_PERIOD / 2.0);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Pattern, and what each scan output shows before each rising edge
  reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  integer chain;
  integer cycle;
  integer errors = 0;
  integer reports = 0;
  integer chain_errors [0:CHAINS-1];
  integer early [0:CHAINS-1];

  initial begin
    #0.001;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] === 32'bx || length[chain] < 1 || length[chain] > MAX_CYCLES - EXTRA_CYCLES) begin
        $display("SCAN-SHIFT FAIL: chain %0d length %0d unreadable from %0s", chain, length[chain], lengths_file);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      chain_errors[chain] = 0;
      early[chain] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) pattern[cycle] = $random(seed);
    $display("progress: seed %0d, chain lengths %0d %0d %0d %0d %0d %0d %0d %0d, %0d shift cycles at %0.1f ns",
             seed_value, length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7],
             cycles, SCAN_PERIOD);

    // Drive on the falling edge, after reading the outputs
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge scan_clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      if (cycle % 256 == 0) $display("progress: shift cycle %0d of %0d at %0.1f ns", cycle, cycles, $realtime);
    end
    @(negedge scan_clk);

    // Bit c of the pattern reaches scan_out after exactly the chain's length of
    // rising edges. Before that the chain still holds its unknown start state.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 1; cycle < cycles; cycle = cycle + 1) begin
        if (cycle < length[chain]) begin
          if (observed[cycle][chain] === 1'b0 || observed[cycle][chain] === 1'b1) early[chain] = early[chain] + 1;
        end else if (observed[cycle][chain] !== pattern[cycle - length[chain]][chain]) begin
          chain_errors[chain] = chain_errors[chain] + 1;
          if (reports < MAX_REPORTS)
            $display("ERROR: chain %0d cycle %0d shows %b, bit %0d was %b", chain, cycle, observed[cycle][chain],
                     cycle - length[chain], pattern[cycle - length[chain]][chain]);
          reports = reports + 1;
        end
      end
      if (early[chain] > 0)
        $display("ERROR: chain %0d shows known values in %0d cycles before its length", chain, early[chain]);
      errors = errors + chain_errors[chain] + (early[chain] > 0);
      $display("result: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, length[chain],
               cycles - length[chain], chain_errors[chain]);
    end
    if (errors == 0) begin
      $display("SCAN-SHIFT PASS");
      $finish(0);
    end else begin
      $display("SCAN-SHIFT FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
