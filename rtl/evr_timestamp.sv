// Microsecond counter on ref_clk, carried into core_clk as a Gray bus.
module evr_timestamp (
  input  logic        ref_clk,
  input  logic        ref_rst_n,

  // preset from the ring node
  input  logic [31:0] preset,                 // ring_clk, held while load_request is high
  input  logic        load_request,           // ring_clk
  output logic        load_acknowledge,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] time_us                 // core_clk
);

  localparam int TICK_CYCLES = 24;            // ref_clk cycles per microsecond

  // A preset changes many Gray bits at once, so time_us is held from LOAD_STEP
  // ref_clk cycles before the jump until LAST_STEP, when the bus has settled.
  localparam logic [3:0] LOAD_STEP = 4'd4;
  localparam logic [3:0] LAST_STEP = 4'd8;

  logic [4:0]  prescale;
  logic [31:0] count;
  logic [31:0] count_next;
  logic [31:0] gray;
  logic        request_sync;
  logic [31:0] preset_held;
  logic [3:0]  step;                          // preset window, 0 when idle
  logic        preset_busy;

  logic [31:0] gray_core;
  logic        busy_core;
  logic        tracking;                      // time_us follows the bus

  function automatic logic [31:0] binary_to_gray(logic [31:0] value);
    return value ^ (value >> 1);
  endfunction


  // PRESET HANDSHAKE
  evr_sync u_request_sync (
    .clk   (ref_clk),
    .rst_n (ref_rst_n),
    .d     (load_request),
    .q     (request_sync)
  );

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      load_acknowledge <= 1'b0;
      preset_held      <= '0;
      step             <= 4'd0;
      preset_busy      <= 1'b0;
    end else begin
      if (request_sync && !load_acknowledge && step == 4'd0) begin
        load_acknowledge <= 1'b1;
        preset_held      <= preset;
        step             <= 4'd1;
        preset_busy      <= 1'b1;
      end else if (step == LAST_STEP) begin
        step        <= 4'd0;
        preset_busy <= 1'b0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end

      if (!request_sync && step == 4'd0)
        load_acknowledge <= 1'b0;
    end
  end

  // COUNTER
  // The Gray register is loaded from the next count, so it always matches count.
  always_comb begin
    if (step == LOAD_STEP)
      count_next = preset_held;
    else if (prescale == 5'(TICK_CYCLES - 1))
      count_next = count + 32'd1;
    else
      count_next = count;
  end

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      prescale <= 5'd0;
      count    <= '0;
      gray     <= '0;
    end else begin
      if (step == LOAD_STEP || prescale == 5'(TICK_CYCLES - 1))
        prescale <= 5'd0;
      else
        prescale <= prescale + 5'd1;

      count <= count_next;
      gray  <= binary_to_gray(count_next);
    end
  end

  // CORE_CLK SIDE
  evr_sync #(.WIDTH(32)) u_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (gray),
    .q     (gray_core)
  );

  evr_sync u_busy_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (preset_busy),
    .q     (busy_core)
  );

  // GRAY TO BINARY
  // Five XOR levels, each kept, since synthesis otherwise shares them into a
  // chain of 14 XOR3 gates, about 10 ns at ss.
  (* keep *) logic [5:0][31:0] prefix;

  always_comb begin
    prefix[0] = gray_core;
    for (int level = 0; level < 5; level++)
      prefix[level+1] = prefix[level] ^ (prefix[level] >> (1 << level));
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_us  <= '0;
      tracking <= 1'b0;
    end else begin
      if (!busy_core)
        time_us <= prefix[5];
      tracking <= !busy_core;
    end
  end

  // CHECKS
  // The bus is sampled at most three core_clk edges after the source changed,
  // and the count steps once in 24 ref_clk cycles, so time_us must equal the
  // source count or the count before it. This is the property that the func_low
  // hold exception on the first synchronizer stage rests on.
  always @(posedge core_clk)
    if (tracking)
      assert (time_us == count || time_us == count - 32'd1);

endmodule
