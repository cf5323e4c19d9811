`timescale 1ns/1ps
// Four-state reset check: after every reset has acted, no control output is unknown.
module fourstate_reset_tb;

  reg         fast_clk = 1'b0;
  reg         ref_clk = 1'b0;
  reg         link_clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         scan_clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         link_rst_n = 1'b1;
  reg         ring_rst_n = 1'b1;
  reg         fast_running = 1'b1;
  reg [639:0] flags = 640'd0;
  reg         seg_valid = 1'b0;
  reg         csi_pull = 1'b0;
  integer     failures = 0;
  integer     checks = 0;

  wire        arr_clk;
  wire [8:0]  arr0_row_addr;
  wire [8:0]  arr1_row_addr;
  wire        arr0_row_req;
  wire        arr1_row_req;
  wire        arr0_stall;
  wire        arr1_stall;
  wire [63:0] csi_data;
  wire        csi_valid;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire [15:0] scan_out;

  frostfish_evr dut (
    .fast_clk       (fast_clk),
    .ref_clk        (ref_clk),
    .link_clk       (link_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .arr_clk        (arr_clk),
    .arr0_flags     (flags),
    .arr0_seg_valid (seg_valid),
    .arr0_row_addr  (arr0_row_addr),
    .arr0_row_req   (arr0_row_req),
    .arr0_stall     (arr0_stall),
    .arr1_flags     (flags),
    .arr1_seg_valid (seg_valid),
    .arr1_row_addr  (arr1_row_addr),
    .arr1_row_req   (arr1_row_req),
    .arr1_stall     (arr1_stall),
    .csi_pull       (csi_pull),
    .csi_data       (csi_data),
    .csi_valid      (csi_valid),
    .link_rst_n     (link_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_rst_n     (ring_rst_n)
  );

  // CLOCKS
  always #5.5555 if (fast_running) fast_clk = ~fast_clk;
  always #20.8335 ref_clk = ~ref_clk;
  always #5.3335 link_clk = ~link_clk;
  always #50.0 ring_clk = ~ring_clk;
  always #20.0 scan_clk = ~scan_clk;

  // A pull every link cycle, so that the pull pipeline runs from reset.
  always @(negedge link_clk) csi_pull <= 1'b1;

  // scan_out is left out: in the functional modes it shows the last flop of
  // its chain, which may be a data register without reset, and it carries
  // meaning only in scan shift.
  task check_known;
    input [255:0] phase;
    begin
      checks = checks + 1;
      if (^{arr_clk, arr0_row_addr, arr1_row_addr, arr0_row_req, arr1_row_req, arr0_stall, arr1_stall,
            csi_valid, csi_data, ring_out_valid, ring_out_data} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 5)
          $display("FOURSTATE FAIL %0s at %0t: arr_clk=%b row_req=%b%b stall=%b%b row_addr=%h %h csi_valid=%b ring_out_valid=%b csi_data=%h",
                   phase, $time, arr_clk, arr0_row_req, arr1_row_req, arr0_stall, arr1_stall,
                   arr0_row_addr, arr1_row_addr, csi_valid, ring_out_valid, csi_data);
      end
    end
  endtask

  initial begin
    // every reset with a real falling edge, and with fast_clk stopped in the
    // second round, as low rate allows
    #1 rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #400 rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2000;
    repeat (200) begin
      @(posedge ref_clk);
      check_known("after the first reset");
    end

    fast_running = 1'b0;
    #100 rst_n = 1'b0;
    #400 rst_n = 1'b1;
    #2000;
    repeat (200) begin
      @(posedge ref_clk);
      check_known("after rst_n with fast_clk stopped");
    end

    if (failures == 0)
      $display("FOURSTATE PASS: %0d checks of every control output", checks);
    else
      $display("FOURSTATE FAIL: %0d of %0d checks saw an unknown output", failures, checks);
    $finish;
  end

endmodule
