// Picks the first SLOTS non-empty group vectors of the working segment each cycle.
module evr_priority_encoder
  import evr_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [VECTORS-1:0]    occupancy,      // non-empty vectors of the segment offered for loading
  input  logic [1:0]            position,       // its segment number in the row
  input  logic                  load,           // take the offered segment, first pick in this cycle
  input  logic                  advance,        // no pick while low
  output logic                  busy,           // vectors of the working segment still to be picked
  output logic [SLOTS-1:0]      pick_valid,
  output logic [SLOTS-1:0][VECTORS-1:0] pick_hit, // one-hot, vector 2 * group + polarity
  output logic [1:0]            pick_position,
  output logic                  segment_end     // last pick cycle of the working segment
);

  localparam int BLOCK  = 4;
  localparam int BLOCKS = VECTORS / BLOCK;

  typedef logic [SLOTS:0] count_t;              // thermometer code, saturates at SLOTS + 1

  function automatic count_t add_counts(count_t a, count_t b);
    count_t sum;
    for (int j = 0; j <= SLOTS; j++) begin
      sum[j] = a[j] | b[j];
      for (int m = 0; m < j; m++)
        sum[j] = sum[j] | (a[m] & b[j-1-m]);
    end
    return sum;
  endfunction

  function automatic count_t bit_count(logic value);
    count_t count;
    count    = '0;
    count[0] = value;
    return count;
  endfunction

  logic [VECTORS-1:0] remaining;
  logic [1:0]         working_position;
  logic [VECTORS-1:0] source;
  logic               pick_enable;

  // Each block of the source takes its own copy of busy, so that no select
  // net of the loop needs a buffer tree.
  (* keep *) logic [BLOCKS-1:0] busy_select;

  always_comb begin
    for (int i = 0; i < VECTORS; i++)
      source[i] = busy_select[i/BLOCK] ? remaining[i] : occupancy[i];
  end

  assign pick_enable = busy ? advance : load;

  // BLOCK TOTALS AND LOCAL PREFIXES
  count_t block_total [BLOCKS];
  count_t local_count [VECTORS];

  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      count_t running;
      running = '0;
      for (int j = 0; j < BLOCK; j++) begin
        local_count[k*BLOCK+j] = running;
        running = add_counts(running, bit_count(source[k*BLOCK+j]));
      end
      block_total[k] = running;
    end
  end

  // BLOCK PREFIX
  // Kogge-Stone over the ten block totals keeps the pick and mask loop at four adder levels.
  count_t block_prefix [BLOCKS];
  count_t total;                                // vectors left in the source, saturated

  always_comb begin
    count_t level [BLOCKS];
    count_t next  [BLOCKS];
    for (int k = 0; k < BLOCKS; k++)
      level[k] = block_total[k];
    for (int distance = 1; distance < BLOCKS; distance = distance * 2) begin
      for (int k = 0; k < BLOCKS; k++)
        next[k] = (k >= distance) ? add_counts(level[k], level[k-distance]) : level[k];
      level = next;
    end
    block_prefix[0] = '0;
    for (int k = 1; k < BLOCKS; k++)
      block_prefix[k] = level[k-1];
    total = level[BLOCKS-1];
  end

  // PICKS
  // The picks leave one-hot, so that the index encoding falls in the
  // crossbar's next cycle and not in the encoder's.
  logic [VECTORS-1:0] left;

  always_comb begin
    for (int i = 0; i < VECTORS; i++) begin
      count_t ahead;
      logic   at_least;
      ahead  = add_counts(block_prefix[i/BLOCK], local_count[i]);
      left[i] = source[i] & ahead[SLOTS-1];
      for (int s = 0; s < SLOTS; s++) begin
        at_least       = (s == 0) ? 1'b1 : ahead[s-1];
        pick_hit[s][i] = source[i] & at_least & ~ahead[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      pick_valid[s] = pick_enable & total[s];
  end

  assign pick_position = busy ? working_position : position;
  assign segment_end   = pick_enable & ~total[SLOTS];

  // SERVED MASK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining        <= '0;
      busy             <= 1'b0;
      busy_select      <= '0;
      working_position <= '0;
    end else begin
      if (pick_enable) begin
        remaining   <= left;
        busy        <= total[SLOTS];
        busy_select <= {BLOCKS{total[SLOTS]}};
      end
      if (load)
        working_position <= position;
    end
  end

endmodule
