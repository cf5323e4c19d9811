// Selects the 16-bit mask of each picked group vector from the working segment.
module evr_extract_crossbar
  import evr_pkg::*;
#(
  parameter int SLOTS  = 4,
  parameter int COPIES = 4                       // select register copies per slot
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [FLAG_BITS-1:0]   flags,          // segment offered for loading
  input  logic                   load,
  input  logic [SLOTS-1:0]       pick_valid,
  input  logic [SLOTS-1:0][5:0]  pick_vector,
  output logic [SLOTS-1:0]       mask_valid,
  output logic [SLOTS-1:0][5:0]  mask_vector,
  output logic [SLOTS-1:0][15:0] mask
);

  localparam int SHARE = 16 / COPIES;            // mask bits served by one select copy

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
  // Every copy drives the multiplexers of SHARE mask bits only. The keep attribute
  // stops synthesis from merging the copies back into one heavily loaded register.
  (* keep *) logic [SLOTS-1:0][COPIES-1:0][5:0] select;
  logic [SLOTS-1:0]      select_valid;
  logic [SLOTS-1:0][5:0] select_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select        <= '0;
      select_valid  <= '0;
      select_vector <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++)
        for (int c = 0; c < COPIES; c++)
          select[s][c] <= pick_vector[s];
      select_valid  <= pick_valid;
      select_vector <= pick_vector;
    end
  end

  // MASK REGISTERS
  logic [SLOTS-1:0][15:0] selected;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      for (int b = 0; b < 16; b++)
        selected[s][b] = column[b][select[s][b/SHARE]];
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
