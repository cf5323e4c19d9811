`timescale 1ns/1ps

package evr_reference;

  // SIZES
  localparam int COLUMNS      = 320;
  localparam int SEGMENTS     = 4;
  localparam int GROUPS       = 20;               // 16-column groups per segment
  localparam int ROWS         = 360;
  localparam int FIFO_WORDS   = 2048;
  localparam int TICK_CYCLES  = 24;               // ref_clk cycles per microsecond
  localparam int SLOTS        = 4;                // group vectors the encoder picks per cycle
  localparam int FULL_ROW_WORDS = 2 * GROUPS * SEGMENTS + 2;   // vectors, header and time-high word

  // WORD TYPES
  localparam bit [1:0] TYPE_PAD       = 2'b00;
  localparam bit [1:0] TYPE_HEADER    = 2'b01;
  localparam bit [1:0] TYPE_TIME_HIGH = 2'b10;
  localparam bit [1:0] TYPE_VECTOR    = 2'b11;

  // RING NODE
  localparam int        NODE_ADDRESS  = 1;
  localparam int        REG_CONTROL   = 0;
  localparam int        REG_STATUS    = 1;
  localparam int        REG_TIME_LOW  = 2;
  localparam int        REG_TIME_HIGH = 3;
  localparam int        REG_IDENT     = 4;
  localparam bit [15:0] IDENT_VALUE   = 16'hEF01;

  // ROW CONTENT PROFILES
  localparam int PROFILE_EMPTY  = 0;
  localparam int PROFILE_SPARSE = 1;
  localparam int PROFILE_MIX    = 2;
  localparam int PROFILE_DENSE  = 3;
  localparam int PROFILE_FULL   = 4;
  localparam int PROFILE_LISTED = 5;              // events only in listed rows, one per frame

  // CHECKING WINDOWS
  localparam int       TIME_EARLY      = 2;       // header timestamp may trail the bench count by 2 us
  localparam int       TIME_LATE       = 1;       // and lead it by 1 us
  localparam realtime  PRESET_WINDOW   = 1500.0;  // ns in which a preset may not have landed yet
  localparam realtime  FLUSH_WINDOW    = 1000.0;  // ns after rst_n in which old words may still leave
  localparam realtime  RESTART_WINDOW  = 6000.0;  // ns after a release in which rows may be discarded
  localparam longint   COMMIT_CYCLES   = 200;     // core cycles after which an unblocked row is surely committed
  localparam int       COMMIT_MARGIN   = 96;      // words kept clear of the extraction stop in that estimate
  localparam longint   GRANT_SLACK     = 16;      // core cycles a grant may precede the last beat of the grant before
  localparam int       FILL_STOP       = 2016;    // a FIFO fills beyond this before extraction stops

  // ERRORS
  int    error_count;
  bit    keep_going;
  string first_error;

  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (!keep_going)
      $finish;
  endfunction

  // WORD FORMATS
  function automatic bit [31:0] vector_word(int channel, bit polarity, int group, bit [15:0] mask);
    return {TYPE_VECTOR, channel[0], polarity, group[6:0], 5'd0, mask};
  endfunction

  // RANDOM NUMBERS
  // xorshift64*, seeded from the plusargs, so that a run repeats exactly
  class generator;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // TIMESTAMP COUNT SEEN BY THE BENCH
  class time_model;
    longint    ticks;                  // ref_clk edges since the base was set
    bit [31:0] base;
    bit [31:0] old_base;               // count before the last preset
    longint    old_ticks;
    realtime   preset_time;
    bit        preset_seen;

    function new();
      restart();
    endfunction

    function void restart();
      ticks       = 0;
      base        = 0;
      old_base    = 0;
      old_ticks   = 0;
      preset_time = 0.0;
      preset_seen = 0;
    endfunction

    function void tick();
      ticks++;
      old_ticks++;
    endfunction

    function bit [31:0] now();
      return base + 32'(ticks / TICK_CYCLES);
    endfunction

    function void preset(bit [31:0] value);
      old_base    = now();
      old_ticks   = ticks % TICK_CYCLES;
      base        = value;
      ticks       = 0;
      preset_time = $realtime;
      preset_seen = 1;
    endfunction

    // count the block may still show before the preset has landed
    function bit alternate(output bit [31:0] value);
      value = old_base + 32'(old_ticks / TICK_CYCLES);
      return preset_seen && ($realtime - preset_time < PRESET_WINDOW);
    endfunction
  endclass

  // ONE REQUESTED ROW
  class row_record;
    int        channel;
    int        row;
    int        epoch;                  // rst_n count at the request
    realtime   request_time;
    longint    request_edge;
    bit [31:0] time_expected;
    bit        time_alternate_valid;
    bit [31:0] time_alternate;
    logic [639:0] segment [SEGMENTS];
    bit [31:0] vectors [$];
    bit        received;
    longint    received_edge;
    realtime   received_time;
    longint    unblocked_edge;         // first edge with room in the FIFO for the row and all before it
    bit [31:0] time_at_receive;

    function void make_vectors();
      vectors.delete();
      for (int s = 0; s < SEGMENTS; s++) begin
        for (int g = 0; g < GROUPS; g++) begin
          bit [15:0] on_mask;
          bit [15:0] off_mask;
          on_mask  = segment[s][16 * g +: 16];
          off_mask = segment[s][COLUMNS + 16 * g +: 16];
          if (on_mask != 0)
            vectors.push_back(vector_word(channel, 1'b0, GROUPS * s + g, on_mask));
          if (off_mask != 0)
            vectors.push_back(vector_word(channel, 1'b1, GROUPS * s + g, off_mask));
        end
      end
    endfunction

    // full 32-bit timestamp whose low half is shown, or 0 if none fits the window
    function bit reconstruct(bit [15:0] low, output bit [31:0] full);
      for (int d = -TIME_EARLY; d <= TIME_LATE; d++) begin
        bit [31:0] candidate;
        candidate = time_expected + 32'(d);
        if (candidate[15:0] == low) begin
          full = candidate;
          return 1;
        end
      end
      if (time_alternate_valid) begin
        for (int d = -TIME_EARLY; d <= TIME_LATE; d++) begin
          bit [31:0] candidate;
          candidate = time_alternate + 32'(d);
          if (candidate[15:0] == low) begin
            full = candidate;
            return 1;
          end
        end
      end
      full = 0;
      return 0;
    endfunction
  endclass

  // EXPECTED WORD STREAM OF ONE CHANNEL
  class stream_channel;
    int        channel;
    row_record rows [$];
    row_record current;
    int        word_index;
    bit        time_high_seen;
    bit [15:0] time_high_value;
    bit        has_last_high;
    bit [15:0] last_high;
    bit        frame_pending;

    // restart after a reset
    bit        resync;
    bit        resync_link;
    bit        frame_lenient;          // a link reset may leave the frame mark with a discarded row
    realtime   resync_assert;
    realtime   resync_release;
    bit        release_known;
    realtime   old_until;
    realtime   earlier_assert;         // previous rst_n whose restart the port has not shown, else -1

    // statistics
    int        rows_delivered;
    int        words_delivered;
    int        frame_starts;
    int        restarts;
    int        dropped;                // rows with events discarded around a reset
    int        dropped_new;            // of those, rows requested after the reset
    int        backlog;
    int        max_backlog;
    int        wrap_rows;
    int        headers;
    longint    header_received_edge;   // of the last row whose header was delivered
    longint    now_edge;               // core edge of the caller, for the commit estimate

    // words of the rows requested before a mark
    realtime   fill_mark;
    int        fill_words;
    int        fill_longest;
    bit        fill_done;

    function new(int channel_number);
      channel         = channel_number;
      current         = null;
      word_index      = 0;
      time_high_seen  = 0;
      time_high_value = 0;
      has_last_high   = 0;
      last_high       = 0;
      frame_pending   = 0;
      resync          = 0;
      resync_link     = 0;
      frame_lenient   = 0;
      resync_assert   = 0.0;
      resync_release  = 0.0;
      release_known   = 1;
      old_until       = 0.0;
      earlier_assert  = -1.0;
      rows_delivered  = 0;
      words_delivered = 0;
      frame_starts    = 0;
      restarts        = 0;
      dropped         = 0;
      dropped_new     = 0;
      backlog         = 0;
      max_backlog     = 0;
      wrap_rows       = 0;
      headers         = 0;
      header_received_edge = 0;
      now_edge        = 0;
      fill_mark       = -1.0;
      fill_words      = 0;
      fill_longest    = 0;
      fill_done       = 0;
    endfunction

    function void add_row(row_record record);
      rows.push_back(record);
      prune();
    endfunction

    function void row_received(row_record record);
      if (record.vectors.size() == 0)
        return;
      backlog += record.vectors.size() + 1;
      if (backlog > max_backlog)
        max_backlog = backlog;
      if (record.time_at_receive[31:16] != record.time_expected[31:16])
        wrap_rows++;
      update_unblocked();
    endfunction

    // A row is written without waiting for FIFO space once the words of the rows
    // up to it fit below the extraction stop, so it is committed soon after.
    function void update_unblocked();
      int words;
      words = current == null ? 0 : current.vectors.size() - word_index;
      foreach (rows[i]) begin
        if (rows[i].vectors.size() == 0)
          continue;
        if (!rows[i].received)
          break;
        words += rows[i].vectors.size() + 2;
        if (rows[i].unblocked_edge < 0 && words <= FILL_STOP - COMMIT_MARGIN)
          rows[i].unblocked_edge = now_edge;
      end
    endfunction

    // words written and not yet delivered, time-high words aside
    function int waiting_words();
      int words;
      words = current == null ? 0 : current.vectors.size() - word_index;
      foreach (rows[i])
        if (rows[i].vectors.size() != 0 && rows[i].received)
          words += rows[i].vectors.size() + 1;
      return words;
    endfunction

    function void mark_fill(realtime mark);
      fill_mark    = mark;
      fill_words   = 0;
      fill_longest = current != null && current.request_time < mark ? current.vectors.size() + 2 : 0;
      fill_done    = 0;
    endfunction

    function bit fill_complete();
      return fill_done || idle();
    endfunction

    function bit at_boundary();
      return current == null && !time_high_seen;
    endfunction

    // a row may be cut short only by the flush that follows rst_n
    function bit may_cut();
      return resync && !resync_link;
    endfunction

    function void abandon_current();
      if (current != null)
        backlog -= current.vectors.size() + 1;
      current        = null;
      word_index     = 0;
      time_high_seen = 0;
    endfunction

    function void reset_asserted(bit link_side);
      // The link side may already have read the first row after the previous
      // rst_n, and then that row can still leave in the flush after this one.
      if (resync && !resync_link && !link_side)
        earlier_assert = resync_assert;
      else
        earlier_assert = -1.0;
      resync        = 1;
      resync_assert = $realtime;
      release_known = 0;
      if (link_side) begin
        resync_link   = 1;
        frame_lenient = 1;
        abandon_current();
      end else begin
        if (!resync || !resync_link)
          resync_link = 0;
        old_until = $realtime + FLUSH_WINDOW;
      end
    endfunction

    function void reset_released();
      resync_release = $realtime;
      release_known  = 1;
    endfunction

    function bit droppable(row_record record);
      if (!resync)
        return 0;
      if (record.request_time < resync_assert)
        return 1;
      return !release_known || record.request_time < resync_release + RESTART_WINDOW;
    endfunction

    function int first_waiting();
      for (int i = 0; i < rows.size(); i++)
        if (rows[i].vectors.size() != 0)
          return i;
      return -1;
    endfunction

    // core edge after which the oldest waiting row is committed within COMMIT_CYCLES, or -1
    function longint oldest_commit_edge();
      int index;
      if (current != null || resync)
        return -1;
      index = first_waiting();
      if (index < 0 || !rows[index].received)
        return -1;
      return rows[index].unblocked_edge;
    endfunction

    function int oldest_row();
      int index;
      index = first_waiting();
      return index < 0 ? -1 : rows[index].row;
    endfunction

    function bit idle();
      if (current != null || time_high_seen)
        return 0;
      foreach (rows[i])
        if (rows[i].vectors.size() != 0 && !droppable(rows[i]))
          return 0;
      return 1;
    endfunction

    function void pop_row();
      row_record record;
      record = rows.pop_front();
      if (record.row == 0)
        frame_pending = 1;
      if (record.vectors.size() != 0 && record.received)
        backlog -= record.vectors.size() + 1;
    endfunction

    // empty rows at the head only carry the frame mark
    function void prune();
      if (resync)
        return;
      while (rows.size() != 0 && rows[0].vectors.size() == 0)
        pop_row();
    endfunction

    function int find_new_row(int row_number, bit [15:0] low, realtime after);
      for (int i = 0; i < rows.size(); i++) begin
        bit [31:0] full;
        if (rows[i].vectors.size() == 0 || (rows[i].request_time <= after && !resync_link))
          continue;
        if (rows[i].row == row_number && rows[i].reconstruct(low, full))
          return i;
      end
      return -1;
    endfunction

    function void word(bit [31:0] value);
      if (current != null) begin
        if (value[31:30] == TYPE_VECTOR && value == current.vectors[word_index]) begin
          word_index++;
          words_delivered++;
          if (fill_mark >= 0.0 && current.request_time < fill_mark)
            fill_words++;
          if (word_index == current.vectors.size()) begin
            backlog -= current.vectors.size() + 1;
            rows_delivered++;
            current = null;
            prune();
            update_unblocked();
          end
          return;
        end
        if (may_cut()) begin
          abandon_current();
        end else begin
          fail($sformatf("channel %0d row %0d word %0d of %0d: expected %08h, got %08h", channel, current.row,
                         word_index, current.vectors.size(), current.vectors[word_index], value));
          return;
        end
      end

      case (value[31:30])
        TYPE_TIME_HIGH: begin
          if (time_high_seen)
            fail($sformatf("channel %0d: two time-high words in a row (%08h)", channel, value));
          if (value[28:16] != 0)
            fail($sformatf("channel %0d: time-high word %08h has bits 28:16 set", channel, value));
          time_high_seen  = 1;
          time_high_value = value[15:0];
          words_delivered++;
        end
        TYPE_HEADER: header(value);
        TYPE_VECTOR: fail($sformatf("channel %0d: vector word %08h outside a row", channel, value));
        TYPE_PAD:    fail($sformatf("channel %0d: pad word given to the channel", channel));
      endcase
    endfunction

    function void header(bit [31:0] value);
      int        row_number;
      int        index;
      bit        new_stream;
      bit        flushed_restart;
      bit        frame_start;
      bit        expect_time_high;
      bit [31:0] full;
      row_record record;

      row_number = int'(value[28:20]);
      frame_start = value[19];
      new_stream = 0;
      flushed_restart = 0;
      index = -1;
      if (value[18:16] != 0)
        fail($sformatf("channel %0d: header %08h has bits 18:16 set", channel, value));

      // which row
      if (!resync) begin
        index = first_waiting();
        if (index < 0) begin
          fail($sformatf("channel %0d: header %08h (row %0d) but no row with events is waiting", channel, value,
                         row_number));
          return;
        end
      end else begin
        if (time_high_seen)
          index = find_new_row(row_number, value[15:0], resync_assert);
        if (index < 0 && time_high_seen && earlier_assert >= 0.0 && $realtime < old_until) begin
          index = find_new_row(row_number, value[15:0], earlier_assert);
          flushed_restart = index >= 0;
        end
        if (index >= 0) begin
          new_stream = 1;
        end else if (!resync_link && $realtime < old_until) begin
          index = first_waiting();
          if (index >= 0 && rows[index].request_time > resync_assert)
            index = -1;
        end
        if (index < 0) begin
          fail($sformatf("channel %0d: after a reset, header %08h (row %0d) is neither the next old row nor a new row led by a time-high word",
                         channel, value, row_number));
          return;
        end
      end

      // rows skipped at a restart
      for (int i = 0; i < index; i++) begin
        if (rows[0].vectors.size() != 0 && !droppable(rows[0])) begin
          fail($sformatf("channel %0d: row %0d requested at %0.1f ns was lost", channel, rows[0].row,
                         rows[0].request_time));
          return;
        end
        if (rows[0].vectors.size() != 0)
          dropped++;
        if (rows[0].vectors.size() != 0 && rows[0].request_time > resync_assert)
          dropped_new++;
        pop_row();
      end
      record = rows[0];
      pop_row();
      if (record.vectors.size() != 0 && record.received)
        backlog += record.vectors.size() + 1;

      // a row still arriving at the reset was never committed
      if (resync && !new_stream && record.received && record.received_time >= resync_assert)
        fail($sformatf("channel %0d: row %0d delivered after rst_n, but its last segment arrived %0.1f ns after the reset",
                       channel, record.row, record.received_time - resync_assert));

      // words of rows requested before the fill mark
      if (fill_mark >= 0.0) begin
        if (record.request_time < fill_mark) begin
          fill_words += time_high_seen ? 2 : 1;
          if (record.vectors.size() + 2 > fill_longest)
            fill_longest = record.vectors.size() + 2;
        end else begin
          fill_done = 1;
        end
      end

      // header fields
      if (record.row != row_number)
        fail($sformatf("channel %0d: header row %0d, expected row %0d", channel, row_number, record.row));
      if (!record.received)
        fail($sformatf("channel %0d: row %0d on the port before its last segment was sent", channel, record.row));
      if (!record.reconstruct(value[15:0], full)) begin
        fail($sformatf("channel %0d row %0d: timestamp %04h outside the window around %08h", channel, record.row,
                       value[15:0], record.time_expected));
        full = record.time_expected;
      end
      expect_time_high = new_stream || !has_last_high || full[31:16] != last_high;
      if (time_high_seen && !expect_time_high)
        fail($sformatf("channel %0d row %0d (time %08h, last high %04h): time-high word not expected", channel,
                       record.row, full, last_high));
      if (!time_high_seen && expect_time_high)
        fail($sformatf("channel %0d row %0d (time %08h, last high %04h, valid %0d): time-high word missing", channel,
                       record.row, full, last_high, has_last_high));
      if (time_high_seen && time_high_value != full[31:16])
        fail($sformatf("channel %0d row %0d: time-high %04h, expected %04h", channel, record.row, time_high_value,
                       full[31:16]));
      if (!(new_stream && frame_lenient) && frame_start != frame_pending)
        fail($sformatf("channel %0d row %0d: frame start %0d, expected %0d", channel, record.row, frame_start,
                       frame_pending));

      if (frame_start)
        frame_starts++;
      if (new_stream) begin
        earlier_assert = -1.0;
        restarts++;
      end
      // a flushed restart leaves the restart of the last rst_n still to come
      if (new_stream && !flushed_restart) begin
        resync        = 0;
        resync_link   = 0;
        frame_lenient = 0;
      end
      has_last_high  = 1;
      last_high      = full[31:16];
      frame_pending  = 0;
      time_high_seen = 0;
      current        = record;
      word_index     = 0;
      words_delivered++;
      headers++;
      header_received_edge = record.received_edge;
      update_unblocked();
    endfunction

    function string describe();
      int index;
      string text;
      index = -1;
      foreach (rows[i])
        if (index < 0 && rows[i].vectors.size() != 0 && !droppable(rows[i]))
          index = i;
      text = $sformatf("%0d rows queued, resync %0d", rows.size(), resync);
      if (current != null)
        text = {text, $sformatf(", row %0d open at word %0d", current.row, word_index)};
      if (index >= 0)
        text = {text, $sformatf(", row %0d requested at %0.1f ns waiting, received %0d", rows[index].row,
                                rows[index].request_time, rows[index].received)};
      return text;
    endfunction

    function void final_check();
      if (current != null)
        fail($sformatf("channel %0d: row %0d ended after %0d of %0d vectors", channel, current.row, word_index,
                       current.vectors.size()));
      if (time_high_seen)
        fail($sformatf("channel %0d: time-high word without a header", channel));
      foreach (rows[i]) begin
        if (rows[i].vectors.size() != 0 && !droppable(rows[i])) begin
          fail($sformatf("channel %0d: row %0d requested at %0.1f ns never arrived", channel, rows[i].row,
                         rows[i].request_time));
          break;
        end
      end
    endfunction
  endclass

  // ARRAY HALF
  class array_channel;
    int            channel;
    generator      random;
    time_model     clock_time;
    stream_channel stream;

    row_record     queue [$];          // requested rows with segments still unsent
    int            segment_index;
    bit            stall_history [4];  // stall sampled at this edge and the three before
    longint        edge_count;
    int            epoch;

    // stimulus
    int            profile;
    int            density;            // percent of non-empty group vectors in dense rows
    int            gap_percent;
    bit            junk_when_idle;
    int            listed_rows [$];    // PROFILE_LISTED: event row of each frame, -1 for none
    int            frame_limit;        // PROFILE_FULL: frames with full rows, 0 for all
    int            frames;

    // row order
    int            last_row;
    bit            expect_row_zero;
    bit            restart_allowed;
    bit            forbid_fast_requests;
    realtime       last_period;

    // statistics
    int            rows_requested;
    int            stall_holds;
    int            mid_row_holds;
    int            held_cycles;        // current run of stall-held cycles
    int            old_segments_after_reset;
    longint        last_request_edge;
    longint        longest_interval;   // core cycles between requests, since cleared
    longint        last_row_done_edge;
    int            last_row_done_vectors;

    // directed sequence, started by the first row 0 request after arming
    bit            script_armed;
    longint        script_origin;      // edge at which that request was sampled, -1 before
    int            script_vectors [$]; // non-empty group vectors per segment, scripted rows in order
    int            script_gaps [$];    // cycles after the origin with no launch
    int            script_quiet;       // cycles after the origin with no random gap
    int            script_rows;
    longint        script_request_edges [$];

    // stall rule
    bit            stall_checked;
    bit            launched;           // a segment left at the last edge

    function new(int channel_number, bit [63:0] seed, time_model clock_model, stream_channel stream_model);
      channel              = channel_number;
      random               = new(seed + 64'(channel_number) * 64'd7919);
      clock_time           = clock_model;
      stream               = stream_model;
      segment_index        = 0;
      foreach (stall_history[i])
        stall_history[i] = 1;
      edge_count           = 0;
      epoch                = 0;
      profile              = PROFILE_EMPTY;
      density              = 30;
      gap_percent          = 0;
      junk_when_idle       = 0;
      frame_limit          = 0;
      frames               = 0;
      last_row             = -1;
      expect_row_zero      = 1;
      restart_allowed      = 0;
      forbid_fast_requests = 0;
      last_period          = 0.0;
      rows_requested       = 0;
      stall_holds          = 0;
      mid_row_holds        = 0;
      held_cycles          = 0;
      old_segments_after_reset = 0;
      last_request_edge    = 0;
      longest_interval     = 0;
      last_row_done_edge   = 0;
      last_row_done_vectors = 0;
      script_armed         = 0;
      script_origin        = -1;
      script_quiet         = 0;
      script_rows          = 0;
      stall_checked        = 0;
      launched             = 0;
    endfunction

    function void arm_script(int vectors [$], int gaps [$], int quiet);
      script_vectors = vectors;
      script_gaps    = gaps;
      script_quiet   = quiet;
      script_rows    = 0;
      script_origin  = -1;
      script_armed   = 1;
      script_request_edges.delete();
    endfunction

    // requested segments not launched yet
    function int unsent_segments();
      int count;
      count = 0;
      foreach (queue[i])
        count += SEGMENTS;
      return count - segment_index;
    endfunction

    function longint script_cycle();
      return script_origin < 0 ? -1 : edge_count - script_origin;
    endfunction

    // a segment with exactly count non-empty group vectors
    function void scripted_segment(row_record record, int segment, int count);
      int positions [2 * GROUPS];
      foreach (positions[i])
        positions[i] = i;
      for (int i = 0; i < count; i++) begin
        int pick;
        int swap;
        bit [15:0] mask;
        pick = i + random.below(2 * GROUPS - i);
        swap = positions[i];
        positions[i] = positions[pick];
        positions[pick] = swap;
        mask = random.next();
        if (mask == 0)
          mask = 16'h0100;
        record.segment[segment][(positions[i] % 2) * COLUMNS + 16 * (positions[i] / 2) +: 16] = mask;
      end
    endfunction

    function void set_bit(row_record record, int column, bit polarity);
      record.segment[column / COLUMNS][(polarity ? COLUMNS : 0) + column % COLUMNS] = 1'b1;
    endfunction

    function void sparse_row(row_record record);
      int count;
      count = 1 + random.below(6);
      repeat (count)
        set_bit(record, random.below(SEGMENTS * COLUMNS), random.chance(50));
    endfunction

    function void dense_row(row_record record, int percent);
      for (int s = 0; s < SEGMENTS; s++) begin
        for (int v = 0; v < 2 * GROUPS; v++) begin
          if (random.chance(percent)) begin
            bit [15:0] mask;
            case (random.below(4))
              0:       mask = 16'h0001 << random.below(16);
              1:       mask = 16'hFFFF;
              default: mask = random.next();
            endcase
            if (mask == 0)
              mask = 16'h8000;
            record.segment[s][(v % 2) * COLUMNS + 16 * (v / 2) +: 16] = mask;
          end
        end
      end
    endfunction

    function void fill_row(row_record record);
      for (int s = 0; s < SEGMENTS; s++)
        record.segment[s] = '0;
      if (script_origin >= 0 && SEGMENTS * script_rows < script_vectors.size()) begin
        for (int s = 0; s < SEGMENTS; s++)
          if (SEGMENTS * script_rows + s < script_vectors.size())
            scripted_segment(record, s, script_vectors[SEGMENTS * script_rows + s]);
        script_rows++;
        script_request_edges.push_back(edge_count);
        return;
      end
      case (profile)
        PROFILE_SPARSE: sparse_row(record);
        PROFILE_DENSE:  dense_row(record, density);
        PROFILE_FULL: begin
          if (frame_limit == 0 || frames <= frame_limit)
            for (int s = 0; s < SEGMENTS; s++)
              record.segment[s] = '1;
        end
        PROFILE_MIX: begin
          case (random.below(10))
            0, 1, 2: ;
            3, 4, 5: sparse_row(record);
            6:       dense_row(record, 80);
            default: dense_row(record, 10 + random.below(40));
          endcase
        end
        PROFILE_LISTED: begin
          if (frames >= 1 && frames <= listed_rows.size() && listed_rows[frames - 1] == record.row)
            sparse_row(record);
        end
        default: ;
      endcase
    endfunction

    function void reset_asserted();
      epoch++;
      expect_row_zero = 1;
    endfunction

    // rows requested since the last rst_n with segments still unsent
    function int open_rows();
      int count;
      count = 0;
      foreach (queue[i])
        if (queue[i].epoch == epoch)
          count++;
      return count;
    endfunction

    // held by a long stall with requested segments unsent
    function bit stalled_with_rows();
      return queue.size() != 0 && held_cycles > 40;
    endfunction

    // one rising edge of arr_clk: block outputs in, array outputs for this cycle out
    function void clock_edge(bit request, bit [8:0] address, bit stall, bit gaps_allowed, output bit valid,
                             output logic [639:0] flags);
      bit launch;

      edge_count++;
      stall_history[3] = stall_history[2];
      stall_history[2] = stall_history[1];
      stall_history[1] = stall_history[0];
      stall_history[0] = stall;

      // The input register and skid hold at most five segments, so a stall decided
      // at the last edge needs a segment that could still arrive then: one on the
      // wires, one unsent, or one of the row requested together with the stall.
      if (stall_checked && stall && !launched && unsent_segments() == 0 && !request)
        fail($sformatf("array %0d: stall high with no requested segment left to arrive", channel));

      // request
      if (request) begin
        row_record record;
        int        expected_row;

        if (queue.size() >= 2)
          fail($sformatf("array %0d: row %0d requested with %0d rows outstanding", channel, address, queue.size()));
        if (address >= ROWS)
          fail($sformatf("array %0d: row address %0d out of range", channel, address));
        expected_row = (last_row + 1) % ROWS;
        if (expect_row_zero && address != 0)
          fail($sformatf("array %0d: row %0d requested where a new frame must start at row 0", channel, address));
        else if (!expect_row_zero && address != expected_row && !(restart_allowed && address == 0))
          fail($sformatf("array %0d: row %0d requested after row %0d", channel, address, last_row));
        if (forbid_fast_requests && last_period < 15.0)
          fail($sformatf("array %0d: row %0d requested on a high-rate arr_clk while run and high rate were never written together",
                         channel, address));
        expect_row_zero = 0;
        if (script_armed && address == 0) begin
          script_armed  = 0;
          script_origin = edge_count;
        end
        last_row = int'(address);
        if (address == 0)
          frames++;

        record = new();
        record.channel      = channel;
        record.row          = int'(address);
        record.epoch        = epoch;
        record.request_time = $realtime;
        record.request_edge = edge_count;
        record.time_expected = clock_time.now();
        record.time_alternate_valid = clock_time.alternate(record.time_alternate);
        record.received     = 0;
        record.unblocked_edge = -1;
        fill_row(record);
        record.make_vectors();
        queue.push_back(record);
        stream.add_row(record);
        rows_requested++;
        if (edge_count - last_request_edge > longest_interval)
          longest_interval = edge_count - last_request_edge;
        last_request_edge = edge_count;
      end

      // segment launch
      launch = queue.size() != 0 && queue[0].request_edge < edge_count && !stall_history[3];
      // the rest of a row that rst_n interrupted is sent without gaps
      if (launch && gaps_allowed && gap_percent != 0 && !(script_origin >= 0 && script_cycle() <= script_quiet) &&
          queue[0].epoch == epoch && random.chance(gap_percent))
        launch = 0;
      if (script_origin >= 0)
        foreach (script_gaps[i])
          if (script_cycle() == script_gaps[i])
            launch = 0;
      if (queue.size() != 0 && queue[0].request_edge < edge_count && stall_history[3]) begin
        stall_holds++;
        held_cycles++;
        if (segment_index != 0)
          mid_row_holds++;
      end else begin
        held_cycles = 0;
      end

      launched = launch;
      if (launch) begin
        valid = 1;
        if (queue[0].epoch != epoch)
          old_segments_after_reset++;
        flags = queue[0].segment[segment_index];
        segment_index++;
        if (segment_index == SEGMENTS) begin
          row_record record;
          record = queue.pop_front();
          record.received        = 1;
          record.received_edge   = edge_count + 1;
          record.received_time   = $realtime;
          record.time_at_receive = clock_time.now();
          last_row_done_edge     = edge_count;
          last_row_done_vectors  = record.vectors.size();
          stream.now_edge        = edge_count + 1;
          stream.row_received(record);
          segment_index = 0;
        end
      end else begin
        valid = 0;
        flags = '0;
        if (junk_when_idle)
          for (int i = 0; i < 20; i++)
            flags[32 * i +: 32] = random.next();
      end
    endfunction
  endclass

  // OUTPUT PORT RULES
  class port_checker;
    stream_channel channels [2];
    int            last_channel;
    bit            last_pad;
    int            starved_words [2];
    longint        beats;
    longint        pads;

    // runs of beats of one channel
    longint        run_start_edge;     // core edge of the first beat of the current run
    longint        previous_run_end;   // core edge of the last beat before it, -1 if unknown
    longint        last_beat_edge;
    int            contested_switches; // switches with rows of the channel left behind committed

    function new(stream_channel channel_0, stream_channel channel_1);
      channels[0]   = channel_0;
      channels[1]   = channel_1;
      last_channel  = -1;
      last_pad      = 0;
      starved_words = '{0, 0};
      beats         = 0;
      pads          = 0;
      run_start_edge     = 0;
      previous_run_end   = -1;
      last_beat_edge     = 0;
      contested_switches = 0;
    endfunction

    function void link_reset();
      last_channel = -1;
      last_pad     = 0;
      starved_words = '{0, 0};
      previous_run_end = -1;
    endfunction

    function void close_row(int channel, string reason);
      if (channels[channel].at_boundary())
        return;
      if (channels[channel].may_cut())
        channels[channel].abandon_current();
      else
        fail($sformatf("channel %0d: %s inside row %0d", channel,
                       reason, channels[channel].current == null ? -1 : channels[channel].current.row));
    endfunction

    function void beat(bit [63:0] data, longint core_edge);
      bit [31:0] first;
      bit [31:0] second;
      int        channel;
      int        other;
      longint    waiting;
      int        headers_before;

      first  = data[31:0];
      second = data[63:32];
      beats++;
      if (first == 0) begin
        fail($sformatf("pad in the first word of a beat (%016h)", data));
        return;
      end
      channel = int'(first[29]);
      other   = 1 - channel;
      if (second != 0 && second[29] != first[29]) begin
        fail($sformatf("beat %016h carries words of both channels", data));
        return;
      end

      channels[0].now_edge = core_edge;
      channels[1].now_edge = core_edge;

      // The grant that ends here began after the last beat before its run, less the
      // read pipeline, and covered every row committed by then.
      if (last_channel >= 0 && last_channel != channel) begin
        longint left;
        close_row(last_channel, $sformatf("channel %0d words", channel));
        left = channels[last_channel].oldest_commit_edge();
        if (left >= 0 && previous_run_end >= 0 && left + COMMIT_CYCLES < previous_run_end - GRANT_SLACK)
          fail($sformatf("channel %0d: grant ended before row %0d, committed by cycle %0d, before the grant began after cycle %0d",
                         last_channel, channels[last_channel].oldest_row(), left + COMMIT_CYCLES,
                         previous_run_end - GRANT_SLACK));
        if (left >= 0 && core_edge - left > COMMIT_CYCLES)
          contested_switches++;
        previous_run_end = last_beat_edge;
        run_start_edge   = core_edge;
      end
      if (last_channel < 0)
        run_start_edge = core_edge;
      last_beat_edge = core_edge;
      headers_before = channels[channel].headers;

      // a pad ends a grant, so the other channel goes next if it has committed rows
      waiting = channels[other].oldest_commit_edge();
      if (last_pad && last_channel == channel && waiting >= 0 && core_edge - waiting > COMMIT_CYCLES)
        fail($sformatf("channel %0d granted again after a pad while channel %0d held row %0d, committed by cycle %0d",
                       channel, other, channels[other].oldest_row(), waiting + COMMIT_CYCLES));

      channels[channel].word(first);
      if (second == 0) begin
        pads++;
        close_row(channel, "pad");
      end else begin
        channels[channel].word(second);
      end

      // A row that arrived after the run began was not in its first grant, so the
      // channel was granted again, which needs the other channel without committed rows.
      if (channels[channel].headers != headers_before && channels[channel].header_received_edge > run_start_edge &&
          waiting >= 0 && waiting + COMMIT_CYCLES < channels[channel].header_received_edge)
        fail($sformatf("channel %0d granted again for row %0d, complete at cycle %0d, while channel %0d held row %0d, committed by cycle %0d",
                       channel, channels[channel].current == null ? -1 : channels[channel].current.row,
                       channels[channel].header_received_edge, other, channels[other].oldest_row(),
                       waiting + COMMIT_CYCLES));
      last_channel = channel;
      last_pad     = second == 0;

      // a channel with committed rows waits at most one grant
      starved_words[channel] = 0;
      if (waiting >= 0 && core_edge - waiting > COMMIT_CYCLES) begin
        starved_words[other] += 2;
        if (starved_words[other] > FIFO_WORDS + 2)
          fail($sformatf("channel %0d not granted while it held committed rows (%0d words of channel %0d, row %0d committed by cycle %0d, now %0d)",
                         other, starved_words[other], channel, channels[other].oldest_row(),
                         waiting + COMMIT_CYCLES, core_edge));
      end else begin
        starved_words[other] = 0;
      end
    endfunction
  endclass

  // RING NODE
  class ring_node_model;
    bit [15:0] control;
    bit [15:0] time_low;
    bit [15:0] time_high;
    int        index;
    bit [7:0]  header;
    bit [7:0]  first_data;

    function new();
      reset();
    endfunction

    function void reset();
      control    = 0;
      time_low   = 0;
      time_high  = 0;
      index      = 0;
      header     = 0;
      first_data = 0;
    endfunction

    function bit [15:0] value(int register_number);
      case (register_number)
        REG_CONTROL:   return control;
        REG_TIME_LOW:  return time_low;
        REG_TIME_HIGH: return time_high;
        REG_IDENT:     return IDENT_VALUE;
        default:       return 16'h0000;
      endcase
    endfunction

    // byte taken at an edge, and the byte expected one ring cycle later;
    // tag 1 and 2 mark the data bytes of a read of this node
    function void step(bit in_valid, bit [7:0] in_data, output bit out_valid, output bit [7:0] out_data,
                       output bit [7:0] care, output int tag, output bit written, output int written_register);
      bit here;
      bit read;
      int register_number;

      out_valid = in_valid;
      out_data  = in_valid ? in_data : 8'h00;
      care      = 8'hFF;
      tag       = 0;
      written   = 0;
      written_register = 0;
      if (!in_valid) begin
        index = 0;
        return;
      end

      if (index == 0)
        header = in_data;
      here     = header[6:4] == 3'(NODE_ADDRESS);
      read     = header[7];
      register_number = int'(header[3:0]);

      case (index)
        1: begin
          first_data = in_data;
          if (here && read) begin
            out_data = value(register_number) [7:0];
            care     = register_number == REG_STATUS ? 8'hF8 : 8'hFF;
            tag      = 1;
          end
        end
        2: begin
          if (here && read) begin
            out_data = value(register_number) [15:8];
            tag      = 2;
          end
          if (here && !read) begin
            written          = 1;
            written_register = register_number;
            case (register_number)
              REG_CONTROL:   control   = {in_data, first_data};
              REG_TIME_LOW:  time_low  = {in_data, first_data};
              REG_TIME_HIGH: time_high = {in_data, first_data};
              default: ;
            endcase
          end
        end
        default: ;
      endcase
      index = index == 2 ? 0 : index + 1;
    endfunction
  endclass

endpackage
