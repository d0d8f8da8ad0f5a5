module strip_status (
  input  logic            clk,
  input  logic [7:1]      west_reset,
  input  logic [7:1]      east_reset,
  input  logic [7:0][7:0] slice_events,
  input  logic [7:0][3:0] slice_latency,
  input  logic [7:0]      slice_ready,
  output logic [7:0][7:0] hub_events,
  output logic [7:0][3:0] hub_latency,
  output logic [7:0]      hub_ready
);

  // each slice has a lane of its own, one register at each depth from its tap to the hub
  for (genvar slice = 0; slice < 8; slice++) begin : g_lane
    localparam int STAGES = slice < 4 ? 7 - 2 * slice : 2 * slice - 7;

    logic [STAGES-1:0] lane_reset;

    if (slice < 4) begin : g_west
      assign lane_reset = west_reset[STAGES:1];
    end else begin : g_east
      assign lane_reset = east_reset[STAGES:1];
    end

    strip_delay #(
      .WIDTH  (13),
      .STAGES (STAGES)
    ) u_lane (
      .clk      (clk),
      .reset    (lane_reset),
      .in_data  ({slice_ready[slice], slice_latency[slice], slice_events[slice]}),
      .out_data ({hub_ready[slice], hub_latency[slice], hub_events[slice]})
    );
  end

endmodule
