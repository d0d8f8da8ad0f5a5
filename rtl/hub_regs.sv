module hub_regs #(
  parameter int VOQS = 256
) (
  input  logic            core_clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            access_request,
  input  logic [6:0]      access_word,
  input  logic            access_write,
  input  logic [31:0]     access_wdata,
  output logic            access_ack,
  output logic [31:0]     access_rdata,
  input  logic [7:0][7:0] slice_events,
  input  logic [7:0][3:0] slice_latency,
  input  logic [7:0]      slice_ready,
  output logic            core_ready,
  output logic [15:0]     lapse_prescale,
  output logic [6:0]      cfg_lapse_limit,
  output logic [13:0]     cfg_quantum,
  output logic [13:0]     cfg_depth_limit,
  output logic [31:0]     cfg_dest_enable
);

  localparam logic [31:0] ID_VALUE = 32'h564F_5101;
  localparam logic [31:0] PARAMS_VALUE = {12'd0, 4'd8, 7'd0, 9'(VOQS)};

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_PARAMS = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_PRESCALE = 6'h04;
  localparam logic [5:0] WORD_LIMIT = 6'h05;
  localparam logic [5:0] WORD_QUANTUM = 6'h06;
  localparam logic [5:0] WORD_DEPTH = 6'h07;
  localparam logic [5:0] WORD_DEST = 6'h08;
  localparam logic [5:0] WORD_LATENCY = 6'h0C;

  localparam logic [13:0] QUANTUM_FLOOR = 14'd352;

  logic        request_synced;
  logic        start;
  logic        write_start;
  logic [31:0] read_value;
  logic [6:0]  lapse_limit;
  logic [31:0] latency_max;
  logic [7:0][7:0][31:0] counter;

  // access handshake
  sync_bit u_request_sync (
    .clk      (core_clk),
    .async_in (access_request),
    .sync_out (request_synced)
  );

  assign start = request_synced & !access_ack & core_ready;
  assign write_start = start & access_write;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      access_ack <= 1'b0;
    end else if (start) begin
      access_ack <= 1'b1;
    end else if (!request_synced) begin
      access_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &slice_ready;
    end
  end

  // configuration registers
  hub_register #(
    .WIDTH   (16),
    .DEFAULT (16'h00FE)
  ) u_prescale (
    .clk     (core_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (write_start && access_word == {1'b0, WORD_PRESCALE}),
    .data    (access_wdata[15:0]),
    .value   (lapse_prescale)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      lapse_limit <= 7'd8;
    end else if (write_start && access_word == {1'b0, WORD_LIMIT}) begin
      lapse_limit <= access_wdata[6:0];
    end
  end

  assign cfg_lapse_limit = lapse_limit == 7'd0 ? 7'd1 : lapse_limit;

  hub_register #(
    .WIDTH   (14),
    .DEFAULT (QUANTUM_FLOOR)
  ) u_quantum (
    .clk     (core_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (write_start && access_word == {1'b0, WORD_QUANTUM}),
    .data    (access_wdata[13:0] < QUANTUM_FLOOR ? QUANTUM_FLOOR : access_wdata[13:0]),
    .value   (cfg_quantum)
  );

  hub_register #(
    .WIDTH   (14),
    .DEFAULT (14'd8192)
  ) u_depth (
    .clk     (core_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (write_start && access_word == {1'b0, WORD_DEPTH}),
    .data    (access_wdata[13:0]),
    .value   (cfg_depth_limit)
  );

  hub_register #(
    .WIDTH   (32),
    .DEFAULT (32'hFFFF_FFFF)
  ) u_dest (
    .clk     (core_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (write_start && access_word == {1'b0, WORD_DEST}),
    .data    (access_wdata),
    .value   (cfg_dest_enable)
  );

  // latency maximum; a write clears it and keeps the sample of the same cycle
  for (genvar slice = 0; slice < 8; slice++) begin : g_latency
    always_ff @(posedge core_clk) begin
      if (reset) begin
        latency_max[4*slice+:4] <= 4'd0;
      end else if (write_start && access_word == {1'b0, WORD_LATENCY}) begin
        latency_max[4*slice+:4] <= slice_latency[slice];
      end else if (slice_latency[slice] > latency_max[4*slice+:4]) begin
        latency_max[4*slice+:4] <= slice_latency[slice];
      end
    end
  end

  // event counters
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    for (genvar event_index = 0; event_index < 8; event_index++) begin : g_event
      logic        counter_clk;
      logic [31:0] count;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (slice_events[slice][event_index] | reset),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (reset) begin
          count <= '0;
        end else begin
          count <= count + 32'd1;
        end
      end

      assign counter[slice][event_index] = count;
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (access_word[6]) begin
      read_value = counter[access_word[5:3]][access_word[2:0]];
    end else begin
      case (access_word[5:0])
        WORD_ID: read_value = ID_VALUE;
        WORD_PARAMS: read_value = PARAMS_VALUE;
        WORD_STATUS: read_value = {31'd0, core_ready};
        WORD_PRESCALE: read_value = {16'd0, lapse_prescale};
        WORD_LIMIT: read_value = {25'd0, lapse_limit};
        WORD_QUANTUM: read_value = {18'd0, cfg_quantum};
        WORD_DEPTH: read_value = {18'd0, cfg_depth_limit};
        WORD_DEST: read_value = cfg_dest_enable;
        WORD_LATENCY: read_value = latency_max;
        default: read_value = '0;
      endcase
    end
  end

  hub_register #(
    .WIDTH   (32),
    .DEFAULT (32'd0)
  ) u_rdata (
    .clk     (core_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (start),
    .data    (read_value),
    .value   (access_rdata)
  );

endmodule
