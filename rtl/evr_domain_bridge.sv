// Reset bridge between two clock domains, so that both sides restart their crossings together.
module evr_domain_bridge (
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic b_clk,
  input  logic b_rst_n,
  output logic a_live,
  output logic b_live
);

  logic a_open;         // live before its output register
  logic b_open;
  logic a_catch;        // B out of reset, caught in a_clk
  logic b_catch;        // A out of reset, caught in b_clk
  logic a_running;
  logic b_running;
  logic a_ready;
  logic b_ready;
  logic a_settle;
  logic b_settle;
  logic a_echo;         // b_ready as seen in a_clk, sent back
  logic b_echo;
  logic a_sees_echo;
  logic a_sees_ready;
  logic b_sees_echo;
  logic b_sees_ready;

  // RESET CATCHERS
  // The other side's reset clears these asynchronously, so that a pulse shorter
  // than a local clock cycle still takes this side out of live.
  evr_reset_sync u_a_catch (
    .clk       (a_clk),
    .rst_n_in  (b_rst_n),
    .test_mode (1'b0),
    .rst_n_out (a_catch)
  );

  evr_reset_sync u_b_catch (
    .clk       (b_clk),
    .rst_n_in  (a_rst_n),
    .test_mode (1'b0),
    .rst_n_out (b_catch)
  );

  // Each side's bridge state is held in reset while either side is in reset.
  // A ready that dropped for only a cycle or two could otherwise rise again on
  // an echo that the other side sent before it saw the drop.
  logic a_hold_n;
  logic b_hold_n;

  assign a_hold_n = a_rst_n & a_catch;
  assign b_hold_n = b_rst_n & b_catch;

  // SYNCHRONIZERS
  evr_sync #(.WIDTH(3)) u_a_sync (
    .clk   (a_clk),
    .rst_n (a_hold_n),
    .d     ({a_catch, b_echo, b_ready}),
    .q     ({a_running, a_sees_echo, a_sees_ready})
  );

  evr_sync #(.WIDTH(3)) u_b_sync (
    .clk   (b_clk),
    .rst_n (b_hold_n),
    .d     ({b_catch, a_echo, a_ready}),
    .q     ({b_running, b_sees_echo, b_sees_ready})
  );

  // SIDE A
  // Ready rises only after live has been low for a full cycle, so that the
  // user has cleared its crossing state, and only once the echo shows that the
  // other side has seen ready low.
  always_ff @(posedge a_clk or negedge a_hold_n) begin
    if (!a_hold_n) begin
      a_open   <= 1'b0;
      a_ready  <= 1'b0;
      a_settle <= 1'b0;
      a_echo   <= 1'b0;
    end else begin
      a_settle <= !a_live;
      a_echo   <= a_sees_ready;
      if (!a_running || (a_open && !a_sees_ready)) begin
        a_open  <= 1'b0;
        a_ready <= 1'b0;
      end else begin
        if (!a_ready && !a_sees_echo && a_settle)
          a_ready <= 1'b1;
        if (a_ready && a_sees_ready && a_sees_echo && !a_open)
          a_open <= 1'b1;
      end
    end
  end

  // SIDE B
  always_ff @(posedge b_clk or negedge b_hold_n) begin
    if (!b_hold_n) begin
      b_open   <= 1'b0;
      b_ready  <= 1'b0;
      b_settle <= 1'b0;
      b_echo   <= 1'b0;
    end else begin
      b_settle <= !b_live;
      b_echo   <= b_sees_ready;
      if (!b_running || (b_open && !b_sees_ready)) begin
        b_open  <= 1'b0;
        b_ready <= 1'b0;
      end else begin
        if (!b_ready && !b_sees_echo && b_settle)
          b_ready <= 1'b1;
        if (b_ready && b_sees_ready && b_sees_echo && !b_open)
          b_open <= 1'b1;
      end
    end
  end

  // LIVE OUTPUTS
  // The other side's reset clears the open flags at any time in the cycle, and
  // several registers of each side take live as data. One register per side,
  // reset only by its own side, gives all of them the same decision.
  always_ff @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n)
      a_live <= 1'b0;
    else
      a_live <= a_open;
  end

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n)
      b_live <= 1'b0;
    else
      b_live <= b_open;
  end

endmodule
