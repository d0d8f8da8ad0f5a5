module strip_config #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic [7:1]            west_reset,
  input  logic [7:1]            east_reset,
  input  logic [WIDTH-1:0]      hub_static,
  input  logic                  hub_tick,
  input  logic                  hub_flush,
  input  logic                  hub_block,
  output logic [7:0][WIDTH-1:0] slice_static,
  output logic [7:0]            slice_tick,
  output logic [7:0]            slice_flush,
  output logic [7:1]            west_block,
  output logic [7:1]            east_block
);

  logic [7:0][WIDTH-1:0] west_static;
  logic [7:0][WIDTH-1:0] east_static;
  logic [7:0]            west_tick;
  logic [7:0]            east_tick;
  logic [7:0]            west_flush;
  logic [7:0]            east_flush;
  logic [7:0]            west_block_at;
  logic [7:0]            east_block_at;

  assign west_static[0] = hub_static;
  assign east_static[0] = hub_static;
  assign west_tick[0] = hub_tick;
  assign east_tick[0] = hub_tick;
  assign west_flush[0] = hub_flush;
  assign east_flush[0] = hub_flush;
  assign west_block_at[0] = hub_block;
  assign east_block_at[0] = hub_block;

  // one register at every depth of each side; static fields take no reset
  // Each side's static register is an instance of its own. In one module the
  // two sides hold equal values and synthesis merged them into one chain,
  // which then drove slice 0 and slice 7 from the same register.
  for (genvar depth = 1; depth < 8; depth++) begin : g_depth
    strip_register #(
      .WIDTH (WIDTH)
    ) u_west_static (
      .clk      (clk),
      .in_data  (west_static[depth-1]),
      .out_data (west_static[depth])
    );

    strip_register #(
      .WIDTH (WIDTH)
    ) u_east_static (
      .clk      (clk),
      .in_data  (east_static[depth-1]),
      .out_data (east_static[depth])
    );

    always_ff @(posedge clk) begin
      if (west_reset[depth]) begin
        west_tick[depth] <= 1'b0;
        west_flush[depth] <= 1'b0;
        west_block_at[depth] <= 1'b0;
      end else begin
        west_tick[depth] <= west_tick[depth-1];
        west_flush[depth] <= west_flush[depth-1];
        west_block_at[depth] <= west_block_at[depth-1];
      end
    end

    always_ff @(posedge clk) begin
      if (east_reset[depth]) begin
        east_tick[depth] <= 1'b0;
        east_flush[depth] <= 1'b0;
        east_block_at[depth] <= 1'b0;
      end else begin
        east_tick[depth] <= east_tick[depth-1];
        east_flush[depth] <= east_flush[depth-1];
        east_block_at[depth] <= east_block_at[depth-1];
      end
    end
  end

  assign west_block = west_block_at[7:1];
  assign east_block = east_block_at[7:1];

  // slice taps
  for (genvar slice = 0; slice < 4; slice++) begin : g_west_tap
    assign slice_static[slice] = west_static[7-2*slice];
    assign slice_tick[slice] = west_tick[7-2*slice];
    assign slice_flush[slice] = west_flush[7-2*slice];
  end

  for (genvar slice = 4; slice < 8; slice++) begin : g_east_tap
    assign slice_static[slice] = east_static[2*slice-7];
    assign slice_tick[slice] = east_tick[2*slice-7];
    assign slice_flush[slice] = east_flush[2*slice-7];
  end

endmodule
