// Glitch-free core_clk selection, test clock muxes and the arr_clk forward.
module evr_clock_control (
  input  logic fast_clk,
  input  logic ref_clk,
  input  logic link_clk,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic rst_n,            // pin reset, for the fast_clk side
  input  logic test_mode,

  // core_clk
  output logic core_clk,
  output logic arr_clk,
  input  logic core_rst_n,
  input  logic select_fast,      // core_clk
  output logic fast_selected,    // core_clk: fast_clk alone drives core_clk
  output logic ref_selected,     // core_clk: ref_clk alone drives core_clk

  // domain clocks behind the test muxes
  output logic ref_domain_clk,
  output logic link_domain_clk,
  output logic ring_domain_clk
);

  logic fast_rst_n;
  logic fast_wanted;             // fast_clk
  logic ref_active_at_fast;      // fast_clk
  logic fast_enable_next;
  logic fast_enable;
  logic fast_active;
  logic fast_wanted_at_ref;      // ref_clk
  logic fast_active_at_ref;      // ref_clk
  logic ref_enable_next;
  logic ref_enable;
  logic ref_active;

  // FAST_CLK SIDE
  // The enable flops run on the raw source clocks and stay out of the scan
  // chains. The active flag trails the enable by one cycle, so that the other
  // side is told "off" only after the gate's latch has closed.
  evr_reset_sync u_fast_reset (
    .clk       (fast_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fast_rst_n)
  );

  evr_sync u_fast_select_sync (
    .clk   (fast_clk),
    .rst_n (fast_rst_n),
    .d     (select_fast),
    .q     (fast_wanted)
  );

  evr_sync #(.RESET_VALUE(1'b1)) u_fast_sees_ref_sync (
    .clk   (fast_clk),
    .rst_n (fast_rst_n),
    .d     (ref_active),
    .q     (ref_active_at_fast)
  );

  assign fast_enable_next = fast_wanted & ~ref_active_at_fast;

  always_ff @(posedge fast_clk or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      fast_enable <= 1'b0;
      fast_active <= 1'b0;
    end else begin
      fast_enable <= fast_enable_next;
      fast_active <= fast_enable_next | fast_enable;
    end
  end

  // REF_CLK SIDE
  // No reset here: while rst_n is low the select returns to ref_clk and the
  // fast side reports off, so the ref gate opens through the handshake within
  // three ref_clk cycles. An asynchronous set could open it just after a fast
  // pulse ends and cut the low phase.
  evr_sync u_ref_select_sync (
    .clk   (ref_clk),
    .rst_n (1'b1),
    .d     (select_fast),
    .q     (fast_wanted_at_ref)
  );

  evr_sync u_ref_sees_fast_sync (
    .clk   (ref_clk),
    .rst_n (1'b1),
    .d     (fast_active),
    .q     (fast_active_at_ref)
  );

  assign ref_enable_next = ~fast_wanted_at_ref & ~fast_active_at_ref;

  always_ff @(posedge ref_clk) begin
    ref_enable <= ref_enable_next;
    ref_active <= ref_enable_next | ref_enable;
  end

  // GATING LEVEL
  logic fast_gated;
  logic ref_gated;
  logic scan_gated;

  evr_clock_gate u_gate_fast (
    .clk         (fast_clk),
    .enable      (fast_enable & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (fast_gated)
  );

  evr_clock_gate u_gate_ref (
    .clk         (ref_clk),
    .enable      (ref_enable & ~test_mode),
    .test_enable (1'b0),
    .gated_clk   (ref_gated)
  );

  evr_clock_gate u_gate_scan (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  evr_clock_or u_core_root (
    .clk_a   (fast_gated),
    .clk_b   (ref_gated),
    .clk_c   (scan_gated),
    .clk_out (core_clk)
  );

  evr_clock_buffer u_arr_clk_buffer (
    .clk_in  (core_clk),
    .clk_out (arr_clk)
  );

  // SWITCH STATE IN CORE_CLK
  logic fast_active_at_core;
  logic ref_active_at_core;

  evr_sync u_core_sees_fast_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fast_active),
    .q     (fast_active_at_core)
  );

  evr_sync #(.RESET_VALUE(1'b1)) u_core_sees_ref_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ref_active),
    .q     (ref_active_at_core)
  );

  assign fast_selected = fast_active_at_core & ~ref_active_at_core;
  assign ref_selected  = ref_active_at_core & ~fast_active_at_core;

  // TEST MUXES
  evr_clock_mux u_ref_test_mux (
    .clk_func    (ref_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (ref_domain_clk)
  );

  evr_clock_mux u_link_test_mux (
    .clk_func    (link_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (link_domain_clk)
  );

  evr_clock_mux u_ring_test_mux (
    .clk_func    (ring_clk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (ring_domain_clk)
  );

  // CHECKS
  // Overlapping gated pulses mean the handshake let both sources through.
  always @(posedge fast_gated) assert (!ref_gated);
  always @(posedge ref_gated) assert (!fast_gated);

endmodule
