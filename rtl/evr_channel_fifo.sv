// Channel FIFO of four SRAM banks, written on core_clk and read on link_clk.
module evr_channel_fifo
  import evr_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [3:0]       word_valid,
  input  logic [3:0][31:0] word_data,
  input  logic             row_start,
  input  logic             row_commit,
  input  logic             row_discard,
  output logic             space_ok,
  output logic             restart,
  output logic             row_written,

  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic             beat_read,
  input  logic             beat_single,
  output logic [11:0]      committed,
  output logic [63:0]      beat_data,
  output logic             link_live
);

  logic                          core_live;
  logic [POINTER_BITS-1:0]       held_pointer;
  logic                          commit_toggle;
  logic                          commit_ack;
  logic [POINTER_BITS-2:0]       beat_gray;
  logic [BANKS-1:0]              write_select_n;
  logic [BANKS-1:0][8:0]         write_address;
  logic [BANKS-1:0][31:0]        write_data;
  logic [BANKS-1:0]              read_select_n;
  logic [BANKS-1:0][8:0]         read_address;
  logic [BANKS-1:0][31:0]        read_data;

  evr_domain_bridge u_bridge (
    .a_clk   (core_clk),
    .a_rst_n (core_rst_n),
    .b_clk   (link_clk),
    .b_rst_n (link_rst_n),
    .a_live  (core_live),
    .b_live  (link_live)
  );

  evr_fifo_writer u_writer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .live          (core_live),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .row_start     (row_start),
    .row_commit    (row_commit),
    .row_discard   (row_discard),
    .space_ok      (space_ok),
    .restart       (restart),
    .row_written   (row_written),
    .bank_select_n (write_select_n),
    .bank_address  (write_address),
    .bank_data     (write_data),
    .held_pointer  (held_pointer),
    .commit_toggle (commit_toggle),
    .commit_ack    (commit_ack),
    .beat_gray     (beat_gray)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    evr_sram_bank u_bank (
      .write_clk      (core_clk),
      .write_select_n (write_select_n[bank]),
      .write_address  (write_address[bank]),
      .write_data     (write_data[bank]),
      .read_clk       (link_clk),
      .read_select_n  (read_select_n[bank]),
      .read_address   (read_address[bank]),
      .read_data      (read_data[bank])
    );
  end

  evr_fifo_reader u_reader (
    .clk           (link_clk),
    .rst_n         (link_rst_n),
    .live          (link_live),
    .held_pointer  (held_pointer),
    .commit_toggle (commit_toggle),
    .commit_ack    (commit_ack),
    .beat_gray     (beat_gray),
    .beat_read     (beat_read),
    .beat_single   (beat_single),
    .committed     (committed),
    .beat_data     (beat_data),
    .bank_select_n (read_select_n),
    .bank_address  (read_address),
    .bank_data     (read_data)
  );

endmodule
