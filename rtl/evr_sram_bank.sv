// One FIFO bank: a 512 x 32 SRAM macro written on port 0 and read on port 1.
module evr_sram_bank (
  input  logic        write_clk,
  input  logic        write_select_n,   // low in the cycle before the write edge
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_select_n,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data         // valid after the falling edge, capture at the next rising edge
);

  // Port 0 never reads, so web0 is tied low and dout0 is left open.
  sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
