// Read side of the channel FIFO: commit capture, two-bank beat reads and the Gray beat count.
module evr_fifo_reader
  import evr_pkg::*;
(
  input  logic                        clk,            // link_clk
  input  logic                        rst_n,
  input  logic                        live,           // link side of the reset bridge

  input  logic [POINTER_BITS-1:0]     held_pointer,   // from core_clk, qualified by the toggle
  input  logic                        commit_toggle,  // from core_clk
  output logic                        commit_ack,
  output logic [POINTER_BITS-2:0]     beat_gray,

  input  logic                        beat_read,
  input  logic                        beat_single,
  output logic [11:0]                 committed,
  output logic [63:0]                 beat_data,

  output logic [BANKS-1:0]            bank_select_n,
  output logic [BANKS-1:0][8:0]       bank_address,
  input  logic [BANKS-1:0][31:0]      bank_data
);

  // A captured pointer waits four edges. A core reset that clears the held
  // pointer while it is sampled takes this side out of live within that time,
  // so a torn value is dropped before it is used.
  localparam int CAPTURE_STAGES = 4;

  logic                      toggle_seen;
  logic [POINTER_BITS-1:0]   received_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS-1:0]   released_pointer;
  logic [CAPTURE_STAGES-1:0] capture_valid;
  logic [POINTER_BITS-1:0]   capture_pointer [CAPTURE_STAGES];

  // COMMIT CAPTURE
  evr_sync #(.WIDTH(1)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_toggle),
    .q     (toggle_seen)
  );

  logic capture_now;
  assign capture_now = live && (toggle_seen != commit_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ack    <= 1'b0;
      capture_valid <= '0;
      for (int i = 0; i < CAPTURE_STAGES; i++)
        capture_pointer[i] <= '0;
    end else if (!live) begin
      commit_ack    <= 1'b0;
      capture_valid <= '0;
    end else begin
      capture_valid <= {capture_valid[CAPTURE_STAGES-2:0], capture_now};
      for (int i = 1; i < CAPTURE_STAGES; i++)
        capture_pointer[i] <= capture_pointer[i-1];
      if (capture_now) begin
        capture_pointer[0] <= held_pointer;
        commit_ack         <= toggle_seen;
      end
    end
  end

  // READ POINTERS
  logic [POINTER_BITS-1:0] received_next;
  logic [POINTER_BITS-1:0] read_next;
  logic [1:0]              beat_words;
  logic                    beat_taken;

  assign beat_taken    = live && beat_read;
  assign beat_words    = beat_single ? 2'd1 : 2'd2;
  assign received_next = capture_valid[CAPTURE_STAGES-1] ? capture_pointer[CAPTURE_STAGES-1] : received_pointer;
  // live is left out of the pointer step: it only clears the pointers, and it
  // comes from the bridge far away, too late for the subtraction below.
  assign read_next     = beat_read ? read_pointer + POINTER_BITS'(beat_words) : read_pointer;

  // The three counts that a beat can leave are formed in parallel, so that
  // beat_read only selects one of them.
  logic [POINTER_BITS-1:0] committed_next;
  logic [POINTER_BITS-1:0] read_plus_one;
  logic [POINTER_BITS-1:0] read_plus_two;

  assign read_plus_one = read_pointer + POINTER_BITS'(1);
  assign read_plus_two = read_pointer + POINTER_BITS'(2);

  always_comb begin
    if (!beat_read)
      committed_next = received_next - read_pointer;
    else if (beat_single)
      committed_next = received_next - read_plus_one;
    else
      committed_next = received_next - read_plus_two;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_pointer <= '0;
      read_pointer     <= '0;
      committed        <= '0;
    end else if (!live) begin
      received_pointer <= '0;
      read_pointer     <= '0;
      committed        <= '0;
    end else begin
      received_pointer <= received_next;
      read_pointer     <= read_next;
      committed        <= committed_next;
    end
  end

  // BANK READS
  // The address is registered here, taken by the macro on the next edge and
  // dout1 is captured on the edge after that, three edges after beat_read.
  logic [1:0]       first_bank;
  logic [BANKS-1:0] read_banks;
  logic [BANKS-1:0] pin_banks;
  logic [1:0]       pin_first;
  logic [1:0]       pin_words;
  logic [BANKS-1:0] macro_banks;
  logic [1:0]       macro_first;
  logic [1:0]       macro_words;
  logic [1:0]       capture_first;
  logic [31:0]      captured [BANKS];

  assign first_bank = read_pointer[1:0];

  always_comb begin
    read_banks = '0;
    if (beat_taken) begin
      read_banks[first_bank] = 1'b1;
      if (!beat_single)
        read_banks[first_bank + 2'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select_n <= '1;
      bank_address  <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [1:0]              offset;
        logic [POINTER_BITS-1:0] position;
        offset   = 2'(bank) - first_bank;
        position = read_pointer + POINTER_BITS'(offset);
        bank_select_n[bank] <= !read_banks[bank];
        if (read_banks[bank])
          bank_address[bank] <= position[10:2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_banks     <= '0;
      pin_first     <= '0;
      pin_words     <= '0;
      macro_banks   <= '0;
      macro_first   <= '0;
      macro_words   <= '0;
      capture_first <= '0;
    end else begin
      pin_banks     <= read_banks;
      pin_first     <= first_bank;
      pin_words     <= beat_taken ? beat_words : 2'd0;
      macro_banks   <= pin_banks;
      macro_first   <= pin_first;
      macro_words   <= pin_words;
      capture_first <= macro_first;
    end
  end

  // dout1 is valid only in the second half of the cycle, so it goes straight
  // into these registers.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++)
      if (macro_banks[bank])
        captured[bank] <= bank_data[bank];
  end

  assign beat_data = {captured[capture_first + 2'd1], captured[capture_first]};

  // BEAT COUNT BACK TO CORE_CLK
  // Space is returned only once the words have been captured.
  logic [POINTER_BITS-1:0] released_next;
  logic [POINTER_BITS-2:0] beat_count_next;

  assign released_next   = released_pointer + POINTER_BITS'(macro_words);
  assign beat_count_next = released_next[POINTER_BITS-1:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_pointer <= '0;
      beat_gray        <= '0;
    end else if (!live) begin
      released_pointer <= '0;
      beat_gray        <= '0;
    end else begin
      released_pointer <= released_next;
      beat_gray        <= beat_count_next ^ (beat_count_next >> 1);
    end
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && beat_taken)
      assert (12'(beat_words) <= committed)
        else $error("beat read beyond the committed words: %0d committed", committed);
    if (rst_n && live && capture_valid[CAPTURE_STAGES-1])
      assert (POINTER_BITS'(capture_pointer[CAPTURE_STAGES-1] - read_pointer) <= POINTER_BITS'(FIFO_WORDS))
        else $error("commit pointer out of range");
  end
`endif

endmodule
