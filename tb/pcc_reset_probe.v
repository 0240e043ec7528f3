// Reset-crossing probe
`timescale 1ns/1ps

// Compiled beside the bench for Icarus runs of the RTL only. The sign-off
// bench may not reach inside the design, and the netlists lose these names.
module pcc_reset_probe;

  realtime core_edge = -1.0;
  realtime axi_edge = -1.0;
  realtime core_reset_fall = -1.0;
  realtime axi_reset_fall = -1.0;
  integer core_changes = 0;
  integer axi_changes = 0;

  // last edge of each clock and assertion of each reset
  always @(posedge pcc_tb.dut.clk) core_edge = $realtime;
  always @(posedge pcc_tb.dut.axi_clk) axi_edge = $realtime;
  always @(negedge pcc_tb.core_rst_n) core_reset_fall = $realtime;
  always @(negedge pcc_tb.axi_aresetn) axi_reset_fall = $realtime;

  // A register may change at an edge of its own clock or as its own reset
  // falls. Only the first changes are listed, so that the run goes on.
  task automatic core_change(input string name);
    begin
      if (pcc_tb.monitor_enable && pcc_tb.core_rst_n && $realtime != core_edge && $realtime != core_reset_fall) begin
        core_changes = core_changes + 1;
        if (core_changes + axi_changes <= 6)
          pcc_tb.fail($sformatf("%s changed between core clock edges (last edge at %0.3f ns)", name, core_edge));
      end
    end
  endtask

  task automatic axi_change(input string name);
    begin
      if (pcc_tb.monitor_enable && pcc_tb.axi_aresetn && $realtime != axi_edge && $realtime != axi_reset_fall) begin
        axi_changes = axi_changes + 1;
        if (core_changes + axi_changes <= 6)
          pcc_tb.fail($sformatf("%s changed between aclk edges (last edge at %0.3f ns)", name, axi_edge));
      end
    end
  endtask

  // core side: the handshake's request registers and what they load
  always @(pcc_tb.dut.handshake.request) core_change("handshake.request");
  always @(pcc_tb.dut.handshake.request_write) core_change("handshake.request_write");
  always @(pcc_tb.dut.handshake.request_address) core_change("handshake.request_address");
  always @(pcc_tb.dut.handshake.request_data) core_change("handshake.request_data");
  always @(pcc_tb.dut.handshake.request_strobe) core_change("handshake.request_strobe");
  always @(pcc_tb.dut.core_regs.state) core_change("core_regs.state");
  always @(pcc_tb.dut.core_regs.switch_pause) core_change("core_regs.switch_pause");
  always @(pcc_tb.dut.core_regs.pause_state) core_change("core_regs.pause_state");
  always @(pcc_tb.dut.ratio) core_change("core_regs ratio");
  always @(pcc_tb.dut.canceller.ref_ingest.ready_register) core_change("ref_ingest.ready_register");
  always @(pcc_tb.dut.axi_up) core_change("axi_up");

  // aclk side: the core's ready, the sender and the slave's state
  always @(pcc_tb.dut.core_ready) axi_change("core_ready");
  always @(pcc_tb.dut.handshake.pending) axi_change("handshake.pending");
  always @(pcc_tb.dut.handshake.sender_up) axi_change("handshake.sender_up");
  always @(pcc_tb.dut.handshake.done) axi_change("handshake.done");
  always @(pcc_tb.dut.handshake.done_data) axi_change("handshake.done_data");
  always @(pcc_tb.dut.handshake.done_error) axi_change("handshake.done_error");
  always @(pcc_tb.dut.axi_regs.state) axi_change("axi_regs.state");
  always @(pcc_tb.dut.axi_regs.b_start) axi_change("axi_regs.b_start");
  always @(pcc_tb.dut.axi_regs.r_start) axi_change("axi_regs.r_start");
  always @(pcc_tb.dut.axi_regs.response) axi_change("axi_regs.response");
  always @(pcc_tb.dut.axi_regs.response_data) axi_change("axi_regs.response_data");

  // totals at the end of the run
  final begin
    if (core_changes + axi_changes > 0)
      $display("BENCH FAIL: reset probe: %0d core-side and %0d aclk-side changes between edges", core_changes, axi_changes);
    else
      $display("progress: reset probe: no register changed between the edges of its own clock");
  end

endmodule
