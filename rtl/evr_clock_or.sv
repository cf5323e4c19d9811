// Three-input OR that joins the gated core_clk sources.
module evr_clock_or (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_c,
  output logic clk_out
);

  sky130_fd_sc_hd__or3_4 u_cell (
    .A (clk_a),
    .B (clk_b),
    .C (clk_c),
    .X (clk_out)
  );

endmodule
