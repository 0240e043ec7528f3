// AXI4-Lite master tasks

// Read the slave's outputs at the falling edge of aclk, which gives the values
// that the next rising edge acts on, and change the inputs there too.
task axi_write(input [11:0] address, input [31:0] data, output [1:0] response);
  integer cycles;
  reg address_done;
  reg data_done;
  reg address_handshake;
  reg data_handshake;
  begin
    @(negedge aclk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (!(address_done && data_done) && cycles < AXI_TIMEOUT) begin
      address_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
      data_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge aclk);
      cycles = cycles + 1;
      if (address_handshake) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_handshake) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(negedge aclk);
      cycles = cycles + 1;
    end
    response = s_axi_bresp;
    @(negedge aclk);
    s_axi_bready = 1'b0;
    if (cycles >= AXI_TIMEOUT) begin
      $display("ERROR at %0.3f ns: write to %h timed out", $realtime, address);
      errors = errors + 1;
      response = 2'bxx;
    end
  end
endtask

task axi_read(input [11:0] address, output [31:0] data, output [1:0] response);
  integer cycles;
  reg address_handshake;
  begin
    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    cycles = 0;
    address_handshake = 1'b0;
    while (!address_handshake && cycles < AXI_TIMEOUT) begin
      address_handshake = s_axi_arready === 1'b1;
      @(negedge aclk);
      cycles = cycles + 1;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      @(negedge aclk);
      cycles = cycles + 1;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge aclk);
    s_axi_rready = 1'b0;
    if (cycles >= AXI_TIMEOUT) begin
      $display("ERROR at %0.3f ns: read of %h timed out", $realtime, address);
      errors = errors + 1;
      response = 2'bxx;
    end
  end
endtask
