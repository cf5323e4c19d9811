// Behavioural views of the kit cells that the RTL instantiates.
module sky130_fd_sc_hd__clkbuf_4 (input wire A, output wire X);
  assign X = A;
endmodule

module sky130_fd_sc_hd__mux2_4 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__or3_4 (input wire A, input wire B, input wire C, output wire X);
  assign X = A | B | C;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule
