// Register ring node 1: byte pass-through, register file and CONTROL snapshot.
module evr_ring_node (
  input  logic        clk,                    // ring_clk
  input  logic        rst_n,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // snapshot exchange with the core
  input  logic        live,
  input  logic        snapshot_request,       // toggle, core_clk
  input  logic [1:0]  snapshot_status,        // core_clk, held with the request: {running, rate}
  output logic        snapshot_acknowledge,   // toggle
  output logic [1:0]  snapshot_control,       // held until the next request: {rate, run}

  // timestamp preset
  output logic [31:0] time_preset,            // held while time_load_request is high
  output logic        time_load_request,
  input  logic        time_load_acknowledge   // ref_clk
);

  localparam logic [2:0]  NODE_ADDRESS = 3'd1;
  localparam logic [15:0] IDENT        = 16'hEF01;

  localparam logic [3:0] REG_CONTROL   = 4'd0;
  localparam logic [3:0] REG_STATUS    = 4'd1;
  localparam logic [3:0] REG_TIME_LOW  = 4'd2;
  localparam logic [3:0] REG_TIME_HIGH = 4'd3;
  localparam logic [3:0] REG_IDENT     = 4'd4;

  logic [1:0]  position;                      // byte of the packet on ring_in
  logic        taken;                         // command byte of this packet seen out of reset
  logic        passing;                       // byte of a taken packet on ring_in
  logic [7:0]  command;                       // byte 0
  logic [7:0]  data_low;                      // byte 1
  logic [7:0]  read_high;                     // byte 2 of a read reply
  logic        addressed;
  logic        reading;
  logic        writing;
  logic [15:0] write_data;
  logic [15:0] read_data;

  logic [1:0]  control;                       // {rate, run}
  logic        pending;
  logic        changed;                       // CONTROL written since the last copy
  logic        status_rate;
  logic        status_running;
  logic [15:0] time_low;
  logic [15:0] time_high;
  logic        load_wanted;

  logic        request_sync;
  logic        copy;
  logic        load_acknowledge_sync;

  // PACKET FRAMING
  // A gap ends the packet. The byte count has no reset, so that it keeps the
  // framing of packets that run on across ring_rst_n, and a gap clears it
  // after power-up. A packet is taken only if its command byte arrived out of
  // reset: the rest of a packet cut by the reset is neither used nor passed.
  always_ff @(posedge clk) begin
    if (!ring_in_valid || position == 2'd2)
      position <= 2'd0;
    else
      position <= position + 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken    <= 1'b0;
      command  <= 8'h00;
      data_low <= 8'h00;
    end else begin
      if (ring_in_valid && position == 2'd0) begin
        taken   <= 1'b1;
        command <= ring_in_data;
      end
      if (ring_in_valid && position == 2'd1)
        data_low <= ring_in_data;
    end
  end

  assign passing    = ring_in_valid && (position == 2'd0 || taken);
  assign addressed  = taken && command[6:4] == NODE_ADDRESS;
  assign reading    = addressed && command[7];
  assign writing    = ring_in_valid && position == 2'd2 && addressed && !command[7];
  assign write_data = {ring_in_data, data_low};

  // REGISTER READ
  always_comb begin
    case (command[3:0])
      REG_CONTROL:   read_data = {14'd0, control};
      REG_STATUS:    read_data = {13'd0, status_running, pending, status_rate};
      REG_TIME_LOW:  read_data = time_low;
      REG_TIME_HIGH: read_data = time_high;
      REG_IDENT:     read_data = IDENT;
      default:       read_data = 16'h0000;
    endcase
  end

  // RING OUTPUT
  // Both reply bytes come from one sample of the register, so a read never
  // returns halves of two STATUS values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
      read_high      <= 8'h00;
    end else begin
      ring_out_valid <= passing;

      if (!passing)
        ring_out_data <= 8'h00;
      else if (reading && position == 2'd1)
        ring_out_data <= read_data[7:0];
      else if (reading && position == 2'd2)
        ring_out_data <= read_high;
      else
        ring_out_data <= ring_in_data;

      if (position == 2'd1)
        read_high <= read_data[15:8];
    end
  end

  // REGISTER WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control   <= 2'b00;
      time_low  <= 16'h0000;
      time_high <= 16'h0000;
    end else if (writing) begin
      case (command[3:0])
        REG_CONTROL:   control   <= write_data[1:0];
        REG_TIME_LOW:  time_low  <= write_data;
        REG_TIME_HIGH: time_high <= write_data;
        default: ;
      endcase
    end
  end

  // CONTROL SNAPSHOT
  // A request means the core has applied the previous copy. If CONTROL was not
  // written after that copy, the core now runs the written value and pending
  // clears. A reset of either side leaves the core's settings unknown here, so
  // pending is set until a full exchange has completed.
  evr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (request_sync)
  );

  assign copy = live && request_sync != snapshot_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_control     <= 2'b00;
      status_rate          <= 1'b0;
      status_running       <= 1'b0;
      pending              <= 1'b1;
      changed              <= 1'b1;
    end else begin
      if (!live)
        snapshot_acknowledge <= 1'b0;
      else if (copy)
        snapshot_acknowledge <= ~snapshot_acknowledge;

      if (copy) begin
        snapshot_control <= control;
        status_rate      <= snapshot_status[0];
        status_running   <= snapshot_status[1];
      end

      if (!live || (writing && command[3:0] == REG_CONTROL)) begin
        pending <= 1'b1;
        changed <= 1'b1;
      end else if (copy) begin
        pending <= changed;
        changed <= 1'b0;
      end
    end
  end

  // TIMESTAMP PRESET
  // Four-phase handshake: a reset of either side drops its level and never
  // reads as a new load.
  evr_sync u_load_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (time_load_acknowledge),
    .q     (load_acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_load_request <= 1'b0;
      load_wanted       <= 1'b0;
    end else begin
      if (time_load_request && load_acknowledge_sync)
        time_load_request <= 1'b0;
      else if (!time_load_request && !load_acknowledge_sync && load_wanted)
        time_load_request <= 1'b1;

      if (writing && command[3:0] == REG_TIME_HIGH)
        load_wanted <= 1'b1;
      else if (!time_load_request && !load_acknowledge_sync)
        load_wanted <= 1'b0;
    end
  end

  assign time_preset = {time_high, time_low};

endmodule
