module req_merge (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             hub_reset,
  input  logic             hub_block,
  input  logic [7:1]       west_reset,
  input  logic [7:1]       east_reset,
  input  logic [7:1]       west_block,
  input  logic [7:1]       east_block,
  input  logic [7:0]       slice_req_valid,
  output logic [7:0]       slice_req_ready,
  input  logic [7:0][7:0]  slice_req_voq,
  input  logic [7:0][15:0] slice_req_bytes,
  output logic             request_valid,
  input  logic             request_ready,
  output logic [26:0]      request_data
);

  logic [7:0]       lane_valid;
  logic [7:0][23:0] lane_data;
  logic [7:0]       grant;
  logic [7:0]       candidate;
  logic [7:0]       after_last;
  logic [7:0]       above_last;
  logic [7:0]       pick;
  logic [7:0]       past_pick;
  logic             allow;
  logic [2:0]       held;
  logic [2:0]       chosen;
  logic [23:0]      chosen_data;
  logic             gather_valid;
  logic             gather_ready;
  logic             gather_push;
  logic             merge_valid;
  logic             merge_ready;
  logic [26:0]      merge_data;
  logic             request_pop;

  // one lane per slice from its tap to the hub
  for (genvar slice = 0; slice < 8; slice++) begin : g_lane
    localparam int STAGES = slice < 4 ? 7 - 2 * slice : 2 * slice - 7;

    logic [STAGES-1:0] lane_reset;
    logic [STAGES-1:0] lane_block;

    if (slice < 4) begin : g_west
      assign lane_reset = west_reset[STAGES:1];
      assign lane_block = west_block[STAGES:1];
    end else begin : g_east
      assign lane_reset = east_reset[STAGES:1];
      assign lane_block = east_block[STAGES:1];
    end

    strip_lane #(
      .WIDTH  (24),
      .STAGES (STAGES)
    ) u_lane (
      .clk       (core_clk),
      .reset     (lane_reset),
      .flush     (lane_block),
      .scan_en   (scan_en),
      .in_valid  (slice_req_valid[slice]),
      .in_ready  (slice_req_ready[slice]),
      .in_data   ({slice_req_voq[slice], slice_req_bytes[slice]}),
      .out_valid (lane_valid[slice]),
      .out_ready (grant[slice]),
      .out_data  (lane_data[slice])
    );
  end

  // round robin from the slice after the last one taken
  // The grant is registered and pops its lane in the next cycle, so that no
  // path runs from a lane head through the arbiter and back across the strip.
  // The lane granted last is left out for one cycle because its valid does
  // not yet show that pop.
  assign candidate = lane_valid & ~grant;
  assign after_last = candidate & above_last;

  always_comb begin
    pick = '0;
    for (int slice = 7; slice >= 0; slice--) begin
      if (after_last != 8'd0 ? after_last[slice] : candidate[slice]) begin
        pick = 8'(1) << slice;
      end
    end
  end

  always_comb begin
    past_pick = '0;
    for (int slice = 1; slice < 8; slice++) begin
      past_pick[slice] = past_pick[slice-1] | pick[slice-1];
    end
  end

  // a grant only while the two output stages have room for it and the one before
  assign allow = !hub_block & (held + 3'(|grant) <= 3'd3);

  always_ff @(posedge core_clk) begin
    if (hub_reset | hub_block) begin
      grant <= '0;
    end else begin
      grant <= allow ? pick : 8'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hub_reset) begin
      above_last <= '0;
    end else if (allow & (pick != 8'd0)) begin
      above_last <= past_pick;
    end
  end

  // granted lane
  always_comb begin
    chosen = '0;
    chosen_data = '0;
    for (int slice = 0; slice < 8; slice++) begin
      chosen = chosen | ({3{grant[slice]}} & 3'(slice));
      chosen_data = chosen_data | ({24{grant[slice]}} & lane_data[slice]);
    end
  end

  // A lane flushed between its grant and its pop has nothing to give.
  assign gather_valid = |(grant & lane_valid);
  assign gather_push = gather_valid & gather_ready;
  assign request_pop = request_valid & request_ready;

  always_ff @(posedge core_clk) begin
    if (hub_reset | hub_block) begin
      held <= '0;
    end else begin
      held <= held + 3'(gather_push) - 3'(request_pop);
    end
  end

  strip_stage #(
    .WIDTH (27)
  ) u_gather (
    .clk       (core_clk),
    .reset     (hub_reset),
    .flush     (hub_block),
    .scan_en   (scan_en),
    .in_valid  (gather_valid),
    .in_ready  (gather_ready),
    .in_data   ({chosen, chosen_data}),
    .out_valid (merge_valid),
    .out_ready (merge_ready),
    .out_data  (merge_data)
  );

  strip_stage #(
    .WIDTH (27)
  ) u_merge (
    .clk       (core_clk),
    .reset     (hub_reset),
    .flush     (hub_block),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   (merge_data),
    .out_valid (request_valid),
    .out_ready (request_ready),
    .out_data  (request_data)
  );

endmodule
