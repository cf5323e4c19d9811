`timescale 1ns / 1ps

// Shifts a random stream through every scan chain of the layout's netlist.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 40.0;

  logic         fast_clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         link_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n;
  logic         link_rst_n;
  logic         ring_rst_n;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         arr_clk;
  logic [639:0] arr0_flags = '0;
  logic         arr0_seg_valid = 1'b0;
  logic [8:0]   arr0_row_addr;
  logic         arr0_row_req;
  logic         arr0_stall;
  logic [639:0] arr1_flags = '0;
  logic         arr1_seg_valid = 1'b0;
  logic [8:0]   arr1_row_addr;
  logic         arr1_row_req;
  logic         arr1_stall;
  logic         csi_pull = 1'b0;
  logic [63:0]  csi_data;
  logic         csi_valid;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  frostfish_evr dut (.*);

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // CHAIN LENGTHS
  // From the scan stage's own report, one plusarg a chain.
  int length [CHAINS];
  int longest = 0;
  int errors [CHAINS];
  int checked [CHAINS];
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops)) begin
        $display("FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = flops;
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT
  // A new bit enters every chain after each falling edge, and the bit that
  // left on the rising edge before is checked then. A bit leaves a chain of
  // n flops n cycles after it entered.
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] entered;
  int failed = 0;

  initial begin
    // Resets follow their pins in test mode, and a pulse first puts the
    // flops outside the chains into a known state.
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge scan_clk);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    // The FIFO bridges release the link side's own flags a few cycles later.
    repeat (8) @(negedge scan_clk);
    for (int cycle = 0; cycle <= longest + 256; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) continue;
        checked[chain]++;
        entered = sent[cycle - length[chain]];
        if (scan_out[chain] !== entered[chain]) begin
          if (errors[chain] < 3)
            $display("chain %0d cycle %0d: scan_out %b, %b expected", chain, cycle, scan_out[chain], entered[chain]);
          errors[chain]++;
        end
      end
      scan_in = $urandom;
      sent.push_back(scan_in);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s chain %0d: %0d flops, %0d bits checked, %0d wrong", errors[chain] ? "FAIL" : "pass", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] || !checked[chain]) failed++;
    end
    if (failed)
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
