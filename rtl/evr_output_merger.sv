// Output port: answers each pull five link cycles later with a beat from one of the two FIFOs.
module evr_output_merger (
  input  logic             clk,          // link_clk
  input  logic             rst_n,
  input  logic             csi_pull,
  output logic [63:0]      csi_data,
  output logic             csi_valid,
  input  logic [1:0][11:0] committed,
  input  logic [1:0]       link_live,
  output logic [1:0]       beat_read,
  output logic [1:0]       beat_single,
  input  logic [1:0][63:0] beat_data
);

  // PULL REGISTER
  // csi_pull arrives late in the cycle, so it is registered before any logic.
  logic pull;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pull <= 1'b0;
    else
      pull <= csi_pull;
  end

  // GRANT
  // The word count is taken at the grant, less the beat still on beat_read,
  // which the FIFO has not yet subtracted from its own count.
  logic        grant_active;
  logic        grant_channel;
  logic [11:0] grant_left;
  logic        last_channel;

  logic [1:0][1:0]  in_flight;
  logic [1:0]       has_words;
  logic [1:0][11:0] available;         // committed less the beat in flight
  logic [1:0][11:0] available_after;   // and less the grant's first beat
  logic [11:0]      grant_after;
  logic             start_grant;
  logic             start_channel;
  logic             serve;
  logic             serve_channel;
  logic [11:0]      serve_left;
  logic [11:0]      serve_after;
  logic             serve_single;

  // Every count that a grant can need is formed in parallel from the FIFO's
  // registered count, and the beat in flight only selects among them, which
  // keeps the subtractions out of the path from beat_read to the grant.
  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      in_flight[channel] = beat_read[channel] ? (beat_single[channel] ? 2'd1 : 2'd2) : 2'd0;
      case (in_flight[channel])
        2'd1: begin
          available[channel]       = committed[channel] - 12'd1;
          available_after[channel] = committed[channel] - 12'd3;
        end
        2'd2: begin
          available[channel]       = committed[channel] - 12'd2;
          available_after[channel] = committed[channel] - 12'd4;
        end
        default: begin
          available[channel]       = committed[channel];
          available_after[channel] = committed[channel] - 12'd2;
        end
      endcase
      has_words[channel] = link_live[channel]
                         && (committed[channel][11:2] != '0 || committed[channel][1:0] > in_flight[channel]);
    end
  end

  assign grant_after = grant_left - 12'd2;

  always_comb begin
    start_grant   = 1'b0;
    start_channel = !last_channel;
    if (!grant_active || !link_live[grant_channel]) begin
      if (has_words[!last_channel]) begin
        start_grant   = 1'b1;
        start_channel = !last_channel;
      end else if (has_words[last_channel]) begin
        start_grant   = 1'b1;
        start_channel = last_channel;
      end
    end

    serve         = 1'b0;
    serve_channel = grant_channel;
    serve_left    = grant_left;
    serve_after   = grant_after;
    if (pull) begin
      if (grant_active && link_live[grant_channel]) begin
        serve = 1'b1;
      end else if (start_grant) begin
        serve         = 1'b1;
        serve_channel = start_channel;
        serve_left    = available[start_channel];
        serve_after   = available_after[start_channel];
      end
    end
    serve_single = (serve_left == 12'd1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_active  <= 1'b0;
      grant_channel <= 1'b0;
      grant_left    <= '0;
      last_channel  <= 1'b1;
      beat_read     <= '0;
      beat_single   <= '0;
    end else begin
      beat_read   <= '0;
      beat_single <= '0;
      if (grant_active && !link_live[grant_channel])
        grant_active <= 1'b0;
      if (serve) begin
        beat_read[serve_channel]   <= 1'b1;
        beat_single[serve_channel] <= serve_single;
        grant_channel              <= serve_channel;
        last_channel               <= serve_channel;
        if (serve_left <= 12'd2) begin
          grant_active <= 1'b0;
          grant_left   <= '0;
        end else begin
          grant_active <= 1'b1;
          grant_left   <= serve_after;
        end
      end
    end
  end

  // BEAT PIPELINE
  // Stage 1 holds the beat on beat_read, stages 2 and 3 follow the FIFO's
  // address and macro cycles, and the beat data is ready in stage 4.
  localparam int STAGES = 4;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_channel;
  logic [STAGES-1:0] stage_single;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_channel <= '0;
      stage_single  <= '0;
    end else begin
      stage_valid[0]   <= serve;
      stage_channel[0] <= serve_channel;
      stage_single[0]  <= serve_single;
      // a FIFO that leaves live in this cycle ignores the beat_read
      stage_valid[1]   <= stage_valid[0] && link_live[stage_channel[0]];
      stage_channel[1] <= stage_channel[0];
      stage_single[1]  <= stage_single[0];
      for (int i = 2; i < STAGES; i++) begin
        stage_valid[i]   <= stage_valid[i-1];
        stage_channel[i] <= stage_channel[i-1];
        stage_single[i]  <= stage_single[i-1];
      end
    end
  end

  // OUTPUT REGISTERS
  logic [63:0] beat;

  always_comb begin
    beat = beat_data[stage_channel[STAGES-1]];
    if (stage_single[STAGES-1])
      beat[63:32] = '0;
    if (!stage_valid[STAGES-1])
      beat = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csi_valid <= 1'b0;
      csi_data  <= '0;
    end else begin
      csi_valid <= stage_valid[STAGES-1];
      csi_data  <= beat;
    end
  end

endmodule
