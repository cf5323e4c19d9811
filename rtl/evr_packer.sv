// Builds the time-high, header and vector words of a row and frames them for the FIFO.
module evr_packer
  import evr_pkg::*;
#(
  parameter int   SLOTS = 4,
  parameter logic HALF  = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // encoder cycle
  input  logic                   header,         // header cycle of a row, no picks
  input  logic [8:0]             header_row,
  input  logic [31:0]            header_time,
  input  logic [1:0]             pick_position,
  input  logic                   segment_end,
  // crossbar, two cycles later
  input  logic [SLOTS-1:0]       mask_valid,
  input  logic [SLOTS-1:0][5:0]  mask_vector,
  input  logic [SLOTS-1:0][15:0] mask,
  // FIFO
  input  logic                   restart,
  input  logic                   row_written,    // the commit of the row before reached the FIFO
  output logic [3:0]             word_valid,
  output logic [3:0][31:0]       word_data,
  output logic                   row_start,
  output logic                   row_commit,
  output logic                   row_discard
);

  // TAG PIPELINE
  // The row record is taken once per header cycle and read two cycles later. The
  // next header is at least five cycles away, so one register is enough.
  logic [1:0] header_stage;
  logic [1:0] end_stage;
  logic [1:0] position_stage [2];
  logic [8:0] record_row;
  logic [31:0] record_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_stage      <= '0;
      end_stage         <= '0;
      position_stage[0] <= '0;
      position_stage[1] <= '0;
    end else begin
      header_stage      <= {header_stage[0], header};
      end_stage         <= {end_stage[0], segment_end & (pick_position == 2'd3)};
      position_stage[0] <= pick_position;
      position_stage[1] <= position_stage[0];
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      record_row  <= header_row;
      record_time <= header_time;
    end
  end

  logic header_cycle;
  logic row_end;

  assign header_cycle = header_stage[1];
  assign row_end      = end_stage[1];

  // ROW STATE
  // The FIFO writer alone decides whether a committed row is written, and
  // reports it in the cycle after the commit. That cycle may be the next row's
  // header cycle, so the report is also taken straight into its words.
  logic        last_valid;         // a row written since the FIFO restarted
  logic [15:0] last_high;
  logic [15:0] row_high;
  logic        row_vectors;
  logic        frame_pending;
  logic        written_valid;
  logic [15:0] written_high;
  logic        written_pending;
  logic        need_high;
  logic        frame_mark;
  logic        any_vector;
  logic        commit;

  assign written_valid   = last_valid | row_written;
  assign written_high    = row_written ? row_high : last_high;
  assign written_pending = frame_pending & ~row_written;

  assign need_high  = restart | ~written_valid | (record_time[31:16] != written_high);
  assign frame_mark = written_pending | (record_row == 9'd0);
  assign any_vector = row_vectors | (|mask_valid);
  assign commit     = row_end & any_vector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid    <= 1'b0;
      last_high     <= '0;
      row_high      <= '0;
      row_vectors   <= 1'b0;
      frame_pending <= 1'b0;
    end else begin
      if (header_cycle) begin
        row_high      <= record_time[31:16];
        row_vectors   <= 1'b0;
        frame_pending <= frame_mark;
      end else begin
        if (|mask_valid)
          row_vectors <= 1'b1;
        if (row_written)
          frame_pending <= 1'b0;
      end

      if (restart) begin
        last_valid <= 1'b0;
      end else if (row_written) begin
        last_valid <= 1'b1;
        last_high  <= row_high;
      end
    end
  end

  // WORDS
  logic [6:0]       group_base;
  logic [3:0]       next_valid;
  logic [3:0][31:0] next_data;

  assign group_base = 7'(position_stage[1]) * 7'd20;

  always_comb begin
    next_valid = '0;
    next_data  = '0;
    if (header_cycle) begin
      if (need_high) begin
        next_valid   = 4'b0011;
        next_data[0] = time_high_word(HALF, record_time[31:16]);
        next_data[1] = header_word(HALF, record_row, frame_mark, record_time[15:0]);
      end else begin
        next_valid   = 4'b0001;
        next_data[0] = header_word(HALF, record_row, frame_mark, record_time[15:0]);
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        next_valid[s] = mask_valid[s];
        next_data[s]  = vector_word(HALF, mask_vector[s][0], group_base + 7'(mask_vector[s][5:1]), mask[s]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= '0;
      word_data   <= '0;
      row_start   <= 1'b0;
      row_commit  <= 1'b0;
      row_discard <= 1'b0;
    end else begin
      word_valid  <= next_valid;
      word_data   <= next_data;
      row_start   <= header_cycle;
      row_commit  <= commit;
      row_discard <= row_end & ~any_vector;
    end
  end

endmodule
