// Behavioural models of the four kit cells that the RTL instantiates, for
// runs of the RTL bench outside sign-off under Verilator. Functions as the
// kit's Liberty gives them; no delays.
module sky130_fd_sc_hd__conb_1 (output wire HI, output wire LO);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input wire CLK, input wire GATE, output wire GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__mux2_4 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__or2_4 (input wire A, input wire B, output wire X);
  assign X = A | B;
endmodule
