// Event readout scanner and timestamper of the stacked event-vision sensor.
module frostfish_evr #(
  parameter int SLOTS = 4
) (
  // west: clocks, reset and test
  input  logic         fast_clk,
  input  logic         ref_clk,
  input  logic         link_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // south: array
  output logic         arr_clk,
  input  logic [639:0] arr0_flags,
  input  logic         arr0_seg_valid,
  output logic [8:0]   arr0_row_addr,
  output logic         arr0_row_req,
  output logic         arr0_stall,
  input  logic [639:0] arr1_flags,
  input  logic         arr1_seg_valid,
  output logic [8:0]   arr1_row_addr,
  output logic         arr1_row_req,
  output logic         arr1_stall,

  // north: CSI-2 controller
  input  logic         csi_pull,
  output logic [63:0]  csi_data,
  output logic         csi_valid,
  input  logic         link_rst_n,

  // east: register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         ring_rst_n
);

  logic             core_clk;
  logic             ref_domain_clk;
  logic             link_domain_clk;
  logic             ring_domain_clk;
  logic             core_rst_n_sync;
  logic             ref_rst_n_sync;
  logic             link_rst_n_sync;
  logic             ring_rst_n_sync;

  logic             select_fast;
  logic             fast_selected;
  logic             ref_selected;
  logic             ring_live;
  logic             core_live;
  logic             snapshot_request;
  logic [1:0]       snapshot_status;
  logic             snapshot_acknowledge;
  logic [1:0]       snapshot_control;
  logic [31:0]      time_preset;
  logic             time_load_request;
  logic             time_load_acknowledge;

  logic [31:0]      time_us;
  logic             run;
  logic             hold;
  logic [1:0]       channel_idle;
  logic [1:0]       channel_running;
  logic [1:0]       beat_read;
  logic [1:0]       beat_single;
  logic [1:0][11:0] committed;
  logic [1:0][63:0] beat_data;
  logic [1:0]       link_live;

  // Chains are stitched in the flow.
  assign scan_out = 16'h0000;

  // CLOCKS
  evr_clock_control u_clock_control (
    .fast_clk        (fast_clk),
    .ref_clk         (ref_clk),
    .link_clk        (link_clk),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .core_clk        (core_clk),
    .arr_clk         (arr_clk),
    .core_rst_n      (core_rst_n_sync),
    .select_fast     (select_fast),
    .fast_selected   (fast_selected),
    .ref_selected    (ref_selected),
    .ref_domain_clk  (ref_domain_clk),
    .link_domain_clk (link_domain_clk),
    .ring_domain_clk (ring_domain_clk)
  );

  // RESETS
  evr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  evr_reset_sync u_ref_reset (
    .clk       (ref_domain_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ref_rst_n_sync)
  );

  evr_reset_sync u_link_reset (
    .clk       (link_domain_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n_sync)
  );

  evr_reset_sync u_ring_reset (
    .clk       (ring_domain_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // REGISTER RING AND SETTINGS
  evr_ring_node u_ring_node (
    .clk                   (ring_domain_clk),
    .rst_n                 (ring_rst_n_sync),
    .ring_in_data          (ring_in_data),
    .ring_in_valid         (ring_in_valid),
    .ring_out_data         (ring_out_data),
    .ring_out_valid        (ring_out_valid),
    .live                  (ring_live),
    .snapshot_request      (snapshot_request),
    .snapshot_status       (snapshot_status),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_control      (snapshot_control),
    .time_preset           (time_preset),
    .time_load_request     (time_load_request),
    .time_load_acknowledge (time_load_acknowledge)
  );

  evr_domain_bridge u_settings_bridge (
    .a_clk   (ring_domain_clk),
    .a_rst_n (ring_rst_n_sync),
    .b_clk   (core_clk),
    .b_rst_n (core_rst_n_sync),
    .a_live  (ring_live),
    .b_live  (core_live)
  );

  evr_core_settings u_core_settings (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .live                 (core_live),
    .snapshot_request     (snapshot_request),
    .snapshot_status      (snapshot_status),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_control     (snapshot_control),
    .channel_idle         (channel_idle),
    .channel_running      (channel_running),
    .hold                 (hold),
    .run                  (run),
    .select_fast          (select_fast),
    .fast_selected        (fast_selected),
    .ref_selected         (ref_selected)
  );

  // TIMESTAMP
  evr_timestamp u_timestamp (
    .ref_clk          (ref_domain_clk),
    .ref_rst_n        (ref_rst_n_sync),
    .preset           (time_preset),
    .load_request     (time_load_request),
    .load_acknowledge (time_load_acknowledge),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_sync),
    .time_us          (time_us)
  );

  // ROW CHANNELS
  evr_row_channel #(
    .SLOTS (SLOTS),
    .HALF  (1'b0)
  ) u_channel0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .link_clk      (link_domain_clk),
    .link_rst_n    (link_rst_n_sync),
    .arr_flags     (arr0_flags),
    .arr_seg_valid (arr0_seg_valid),
    .arr_row_addr  (arr0_row_addr),
    .arr_row_req   (arr0_row_req),
    .arr_stall     (arr0_stall),
    .time_us       (time_us),
    .run           (run),
    .hold          (hold),
    .idle          (channel_idle[0]),
    .running       (channel_running[0]),
    .beat_read     (beat_read[0]),
    .beat_single   (beat_single[0]),
    .committed     (committed[0]),
    .beat_data     (beat_data[0]),
    .link_live     (link_live[0])
  );

  evr_row_channel #(
    .SLOTS (SLOTS),
    .HALF  (1'b1)
  ) u_channel1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .link_clk      (link_domain_clk),
    .link_rst_n    (link_rst_n_sync),
    .arr_flags     (arr1_flags),
    .arr_seg_valid (arr1_seg_valid),
    .arr_row_addr  (arr1_row_addr),
    .arr_row_req   (arr1_row_req),
    .arr_stall     (arr1_stall),
    .time_us       (time_us),
    .run           (run),
    .hold          (hold),
    .idle          (channel_idle[1]),
    .running       (channel_running[1]),
    .beat_read     (beat_read[1]),
    .beat_single   (beat_single[1]),
    .committed     (committed[1]),
    .beat_data     (beat_data[1]),
    .link_live     (link_live[1])
  );

  // OUTPUT PORT
  evr_output_merger u_merger (
    .clk         (link_domain_clk),
    .rst_n       (link_rst_n_sync),
    .csi_pull    (csi_pull),
    .csi_data    (csi_data),
    .csi_valid   (csi_valid),
    .committed   (committed),
    .link_live   (link_live),
    .beat_read   (beat_read),
    .beat_single (beat_single),
    .beat_data   (beat_data)
  );

endmodule
