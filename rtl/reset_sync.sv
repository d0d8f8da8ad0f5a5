module reset_sync (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       fab_clk,
  input  logic       fab_rst_n,
  output logic       core_reset,
  output logic [7:0] west_reset,
  output logic [7:0] east_reset,
  output logic [7:0] slice_rst_n,
  output logic       fab_reset,
  output logic       core_fifo_stop,
  output logic       core_fifo_clear,
  output logic       fab_fifo_stop,
  output logic       fab_fifo_clear,
  output logic       req_flush,
  output logic       req_block
);

  localparam int LATE_STAGES = 8;

  logic core_rst_n_synced;
  logic fab_rst_n_synced;
  logic core_reset_in_fab;
  logic fab_reset_in_core;
  logic [LATE_STAGES-1:0] core_late;
  logic [LATE_STAGES-1:0] fab_late;
  logic [6:0] west_chain;
  logic [6:0] east_chain;
  logic fab_reset_seen;
  logic [2:0] block_hold;

  // core_clk reset
  sync_bit u_core_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (core_rst_n_synced)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n_synced;
    core_late <= {core_late[LATE_STAGES-2:0], core_reset};
  end

  // fab_clk reset
  sync_bit u_fab_sync (
    .clk      (fab_clk),
    .async_in (fab_rst_n),
    .sync_out (fab_rst_n_synced)
  );

  always_ff @(posedge fab_clk) begin
    fab_reset <= !fab_rst_n_synced;
    fab_late <= {fab_late[LATE_STAGES-2:0], fab_reset};
  end

  // each reset seen in the other domain
  sync_bit u_core_to_fab (
    .clk      (fab_clk),
    .async_in (core_reset),
    .sync_out (core_reset_in_fab)
  );

  sync_bit u_fab_to_core (
    .clk      (core_clk),
    .async_in (fab_reset),
    .sync_out (fab_reset_in_core)
  );

  // crossing fifo sides
  // A side stops at once but clears its own pointers only LATE_STAGES cycles
  // later, so that the other side has stopped before it sees the pointer jump.
  assign core_fifo_stop = core_reset | core_late[LATE_STAGES-1] | fab_reset_in_core;
  assign core_fifo_clear = core_late[LATE_STAGES-1] | fab_reset_in_core;
  assign fab_fifo_stop = fab_reset | fab_late[LATE_STAGES-1] | core_reset_in_fab;
  assign fab_fifo_clear = fab_late[LATE_STAGES-1] | core_reset_in_fab;

  // north strip reset pipeline
  // Every depth has three registers loading the same value: a chain register
  // that feeds only the next depth, a tap for the strip registers of that
  // depth and, at a slice, a register for its core_rst_n. Each is an instance
  // of its own so that synthesis cannot merge them, or the two sides, into one
  // register whose net spans the strip.
  assign west_chain[0] = core_reset;
  assign east_chain[0] = core_reset;

  for (genvar depth = 1; depth < 8; depth++) begin : g_depth
    if (depth < 7) begin : g_chain
      strip_register u_west_chain (
        .clk      (core_clk),
        .in_data  (west_chain[depth-1]),
        .out_data (west_chain[depth])
      );

      strip_register u_east_chain (
        .clk      (core_clk),
        .in_data  (east_chain[depth-1]),
        .out_data (east_chain[depth])
      );
    end

    strip_register u_west_tap (
      .clk      (core_clk),
      .in_data  (west_chain[depth-1]),
      .out_data (west_reset[depth])
    );

    strip_register u_east_tap (
      .clk      (core_clk),
      .in_data  (east_chain[depth-1]),
      .out_data (east_reset[depth])
    );
  end

  assign west_reset[0] = core_reset;
  assign east_reset[0] = core_reset;

  // slice s sits at depth 7 - 2s in the west and 2s - 7 in the east
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    localparam int DEPTH = slice < 4 ? 7 - 2 * slice : 2 * slice - 7;

    logic slice_reset;

    strip_register u_slice (
      .clk      (core_clk),
      .in_data  (slice < 4 ? west_chain[DEPTH-1] : east_chain[DEPTH-1]),
      .out_data (slice_reset)
    );

    assign slice_rst_n[slice] = !slice_reset;
  end

  // request flush after a fab_clk reset
  // req_block covers the flush pulse and four cycles after it, so that no
  // request that a slice held before the flush is taken by the strip.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fab_reset_seen <= 1'b0;
      req_flush <= 1'b0;
      block_hold <= '0;
      req_block <= 1'b0;
    end else begin
      fab_reset_seen <= fab_reset_in_core;
      req_flush <= fab_reset_seen & !fab_reset_in_core;
      if (fab_reset_seen & !fab_reset_in_core) begin
        block_hold <= 3'd4;
      end else if (block_hold != 3'd0) begin
        block_hold <= block_hold - 3'd1;
      end
      req_block <= fab_reset_in_core | fab_reset_seen | (block_hold != 3'd0);
    end
  end

endmodule
