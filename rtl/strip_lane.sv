module strip_lane #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic [STAGES-1:0] reset,
  input  logic [STAGES-1:0] flush,
  input  logic              scan_en,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WIDTH-1:0]  in_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [WIDTH-1:0]  out_data
);

  logic             link_valid [STAGES+1];
  logic             link_ready [STAGES+1];
  logic [WIDTH-1:0] link_data [STAGES+1];

  assign link_valid[0] = in_valid;
  assign in_ready = link_ready[0];
  assign link_data[0] = in_data;

  // stage k sits at depth STAGES - k, and takes reset and flush bit STAGES - 1 - k
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    strip_stage #(
      .WIDTH (WIDTH)
    ) u_stage (
      .clk       (clk),
      .reset     (reset[STAGES-1-stage]),
      .flush     (flush[STAGES-1-stage]),
      .scan_en   (scan_en),
      .in_valid  (link_valid[stage]),
      .in_ready  (link_ready[stage]),
      .in_data   (link_data[stage]),
      .out_valid (link_valid[stage+1]),
      .out_ready (link_ready[stage+1]),
      .out_data  (link_data[stage+1])
    );
  end

  assign out_valid = link_valid[STAGES];
  assign link_ready[STAGES] = out_ready;
  assign out_data = link_data[STAGES];

endmodule
