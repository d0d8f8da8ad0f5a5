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
  logic [7:0]       lane_pop;
  logic [7:0][23:0] lane_data;
  logic [2:0]       last;
  logic [2:0]       chosen;
  logic             found;
  logic             merge_ready;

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
      .out_ready (lane_pop[slice]),
      .out_data  (lane_data[slice])
    );
  end

  // round robin from the slice after the last one taken
  always_comb begin
    found = 1'b0;
    chosen = last;
    for (int offset = 1; offset <= 8; offset++) begin
      if (!found && lane_valid[3'(last + 3'(offset))]) begin
        found = 1'b1;
        chosen = 3'(last + 3'(offset));
      end
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_pop
    assign lane_pop[slice] = found & merge_ready & (chosen == 3'(slice));
  end

  always_ff @(posedge core_clk) begin
    if (hub_reset) begin
      last <= 3'd7;
    end else if (found & merge_ready) begin
      last <= chosen;
    end
  end

  strip_stage #(
    .WIDTH (27)
  ) u_merge (
    .clk       (core_clk),
    .reset     (hub_reset),
    .flush     (hub_block),
    .scan_en   (scan_en),
    .in_valid  (found),
    .in_ready  (merge_ready),
    .in_data   ({chosen, lane_data[chosen]}),
    .out_valid (request_valid),
    .out_ready (request_ready),
    .out_data  (request_data)
  );

endmodule
