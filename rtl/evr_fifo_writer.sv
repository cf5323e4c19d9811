// Write side of the channel FIFO: row pointers, bank writes and the commit handshake.
module evr_fifo_writer
  import evr_pkg::*;
(
  input  logic                        clk,            // core_clk
  input  logic                        rst_n,
  input  logic                        live,           // core side of the reset bridge

  input  logic [3:0]                  word_valid,
  input  logic [3:0][31:0]            word_data,
  input  logic                        row_start,
  input  logic                        row_commit,
  input  logic                        row_discard,
  output logic                        space_ok,
  output logic                        restart,
  output logic                        row_written,    // row_commit of a row that reaches the FIFO

  output logic [BANKS-1:0]            bank_select_n,
  output logic [BANKS-1:0][8:0]       bank_address,
  output logic [BANKS-1:0][31:0]      bank_data,

  output logic [POINTER_BITS-1:0]     held_pointer,   // to link_clk, stable while the toggle is unanswered
  output logic                        commit_toggle,
  input  logic                        commit_ack,     // from link_clk
  input  logic [POINTER_BITS-2:0]     beat_gray       // from link_clk
);

  localparam int SPACE_MARGIN = 32;

  typedef enum logic [1:0] {
    ROW_IDLE,
    ROW_WRITE,
    ROW_DROP
  } row_state_t;

  row_state_t                row_state;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   commit_pointer;
  logic                      restart_pending;
  logic                      commit_ack_seen;
  logic [POINTER_BITS-2:0]   beat_gray_seen;
  logic [POINTER_BITS-2:0]   beat_seen;
  logic [POINTER_BITS-1:0]   read_seen;
  logic [POINTER_BITS-1:0]   used;

  // CROSSINGS FROM LINK_CLK
  evr_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_ack),
    .q     (commit_ack_seen)
  );

  evr_sync #(.WIDTH(POINTER_BITS-1)) u_beat_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (beat_gray),
    .q     (beat_gray_seen)
  );

  // Each bit is the parity of the Gray bits above it, as a tree of its own
  // rather than a chain through the lower bits.
  always_comb begin
    for (int i = 0; i < POINTER_BITS - 1; i++)
      beat_seen[i] = ^(beat_gray_seen >> i);
  end

  // The beat count holds back at most one word, so the space estimate is safe.
  assign read_seen = {beat_seen, 1'b0};
  assign used      = write_pointer - read_seen;

  // ROW CONTROL
  logic       accept_start;
  logic       row_writing;
  logic       row_ends;
  logic [2:0] word_count;

  // A row is taken only if it starts after the restart pulse.
  assign accept_start = row_start && live && !restart_pending && !restart;
  assign row_writing  = live && (row_state == ROW_WRITE || (row_start && accept_start));
  assign row_ends     = row_commit || row_discard;
  assign row_written  = row_writing && row_commit;

  always_comb begin
    word_count = '0;
    for (int i = 0; i < 4; i++)
      word_count += {2'b00, word_valid[i]};
  end

  logic [POINTER_BITS-1:0] write_pointer_next;
  assign write_pointer_next = write_pointer + POINTER_BITS'(word_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_state       <= ROW_IDLE;
      write_pointer   <= '0;
      commit_pointer  <= '0;
      restart_pending <= 1'b1;
      restart         <= 1'b0;
    end else begin
      restart <= 1'b0;

      if (!live) begin
        write_pointer   <= '0;
        commit_pointer  <= '0;
        restart_pending <= 1'b1;
        if (row_state == ROW_WRITE || row_start)
          row_state <= row_ends ? ROW_IDLE : ROW_DROP;
        else if (row_ends)
          row_state <= ROW_IDLE;
      end else begin
        // Restart once no dropped row is still arriving. A row that starts in
        // this cycle or the next is still dropped, which keeps rows whole
        // even when they follow each other without a gap.
        if (restart_pending && (row_state != ROW_DROP || row_ends)) begin
          restart         <= 1'b1;
          restart_pending <= 1'b0;
        end

        if (row_writing) begin
          if (row_discard) begin
            write_pointer <= commit_pointer;
          end else begin
            write_pointer <= write_pointer_next;
            if (row_commit)
              commit_pointer <= write_pointer_next;
          end
          row_state <= row_ends ? ROW_IDLE : ROW_WRITE;
        end else if (row_start) begin
          row_state <= row_ends ? ROW_IDLE : ROW_DROP;
        end else if (row_ends) begin
          row_state <= ROW_IDLE;
        end
      end
    end
  end

  // BANK WRITES
  // Word n goes to bank n mod 4 at address n div 4. Lanes hold consecutive
  // words, so each bank takes at most one of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select_n <= '1;
      bank_address  <= '0;
      bank_data     <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [1:0]              lane;
        logic [POINTER_BITS-1:0] position;
        lane     = 2'(bank) - write_pointer[1:0];
        position = write_pointer + POINTER_BITS'(lane);
        if (row_writing && word_valid[lane]) begin
          bank_select_n[bank] <= 1'b0;
          bank_address[bank]  <= position[10:2];
          bank_data[bank]     <= word_data[lane];
        end else begin
          bank_select_n[bank] <= 1'b1;
        end
      end
    end
  end

  // COMMIT HANDSHAKE
  // The held pointer changes only with the toggle, and only after the previous
  // toggle has been answered, so the link side always samples a stable value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pointer  <= '0;
      commit_toggle <= 1'b0;
    end else if (!live) begin
      held_pointer  <= '0;
      commit_toggle <= 1'b0;
    end else if (commit_toggle == commit_ack_seen && held_pointer != commit_pointer) begin
      held_pointer  <= commit_pointer;
      commit_toggle <= !commit_toggle;
    end
  end

  // SPACE
  // Rows are dropped while the link side is not live, so the channel keeps
  // scanning then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      space_ok <= 1'b0;
    else
      space_ok <= !live || (used <= POINTER_BITS'(FIFO_WORDS - SPACE_MARGIN));
  end

`ifndef SYNTHESIS
  // ASSERTIONS
  // A link reset drops the beat count to zero in one step, which the
  // synchronizer may show as any value until this side leaves live, so the
  // overwrite check is held off from the first backward step until then.
  logic [POINTER_BITS-2:0] beat_previous;
  logic                    beat_jumped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_previous <= '0;
      beat_jumped   <= 1'b0;
    end else begin
      beat_previous <= beat_seen;
      if (!live)
        beat_jumped <= 1'b0;
      else if (POINTER_BITS'(beat_seen - beat_previous) > 1)
        beat_jumped <= 1'b1;
    end
  end

  // every word of a cycle lands in its own bank
  logic [2:0] words_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      words_written <= '0;
    else
      words_written <= row_writing ? word_count : 3'd0;
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert ($countones(~bank_select_n) == 32'(words_written))
        else $error("bank writes %b for %0d words", ~bank_select_n, words_written);
    if (rst_n && row_writing && word_valid != '0) begin
      assert (word_valid == 4'b0001 || word_valid == 4'b0011 || word_valid == 4'b0111 || word_valid == 4'b1111)
        else $error("word lanes with a gap: %b", word_valid);
      if (!beat_jumped && POINTER_BITS'(beat_seen - beat_previous) <= 1)
        assert (POINTER_BITS'(used + POINTER_BITS'(word_count)) <= POINTER_BITS'(FIFO_WORDS))
          else $error("write over an unread word: used %0d, writing %0d", used, word_count);
    end
  end
`endif

endmodule
