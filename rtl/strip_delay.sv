module strip_delay #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic [STAGES-1:0] reset,
  input  logic [WIDTH-1:0]  in_data,
  output logic [WIDTH-1:0]  out_data
);

  logic [WIDTH-1:0] link_data [STAGES+1];

  assign link_data[0] = in_data;

  // stage k sits at depth STAGES - k, and takes reset bit STAGES - 1 - k
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (reset[STAGES-1-stage]) begin
        link_data[stage+1] <= '0;
      end else begin
        link_data[stage+1] <= link_data[stage];
      end
    end
  end

  assign out_data = link_data[STAGES];

endmodule
