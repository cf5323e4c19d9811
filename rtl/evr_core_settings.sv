// Core side of the CONTROL snapshot and the rate-switch sequence.
module evr_core_settings (
  input  logic       clk,                    // core_clk
  input  logic       rst_n,
  input  logic       live,                   // snapshot exchange open

  // snapshot exchange with the ring node
  output logic       snapshot_request,       // toggle
  output logic [1:0] snapshot_status,        // held with the request: {running, rate}
  input  logic       snapshot_acknowledge,   // toggle, ring_clk
  input  logic [1:0] snapshot_control,       // held by the node: {rate, run}

  // channels
  input  logic [1:0] channel_idle,
  input  logic [1:0] channel_running,
  output logic       hold,
  output logic       run,

  // core_clk selection
  output logic       select_fast,
  input  logic       fast_selected,
  input  logic       ref_selected
);

  typedef enum logic [2:0] {
    REQUEST,      // ask for the next snapshot
    WAIT_ACK,     // toggle in flight
    CHECK,        // compare the loaded snapshot
    WAIT_IDLE,    // hold raised, waiting for both row boundaries
    SWITCH,       // core_clk source changing
    APPLY
  } state_t;

  state_t     state;
  logic       acknowledge_sync;
  logic [1:0] loaded;                        // {rate, run}
  logic       both_idle;
  logic       switch_done;

  evr_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_acknowledge),
    .q     (acknowledge_sync)
  );

  assign both_idle   = &channel_idle;
  assign switch_done = select_fast ? fast_selected : ref_selected;

  // SEQUENCE
  // Low rate and stopped are the reset values, so a reset never selects a
  // fast_clk that may be stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= REQUEST;
      snapshot_request <= 1'b0;
      snapshot_status  <= 2'b00;
      loaded           <= 2'b00;
      hold             <= 1'b0;
      run              <= 1'b0;
      select_fast      <= 1'b0;
    end else begin
      case (state)
        REQUEST: begin
          if (live) begin
            snapshot_request <= ~snapshot_request;
            snapshot_status  <= {|channel_running, select_fast};
            state            <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!live)
            state <= REQUEST;
          else if (acknowledge_sync == snapshot_request) begin
            loaded <= snapshot_control;
            state  <= CHECK;
          end
        end

        CHECK: begin
          if (loaded != {select_fast, run}) begin
            hold  <= 1'b1;
            state <= WAIT_IDLE;
          end else begin
            state <= REQUEST;
          end
        end

        WAIT_IDLE: begin
          if (both_idle) begin
            select_fast <= loaded[1];
            state       <= SWITCH;
          end
        end

        SWITCH: begin
          if (switch_done) begin
            run   <= loaded[0];
            state <= APPLY;
          end
        end

        APPLY: begin
          hold  <= 1'b0;
          state <= REQUEST;
        end

        default: state <= REQUEST;
      endcase

      // The toggle is held clear while the exchange is closed, so both sides
      // restart in step.
      if (!live)
        snapshot_request <= 1'b0;
    end
  end

  // CHECKS
  // The toggles must agree before every request, or a copy left from an
  // earlier exchange would be taken as the answer.
  always @(posedge clk)
    if (state == REQUEST && live)
      assert (acknowledge_sync == snapshot_request);

endmodule
