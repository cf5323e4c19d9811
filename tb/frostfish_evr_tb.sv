`timescale 1ns/1ps

module frostfish_evr_tb;

  import evr_reference::*;

  // PORTS
  logic         fast_clk;
  logic         ref_clk;
  logic         link_clk;
  logic         ring_clk;
  logic         scan_clk;
  logic         rst_n;
  logic         link_rst_n;
  logic         ring_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  wire          arr_clk;
  logic [639:0] arr0_flags;
  logic [639:0] arr1_flags;
  logic         arr0_seg_valid;
  logic         arr1_seg_valid;
  wire  [8:0]   arr0_row_addr;
  wire  [8:0]   arr1_row_addr;
  wire          arr0_row_req;
  wire          arr1_row_req;
  wire          arr0_stall;
  wire          arr1_stall;
  logic         csi_pull;
  wire  [63:0]  csi_data;
  wire          csi_valid;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;

  frostfish_evr dut (
    .fast_clk       (fast_clk),
    .ref_clk        (ref_clk),
    .link_clk       (link_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .arr_clk        (arr_clk),
    .arr0_flags     (arr0_flags),
    .arr1_flags     (arr1_flags),
    .arr0_seg_valid (arr0_seg_valid),
    .arr1_seg_valid (arr1_seg_valid),
    .arr0_row_addr  (arr0_row_addr),
    .arr1_row_addr  (arr1_row_addr),
    .arr0_row_req   (arr0_row_req),
    .arr1_row_req   (arr1_row_req),
    .arr0_stall     (arr0_stall),
    .arr1_stall     (arr1_stall),
    .csi_pull       (csi_pull),
    .csi_data       (csi_data),
    .csi_valid      (csi_valid),
    .link_rst_n     (link_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_rst_n     (ring_rst_n)
  );

  // MODELS
  time_model      clock_time;
  stream_channel  streams [2];
  array_channel   arrays [2];
  port_checker    port;
  ring_node_model ring_model;
  generator       random;

  // RUN SETTINGS
  string   test_name;
  int      seed;
  real     fast_period;
  realtime fast_high;
  realtime fast_low;
  bit      fast_enable;
  bit      started;                  // initial resets released
  bit      checking;
  bit      trace;                    // +trace prints every pull and beat

  localparam realtime REF_HIGH  = 20.833;
  localparam realtime REF_LOW   = 20.834;
  localparam realtime LINK_HIGH = 5.333;
  localparam realtime LINK_LOW  = 5.334;

  // pull patterns
  localparam int PULL_NONE     = 0;
  localparam int PULL_EVERY    = 1;
  localparam int PULL_RANDOM   = 2;
  localparam int PULL_BURST    = 3;
  localparam int PULL_ISOLATED = 4;
  localparam int PULL_HELD     = 5;      // isolated pulls while the stall holds the array

  // A pull reaches the writer's space count about this many core cycles later.
  localparam int FREE_LEAD     = 6;

  // last segment to first word on an idle port
  localparam int COMMIT_CORE_CYCLES = 7;
  localparam int COMMIT_LINK_CYCLES = 14;

  // CLOCKS
  // Start phases differ so that no two clocks share an edge at the start.
  initial begin
    fast_clk = 1'b0;
    #1.3;
    forever begin
      if (fast_enable)
        fast_clk = 1'b1;
      #(fast_high);
      fast_clk = 1'b0;
      #(fast_low);
    end
  end

  initial begin
    ref_clk = 1'b0;
    #2.7;
    forever begin
      ref_clk = 1'b1;
      #(REF_HIGH);
      ref_clk = 1'b0;
      #(REF_LOW);
    end
  end

  initial begin
    link_clk = 1'b0;
    #0.45;
    forever begin
      link_clk = 1'b1;
      #(LINK_HIGH);
      link_clk = 1'b0;
      #(LINK_LOW);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #7.1;
    forever begin
      ring_clk = 1'b1;
      #50.0;
      ring_clk = 1'b0;
      #50.0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #3.9;
    forever begin
      scan_clk = 1'b1;
      #20.0;
      scan_clk = 1'b0;
      #20.0;
    end
  end

  // CLOCKS SEEN BY THE PORTS
  // With test_mode high and scan_en low every domain captures on scan_clk.
  wire link_side_clk = test_mode ? scan_clk : link_clk;
  wire ring_side_clk = test_mode ? scan_clk : ring_clk;
  wire ref_side_clk  = test_mode ? scan_clk : ref_clk;

  // TIMESTAMP COUNT
  always @(posedge ref_side_clk)
    if (rst_n)
      clock_time.tick();

  // RESET EVENTS
  longint  core_edges;
  longint  rst_release_edge;
  realtime core_reset_time;
  longint  link_edges;
  longint  first_pull_after_release;
  longint  ring_edges;
  longint  ring_check_from;
  longint  ring_assert_edge;         // last ring_clk edge before ring_rst_n fell
  longint  ring_release_edge;        // last ring_clk edge before ring_rst_n rose

  bit reset_acted;                   // the model starts at the first falling edge of rst_n

  always @(negedge rst_n) begin
    reset_acted = 1'b1;
    if (started) begin
      streams[0].reset_asserted(0);
      streams[1].reset_asserted(0);
      arrays[0].reset_asserted();
      arrays[1].reset_asserted();
      core_reset_time = $realtime;
    end
  end

  always @(posedge rst_n) begin
    clock_time.restart();
    rst_release_edge = core_edges;
    if (started) begin
      streams[0].reset_released();
      streams[1].reset_released();
    end
  end

  always @(negedge link_rst_n) begin
    if (started) begin
      streams[0].reset_asserted(1);
      streams[1].reset_asserted(1);
      port.link_reset();
    end
  end

  always @(posedge link_rst_n) begin
    first_pull_after_release = link_edges + 1;
    if (started) begin
      streams[0].reset_released();
      streams[1].reset_released();
    end
  end

  bit [8:0] ring_bytes [$];          // bit 8 is ring_in_valid
  bit       ring_bytes_kept;         // the ring master goes on sending across ring_rst_n

  always @(negedge ring_rst_n) begin
    ring_assert_edge = ring_edges;
    ring_model.reset();
    if (!ring_bytes_kept)
      ring_bytes.delete();
  end

  int ring_settle;

  always @(posedge ring_rst_n) begin
    ring_release_edge = ring_edges;
    ring_check_from   = ring_edges + ring_settle;
  end

  // COMMIT DELAY
  // A row is timed only if it ends with every earlier word of both channels
  // already on the port.
  bit      commit_watch;
  realtime row_end_time [2];         // launch of the timed row's last segment, else negative
  realtime row_deadline [2];
  int      commit_samples [2];
  realtime commit_longest;

  function automatic bit port_drained(int channel);
    return streams[channel].at_boundary() && streams[1 - channel].at_boundary() &&
           streams[channel].waiting_words() == arrays[channel].last_row_done_vectors + 1 &&
           streams[1 - channel].waiting_words() == 0;
  endfunction

  // ARRAY SIDE
  // Block outputs are sampled at the arr_clk edge, array outputs change 1 ns later.
  realtime last_rise;
  realtime last_period;
  int      periods_seen;
  int      clock_switches;
  bit      gaps_allowed;
  event    array_updated;            // the array models have taken this arr_clk edge

  // Tasks that poll the array models wait for array_updated rather than for
  // arr_clk, which would race this block on the same edge.
  always @(posedge arr_clk) begin : array_side
    bit           request [2];
    bit   [8:0]   address [2];
    bit           stall [2];
    bit           valid [2];
    logic [639:0] flags [2];
    realtime      period;
    longint       since_release;

    // arr_clk may toggle at time 0 in a gate-level run, before the models exist
    if (arrays[1] != null && reset_acted) begin
      request[0] = arr0_row_req;
      request[1] = arr1_row_req;
      address[0] = arr0_row_addr;
      address[1] = arr1_row_addr;
      stall[0]   = arr0_stall;
      stall[1]   = arr1_stall;
      period     = $realtime - last_rise;
      last_rise  = $realtime;
      core_edges++;
      since_release = core_edges - rst_release_edge;

      if (checking) begin
        for (int n = 0; n < 2; n++) begin
          if (!rst_n && (!stall[n] || request[n]))
            fail($sformatf("arr%0d: stall %0d, row_req %0d while rst_n is asserted", n, stall[n], request[n]));
          if (!request[n] && address[n] != 0)
            fail($sformatf("arr%0d_row_addr is %0d while arr%0d_row_req is low", n, address[n], n));
          if (rst_n && since_release <= 16 && request[n])
            fail($sformatf("arr%0d: row requested %0d cycles after rst_n release", n, since_release));
          if (rst_n && since_release >= 6 && since_release <= 16 && stall[n])
            fail($sformatf("arr%0d: stall high %0d cycles after rst_n release", n, since_release));
        end

        if (test_mode && periods_seen > 3 && (period < 39.99 || period > 40.01))
          fail($sformatf("arr_clk period %0.3f ns in test mode, expected scan_clk's 40 ns", period));

        // the multiplexer switches only with every requested segment sent
        if (!test_mode && periods_seen > 3 && (period - last_period > 1.0 || last_period - period > 1.0)) begin
          clock_switches++;
          if (rst_n && since_release > 40 && $realtime - core_reset_time > 2000.0)
            for (int n = 0; n < 2; n++)
              if (arrays[n].open_rows() != 0)
                fail($sformatf("arr_clk changed period (%0.3f to %0.3f ns) with %0d rows of channel %0d outstanding",
                               last_period, period, arrays[n].open_rows(), n));
        end
      end
      periods_seen++;
      last_period = period;

      for (int n = 0; n < 2; n++) begin
        arrays[n].last_period   = period;
        arrays[n].stall_checked = rst_n && since_release > 16;
        arrays[n].clock_edge(request[n], address[n], stall[n], gaps_allowed && since_release > 24, valid[n], flags[n]);
      end

      // rows timed to the port
      if (commit_watch)
        for (int n = 0; n < 2; n++)
          if (arrays[n].last_row_done_edge == arrays[n].edge_count && arrays[n].last_row_done_vectors != 0) begin
            row_end_time[n] = port_drained(n) ? $realtime : -1.0;
            row_deadline[n] = $realtime + COMMIT_CORE_CYCLES * period + COMMIT_LINK_CYCLES * (LINK_HIGH + LINK_LOW);
          end
      -> array_updated;

      #1.0;
      arr0_seg_valid = valid[0];
      arr0_flags     = flags[0];
      arr1_seg_valid = valid[1];
      arr1_flags     = flags[1];
    end
  end

  // ARR_CLK PULSE WIDTHS
  realtime last_arr_edge;
  realtime min_high;
  realtime min_low;
  bit      low_rate_known;

  always @(arr_clk) begin : pulse_widths
    realtime width;
    realtime limit;
    width = $realtime - last_arr_edge;
    last_arr_edge = $realtime;
    limit = test_mode ? 20.0 : low_rate_known ? REF_HIGH : (fast_high < fast_low ? fast_high : fast_low);
    if (port != null && checking && periods_seen > 3) begin
      if (width < limit - 0.002)
        fail($sformatf("arr_clk pulse of %0.3f ns ending in a %0d, shorter than %0.3f ns", width, !arr_clk, limit));
      if (arr_clk && width < min_low)
        min_low = width;
      if (!arr_clk && width < min_high)
        min_high = width;
    end
  end

  initial begin
    #1000.0;
    forever begin
      #400.0;
      if (checking && $realtime - last_arr_edge > 400.0)
        fail("arr_clk stopped");
    end
  end

  // OUTPUT PORT
  int      pull_mode;
  int      pull_percent;
  int      burst_on;
  int      burst_off;
  int      pull_phase;
  bit      pull_history [16];
  longint  last_pull_edge;
  longint  pull_before_last;
  bit      measure_latency;
  int      latency_samples;
  int      latency_min;
  int      latency_max;
  bit      window_open;
  longint  window_cycles;
  longint  window_words;
  longint  window_pads;
  longint  window_idle;
  int      single_pulls;                 // pulls forced on top of the pattern
  int      pull_schedule [$];            // channel 0 script cycles for one pull each
  bit      header_watch;
  bit [31:0] port_headers [2][$];        // row headers on the port, by channel

  always @(posedge link_side_clk) begin : link_side
    bit        pulled;
    bit        valid;
    bit [63:0] data;
    bit        next_pull;

    pulled = csi_pull;
    valid  = csi_valid;
    data   = csi_data;
    link_edges++;
    pull_history[link_edges % 16] = pulled && link_rst_n;
    if (pulled && link_rst_n) begin
      pull_before_last = last_pull_edge;
      last_pull_edge   = link_edges;
    end

    if (checking) begin
      if (!link_rst_n && valid)
        fail("csi_valid high while link_rst_n is asserted");
      if (!valid && data != 0)
        fail($sformatf("csi_data %016h while csi_valid is low", data));
      if (valid && !pull_history[(link_edges - 6) % 16])
        fail("beat on the port without a pull five cycles before");
      if (valid && link_edges - 6 == first_pull_after_release)
        fail("pull in the first link cycle after link_rst_n answered with a valid beat");
      if (valid && !rst_n && $realtime - core_reset_time > FLUSH_WINDOW)
        fail("beat while the core side is held in reset");
      if (trace && (valid || pulled))
        $display("%0.3f ns link %0d pull %0d valid %0d data %016h", $realtime, link_edges, pulled, valid, data);
      if (valid && link_rst_n)
        port.beat(data, core_edges);
      if (valid && link_rst_n && header_watch)
        for (int half = 0; half < 2; half++)
          if (data[32 * half + 30 +: 2] == TYPE_HEADER)
            port_headers[data[32 * half + 29]].push_back(data[32 * half +: 32]);

      // commit delay, up to the row's first word
      if (valid && commit_watch) begin
        int      channel;
        realtime delay;
        channel = int'(data[29]);
        row_end_time[1 - channel] = -1.0;
        if (row_end_time[channel] >= 0.0 && data[31:30] inside {TYPE_HEADER, TYPE_TIME_HIGH}) begin
          delay = $realtime - row_end_time[channel];
          commit_samples[channel]++;
          if (delay > commit_longest)
            commit_longest = delay;
          if ($realtime > row_deadline[channel])
            fail($sformatf("channel %0d: first word of a row on the port %0.1f ns after its last segment, more than %0d core and %0d link cycles",
                           channel, delay, COMMIT_CORE_CYCLES, COMMIT_LINK_CYCLES));
        end
        row_end_time[channel] = -1.0;
      end

      // latency from isolated pulls
      if (valid && measure_latency && last_pull_edge < link_edges && last_pull_edge - pull_before_last > 8) begin
        int latency;
        latency = int'(link_edges - last_pull_edge) - 1;
        latency_samples++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end

      if (window_open) begin
        window_cycles++;
        if (valid) begin
          window_words += data[63:32] == 0 ? 1 : 2;     // pads not counted
          window_pads  += data[63:32] == 0 ? 1 : 0;
        end else begin
          window_idle++;
        end
      end
    end

    // next pull
    case (pull_mode)
      PULL_EVERY:    next_pull = 1'b1;
      PULL_RANDOM:   next_pull = random.chance(pull_percent);
      PULL_BURST:    next_pull = pull_phase < burst_on;
      PULL_ISOLATED: next_pull = pull_phase == 0;
      PULL_HELD:     next_pull = pull_phase == 0 &&
                                 (arrays[0].held_cycles > 20 || FIFO_WORDS - streams[0].waiting_words() < 32);
      default:       next_pull = 1'b0;
    endcase
    pull_phase++;
    if ((pull_mode == PULL_BURST && pull_phase >= burst_on + burst_off) ||
        ((pull_mode == PULL_ISOLATED || pull_mode == PULL_HELD) && pull_phase >= burst_off))
      pull_phase = 0;
    if (pull_schedule.size() != 0 && arrays[0].script_cycle() >= pull_schedule[0] - FREE_LEAD) begin
      next_pull = 1'b1;
      void'(pull_schedule.pop_front());
    end
    if (single_pulls > 0) begin
      next_pull = 1'b1;
      single_pulls--;
    end
    #1.0;
    csi_pull = next_pull;
  end

  // REGISTER RING
  bit        expect_valid;
  bit [7:0]  expect_data;
  bit [7:0]  expect_care;
  int        expect_tag;
  bit [7:0]  read_low;
  bit [15:0] read_results [$];
  bit        ring_logging;
  bit [8:0]  ring_seen [longint];        // ring_out by ring_clk edge, bit 8 is ring_out_valid

  always @(posedge ring_side_clk) begin : ring_side
    bit       out_valid;
    bit [7:0] out_data;
    bit       in_valid;
    bit [7:0] in_data;
    bit       written;
    int       written_register;
    bit [8:0] next_byte;

    out_valid = ring_out_valid;
    out_data  = ring_out_data;
    in_valid  = ring_in_valid;
    in_data   = ring_in_data;
    ring_edges++;
    if (ring_logging)
      ring_seen[ring_edges] = {out_valid, out_data};

    if (checking) begin
      if (!ring_rst_n) begin
        if (out_valid || out_data != 0)
          fail("ring_out_valid or ring_out_data set while ring_rst_n is asserted");
      end else if (ring_edges > ring_check_from) begin
        if (!out_valid && out_data != 0)
          fail($sformatf("ring_out_data %02h while ring_out_valid is low", out_data));
        if (out_valid != expect_valid || ((out_data ^ expect_data) & expect_care) != 0)
          fail($sformatf("ring output valid %0d data %02h, expected valid %0d data %02h", out_valid, out_data,
                         expect_valid, expect_data));
        if (expect_tag == 1)
          read_low = out_data;
        if (expect_tag == 2)
          read_results.push_back({out_data, read_low});
      end
    end

    if (ring_rst_n && ring_edges >= ring_check_from) begin
      ring_model.step(in_valid, in_data, expect_valid, expect_data, expect_care, expect_tag, written,
                      written_register);
      if (written && written_register == REG_TIME_HIGH)
        clock_time.preset({ring_model.time_high, ring_model.time_low});
    end else begin
      expect_valid = 0;
      expect_data  = 0;
      expect_care  = 8'hFF;
      expect_tag   = 0;
    end

    #5.0;
    next_byte = {1'b0, 8'(random.next())};
    if (ring_bytes.size() != 0)
      next_byte = ring_bytes.pop_front();
    ring_in_valid = next_byte[8];
    ring_in_data  = next_byte[7:0];
  end

  task automatic ring_packet(bit read, int node, int register_number, bit [15:0] data, int length = 3);
    bit [7:0] packet [3];
    packet[0] = {read, 3'(node), 4'(register_number)};
    packet[1] = data[7:0];
    packet[2] = data[15:8];
    for (int i = 0; i < length; i++)
      ring_bytes.push_back({1'b1, packet[i]});
  endtask

  task automatic ring_gap(int cycles);
    repeat (cycles)
      ring_bytes.push_back({1'b0, 8'(random.next())});
  endtask

  task automatic ring_flush();
    while (ring_bytes.size() != 0)
      @(posedge ring_side_clk);
    repeat (3)
      @(posedge ring_side_clk);
  endtask

  task automatic ring_write(int register_number, bit [15:0] value);
    ring_packet(0, NODE_ADDRESS, register_number, value);
    ring_gap(1);
    ring_flush();
  endtask

  task automatic ring_read(int register_number, output bit [15:0] value);
    ring_flush();
    read_results.delete();
    ring_packet(1, NODE_ADDRESS, register_number, 16'(random.next()));
    ring_gap(1);
    ring_flush();
    if (read_results.size() != 1) begin
      fail($sformatf("read of register_number %0d gave %0d results", register_number, read_results.size()));
      value = 16'hFFFF;
    end else begin
      value = read_results.pop_front();
    end
  endtask

  task automatic wait_status(bit [15:0] expected, realtime limit, string what);
    bit [15:0] value;
    realtime   deadline;
    deadline = $realtime + limit;
    ring_read(REG_STATUS, value);
    while (value != expected && $realtime < deadline)
      ring_read(REG_STATUS, value);
    if (value != expected)
      fail($sformatf("%s: STATUS %04h, expected %04h within %0.1f us", what, value, expected, limit / 1000.0));
  endtask

  task automatic check_status(bit [15:0] expected, string what);
    bit [15:0] value;
    ring_read(REG_STATUS, value);
    if (value != expected)
      fail($sformatf("%s: STATUS %04h, expected %04h", what, value, expected));
  endtask

  // COMMON STEPS
  task automatic set_profile(int profile);
    arrays[0].profile = profile;
    arrays[1].profile = profile;
  endtask

  task automatic set_pulls(int mode, int percent = 50, int on = 1, int off = 1);
    pull_mode    = mode;
    pull_percent = percent;
    burst_on     = on;
    burst_off    = off;
    pull_phase   = 0;
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  task automatic release_resets();
    #300.0;
    ring_rst_n = 1'b1;
    #11.3;
    link_rst_n = 1'b1;
    #16.6;
    rst_n = 1'b1;
    started  = 1'b1;
    checking = 1'b1;
    #400.0;
  endtask

  task automatic start_block(bit high);
    release_resets();
    ring_write(REG_CONTROL, {14'd0, high, 1'b1});
    wait_status({13'd0, 1'b1, 1'b0, high}, 30000.0, "start");
  endtask

  task automatic stop_fast_clk();
    wait_us(1.0);
    low_rate_known = 1'b1;
    fast_enable    = 1'b0;
  endtask

  task automatic start_fast_clk();
    fast_enable = 1'b1;
    wait_us(0.5);
    low_rate_known = 1'b0;
  endtask

  task automatic wait_rows(int channel, int count, realtime limit);
    int      target;
    realtime deadline;
    target   = arrays[channel].rows_requested + count;
    deadline = $realtime + limit;
    while (arrays[channel].rows_requested < target && $realtime < deadline)
      @(array_updated);
    if (arrays[channel].rows_requested < target)
      fail($sformatf("channel %0d requested %0d of %0d rows within %0.1f us", channel,
                     count - (target - arrays[channel].rows_requested), count, limit / 1000.0));
  endtask

  // held by a full FIFO, not only by a busy encoder
  task automatic wait_stall(int channel, realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    while (!(arrays[channel].stalled_with_rows() && streams[channel].backlog > FIFO_WORDS - 250) && $realtime < deadline)
      @(array_updated);
    if (!arrays[channel].stalled_with_rows())
      fail($sformatf("channel %0d never held by the stall with rows outstanding (%0d rows, %0d stalled cycles, %0d inside rows)", channel,
                     arrays[channel].rows_requested, arrays[channel].stall_holds, arrays[channel].mid_row_holds));
  endtask

  // Every word of a row requested before the FIFO filled is delivered later, so
  // those words bound the fill level at the extraction stop from below.
  task automatic measure_fill(int mode, int percent, int on, int off);
    realtime deadline;

    set_pulls(PULL_NONE);
    deadline = $realtime + 60000.0;
    while (!(arrays[0].held_cycles > 300 && arrays[1].held_cycles > 300) && $realtime < deadline)
      @(array_updated);
    if (!(arrays[0].held_cycles > 300 && arrays[1].held_cycles > 300)) begin
      fail($sformatf("pulls stopped, but the stall did not hold both channels (%0d and %0d cycles)",
                     arrays[0].held_cycles, arrays[1].held_cycles));
      return;
    end
    streams[0].mark_fill($realtime);
    streams[1].mark_fill($realtime);

    // both FIFOs full, pulls with gaps
    set_pulls(mode, percent, on, off);
    deadline = $realtime + 150000.0;
    while (!(streams[0].fill_complete() && streams[1].fill_complete()) && $realtime < deadline)
      @(posedge link_clk);
    for (int n = 0; n < 2; n++) begin
      $display("channel %0d: %0d words from rows requested before the stall, longest row %0d", n,
               streams[n].fill_words, streams[n].fill_longest);
      if (!streams[n].fill_complete())
        fail($sformatf("channel %0d: rows requested before the stall not delivered (%s)", n, streams[n].describe()));
      else if (streams[n].fill_words < FILL_STOP - streams[n].fill_longest)
        fail($sformatf("channel %0d: FIFO stopped at %0d words or fewer, expected over %0d less a row of %0d", n,
                       streams[n].fill_words, FILL_STOP, streams[n].fill_longest));
      streams[n].fill_mark = -1.0;
    end
  endtask

  task automatic expect_no_requests(real microseconds, string what);
    int counts [2];
    counts[0] = arrays[0].rows_requested;
    counts[1] = arrays[1].rows_requested;
    wait_us(microseconds);
    for (int n = 0; n < 2; n++)
      if (arrays[n].rows_requested != counts[n])
        fail($sformatf("%s: channel %0d requested %0d rows with the scan stopped", what, n,
                       arrays[n].rows_requested - counts[n]));
  endtask

  task automatic drain(real microseconds);
    realtime deadline;
    set_profile(PROFILE_EMPTY);
    set_pulls(PULL_EVERY);
    deadline = $realtime + microseconds * 1000.0;
    while (!(streams[0].idle() && streams[1].idle()) && $realtime < deadline)
      #100.0;
    for (int n = 0; n < 2; n++) begin
      if (!streams[n].idle()) begin
        fail($sformatf("channel %0d: words still missing %0.1f us after the load ended (%s)", n, microseconds,
                       streams[n].describe()));
      end
    end
    repeat (300)
      @(posedge link_side_clk);
  endtask

  task automatic finish_run();
    streams[0].final_check();
    streams[1].final_check();
    $display("rows delivered %0d/%0d, words %0d/%0d, restarts %0d/%0d, rows dropped at restarts %0d/%0d (new %0d/%0d)",
             streams[0].rows_delivered, streams[1].rows_delivered, streams[0].words_delivered,
             streams[1].words_delivered, streams[0].restarts, streams[1].restarts, streams[0].dropped,
             streams[1].dropped, streams[0].dropped_new, streams[1].dropped_new);
    $display("beats %0d, pads %0d, arr_clk shortest high %0.3f ns, low %0.3f ns, %0d period changes", port.beats,
             port.pads, min_high, min_low, clock_switches);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  task automatic require(bit condition, string what);
    if (!condition)
      fail($sformatf("not exercised: %s", what));
  endtask

  // TESTS
  task automatic test_workload();
    longint start_edge;
    int     start_rows;
    real    empty_row_cycles;

    set_profile(PROFILE_EMPTY);
    set_pulls(PULL_ISOLATED, 0, 1, 16);
    start_block(1);

    // empty rows
    wait_rows(0, 8, 5000.0);
    start_rows = arrays[0].rows_requested;
    start_edge = arrays[0].last_request_edge;
    arrays[0].longest_interval = 0;
    arrays[1].longest_interval = 0;
    wait_rows(0, 60, 10000.0);
    empty_row_cycles = real'(arrays[0].last_request_edge - start_edge) / real'(arrays[0].rows_requested - start_rows);
    $display("FIGURE empty_row_cycles %0.2f", empty_row_cycles);
    for (int n = 0; n < 2; n++)
      if (arrays[n].longest_interval > 5)
        fail($sformatf("channel %0d: empty rows %0d cycles apart without stall or gap, a row takes 5", n,
                       arrays[n].longest_interval));

    // pull latency
    set_profile(PROFILE_SPARSE);
    measure_latency = 1'b1;
    wait_us(8.0);
    measure_latency = 1'b0;
    require(latency_samples >= 4, "isolated pulls answered with data");
    $display("FIGURE pull_to_data_cycles %0d", latency_max);
    if (latency_min != 5 || latency_max != 5)
      fail($sformatf("pull latency %0d to %0d link cycles, expected 5", latency_min, latency_max));

    // sustained load
    set_profile(PROFILE_MIX);
    set_pulls(PULL_EVERY);
    wait_us(10.0);
    window_open = 1'b1;
    repeat (2000)
      @(posedge link_clk);
    window_open = 1'b0;
    $display("FIGURE port_words_per_kcycle %0d", window_words * 1000 / window_cycles);
    if (window_words * 2000 < 1900 * (window_words + window_pads) || window_idle != 0)
      fail($sformatf("sustained pulls: %0d words, %0d pads, %0d empty beats in %0d cycles", window_words,
                     window_pads, window_idle, window_cycles));
    require(arrays[0].stall_holds > 0 && arrays[1].stall_holds > 0, "stall under sustained load");

    drain(60.0);

    check_cadence();
  endtask

  // Each pattern gives the encoder cycles of the four segments, and every segment
  // of a row gets a random count of non-empty group vectors that takes exactly
  // that many cycles. Ten rows of a pattern are followed by enough empty rows for
  // the port, which takes at least one word a core cycle from each channel, to
  // carry the pattern's words away, so that extraction never waits for space.
  task automatic check_cadence();
    int      patterns [$] = '{1, 1, 1, 1,   2, 2, 2, 2,   3, 3, 3, 3,   4, 4, 4, 4,   5, 5, 5, 5,
                             2, 1, 3, 1,   1, 2, 1, 3,   1, 1, 1, 2,   2, 1, 1, 1,   2, 1, 2, 1,
                             3, 2, 1, 2,   6, 1, 9, 1,   1, 1, 1, 10,  10, 10, 10, 10};
    int      block_rows = 10;
    int      vectors [$];
    int      first_row [$];
    int      row_cycles [$];
    int      none [$];
    int      rows;
    int      most_waiting [2];
    realtime deadline;

    // scripted rows
    for (int p = 0; p < patterns.size() / SEGMENTS; p++) begin
      int cycles;
      int words;
      cycles = 1;
      for (int segment = 0; segment < SEGMENTS; segment++)
        cycles += patterns[SEGMENTS * p + segment];
      first_row.push_back(vectors.size() / SEGMENTS);
      row_cycles.push_back(cycles);
      words = 0;
      repeat (block_rows) begin
        words++;
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          int count;
          int busy;
          busy  = patterns[SEGMENTS * p + segment];
          count = busy == 1 ? random.below(SLOTS + 1) : SLOTS * (busy - 1) + 1 + random.below(SLOTS);
          vectors.push_back(count);
          words += count;
        end
      end
      for (int row = 0; 5 * row < words; row++)
        for (int segment = 0; segment < SEGMENTS; segment++)
          vectors.push_back(0);
    end
    rows = vectors.size() / SEGMENTS;

    set_profile(PROFILE_EMPTY);
    set_pulls(PULL_EVERY);
    arrays[0].arm_script(vectors, none, 0);
    arrays[1].arm_script(vectors, none, 0);
    most_waiting = '{0, 0};
    deadline = $realtime + 120000.0;
    while ((arrays[0].script_rows < rows || arrays[1].script_rows < rows) && $realtime < deadline) begin
      @(array_updated);
      for (int n = 0; n < 2; n++)
        if (arrays[n].script_origin >= 0 && streams[n].waiting_words() > most_waiting[n])
          most_waiting[n] = streams[n].waiting_words();
    end
    require(arrays[0].script_rows == rows && arrays[1].script_rows == rows, "every row of the cadence script");
    // written words run at most two rows ahead of the model's count
    require(most_waiting[0] + 2 * FULL_ROW_WORDS < FILL_STOP && most_waiting[1] + 2 * FULL_ROW_WORDS < FILL_STOP,
            "FIFOs kept from the extraction stop during the cadence script");

    // request intervals within a pattern
    // Requests run about two rows ahead of the encoder, so the first intervals of
    // a pattern still follow the pattern before it and are not checked.
    foreach (row_cycles[p]) begin
      int shortest [2];
      int longest [2];
      for (int n = 0; n < 2; n++) begin
        shortest[n] = 1 << 20;
        longest[n]  = 0;
        for (int row = first_row[p] + 4; row < first_row[p] + block_rows - 1; row++) begin
          int interval;
          interval = int'(arrays[n].script_request_edges[row + 1] - arrays[n].script_request_edges[row]);
          if (interval < shortest[n])
            shortest[n] = interval;
          if (interval > longest[n])
            longest[n] = interval;
        end
      end
      $display("cadence %0d/%0d/%0d/%0d encoder cycles a segment: rows %0d cycles apart expected, channel 0 %0d to %0d, channel 1 %0d to %0d",
               patterns[SEGMENTS * p], patterns[SEGMENTS * p + 1], patterns[SEGMENTS * p + 2], patterns[SEGMENTS * p + 3],
               row_cycles[p], shortest[0], longest[0], shortest[1], longest[1]);
      for (int n = 0; n < 2; n++)
        if (shortest[n] != row_cycles[p] || longest[n] != row_cycles[p])
          fail($sformatf("channel %0d: rows of %0d/%0d/%0d/%0d encoder cycles a segment %0d to %0d cycles apart, expected %0d", n,
                         patterns[SEGMENTS * p], patterns[SEGMENTS * p + 1], patterns[SEGMENTS * p + 2],
                         patterns[SEGMENTS * p + 3], shortest[n], longest[n], row_cycles[p]));
    end
    $display("cadence: %0d rows, at most %0d and %0d words waiting", rows, most_waiting[0], most_waiting[1]);
    drain(60.0);
  endtask

  task automatic test_rate_switch();
    int switches;

    set_profile(PROFILE_MIX);
    set_pulls(PULL_EVERY);
    start_block(1);
    wait_us(8.0);

    // high to low
    ring_write(REG_CONTROL, 16'h0001);
    wait_status(16'h0004, 30000.0, "switch to low rate");
    stop_fast_clk();
    wait_us(20.0);
    start_fast_clk();

    // low to high
    ring_write(REG_CONTROL, 16'h0003);
    wait_status(16'h0005, 30000.0, "switch to high rate");
    wait_us(8.0);
    drain(80.0);
    require(clock_switches >= 2, "two switches of arr_clk");
  endtask

  task automatic pulse_rst_n(realtime width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic wait_row_end(int channel, realtime limit);
    longint  last;
    realtime deadline;
    last     = arrays[channel].last_row_done_edge;
    deadline = $realtime + limit;
    while (!(arrays[channel].last_row_done_edge != last && arrays[channel].last_row_done_vectors != 0) &&
           $realtime < deadline)
      @(array_updated);
    if (arrays[channel].last_row_done_edge == last)
      fail($sformatf("channel %0d: no row with events ended within %0.1f us", channel, limit / 1000.0));
  endtask

  task automatic check_row_pace(int channel, string what);
    wait_rows(channel, 12, 5000.0);
    arrays[channel].longest_interval = 0;
    wait_rows(channel, 20, 5000.0);
    if (arrays[channel].longest_interval > 5)
      fail($sformatf("%s: empty rows %0d cycles apart, expected 5", what, arrays[channel].longest_interval));
  endtask

  task automatic test_reset_core();
    int restarts;
    int none [$];
    int live_delays [3] = '{20, 32, 48};

    arrays[0].profile = PROFILE_FULL;
    arrays[1].profile = PROFILE_MIX;
    set_pulls(PULL_NONE);
    start_block(1);

    // rst_n with channel 0 stopped inside a row by a full FIFO
    wait_stall(0, 60000.0);
    #3.1;
    rst_n = 1'b0;
    set_pulls(PULL_EVERY);
    set_profile(PROFILE_MIX);

    // Sequencer CE1: first launch one edge late, then back-to-back empty rows
    arrays[0].profile     = PROFILE_EMPTY;
    arrays[0].gap_percent = 0;
    arrays[0].arm_script(none, {1}, 0);
    wait_us(1.5);
    #7.7;
    rst_n = 1'b1;
    wait_rows(0, 1, 5000.0);
    require(arrays[0].old_segments_after_reset > 0, "segments of the interrupted row sent after rst_n");
    wait_status(16'h0005, 30000.0, "after rst_n");
    require(arrays[0].script_origin >= 0, "row 0 after rst_n with the first launch late");
    check_row_pace(0, "first launch one edge late");
    arrays[0].profile     = PROFILE_MIX;
    arrays[0].gap_percent = 4;
    wait_us(10.0);
    drain(60.0);
    require(streams[0].restarts == 1 && streams[1].restarts == 1, "one restart of each channel");

    // Sequencer CE4: gaps in cycles 4 and 5 while a segment of 33 to 36 vectors loads
    set_profile(PROFILE_MIX);
    arrays[0].arm_script({1, 2, 34, 3, 0, 35, 0, 0}, {4, 5}, 60);
    arrays[1].arm_script({0, 1, 36, 2}, {4, 5}, 60);
    pulse_rst_n(400.0);
    wait_rows(0, 12, 10000.0);
    require(arrays[0].script_rows == 2 && arrays[1].script_rows == 1, "scripted rows after rst_n");
    wait_us(4.0);

    // FIFO CE1: short rst_n near a row commit, pulls running
    for (int delay = 2; delay <= 12; delay += 2) begin
      set_profile(PROFILE_SPARSE);
      wait_us(3.0);
      wait_row_end(0, 5000.0);
      repeat (delay)
        @(posedge arr_clk);
      #3.0;
      pulse_rst_n(6.0);
      set_profile(PROFILE_MIX);
      wait_us(4.0);
    end

    // FIFO CE3: rst_n shorter than a link cycle just after the FIFO is live again
    foreach (live_delays[i]) begin
      pulse_rst_n(300.0);
      repeat (live_delays[i])
        @(posedge arr_clk);
      #2.5;
      pulse_rst_n(6.0);
      wait_us(6.0);
    end
    restarts = streams[0].restarts;
    pulse_rst_n(300.0);
    while (streams[0].restarts == restarts)
      @(posedge link_clk);
    #2.0;
    pulse_rst_n(6.0);
    wait_us(8.0);

    drain(60.0);
    require(streams[0].restarts >= 8 && streams[1].restarts >= 8, "restarts after the short rst_n pulses");
  endtask

  task automatic test_reset_link();
    set_profile(PROFILE_MIX);
    set_pulls(PULL_RANDOM, 80);
    start_block(1);
    wait_us(10.0);

    // long pulse, with a pull in the first cycle after it
    @(posedge link_clk);
    #3.0;
    link_rst_n = 1'b0;
    repeat (12)
      @(posedge link_clk);
    set_pulls(PULL_EVERY);
    #2.0;
    link_rst_n = 1'b1;
    wait_us(10.0);

    // short pulse between two edges
    set_pulls(PULL_RANDOM, 80);
    @(posedge link_clk);
    #2.0;
    link_rst_n = 1'b0;
    #1.5;
    link_rst_n = 1'b1;
    wait_us(10.0);

    // FIFO CE2: link reset within ten core cycles of an rst_n release
    for (int delay = 1; delay <= 10; delay += 3) begin
      rst_n = 1'b0;
      #250.0;
      rst_n = 1'b1;
      repeat (delay)
        @(posedge arr_clk);
      #2.2;
      link_rst_n = 1'b0;
      repeat (3)
        @(posedge link_clk);
      #1.7;
      link_rst_n = 1'b1;
      wait_us(6.0);
    end

    // FIFO CE4: link reset overlapping the core side coming back
    rst_n = 1'b0;
    #120.0;
    link_rst_n = 1'b0;
    #130.0;
    rst_n = 1'b1;
    repeat (8)
      @(posedge arr_clk);
    #3.3;
    link_rst_n = 1'b1;
    wait_us(6.0);

    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    repeat (3)
      @(posedge arr_clk);
    #1.1;
    link_rst_n = 1'b0;
    repeat (30)
      @(posedge arr_clk);
    link_rst_n = 1'b1;
    wait_us(6.0);

    link_rst_n = 1'b0;
    #40.0;
    rst_n = 1'b0;
    #60.0;
    link_rst_n = 1'b1;
    repeat (2)
      @(posedge link_clk);
    #2.0;
    rst_n = 1'b1;
    wait_us(8.0);

    drain(60.0);
    require(streams[0].restarts >= 7 && streams[1].restarts >= 7, "restarts after the link and core resets");
  endtask

  task automatic test_reset_ring();
    bit [15:0] value;
    int        rows_before [2];

    set_profile(PROFILE_MIX);
    set_pulls(PULL_RANDOM, 60);
    start_block(1);
    wait_us(5.0);

    // reset inside a packet
    ring_packet(1, NODE_ADDRESS, REG_IDENT, 16'h0000);
    ring_packet(0, NODE_ADDRESS, REG_TIME_LOW, 16'h1234);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #20.0;
    ring_rst_n = 1'b0;
    repeat (3)
      @(posedge ring_clk);
    #1.0;
    ring_packet(1, NODE_ADDRESS, REG_IDENT, 16'h0000);
    ring_gap(4);
    #9.0;
    ring_rst_n = 1'b1;
    ring_flush();

    // registers back at their reset values
    for (int register_number = 0; register_number < 5; register_number++)
      ring_packet(1, NODE_ADDRESS, register_number, 16'(random.next()));
    ring_gap(1);
    ring_flush();

    wait_status(16'h0000, 30000.0, "after ring_rst_n");
    expect_no_requests(3.0, "after ring_rst_n");
    arrays[0].expect_row_zero = 1'b1;
    arrays[1].expect_row_zero = 1'b1;
    ring_write(REG_CONTROL, 16'h0003);
    wait_status(16'h0005, 30000.0, "restart");
    wait_us(8.0);
    drain(60.0);

    // capture in test mode, entered with every reset asserted
    rows_before[0] = streams[0].rows_delivered;
    rows_before[1] = streams[1].rows_delivered;
    set_pulls(PULL_NONE);
    #3.0;
    rst_n      = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4)
      @(posedge scan_clk);
    test_mode    = 1'b1;
    periods_seen = 0;
    repeat (8)
      @(posedge scan_clk);
    #5.0;
    ring_rst_n = 1'b1;
    #40.0;
    link_rst_n = 1'b1;
    #40.0;
    rst_n = 1'b1;
    repeat (4)
      @(posedge scan_clk);

    // a packet for another node passes unchanged
    ring_packet(1, 3, REG_STATUS, 16'h1234);
    ring_packet(0, 5, REG_CONTROL, 16'h5678);
    ring_gap(1);
    ring_flush();
    for (int register_number = 0; register_number < 5; register_number++)
      ring_packet(1, NODE_ADDRESS, register_number, 16'(random.next()));
    ring_gap(1);
    ring_flush();

    set_profile(PROFILE_MIX);
    set_pulls(PULL_RANDOM, 60);
    ring_write(REG_CONTROL, 16'h0001);
    wait_status(16'h0004, 40000.0, "scan in test mode");
    wait_rows(0, 20, 20000.0);
    wait_rows(1, 20, 20000.0);

    // pull latency in scan_clk cycles
    set_profile(PROFILE_SPARSE);
    set_pulls(PULL_ISOLATED, 0, 1, 16);
    latency_samples = 0;
    latency_min     = 1 << 20;
    latency_max     = -1;
    measure_latency = 1'b1;
    wait_us(12.0);
    measure_latency = 1'b0;
    require(latency_samples >= 4, "isolated pulls answered with data in test mode");
    if (latency_min != 5 || latency_max != 5)
      fail($sformatf("pull latency %0d to %0d scan_clk cycles in test mode, expected 5", latency_min, latency_max));
    drain(100.0);
    require(streams[0].rows_delivered > rows_before[0] && streams[1].rows_delivered > rows_before[1],
            "rows scanned in test mode");
  endtask

  task automatic test_full_frame();
    arrays[0].profile     = PROFILE_FULL;
    arrays[0].frame_limit = 1;
    arrays[1].profile     = PROFILE_EMPTY;
    set_pulls(PULL_EVERY);
    release_resets();

    // low half of the timestamp wraps 30 us into the frame
    ring_write(REG_TIME_LOW, 16'hFFE2);
    wait_us(1.1);
    ring_write(REG_TIME_HIGH, 16'h0001);
    wait_us(1.1);
    ring_write(REG_CONTROL, 16'h0003);
    wait_status(16'h0005, 30000.0, "start");

    // skid stall with the FIFO still empty
    wait_rows(0, 3, 20000.0);
    require(arrays[0].stall_holds > 0, "stall from full segments before the FIFO can fill");

    while (arrays[0].frames < 2)
      @(array_updated);
    drain(400.0);
    require(streams[0].rows_delivered == ROWS, "every row of the full frame");
    require(streams[0].wrap_rows > 0, "a timestamp wrap inside an active row");
  endtask

  task automatic test_fifo_full();
    arrays[0].profile = PROFILE_DENSE;
    arrays[1].profile = PROFILE_DENSE;
    arrays[0].density = 40;
    arrays[1].density = 25;
    set_pulls(PULL_NONE);
    start_block(1);

    // fill level, from several read positions, drained by pulls with gaps
    measure_fill(PULL_BURST, 0, 1, 1);
    set_pulls(PULL_EVERY);
    repeat (173)
      @(posedge link_clk);
    measure_fill(PULL_BURST, 0, 2, 1);
    set_pulls(PULL_EVERY);
    repeat (401)
      @(posedge link_clk);
    measure_fill(PULL_RANDOM, 55, 0, 0);
    set_pulls(PULL_EVERY);
    repeat (89)
      @(posedge link_clk);
    measure_fill(PULL_BURST, 0, 3, 2);
    require(port.contested_switches >= 8, "channel switches with both FIFOs holding committed rows");

    set_pulls(PULL_BURST, 0, 150, 450);
    wait_us(15.0);
    set_pulls(PULL_NONE);
    wait_us(8.0);
    set_pulls(PULL_RANDOM, 30);
    wait_us(12.0);
    set_pulls(PULL_BURST, 0, 3, 5);
    wait_us(10.0);
    drain(80.0);
    require(streams[0].max_backlog >= FIFO_WORDS && streams[1].max_backlog >= FIFO_WORDS, "both FIFOs full");
    require(arrays[0].mid_row_holds > 0 && arrays[1].mid_row_holds > 0, "stall inside a row on both channels");
  endtask

  task automatic test_ring();
    bit [15:0] value;

    arrays[0].profile = PROFILE_FULL;
    arrays[1].profile = PROFILE_MIX;
    set_pulls(PULL_RANDOM, 50);
    start_block(1);
    wait_us(2.0);

    // every register_number
    for (int register_number = 0; register_number < 16; register_number++) begin
      ring_read(register_number, value);
      if (register_number == REG_STATUS && value != 16'h0005)
        fail($sformatf("STATUS %04h while scanning in high rate", value));
    end

    // back-to-back packets during long rows
    read_results.delete();
    ring_packet(0, NODE_ADDRESS, REG_CONTROL, 16'h0003);
    ring_packet(1, NODE_ADDRESS, REG_STATUS, 16'hA5A5);
    ring_packet(1, NODE_ADDRESS, REG_CONTROL, 16'h5A5A);
    ring_packet(0, NODE_ADDRESS, 5, 16'hBEEF);
    ring_packet(1, NODE_ADDRESS, 5, 16'h1111);
    ring_packet(0, NODE_ADDRESS, REG_STATUS, 16'hFFFF);
    ring_packet(0, NODE_ADDRESS, REG_IDENT, 16'h0000);
    ring_packet(1, NODE_ADDRESS, REG_IDENT, 16'h2222);
    ring_packet(0, 0, REG_CONTROL, 16'h0000);
    ring_packet(1, 2, REG_STATUS, 16'h3344);
    ring_packet(0, 7, REG_TIME_HIGH, 16'h5566);
    ring_packet(1, 0, REG_IDENT, 16'h7788);
    ring_packet(0, NODE_ADDRESS, REG_CONTROL, 16'h0000, 2);
    ring_gap(1);
    ring_packet(1, NODE_ADDRESS, REG_CONTROL, 16'h0000);
    ring_packet(1, NODE_ADDRESS, REG_IDENT, 16'h0000, 2);
    ring_gap(2);
    ring_packet(0, NODE_ADDRESS, REG_TIME_LOW, 16'hFF00, 1);
    ring_gap(1);
    ring_packet(1, NODE_ADDRESS, REG_TIME_LOW, 16'h0000);
    ring_gap(1);
    ring_flush();
    if (read_results.size() < 1 || read_results[0][1] != 1'b1)
      fail("STATUS pending clear in the cycle after a CONTROL write");
    wait_status(16'h0005, 20000.0, "same CONTROL written again");

    // timestamp preset under traffic
    ring_write(REG_TIME_LOW, 16'hFFF0);
    wait_us(1.1);
    ring_write(REG_TIME_HIGH, 16'h7FFF);
    wait_us(1.1);

    // CONTROL writes while both channels are stalled
    set_pulls(PULL_NONE);
    wait_stall(0, 40000.0);
    read_results.delete();
    ring_packet(0, NODE_ADDRESS, REG_CONTROL, 16'h0001);
    ring_packet(0, NODE_ADDRESS, REG_CONTROL, 16'h0003);
    ring_packet(0, NODE_ADDRESS, REG_CONTROL, 16'h0001);
    ring_packet(0, NODE_ADDRESS, REG_CONTROL, 16'h0003);
    ring_packet(1, NODE_ADDRESS, REG_STATUS, 16'h0000);
    ring_packet(1, NODE_ADDRESS, REG_CONTROL, 16'h0000);
    ring_gap(1);
    ring_flush();
    if (read_results.size() < 1 || read_results[0] != 16'h0007)
      fail($sformatf("STATUS %04h after CONTROL writes to a stalled scan, expected 0007",
                     read_results.size() < 1 ? 16'hFFFF : read_results[0]));
    set_pulls(PULL_RANDOM, 70);
    wait_status(16'h0005, 40000.0, "CONTROL writes during stalled rows");
    wait_us(4.0);
    drain(80.0);
  endtask

  task automatic test_low_reset();
    set_profile(PROFILE_MIX);
    set_pulls(PULL_RANDOM, 70);
    start_block(0);
    stop_fast_clk();
    wait_us(10.0);

    // rst_n with fast_clk stopped
    #13.0;
    rst_n = 1'b0;
    wait_us(1.5);
    rst_n = 1'b1;
    wait_status(16'h0004, 30000.0, "after rst_n in low rate");
    wait_us(8.0);

    // ring_rst_n with fast_clk stopped, and a packet two cycles after the release
    ring_rst_n = 1'b0;
    repeat (3)
      @(posedge ring_clk);
    #1.0;
    ring_gap(2);
    ring_packet(1, NODE_ADDRESS, REG_IDENT, 16'h0000);
    ring_gap(1);
    ring_settle = 3;
    #9.0;
    ring_rst_n = 1'b1;
    ring_flush();
    if (read_results.size() == 0 || read_results[read_results.size() - 1] != IDENT_VALUE)
      fail("packet starting two ring cycles after ring_rst_n was not handled");
    ring_settle = 6;
    repeat (8)
      @(posedge ring_clk);
    wait_status(16'h0000, 40000.0, "after ring_rst_n in low rate");
    expect_no_requests(4.0, "after ring_rst_n");
    arrays[0].expect_row_zero = 1'b1;
    arrays[1].expect_row_zero = 1'b1;
    ring_write(REG_CONTROL, 16'h0001);
    wait_status(16'h0004, 30000.0, "restart in low rate");
    wait_us(6.0);

    // short rst_n pulse
    #5.0;
    rst_n = 1'b0;
    #2.0;
    rst_n = 1'b1;
    wait_status(16'h0004, 30000.0, "after a short rst_n pulse");
    wait_us(6.0);

    // link resets against the slow core side, one of them shorter than a link cycle
    @(posedge link_clk);
    #2.0;
    link_rst_n = 1'b0;
    #3.0;
    link_rst_n = 1'b1;
    wait_us(6.0);
    @(posedge link_clk);
    #4.0;
    link_rst_n = 1'b0;
    repeat (2)
      @(posedge link_clk);
    link_rst_n = 1'b1;
    repeat (3)
      @(posedge link_clk);
    #2.0;
    link_rst_n = 1'b0;
    #5.0;
    link_rst_n = 1'b1;
    wait_us(6.0);
    drain(100.0);
    require(streams[0].restarts >= 4 && streams[1].restarts >= 4, "restarts after rst_n and link_rst_n in low rate");
  endtask

  task automatic test_frame_start();
    arrays[0].profile = PROFILE_LISTED;
    arrays[1].profile = PROFILE_LISTED;
    arrays[0].listed_rows = '{10, -1, 20};
    arrays[1].listed_rows = '{0, 359, -1};
    set_pulls(PULL_RANDOM, 50);
    start_block(1);
    while (arrays[0].frames < 4 || arrays[1].frames < 4)
      @(array_updated);
    drain(20.0);
    require(streams[0].frame_starts == 2 && streams[1].frame_starts == 2, "two marked rows per channel");
    require(streams[0].rows_delivered == 2 && streams[1].rows_delivered == 2, "two rows per channel");

    check_commit_delay(400);
  endtask

  // Rows with events come 8 to 11 rows apart, on channel 0 in the first half of
  // the script and on channel 1 in the second, so that each finds both FIFOs and
  // the pull pipeline empty whatever the phase between the channels. No segment
  // holds more than four non-empty group vectors.
  task automatic check_commit_delay(int rows);
    int      vectors [2][$];
    int      none [$];
    realtime deadline;

    for (int n = 0; n < 2; n++) begin
      int next_timed;
      next_timed = n == 0 ? 0 : rows / 2;
      for (int row = 0; row < rows; row++) begin
        bit timed;
        int total;
        timed = row == next_timed && row < (n == 0 ? rows / 2 - 8 : rows);
        if (timed)
          next_timed += 8 + random.below(4);
        total = 0;
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          int count;
          count = timed ? random.below(5) : 0;
          if (timed && segment == SEGMENTS - 1 && total == 0)
            count = 1 + random.below(4);
          total += count;
          vectors[n].push_back(count);
        end
      end
    end

    set_profile(PROFILE_EMPTY);
    set_pulls(PULL_EVERY);
    arrays[0].arm_script(vectors[0], none, 5 * rows + 100);
    arrays[1].arm_script(vectors[1], none, 5 * rows + 100);
    row_end_time   = '{-1.0, -1.0};
    row_deadline   = '{-1.0, -1.0};
    commit_samples = '{0, 0};
    commit_longest = 0.0;
    commit_watch   = 1'b1;
    deadline = $realtime + 30000.0 + 60.0 * rows;
    while ((arrays[0].script_rows < rows || arrays[1].script_rows < rows) && $realtime < deadline)
      @(array_updated);
    drain(10.0);
    commit_watch = 1'b0;
    $display("commit delay: %0d and %0d rows timed, longest %0.1f ns", commit_samples[0], commit_samples[1],
             commit_longest);
    require(commit_samples[0] >= rows / 24 && commit_samples[1] >= rows / 24, "rows timed to the port");
  endtask

  // Channel 0 restarts at row 0 with free_words left in its FIFO, so extraction
  // stops once free_words - 31 words of the scripted rows are written. Cycle c is
  // the arr_clk edge c cycles after row 0 is sampled, and pulls are issued
  // FREE_LEAD cycles ahead of the cycle in which their space is wanted.
  task automatic freeze_case(string name, int free_words, int vectors [$], int gaps [$], int pulls [$]);
    realtime deadline;

    // channel 0 FIFO at the stop level, run low
    arrays[0].profile = PROFILE_DENSE;
    arrays[0].density = 60;
    arrays[1].profile = PROFILE_EMPTY;
    set_pulls(PULL_NONE);
    deadline = $realtime + 60000.0;
    while (streams[0].waiting_words() < FIFO_WORDS - 32 && $realtime < deadline)
      @(array_updated);
    require(streams[0].waiting_words() >= FIFO_WORDS - 32, $sformatf("%s: channel 0 FIFO full (%0d words waiting)", name,
                                                                     streams[0].waiting_words()));
    repeat (200)
      @(posedge arr_clk);
    ring_write(REG_CONTROL, 16'h0002);
    set_pulls(PULL_HELD, 0, 1, 8);
    wait_status(16'h0001, 60000.0, {name, ": run low with the FIFO full"});
    while ((arrays[0].queue.size() != 0 || arrays[1].queue.size() != 0) && $realtime < deadline)
      @(array_updated);
    set_pulls(PULL_NONE);

    // single beats down to the free space asked for
    deadline = $realtime + 20000.0;
    while (FIFO_WORDS - streams[0].waiting_words() < free_words && $realtime < deadline) begin
      single_pulls = 1;
      repeat (10)
        @(posedge link_clk);
    end
    repeat (300)
      @(posedge arr_clk);
    $display("%s: %0d words free before row 0", name, FIFO_WORDS - streams[0].waiting_words());
    require(FIFO_WORDS - streams[0].waiting_words() >= free_words && FIFO_WORDS - streams[0].waiting_words() <= free_words + 4,
            $sformatf("%s: %0d words free before row 0", name, free_words));

    // restart with the scripted rows, gaps and pulls
    arrays[0].profile = PROFILE_SPARSE;
    arrays[0].arm_script(vectors, gaps, 100);
    arrays[0].expect_row_zero = 1'b1;
    arrays[1].expect_row_zero = 1'b1;
    pull_schedule = pulls;
    ring_write(REG_CONTROL, 16'h0003);
    deadline = $realtime + 20000.0;
    while (arrays[0].script_cycle() < 100 && $realtime < deadline)
      @(array_updated);
    require(arrays[0].script_cycle() >= 100 && pull_schedule.size() == 0, {name, ": scripted rows and pulls"});
  endtask

  task automatic test_pending();
    int none [$];

    arrays[0].profile = PROFILE_FULL;
    arrays[1].profile = PROFILE_MIX;
    set_pulls(PULL_NONE);
    start_block(0);

    // rate change held by a channel stalled inside a row
    wait_stall(0, 80000.0);
    ring_write(REG_CONTROL, 16'h0003);
    check_status(16'h0006, "high rate written during a stalled row");
    ring_write(REG_CONTROL, 16'h0001);
    check_status(16'h0006, "low rate written back during a stalled row");
    wait_us(3.0);
    require(arrays[0].stalled_with_rows(), "channel 0 still stalled");
    check_status(16'h0006, "stalled row 3 us later");

    set_pulls(PULL_EVERY);
    set_profile(PROFILE_MIX);
    wait_status(16'h0004, 80000.0, "pending after the stall ends");
    wait_us(1.5);
    low_rate_known = 1'b1;
    wait_us(5.0);
    drain(100.0);

    // sequencer counterexamples with a full FIFO, in high rate
    // Pulls alone cannot leave fewer than 32 words free with run low, so CE7 stops
    // after the header of row 0 rather than before it.
    low_rate_known = 1'b0;
    ring_write(REG_CONTROL, 16'h0003);
    wait_status(16'h0005, 30000.0, "high rate");
    freeze_case("sequencer CE7, full before the first header", 32, {3, 4, 2, 5, 6, 1, 0, 2, 1, 1, 1, 1}, none, {30, 31, 45});
    freeze_case("sequencer CE3, full from cycle 4, gap in cycle 5", 32, {3, 2, 5, 1}, {5}, {40});
    freeze_case("sequencer CE2, gap in 4 while 9 to 12 vectors load, full in 5 to 7, free in 8 and 9",
                34, {2, 10, 3, 0}, {4}, {8, 9, 40});
    freeze_case("sequencer CE5, 5 to 8 vectors in 4, full with a gap in 5, free in 6, full in 7 to 10",
                34, {2, 6, 4, 1}, {5}, {6, 11, 12, 40});
    freeze_case("sequencer CE6, gap in 4 while 21 to 24 vectors load, full in 9, gap in 10",
                53, {1, 22, 2, 3}, {4, 10}, {10, 40});
    drain(100.0);
  endtask

  task automatic test_ring_core_reset();
    set_profile(PROFILE_MIX);
    set_pulls(PULL_RANDOM, 80);
    start_block(0);
    arrays[0].forbid_fast_requests = 1'b1;
    arrays[1].forbid_fast_requests = 1'b1;
    arrays[0].restart_allowed = 1'b1;
    arrays[1].restart_allowed = 1'b1;

    // run and high rate are never written together
    for (int i = 0; i < 24; i++)
      ring_packet(0, NODE_ADDRESS, REG_CONTROL, i % 2 == 0 ? 16'h0002 : 16'h0001);
    ring_gap(1);
    repeat (30)
      @(posedge ring_clk);
    #17.0;
    rst_n = 1'b0;
    wait_us(1.0);
    rst_n = 1'b1;
    ring_flush();
    wait_status(16'h0004, 40000.0, "last CONTROL write after rst_n");
    wait_us(5.0);
    drain(100.0);
  endtask

  // Empty rows while link_rst_n is held. The first 110 cycles let up to three
  // dense rows that were requested before the change of profile finish.
  task automatic check_held_pace(string what);
    int rows_before [2];

    repeat (110)
      @(array_updated);
    for (int n = 0; n < 2; n++) begin
      rows_before[n] = arrays[n].rows_requested;
      arrays[n].longest_interval = 0;
    end
    repeat (80)
      @(array_updated);
    for (int n = 0; n < 2; n++)
      if (arrays[n].rows_requested - rows_before[n] < 15 || arrays[n].longest_interval > 5)
        fail($sformatf("%s: channel %0d requested %0d empty rows in 80 core cycles, up to %0d cycles apart, expected one every 5 cycles",
                       what, n, arrays[n].rows_requested - rows_before[n], arrays[n].longest_interval));
  endtask

  task automatic test_link_reset_hold();
    realtime held_from;

    set_profile(PROFILE_MIX);
    set_pulls(PULL_EVERY);
    start_block(1);
    wait_us(6.0);

    // link_rst_n held for 40 us with rows flowing
    @(posedge link_clk);
    #2.7;
    link_rst_n = 1'b0;
    held_from  = $realtime;
    set_profile(PROFILE_EMPTY);
    arrays[0].gap_percent = 0;
    arrays[1].gap_percent = 0;

    // run and low rate written 2 us into the reset, applied after the pace check
    fork
      check_held_pace("high rate, link_rst_n held");
      begin
        wait_us(2.0);
        ring_write(REG_CONTROL, 16'h0001);
      end
    join
    wait_status(16'h0004, 10000.0, "CONTROL written while link_rst_n is held");
    check_held_pace("low rate, link_rst_n held");

    // rows with events are discarded until the release
    set_profile(PROFILE_MIX);
    arrays[0].gap_percent = 4;
    arrays[1].gap_percent = 4;
    require($realtime < held_from + 36000.0, "settings applied and rows paced with link_rst_n held");
    #(held_from + 40000.0 - $realtime);
    link_rst_n = 1'b1;
    wait_us(8.0);

    // two short pulses
    @(posedge link_clk);
    #1.8;
    link_rst_n = 1'b0;
    repeat (3)
      @(posedge link_clk);
    #2.4;
    link_rst_n = 1'b1;
    wait_us(8.0);
    @(posedge link_clk);
    #3.5;
    link_rst_n = 1'b0;
    repeat (2)
      @(posedge link_clk);
    #1.0;
    link_rst_n = 1'b1;
    wait_us(6.0);

    drain(80.0);
    require(streams[0].restarts >= 3 && streams[1].restarts >= 3, "a restart after each link_rst_n");
  endtask

  // A short link_rst_n pulse right after row 0 of a new frame is requested
  // drops the core side's live flag before that row's header, so the row is
  // discarded. With hold_cycles set, the array holds the rest of row 0 for
  // that many cycles after its first segment, so row 0 is still arriving when
  // the link side is live again. The FIFO then restarts as row 0 ends and
  // drops row 1, which starts in the restart cycle. The frame start mark
  // belongs to marked_row, the first row of the frame that is written. The
  // model accepts either mark on the first row after a link reset, because a
  // row may also be written and then lost in the FIFO, so the headers are
  // checked here.
  task automatic frame_mark_case(int vectors [$], int hold_cycles, int cut_row, int marked_row);
    int none [$];

    arrays[1].profile     = PROFILE_SPARSE;
    arrays[0].gap_percent = 0;
    port_headers[0].delete();
    header_watch = 1'b1;
    arrays[0].arm_script(vectors, none, 0);
    while (arrays[0].script_origin < 0)
      @(array_updated);
    if (hold_cycles > 0) begin
      while (!(arrays[0].queue.size() != 0 && arrays[0].queue[0].row == 0 && arrays[0].segment_index != 0))
        @(array_updated);
      arrays[0].gap_percent = 100;
    end
    #2.0;
    link_rst_n = 1'b0;
    repeat (3)
      @(posedge link_clk);
    #1.3;
    link_rst_n = 1'b1;
    repeat (hold_cycles)
      @(array_updated);
    arrays[0].gap_percent = 0;

    while (arrays[0].script_rows < vectors.size() / SEGMENTS)
      @(array_updated);
    drain(20.0);
    header_watch = 1'b0;
    arrays[0].gap_percent = 4;

    // the first row written carries the mark, and no other
    require(port_headers[0].size() != 0, "rows of channel 0 delivered after the FIFO restart");
    foreach (port_headers[0][i]) begin
      bit [31:0] header;
      header = port_headers[0][i];
      if (i == 0 && !header[19])
        fail($sformatf("channel 0 row %0d: header %08h has frame start 0, expected 1 on the first row of the frame written after the FIFO restart discarded row %0d",
                       int'(header[28:20]), header, cut_row));
      if (i != 0 && header[19])
        fail($sformatf("channel 0 row %0d: header %08h has frame start 1, expected only on the first row of the frame written",
                       int'(header[28:20]), header));
    end
    if (port_headers[0].size() != 0)
      require(port_headers[0][0][28:20] == 9'(marked_row),
              $sformatf("row %0d discarded by the FIFO restart and row %0d written first (first written: row %0d)", cut_row,
                        marked_row, int'(port_headers[0][0][28:20])));
  endtask

  task automatic test_frame_mark_restart();
    int vectors [$];

    set_profile(PROFILE_EMPTY);
    set_pulls(PULL_EVERY);
    start_block(1);
    wait_us(2.0);

    // events in rows 0 and 150, row 0 cut
    vectors = '{2, 1, 3, 1};
    repeat (149)
      vectors = {vectors, '{0, 0, 0, 0}};
    vectors = {vectors, '{1, 0, 2, 1}};
    frame_mark_case(vectors, 0, 0, 150);

    // empty row 0, events in rows 1 and 2, row 1 cut
    frame_mark_case('{0, 0, 0, 0,   4, 6, 3, 5,   1, 2, 1, 1,   0, 0, 0, 0}, 40, 1, 2);
    require(streams[0].restarts == 2 && streams[1].restarts == 2, "a restart after each link_rst_n");
  endtask

  // ring_out at edges first to first + 2 is exactly one packet
  function automatic bit ring_packet_seen(longint first, bit [7:0] byte_0, bit [15:0] data);
    return ring_seen[first] == {1'b1, byte_0} && ring_seen[first + 1] == {1'b1, data[7:0]} &&
           ring_seen[first + 2] == {1'b1, data[15:8]};
  endfunction

  function automatic bit ring_quiet(longint first, longint last);
    for (longint edge_number = first; edge_number <= last; edge_number++)
      if (ring_seen[edge_number][8])
        return 0;
    return 1;
  endfunction

  function automatic string ring_text(longint first, longint last);
    string text;
    text = "";
    for (longint edge_number = first; edge_number <= last; edge_number++)
      text = {text, ring_seen[edge_number][8] ? $sformatf(" %02h", ring_seen[edge_number][7:0]) : " --"};
    return text;
  endfunction

  task automatic wait_ring_edge(longint target);
    while (ring_edges < target) begin
      @(posedge ring_side_clk);
      #1.0;
    end
  endtask

  // Edges are counted from the release of ring_rst_n, and a byte sampled at
  // edge k leaves at edge k + 1. The generic ring check resumes at the gap
  // after the scripted bytes.
  task automatic test_ring_reset_framing();
    localparam int READS = 40;
    longint    release_edge;
    bit [15:0] value;

    set_profile(PROFILE_MIX);
    set_pulls(PULL_RANDOM, 60);
    start_block(1);
    wait_us(3.0);

    // read from the second edge, then two reads without a gap
    ring_flush();
    ring_settle = 11;
    @(posedge ring_clk);
    #20.0;
    ring_rst_n = 1'b0;
    repeat (3)
      @(posedge ring_clk);
    #20.0;
    ring_rst_n = 1'b1;
    ring_seen.delete();
    ring_logging = 1'b1;
    @(posedge ring_side_clk);
    ring_bytes = '{9'h194, 9'h110, 9'h103, 9'h194, 9'h100, 9'h100, 9'h180, 9'h100, 9'h100};
    ring_gap(2);
    ring_flush();
    ring_logging = 1'b0;
    ring_settle  = 6;
    release_edge = ring_release_edge;
    if (!ring_quiet(release_edge + 1, release_edge + 2))
      fail($sformatf("ring output%s in the first two ring_clk edges after ring_rst_n",
                     ring_text(release_edge + 1, release_edge + 2)));
    if (!ring_quiet(release_edge + 3, release_edge + 5) && !ring_packet_seen(release_edge + 3, 8'h94, 16'h0310) &&
        !ring_packet_seen(release_edge + 3, 8'h94, IDENT_VALUE))
      fail($sformatf("read of IDENT from the second edge after ring_rst_n came out as%s, expected a whole packet or none",
                     ring_text(release_edge + 3, release_edge + 5)));
    if (!ring_packet_seen(release_edge + 6, 8'h94, IDENT_VALUE))
      fail($sformatf("read of IDENT from the fifth edge after ring_rst_n answered%s, expected 94 01 EF",
                     ring_text(release_edge + 6, release_edge + 8)));
    if (!ring_packet_seen(release_edge + 9, 8'h80, 16'h0000))
      fail($sformatf("read of CONTROL from the eighth edge after ring_rst_n answered%s, expected 80 00 00",
                     ring_text(release_edge + 9, release_edge + 11)));
    ring_read(REG_CONTROL, value);
    if (value != 16'h0000)
      fail($sformatf("CONTROL %04h after ring_rst_n and three reads, expected 0000", value));
    wait_status(16'h0000, 30000.0, "scan stopped by ring_rst_n");
    expect_no_requests(2.0, "after ring_rst_n");

    // reads without gaps across ring_rst_n, released before byte 0, 1 or 2 of a read
    for (int phase = 0; phase < 3; phase++) begin
      longint first;
      int     checked;
      int     wrong;
      string  first_wrong;

      ring_flush();
      ring_settle = 1 << 20;
      @(posedge ring_side_clk);
      #1.0;
      first = ring_edges + 1;
      repeat (READS)
        ring_packet(1, NODE_ADDRESS, REG_IDENT, 16'h0000);
      ring_gap(2);
      ring_seen.delete();
      ring_logging    = 1'b1;
      ring_bytes_kept = 1'b1;

      // four edges in reset, and edge 1 after the release samples byte phase of read 15
      wait_ring_edge(first + 40 + phase);
      #20.0;
      ring_rst_n = 1'b0;
      wait_ring_edge(first + 44 + phase);
      #20.0;
      ring_rst_n = 1'b1;

      // after the release block, which sets its own check start
      #1.0;
      ring_check_from = first + 3 * READS;
      wait_ring_edge(first + 3 * READS + 2);
      ring_logging    = 1'b0;
      ring_bytes_kept = 1'b0;
      ring_settle     = 6;

      checked = 0;
      wrong   = 0;
      for (int read = 0; read < READS; read++) begin
        longint start;
        start = first + 3 * read;
        if (start <= ring_assert_edge && start + 3 > ring_assert_edge) begin
          if (!ring_quiet(ring_assert_edge + 1, start + 3))
            fail($sformatf("read cut by ring_rst_n came out as%s", ring_text(start + 1, start + 3)));
        end else if (start > ring_assert_edge && start < ring_release_edge + 3) begin
          if (!ring_quiet(start + 1, start + 3) && !ring_packet_seen(start + 1, 8'h94, IDENT_VALUE))
            fail($sformatf("read from edge %0d after ring_rst_n came out as%s, expected a whole reply or none",
                           start - ring_release_edge, ring_text(start + 1, start + 3)));
        end else if (start >= ring_release_edge + 3) begin
          checked++;
          if (!ring_packet_seen(start + 1, 8'h94, IDENT_VALUE)) begin
            if (wrong == 0)
              first_wrong = $sformatf("edge %0d:%s", start - ring_release_edge, ring_text(start + 1, start + 3));
            wrong++;
          end
        end
      end
      $display("ring_rst_n released before byte %0d of a read: %0d of %0d later reads answered wrongly", phase, wrong,
               checked);
      if (wrong != 0)
        fail($sformatf("%0d of %0d reads of IDENT from the third edge after ring_rst_n or later not answered 94 01 EF, first from %s",
                       wrong, checked, first_wrong));
    end

    // normal traffic again
    arrays[0].expect_row_zero = 1'b1;
    arrays[1].expect_row_zero = 1'b1;
    ring_write(REG_CONTROL, 16'h0003);
    wait_status(16'h0005, 30000.0, "restart after ring_rst_n");
    wait_us(4.0);
    drain(60.0);
  endtask

  // MAIN
  initial begin
    error_count = 0;
    first_error = "";
    keep_going  = $test$plusargs("keep_going");
    trace       = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", fast_period))
      fast_period = 11.111;
    fast_high = real'(longint'(fast_period * 500.0)) / 1000.0;
    fast_low  = fast_period - fast_high;

    // initial state, also for gate-level runs with random contents
    // Models come first because the reset edges below already call into them.
    started        = 1'b0;
    checking       = 1'b0;
    random     = new(64'(seed));
    clock_time = new();
    streams[0] = new(0);
    streams[1] = new(1);
    arrays[0]  = new(0, 64'(seed), clock_time, streams[0]);
    arrays[1]  = new(1, 64'(seed), clock_time, streams[1]);
    port       = new(streams[0], streams[1]);
    ring_model = new();
    reset_acted    = 1'b0;
    fast_enable    = 1'b1;
    rst_n          = 1'b1;
    link_rst_n     = 1'b1;
    ring_rst_n     = 1'b1;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    arr0_flags     = '0;
    arr1_flags     = '0;
    arr0_seg_valid = 1'b0;
    arr1_seg_valid = 1'b0;
    csi_pull       = 1'b0;
    ring_in_data   = '0;
    ring_in_valid  = 1'b0;
    core_edges     = 0;
    rst_release_edge = 0;
    core_reset_time  = -1.0e9;
    link_edges     = 0;
    first_pull_after_release = -100;
    ring_edges     = 0;
    ring_check_from = 1 << 30;
    ring_assert_edge  = -1;
    ring_release_edge = -1;
    ring_settle    = 6;
    last_rise      = 0.0;
    last_period    = 0.0;
    periods_seen   = 0;
    clock_switches = 0;
    gaps_allowed   = 1'b0;
    last_arr_edge  = 0.0;
    min_high       = 1.0e9;
    min_low        = 1.0e9;
    low_rate_known = 1'b0;
    pull_mode      = PULL_NONE;
    pull_percent   = 0;
    burst_on       = 1;
    burst_off      = 1;
    pull_phase     = 0;
    foreach (pull_history[i])
      pull_history[i] = 1'b0;
    last_pull_edge   = -100;
    pull_before_last = -200;
    measure_latency  = 1'b0;
    latency_samples  = 0;
    latency_min      = 1 << 20;
    latency_max      = -1;
    window_open      = 1'b0;
    window_cycles    = 0;
    window_words     = 0;
    window_pads      = 0;
    window_idle      = 0;
    single_pulls     = 0;
    header_watch     = 1'b0;
    port_headers[0].delete();
    port_headers[1].delete();
    commit_watch     = 1'b0;
    row_end_time     = '{-1.0, -1.0};
    row_deadline     = '{-1.0, -1.0};
    commit_samples   = '{0, 0};
    commit_longest   = 0.0;
    pull_schedule.delete();
    expect_valid   = 1'b0;
    expect_data    = '0;
    expect_care    = 8'hFF;
    expect_tag     = 0;
    read_low       = '0;
    ring_logging   = 1'b0;
    ring_seen.delete();
    ring_bytes_kept = 1'b0;
    ring_bytes.delete();
    read_results.delete();

    // every reset starts with a falling edge
    #1.0;
    rst_n      = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // array gaps everywhere but where throughput is measured
    if (test_name != "workload") begin
      gaps_allowed = 1'b1;
      arrays[0].gap_percent = 4;
      arrays[1].gap_percent = 4;
      arrays[0].junk_when_idle = 1'b1;
      arrays[1].junk_when_idle = 1'b1;
    end

    case (test_name)
      "workload":        test_workload();
      "rate_switch":     test_rate_switch();
      "reset_core":      test_reset_core();
      "reset_link": begin
        test_reset_link();
        test_link_reset_hold();
      end
      "reset_ring": begin
        test_reset_ring();
        test_ring_reset_framing();
      end
      "full_frame":      test_full_frame();
      "fifo_full":       test_fifo_full();
      "ring":            test_ring();
      "low_reset":       test_low_reset();
      "frame_start": begin
        test_frame_start();
        test_frame_mark_restart();
      end
      "pending":         test_pending();
      "ring_core_reset": test_ring_core_reset();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2_000_000.0;
    fail("watchdog: run did not finish within 2 ms");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
