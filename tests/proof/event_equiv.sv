module event_equiv #(
  parameter int LOW_CYCLES = 3
) (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic [7:0] send
);

  logic       core_reset;
  logic [7:0] west_reset;
  logic [7:0] east_reset;
  logic [7:0] slice_rst_n;
  logic       fab_reset;
  logic       core_fifo_stop;
  logic       core_fifo_clear;
  logic       fab_fifo_stop;
  logic       fab_fifo_clear;
  logic       req_flush;
  logic       req_block;

  reset_sync u_reset_sync (
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (clk),
    .fab_rst_n       (1'b1),
    .core_reset      (core_reset),
    .west_reset      (west_reset),
    .east_reset      (east_reset),
    .slice_rst_n     (slice_rst_n),
    .fab_reset       (fab_reset),
    .core_fifo_stop  (core_fifo_stop),
    .core_fifo_clear (core_fifo_clear),
    .fab_fifo_stop   (fab_fifo_stop),
    .fab_fifo_clear  (fab_fifo_clear),
    .req_flush       (req_flush),
    .req_block       (req_block)
  );

  // each slice's reset pin register, write_send of slice_credit and the evt_tx_cell pin register of voq_slice,
  // written out here because the slice is too large for the proof; the gate copy of the pin register has no
  // reset
  logic [7:0] reset_n;
  logic [7:0] write_send;
  logic [7:0] gold_event;
  logic [7:0] gate_event;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      reset_n[slice] <= slice_rst_n[slice];
      if (!reset_n[slice]) begin
        write_send[slice] <= 1'b0;
        gold_event[slice] <= 1'b0;
      end else begin
        write_send[slice] <= send[slice];
        gold_event[slice] <= write_send[slice];
      end
      gate_event[slice] <= write_send[slice];
    end
  end

  logic [7:0][7:0] gold_events;
  logic [7:0][7:0] gate_events;
  logic [7:0][7:0] gold_hub_events;
  logic [7:0][7:0] gate_hub_events;
  logic [7:0][3:0] gold_latency;
  logic [7:0][3:0] gate_latency;
  logic [7:0]      gold_ready;
  logic [7:0]      gate_ready;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    assign gold_events[slice] = {6'd0, gold_event[slice], 1'b0};
    assign gate_events[slice] = {6'd0, gate_event[slice], 1'b0};
  end

  strip_status u_gold (
    .clk           (clk),
    .west_reset    (west_reset[7:1]),
    .east_reset    (east_reset[7:1]),
    .slice_events  (gold_events),
    .slice_latency ('0),
    .slice_ready   ('0),
    .hub_events    (gold_hub_events),
    .hub_latency   (gold_latency),
    .hub_ready     (gold_ready)
  );

  strip_status u_gate (
    .clk           (clk),
    .west_reset    (west_reset[7:1]),
    .east_reset    (east_reset[7:1]),
    .slice_events  (gate_events),
    .slice_latency ('0),
    .slice_ready   ('0),
    .hub_events    (gate_hub_events),
    .hub_latency   (gate_latency),
    .hub_ready     (gate_ready)
  );

  // core_rst_n is low from the start, and each time it is low it stays low for LOW_CYCLES edges or more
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
    assert (gold_hub_events == gate_hub_events);
  end

endmodule
