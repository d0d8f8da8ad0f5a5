module block_equiv #(
  parameter int LOW_CYCLES = 2
) (
  input  logic clk,
  input  logic core_rst_n,
  input  logic hub_tick,
  input  logic hub_flush,
  input  logic hub_block,
  input  logic request_ready,
  input  logic [2:0] mutant_depth
);

  logic       core_reset;
  logic [7:0] west_reset;
  logic [7:0] east_reset;
  logic [7:0] slice_rst_n;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset_sync (
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (clk),
    .fab_rst_n       (1'b1),
    .core_reset      (core_reset),
    .west_reset      (west_reset),
    .east_reset      (east_reset),
    .slice_rst_n     (slice_rst_n),
    .fab_reset       (),
    .core_fifo_stop  (),
    .core_fifo_clear (),
    .fab_fifo_stop   (),
    .fab_fifo_clear  (),
    .req_flush       (),
    .req_block       ()
  );

  // the same strip and request merge on both sides, over the slices' own request pin stages
  logic [7:0]       gold_flush;
  logic [7:1]       gold_west_block;
  logic [7:1]       gold_east_block;
  logic [7:0]       gold_req_valid;
  logic [7:0]       gold_req_ready;
  logic [7:0][7:0]  gold_req_voq;
  logic [7:0][15:0] gold_req_bytes;
  logic             gold_request_valid;
  logic [26:0]      gold_request_data;

  logic [7:0]       gate_flush;
  logic [7:1]       gate_west_block;
  logic [7:1]       gate_east_block;
  logic [7:0]       gate_req_valid;
  logic [7:0]       gate_req_ready;
  logic [7:0][7:0]  gate_req_voq;
  logic [7:0][15:0] gate_req_bytes;
  logic             gate_request_valid;
  logic [26:0]      gate_request_data;

  strip_config #(
    .WIDTH (1)
  ) u_gold_config (
    .clk          (clk),
    .west_reset   (west_reset[7:1]),
    .east_reset   (east_reset[7:1]),
    .hub_static   (1'b0),
    .hub_tick     (hub_tick),
    .hub_flush    (hub_flush),
    .hub_block    (hub_block),
    .slice_static (),
    .slice_tick   (),
    .slice_flush  (gold_flush),
    .west_block   (gold_west_block),
    .east_block   (gold_east_block)
  );

  strip_config #(
    .WIDTH (1)
  ) u_gate_config (
    .clk          (clk),
    .west_reset   (west_reset[7:1]),
    .east_reset   (east_reset[7:1]),
    .hub_static   (1'b0),
    .hub_tick     (hub_tick),
    .hub_flush    (hub_flush),
    .hub_block    (hub_block),
    .slice_static (),
    .slice_tick   (),
    .slice_flush  (gate_flush),
    .west_block   (gate_west_block),
    .east_block   (gate_east_block)
  );

  req_merge u_gold_merge (
    .core_clk        (clk),
    .scan_en         (1'b0),
    .hub_reset       (core_reset),
    .hub_block       (hub_block),
    .west_reset      (west_reset[7:1]),
    .east_reset      (east_reset[7:1]),
    .west_block      (gold_west_block),
    .east_block      (gold_east_block),
    .slice_req_valid (gold_req_valid),
    .slice_req_ready (gold_req_ready),
    .slice_req_voq   (gold_req_voq),
    .slice_req_bytes (gold_req_bytes),
    .request_valid   (gold_request_valid),
    .request_ready   (request_ready),
    .request_data    (gold_request_data)
  );

  req_merge u_gate_merge (
    .core_clk        (clk),
    .scan_en         (1'b0),
    .hub_reset       (core_reset),
    .hub_block       (hub_block),
    .west_reset      (west_reset[7:1]),
    .east_reset      (east_reset[7:1]),
    .west_block      (gate_west_block),
    .east_block      (gate_east_block),
    .slice_req_valid (gate_req_valid),
    .slice_req_ready (gate_req_ready),
    .slice_req_voq   (gate_req_voq),
    .slice_req_bytes (gate_req_bytes),
    .request_valid   (gate_request_valid),
    .request_ready   (request_ready),
    .request_data    (gate_request_data)
  );

  // The slices' units are black boxes whose outputs are free and the same on both sides, and their inputs are
  // asserted equal, so only the slices' own pin registers are compared.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    voq_slice u_gold (
      .core_clk         (clk),
      .core_rst_n       (slice_rst_n[slice]),
      .rx_valid         (1'b0),
      .rx_ready         (),
      .rx_data          ('0),
      .rx_sop           (1'b0),
      .rx_eop           (1'b0),
      .rx_empty         ('0),
      .rx_tag           ('0),
      .tx_valid         (),
      .tx_data          (),
      .tx_sop           (),
      .tx_eop           (),
      .tx_empty         (),
      .tx_trim          (),
      .tx_tag           (),
      .tx_credit        (1'b0),
      .gnt_valid        (1'b0),
      .gnt_ready        (),
      .gnt_voq          ('0),
      .gnt_bytes        ('0),
      .req_valid        (gold_req_valid[slice]),
      .req_ready        (gold_req_ready[slice]),
      .req_voq          (gold_req_voq[slice]),
      .req_bytes        (gold_req_bytes[slice]),
      .req_flush        (gold_flush[slice]),
      .cfg_lapse_limit  ('0),
      .cfg_quantum      ('0),
      .cfg_depth_limit  ('0),
      .cfg_dest_enable  ('0),
      .lapse_tick       (1'b0),
      .evt_rx_cell      (),
      .evt_tx_cell      (),
      .evt_trim         (),
      .evt_drop_framing (),
      .evt_drop_route   (),
      .evt_drop_limit   (),
      .evt_drop_header  (),
      .evt_grant_sat    (),
      .sts_latency      (),
      .sts_ready        (),
      .scan_en          (1'b0),
      .scan_in          ('0),
      .scan_out         ()
    );

    voq_slice u_gate (
      .core_clk         (clk),
      .core_rst_n       (slice_rst_n[slice]),
      .rx_valid         (1'b0),
      .rx_ready         (),
      .rx_data          ('0),
      .rx_sop           (1'b0),
      .rx_eop           (1'b0),
      .rx_empty         ('0),
      .rx_tag           ('0),
      .tx_valid         (),
      .tx_data          (),
      .tx_sop           (),
      .tx_eop           (),
      .tx_empty         (),
      .tx_trim          (),
      .tx_tag           (),
      .tx_credit        (1'b0),
      .gnt_valid        (1'b0),
      .gnt_ready        (),
      .gnt_voq          ('0),
      .gnt_bytes        ('0),
      .req_valid        (gate_req_valid[slice]),
      .req_ready        (gate_req_ready[slice]),
      .req_voq          (gate_req_voq[slice]),
      .req_bytes        (gate_req_bytes[slice]),
      .req_flush        (gate_flush[slice]),
      .cfg_lapse_limit  ('0),
      .cfg_quantum      ('0),
      .cfg_depth_limit  ('0),
      .cfg_dest_enable  ('0),
      .lapse_tick       (1'b0),
      .evt_rx_cell      (),
      .evt_tx_cell      (),
      .evt_trim         (),
      .evt_drop_framing (),
      .evt_drop_route   (),
      .evt_drop_limit   (),
      .evt_drop_header  (),
      .evt_grant_sat    (),
      .sts_latency      (),
      .sts_ready        (),
      .scan_en          (1'b0),
      .scan_in          ('0),
      .scan_out         ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // the depth of the mutated register is free but fixed, and 0 leaves the strip as it is
  logic [2:0] depth_before;
  logic       started;

  always_ff @(posedge clk) begin
    depth_before <= mutant_depth;
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assume (mutant_depth == depth_before);
    end
  end

  // A reset must be held low for at least 16 cycles ("Clocks and resets" in the interface specification), and
  // the proof needs LOW_CYCLES. core_rst_n is low from the start.
  logic [4:0] low_count;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      low_count <= 5'd0;
    end else if (low_count != 5'(LOW_CYCLES)) begin
      low_count <= low_count + 5'd1;
    end
    reset_seen <= reset_seen || low_count == 5'(LOW_CYCLES);
  end

  always_comb begin
    if (core_rst_n) begin
      assume (low_count == 5'(LOW_CYCLES) || (low_count == 5'd0 && reset_seen));
    end
  end

  // Every register of the reset tree delays core_reset by its depth, so a reset is seen at each depth for as
  // many cycles as at the hub. These close the induction over the tree's length.
  logic [9:0] reset_line;

  assign reset_line = {east_reset[7], u_reset_sync.east_chain[6:1], core_reset,
                       !u_reset_sync.core_rst_n_synced, !u_reset_sync.u_core_sync.first_stage};

  always_comb begin
    assert (!u_reset_sync.u_core_sync.first_stage || low_count == 5'd0);
    assert (!(reset_line[0] && !reset_line[1]) || low_count == 5'd1 || LOW_CYCLES == 1);
    for (int depth = 1; depth < 9; depth++) begin
      assert (!(reset_line[depth] && !reset_line[depth-1] && !reset_line[depth+1]) || LOW_CYCLES == 1);
    end
    for (int depth = 1; depth < 7; depth++) begin
      assert (east_reset[depth] == u_reset_sync.east_chain[depth]);
      assert (west_reset[depth] == u_reset_sync.west_chain[depth]);
      assert (u_reset_sync.west_chain[depth] == u_reset_sync.east_chain[depth]);
    end
    assert (west_reset[7] == east_reset[7]);
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_reset_check
    localparam int DEPTH = slice < 4 ? 7 - 2 * slice : 2 * slice - 7;

    always_comb begin
      assert (slice_rst_n[slice] == !east_reset[DEPTH]);
      assert (g_slice[slice].u_gold.reset_n == g_slice[slice].u_gate.reset_n);
    end
  end

  // the mutated register of the strip may differ only after an edge that reset it
  logic [7:1] east_reset_before;

  always_ff @(posedge clk) begin
    east_reset_before <= east_reset[7:1];
  end

  always_comb begin
    assert (u_gold_config.west_tick == u_gate_config.west_tick);
    assert (u_gold_config.east_tick == u_gate_config.east_tick);
    assert (u_gold_config.west_flush == u_gate_config.west_flush);
    assert (u_gold_config.east_flush == u_gate_config.east_flush);
    assert (u_gold_config.west_block_at == u_gate_config.west_block_at);
    assert (((u_gold_config.east_block_at ^ u_gate_config.east_block_at) & {east_reset_before, 1'b0}) ==
            (u_gold_config.east_block_at ^ u_gate_config.east_block_at));
  end

  // request path at the hub and the slices' pins
  always_comb begin
    assert (gold_request_valid == gate_request_valid);
    assert (!gold_request_valid || gold_request_data == gate_request_data);
    assert (gold_req_valid == gate_req_valid);
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_check
    always_comb begin
      assert (!gold_req_valid[slice] || gold_req_voq[slice] == gate_req_voq[slice]);
      assert (!gold_req_valid[slice] || gold_req_bytes[slice] == gate_req_bytes[slice]);
    end
  end

  // Every request register holds the same request on both sides. These close the induction, since a lane can
  // hold a request for as long as request_ready stays low.
  `define SAME_STAGE(path) \
    assert (u_gold_merge.path.main_valid == u_gate_merge.path.main_valid); \
    assert (u_gold_merge.path.skid_valid == u_gate_merge.path.skid_valid); \
    assert (!u_gold_merge.path.main_valid || u_gold_merge.path.main_data == u_gate_merge.path.main_data); \
    assert (!u_gold_merge.path.skid_valid || u_gold_merge.path.skid_data == u_gate_merge.path.skid_data);

  always_comb begin
    `SAME_STAGE(u_gather)
    `SAME_STAGE(u_merge)
    assert (u_gold_merge.grant == u_gate_merge.grant);
    assert (u_gold_merge.above_last == u_gate_merge.above_last);
    assert (u_gold_merge.held == u_gate_merge.held);
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_lane_check
    localparam int STAGES = slice < 4 ? 7 - 2 * slice : 2 * slice - 7;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_check
      always_comb begin
        `SAME_STAGE(g_lane[slice].u_lane.g_stage[stage].u_stage)
      end
    end

    always_comb begin
      assert (g_slice[slice].u_gold.grant_valid == g_slice[slice].u_gate.grant_valid);
      assert (g_slice[slice].u_gold.grant_skid_valid == g_slice[slice].u_gate.grant_skid_valid);
      assert (g_slice[slice].u_gold.gnt_ready == g_slice[slice].u_gate.gnt_ready);
      assert (!g_slice[slice].u_gold.grant_valid
              || g_slice[slice].u_gold.grant_data == g_slice[slice].u_gate.grant_data);
      assert (!g_slice[slice].u_gold.grant_skid_valid
              || g_slice[slice].u_gold.grant_skid_data == g_slice[slice].u_gate.grant_skid_data);
      assert (g_slice[slice].u_gold.request_skid_valid == g_slice[slice].u_gate.request_skid_valid);
      assert (!g_slice[slice].u_gold.request_skid_valid
              || g_slice[slice].u_gold.request_skid_data == g_slice[slice].u_gate.request_skid_data);
    end
  end

endmodule
