// Selects the 16-bit mask of each picked group vector from the working segment.
module evr_extract_crossbar
  import evr_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [FLAG_BITS-1:0]   flags,          // segment offered for loading
  input  logic                   load,
  input  logic [SLOTS-1:0]       pick_valid,
  input  logic [SLOTS-1:0][VECTORS-1:0] pick_hit,   // one-hot
  output logic [SLOTS-1:0]       mask_valid,
  output logic [SLOTS-1:0][5:0]  mask_vector,
  output logic [SLOTS-1:0][15:0] mask
);

  // WORKING SEGMENT
  logic [FLAG_BITS-1:0] segment;

  always_ff @(posedge clk) begin
    if (load)
      segment <= flags;
  end

  // Column b of the segment holds bit b of every group vector, indexed by vector.
  logic [15:0][VECTORS-1:0] column;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < 16; b++) begin
        column[b][2*g]   = segment[16*g+b];
        column[b][2*g+1] = segment[COLUMNS+16*g+b];
      end
    end
  end

  // SELECT REGISTERS
  // The one-hot picks are taken without reset beside the encoder, so that
  // their wires to the multiplexers fall in the next cycle. They are used
  // only under select_valid, which has one.
  logic [SLOTS-1:0][VECTORS-1:0] select_hit;
  logic [SLOTS-1:0]              select_valid;

  always_ff @(posedge clk) begin
    select_hit <= pick_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_valid <= '0;
    else
      select_valid <= pick_valid;
  end

  // MASK REGISTERS
  // The one-hot select is encoded before the multiplexers. Used directly as an
  // AND-OR, it took all 40 select wires to each of a slot's 16 mask bits, and
  // the crossbar's first global route overflowed.
  logic [SLOTS-1:0][15:0] selected;
  logic [SLOTS-1:0][5:0]  select_vector;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      select_vector[s] = '0;
      for (int i = 0; i < VECTORS; i++)
        if (select_hit[s][i])
          select_vector[s] = select_vector[s] | 6'(i);
      for (int b = 0; b < 16; b++)
        selected[s][b] = column[b][select_vector[s]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid  <= '0;
      mask_vector <= '0;
      mask        <= '0;
    end else begin
      mask_valid  <= select_valid;
      mask_vector <= select_vector;
      mask        <= selected;
    end
  end

endmodule
