// One row channel: sequencer, encoder, crossbar, packer and FIFO of one array half.
module evr_row_channel
  import evr_pkg::*;
#(
  parameter int   SLOTS = 4,
  parameter logic HALF  = 1'b0
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             link_clk,
  input  logic             link_rst_n,
  // array
  input  logic [639:0]     arr_flags,
  input  logic             arr_seg_valid,
  output logic [8:0]       arr_row_addr,
  output logic             arr_row_req,
  output logic             arr_stall,
  // core control
  input  logic [31:0]      time_us,
  input  logic             run,
  input  logic             hold,
  output logic             idle,
  output logic             running,
  // link side, to the merger
  input  logic             beat_read,
  input  logic             beat_single,
  output logic [11:0]      committed,
  output logic [63:0]      beat_data,
  output logic             link_live
);

  logic                   space_ok;
  logic                   restart;
  logic                   row_written;
  logic                   encoder_busy;
  logic                   load;
  logic [VECTORS-1:0]     head_occupancy;
  logic [FLAG_BITS-1:0]   head_flags;
  logic [1:0]             head_position;
  logic                   header;
  logic [8:0]             header_row;
  logic [31:0]            header_time;
  logic [SLOTS-1:0]       pick_valid;
  logic [SLOTS-1:0][VECTORS-1:0] pick_hit;
  logic [1:0]             pick_position;
  logic                   segment_end;
  logic [SLOTS-1:0]       mask_valid;
  logic [SLOTS-1:0][5:0]  mask_vector;
  logic [SLOTS-1:0][15:0] mask;
  logic [3:0]             word_valid;
  logic [3:0][31:0]       word_data;
  logic                   row_start;
  logic                   row_commit;
  logic                   row_discard;

  evr_row_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .arr_flags      (arr_flags),
    .arr_seg_valid  (arr_seg_valid),
    .arr_row_addr   (arr_row_addr),
    .arr_row_req    (arr_row_req),
    .arr_stall      (arr_stall),
    .time_us        (time_us),
    .run            (run),
    .hold           (hold),
    .idle           (idle),
    .running        (running),
    .advance        (space_ok),
    .encoder_busy   (encoder_busy),
    .load           (load),
    .head_occupancy (head_occupancy),
    .head_flags     (head_flags),
    .head_position  (head_position),
    .header         (header),
    .header_row     (header_row),
    .header_time    (header_time)
  );

  evr_priority_encoder #(
    .SLOTS (SLOTS)
  ) u_encoder (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .occupancy     (head_occupancy),
    .position      (head_position),
    .load          (load),
    .advance       (space_ok),
    .busy          (encoder_busy),
    .pick_valid    (pick_valid),
    .pick_hit      (pick_hit),
    .pick_position (pick_position),
    .segment_end   (segment_end)
  );

  evr_extract_crossbar #(
    .SLOTS (SLOTS)
  ) u_crossbar (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .flags       (head_flags),
    .load        (load),
    .pick_valid  (pick_valid),
    .pick_hit    (pick_hit),
    .mask_valid  (mask_valid),
    .mask_vector (mask_vector),
    .mask        (mask)
  );

  evr_packer #(
    .SLOTS (SLOTS),
    .HALF  (HALF)
  ) u_packer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .header        (header),
    .header_row    (header_row),
    .header_time   (header_time),
    .pick_position (pick_position),
    .segment_end   (segment_end),
    .mask_valid    (mask_valid),
    .mask_vector   (mask_vector),
    .mask          (mask),
    .restart       (restart),
    .row_written   (row_written),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .row_start     (row_start),
    .row_commit    (row_commit),
    .row_discard   (row_discard)
  );

  evr_channel_fifo u_fifo (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .row_start   (row_start),
    .row_commit  (row_commit),
    .row_discard (row_discard),
    .space_ok    (space_ok),
    .restart     (restart),
    .row_written (row_written),
    .link_clk    (link_clk),
    .link_rst_n  (link_rst_n),
    .beat_read   (beat_read),
    .beat_single (beat_single),
    .committed   (committed),
    .beat_data   (beat_data),
    .link_live   (link_live)
  );

  // LATENCY CHECK
  // A non-empty segment is captured when the encoder loads it. Its first vector
  // word must reach the FIFO inputs within four cycles. Words of one cycle always
  // belong to one segment, and a segment's first word is the first vector word
  // after a header or after a word of another segment.
  localparam int LATENCY = 4;

  logic             capture;
  logic             first_word;
  logic             vector_cycle;
  logic [1:0]       word_position;
  logic [1:0]       last_position;
  logic             after_header;
  logic [LATENCY:1] waiting;
  logic [LATENCY:0] pending;
  logic [LATENCY:0] served;
  logic             row_open;

  assign capture      = load & (|head_occupancy);
  assign vector_cycle = word_valid[0] & (word_data[0][31:30] == TYPE_VECTOR);

  always_comb begin
    logic [6:0] group;
    group = word_data[0][27:21];
    if (group < 7'd20)
      word_position = 2'd0;
    else if (group < 7'd40)
      word_position = 2'd1;
    else if (group < 7'd60)
      word_position = 2'd2;
    else
      word_position = 2'd3;
  end

  assign first_word = vector_cycle & (after_header | (word_position != last_position));

  // The oldest waiting capture takes the first word.
  always_comb begin
    logic found;
    pending = {waiting, capture};
    served  = pending;
    found   = 1'b0;
    for (int age = LATENCY; age >= 0; age--) begin
      if (first_word && pending[age] && !found) begin
        served[age] = 1'b0;
        found       = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting       <= '0;
      last_position <= '0;
      after_header  <= 1'b1;
      row_open      <= 1'b0;
    end else begin
      waiting <= served[LATENCY-1:0];
      if (vector_cycle) begin
        last_position <= word_position;
        after_header  <= 1'b0;
      end
      if (row_start)
        after_header <= 1'b1;
      if (row_start)
        row_open <= 1'b1;
      else if (row_commit || row_discard)
        row_open <= 1'b0;
    end
  end

  // ASSERTIONS
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!served[LATENCY])
        else $error("first vector word later than %0d cycles after segment capture", LATENCY);
      assert (!first_word || pending != '0)
        else $error("first vector word without a captured segment");
      assert (word_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})
        else $error("FIFO words not packed from lane 0");
      assert (!(row_commit || row_discard) || row_open)
        else $error("row commit or discard without a row start");
      assert (!(row_start && row_open))
        else $error("row start inside an open row");
      assert (!(row_commit && row_discard))
        else $error("row commit and discard together");
    end
  end

endmodule
