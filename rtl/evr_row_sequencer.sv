// Requests rows from the array, buffers its segments and feeds them to the encoder.
module evr_row_sequencer
  import evr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // array
  input  logic [FLAG_BITS-1:0] arr_flags,
  input  logic                 arr_seg_valid,
  output logic [8:0]           arr_row_addr,
  output logic                 arr_row_req,
  output logic                 arr_stall,
  // core control
  input  logic [31:0]          time_us,
  input  logic                 run,
  input  logic                 hold,
  output logic                 idle,
  output logic                 running,
  // encoder
  input  logic                 advance,          // FIFO has room for the next cycle's words
  input  logic                 encoder_busy,
  output logic                 load,
  output logic [VECTORS-1:0]   head_occupancy,
  output logic [FLAG_BITS-1:0] head_flags,
  output logic [1:0]           head_position,
  output logic                 header,
  output logic [8:0]           header_row,
  output logic [31:0]          header_time
);

  localparam int SKID_ENTRIES   = 4;
  localparam int CAPACITY       = SKID_ENTRIES + 1;   // the input register holds as a fifth entry
  localparam int RECORDS        = 3;
  localparam int RESTART_CYCLES = 16;

  // RESTART WINDOW
  logic [4:0] restart_count;
  logic       scanning;                              // restart window over

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_count <= '0;
      scanning      <= 1'b0;
    end else begin
      if (!scanning)
        restart_count <= restart_count + 5'd1;
      scanning <= scanning | (restart_count == 5'(RESTART_CYCLES - 1));
    end
  end

  // INPUT REGISTER
  // The pins go straight into flip-flops. The enable comes from internal state only.
  logic                 pin_valid;
  logic [FLAG_BITS-1:0] input_flags;
  logic                 input_held;
  logic                 input_hold_next;
  logic                 input_valid;
  logic                 arrived;
  logic                 counted;                 // arrival against a request

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      input_held <= 1'b0;
    end else begin
      pin_valid  <= arr_seg_valid;
      input_held <= input_hold_next;
    end
  end

  // The group occupancy is taken from the pins, ahead of the register, so that
  // the encoder's pick loop starts from a flip-flop. The OR stands beside the
  // pins and the register beside the encoder, so the flags, which arrive
  // 6.0 ns into the cycle, must cross the band through the OR in about 2.9 ns.
  // The OR is built of alternating NOR2 and NAND2 levels, each kept, because
  // synthesis maps it for area into OR4 gates of over 1 ns each at ss.
  logic [VECTORS-1:0][15:0] group_flags;
  (* keep *) logic [VECTORS-1:0][7:0] or_level1;      // inverted
  (* keep *) logic [VECTORS-1:0][3:0] or_level2;
  (* keep *) logic [VECTORS-1:0][1:0] or_level3;      // inverted
  logic [VECTORS-1:0] pin_occupancy;
  logic [VECTORS-1:0] input_occupancy;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_flags[2*g]   = arr_flags[16*g +: 16];
      group_flags[2*g+1] = arr_flags[COLUMNS+16*g +: 16];
    end
    for (int v = 0; v < VECTORS; v++) begin
      for (int i = 0; i < 8; i++)
        or_level1[v][i] = ~(group_flags[v][2*i] | group_flags[v][2*i+1]);
      for (int i = 0; i < 4; i++)
        or_level2[v][i] = ~(or_level1[v][2*i] & or_level1[v][2*i+1]);
      for (int i = 0; i < 2; i++)
        or_level3[v][i] = ~(or_level2[v][2*i] | or_level2[v][2*i+1]);
      pin_occupancy[v] = ~(or_level3[v][0] & or_level3[v][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!input_hold_next) begin
      input_flags     <= arr_flags;
      input_occupancy <= pin_occupancy;
    end
  end

  assign arrived     = pin_valid & scanning;
  assign input_valid = arrived | input_held;

  // SKID BUFFER
  logic [FLAG_BITS-1:0] skid_flags     [SKID_ENTRIES];
  logic [VECTORS-1:0]   skid_occupancy [SKID_ENTRIES];
  logic [1:0]           skid_write;
  logic [1:0]           skid_read;
  logic [2:0]           skid_count;
  logic                 from_skid;               // skid not empty
  logic                 head_valid;
  logic                 pop;
  logic                 push;
  logic [2:0]           skid_kept;
  logic [2:0]           skid_count_next;
  logic [1:0]           skid_read_next;

  // The occupancy of the skid's head entry is kept in its own register, with its
  // own copies of the skid-empty flag, because it feeds the encoder's pick loop.
  // Each copy selects the four occupancy bits of one encoder block, so that
  // no select net needs a buffer tree.
  localparam int SELECT_COPIES = VECTORS / 4;

  logic [VECTORS-1:0]                  skid_head_occupancy;
  (* keep *) logic [SELECT_COPIES-1:0] occupancy_from_skid;

  // The 640 flag selects take copies of their own, so that the copy that
  // decides the encoder's load drives control logic only.
  localparam int FLAG_COPIES = FLAG_BITS / 32;

  (* keep *) logic [FLAG_COPIES-1:0] flags_from_skid;

  // The encoder's load decision takes a copy of the skid-empty flag of its own,
  // since from_skid also steers the enables of the 680 input flip-flops.
  (* keep *) logic head_from_skid;

  assign head_valid = head_from_skid | input_valid;

  always_comb begin
    for (int b = 0; b < FLAG_BITS; b++)
      head_flags[b] = flags_from_skid[b / 32] ? skid_flags[skid_read][b] : input_flags[b];
  end

  always_comb begin
    for (int v = 0; v < VECTORS; v++)
      head_occupancy[v] = occupancy_from_skid[v / 4] ? skid_head_occupancy[v] : input_occupancy[v];
  end

  // ENCODER FEED
  logic       header_due;
  logic [1:0] record_count;
  logic [1:0] record_read;

  assign load   = advance & ~encoder_busy & ~header_due & head_valid;
  assign header = advance & ~encoder_busy & header_due & (record_count != '0);

  always_comb begin
    pop             = load & from_skid;
    skid_kept       = skid_count - 3'(pop);
    push            = input_valid & ~(load & ~from_skid) & (skid_kept != 3'(SKID_ENTRIES));
    input_hold_next = input_valid & ~(load & ~from_skid) & ~push;
    skid_count_next = skid_kept + 3'(push);
    skid_read_next  = skid_read + 2'(pop);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SKID_ENTRIES; e++) begin
      if (push && skid_write == 2'(e)) begin
        skid_flags[e]     <= input_flags;
        skid_occupancy[e] <= input_occupancy;
      end
    end
    if (skid_kept == '0)
      skid_head_occupancy <= input_occupancy;
    else
      skid_head_occupancy <= skid_occupancy[skid_read_next];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write          <= '0;
      skid_read           <= '0;
      skid_count          <= '0;
      from_skid           <= 1'b0;
      head_from_skid      <= 1'b0;
      occupancy_from_skid <= '0;
      flags_from_skid     <= '0;
      header_due          <= 1'b1;
      head_position       <= '0;
    end else begin
      if (push)
        skid_write <= skid_write + 2'd1;
      skid_read           <= skid_read_next;
      skid_count          <= skid_count_next;
      from_skid           <= skid_count_next != '0;
      head_from_skid      <= skid_count_next != '0;
      occupancy_from_skid <= {SELECT_COPIES{skid_count_next != '0}};
      flags_from_skid     <= {FLAG_COPIES{skid_count_next != '0}};
      if (header)
        header_due <= 1'b0;
      else if (load && head_position == 2'd3)
        header_due <= 1'b1;
      if (load)
        head_position <= head_position + 2'd1;
    end
  end

  // STALL AND ROW REQUEST
  // A launch at edge c+i is possible when stall was low in cycle c+i-4, so the
  // array can still send from edges c .. c+4 whatever is decided now. Stall and
  // request are chosen so that the segments buffered after this edge plus every
  // segment that can still arrive fit in the skid and the input register even if
  // the encoder never takes another one.
  logic [4:1] stall_history;
  logic       stall;
  logic       request;
  logic       request_last;
  logic [2:0] since_request;
  logic [3:0] expect_base;                          // requested segments not seen before this cycle
  logic [3:0] expected;
  logic [3:0] buffered;
  logic [4:0] allowed;                              // edges c .. c+4
  logic       request_next;
  logic       stall_next;
  logic [8:0] next_row;

  assign allowed  = ~{stall, stall_history[1], stall_history[2], stall_history[3], stall_history[4]};
  assign counted  = arrived & (expect_base != '0);
  assign expected = expect_base - 4'(counted);
  assign buffered = 4'(skid_count_next) + 4'(input_hold_next);

  function automatic logic [2:0] ones(logic [4:0] value);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < 5; i++)
      count = count + 3'(value[i]);
    return count;
  endfunction

  // Most arrivals from edges c .. c+last with one row whose first launch is at c+young.
  function automatic logic [3:0] arrivals(logic [4:0] window, logic extra, int young, logic young_row,
                                          logic [3:0] old);
    logic [3:0] slots;
    logic [3:0] young_slots;
    logic [3:0] total;
    slots       = 4'(ones(window)) + 4'(extra);
    young_slots = 4'(ones(window & (5'h1f << young))) + 4'(extra);
    if (young_slots > 4'd4)
      young_slots = 4'd4;
    total = young_row ? old + young_slots : old;
    return (total > slots) ? slots : total;
  endfunction

  // Only buffered waits on this cycle's load, and every other term comes from
  // registers. Both decisions are therefore formed for each value buffered can
  // take and chosen by it last, which keeps the load out of the long sums.
  logic       want_row;
  logic [3:0] young_old;
  logic [3:0] request_arrivals;
  logic [3:0] stall_with_row;                       // a row requested in this cycle
  logic [3:0] stall_without_row;
  logic [8:0] request_by_count;
  logic [8:0] stall_by_count;

  assign want_row = scanning & run & ~hold & (since_request == 3'd4) & (expected <= 4'd4);

  always_comb begin
    young_old        = (request_last | request) ? expected - 4'd4 : expected;
    request_arrivals = arrivals(allowed, 1'b0, 3, 1'b1, expected);
    if (request_last) begin
      stall_with_row    = arrivals(allowed, 1'b1, 1, 1'b1, young_old);
      stall_without_row = stall_with_row;
    end else if (request) begin
      stall_with_row    = arrivals(allowed, 1'b1, 2, 1'b1, young_old);
      stall_without_row = stall_with_row;
    end else begin
      stall_with_row    = arrivals(allowed, 1'b1, 3, 1'b1, young_old);
      stall_without_row = arrivals(allowed, 1'b1, 3, 1'b0, young_old);
    end

    for (int count = 0; count <= 8; count++) begin
      logic [3:0] young;
      request_by_count[count] = want_row & (4'(count) + request_arrivals <= 4'(CAPACITY));
      young                   = request_by_count[count] ? stall_with_row : stall_without_row;
      stall_by_count[count]   = scanning & (5'(count) + 5'(young) > 5'(CAPACITY));
    end

    request_next = request_by_count[buffered];
    stall_next   = stall_by_count[buffered];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall         <= 1'b1;
      stall_history <= '1;
      request       <= 1'b0;
      request_last  <= 1'b0;
      since_request <= 3'd4;
      expect_base   <= '0;
      next_row      <= '0;
      arr_row_addr  <= '0;
    end else begin
      stall         <= stall_next;
      stall_history <= {stall_history[3:1], stall};
      request       <= request_next;
      request_last  <= request;
      if (request_next)
        since_request <= '0;
      else if (since_request != 3'd4)
        since_request <= since_request + 3'd1;
      expect_base  <= expected + (request_next ? 4'd4 : 4'd0);
      arr_row_addr <= request_next ? next_row : 9'd0;
      if (!run)
        next_row <= '0;
      else if (request_next)
        next_row <= (next_row == 9'(ROWS - 1)) ? 9'd0 : next_row + 9'd1;
    end
  end

  assign arr_stall   = stall;
  assign arr_row_req = request;

  // ROW RECORDS
  // Rows requested whose header cycle has not come. The sequencer model shows at
  // most three when the FIFO freezes the encoder before the first header.
  logic [8:0]  record_row  [RECORDS];
  logic [31:0] record_time [RECORDS];
  logic [1:0]  record_write;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (request_next && record_write == 2'(r)) begin
        record_row[r]  <= next_row;
        record_time[r] <= time_us;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else begin
      if (request_next)
        record_write <= (record_write == 2'(RECORDS - 1)) ? 2'd0 : record_write + 2'd1;
      if (header)
        record_read <= (record_read == 2'(RECORDS - 1)) ? 2'd0 : record_read + 2'd1;
      record_count <= record_count + 2'(request_next) - 2'(header);
    end
  end

  assign header_row  = record_row[record_read];
  assign header_time = record_time[record_read];

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle    <= 1'b0;
      running <= 1'b0;
    end else begin
      idle    <= scanning & (hold | ~run) & (expected == '0);
      running <= scanning & run;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pin_valid && input_held))
        else $error("skid overflow: segment arrived while the input register was held");
      assert (!(arrived && expect_base == '0))
        else $error("segment arrived without a row request");
      assert (!(request_next && record_count == 2'(RECORDS) && !header))
        else $error("row record overflow");
    end
  end

endmodule
