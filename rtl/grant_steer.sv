module grant_steer #(
  parameter int VOQS = 256
) (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic [7:0]       west_reset,
  input  logic [7:0]       east_reset,
  input  logic             grant_valid,
  output logic             grant_pop,
  input  logic [25:0]      grant_data,
  output logic [7:0]       slice_gnt_valid,
  input  logic [7:0]       slice_gnt_ready,
  output logic [7:0][7:0]  slice_gnt_voq,
  output logic [7:0][14:0] slice_gnt_bytes
);

  logic [2:0] grant_slice;
  logic [7:0] grant_voq;
  logic       discard;
  logic       east;
  logic [1:0] side_in_valid;
  logic [1:0] side_in_ready;

  // hub decode
  assign grant_slice = grant_data[25:23];
  assign grant_voq = grant_data[22:15];
  assign discard = {1'b0, grant_voq} >= 9'(VOQS);
  assign east = grant_slice[2];
  assign side_in_valid[0] = grant_valid & !discard & !east;
  assign side_in_valid[1] = grant_valid & !discard & east;
  assign grant_pop = grant_valid & (discard | (east ? side_in_ready[1] : side_in_ready[0]));

  // one chain per side, depth 0 at the hub, slice taps at odd depths
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [7:0]       stage_in_valid;
    logic [7:0]       stage_in_ready;
    logic [7:0][24:0] stage_in_data;
    logic [7:0]       stage_out_valid;
    logic [7:0]       stage_out_ready;
    logic [7:0][24:0] stage_out_data;
    logic [7:0]       stage_reset;

    assign stage_reset = side == 0 ? west_reset : east_reset;
    assign stage_in_valid[0] = side_in_valid[side];
    assign side_in_ready[side] = stage_in_ready[0];
    assign stage_in_data[0] = {grant_slice[1:0], grant_data[22:0]};

    for (genvar depth = 0; depth < 8; depth++) begin : g_depth
      strip_stage #(
        .WIDTH (25)
      ) u_stage (
        .clk       (core_clk),
        .reset     (stage_reset[depth]),
        .flush     (1'b0),
        .scan_en   (scan_en),
        .in_valid  (stage_in_valid[depth]),
        .in_ready  (stage_in_ready[depth]),
        .in_data   (stage_in_data[depth]),
        .out_valid (stage_out_valid[depth]),
        .out_ready (stage_out_ready[depth]),
        .out_data  (stage_out_data[depth])
      );

      if (depth % 2 == 0) begin : g_pass
        assign stage_in_valid[depth+1] = stage_out_valid[depth];
        assign stage_out_ready[depth] = stage_in_ready[depth+1];
        assign stage_in_data[depth+1] = stage_out_data[depth];
      end else begin : g_tap
        localparam int LANE = side == 0 ? 3 - (depth - 1) / 2 : (depth - 1) / 2;
        localparam int SLICE = 4 * side + LANE;

        logic here;

        assign here = stage_out_data[depth][24:23] == 2'(LANE);
        assign slice_gnt_valid[SLICE] = stage_out_valid[depth] & here;
        assign slice_gnt_voq[SLICE] = stage_out_data[depth][22:15];
        assign slice_gnt_bytes[SLICE] = stage_out_data[depth][14:0];

        if (depth < 7) begin : g_forward
          assign stage_in_valid[depth+1] = stage_out_valid[depth] & !here;
          assign stage_out_ready[depth] = here ? slice_gnt_ready[SLICE] : stage_in_ready[depth+1];
          assign stage_in_data[depth+1] = stage_out_data[depth];
        end else begin : g_last
          assign stage_out_ready[depth] = here & slice_gnt_ready[SLICE];
        end
      end
    end
  end

endmodule
