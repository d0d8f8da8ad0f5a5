module req_cdc (
  input  logic        scan_en,
  input  logic        core_clk,
  input  logic        core_stop,
  input  logic        core_clear,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [26:0] request_data,
  input  logic        fab_clk,
  input  logic        fab_stop,
  input  logic        fab_clear,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [31:0] req_data
);

  logic        fifo_valid;
  logic [26:0] fifo_data;
  logic        load;
  logic        output_valid;
  logic [26:0] output_data;
  logic        output_clk;

  cdc_fifo #(
    .WIDTH (27)
  ) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_stop  (core_stop),
    .write_clear (core_clear),
    .write_valid (request_valid),
    .write_ready (request_ready),
    .write_data  (request_data),
    .read_clk    (fab_clk),
    .read_stop   (fab_stop),
    .read_clear  (fab_clear),
    .read_valid  (fifo_valid),
    .read_pop    (load),
    .read_data   (fifo_data)
  );

  // output register
  assign load = fifo_valid & (!output_valid | req_ready);

  always_ff @(posedge fab_clk) begin
    if (fab_stop) begin
      output_valid <= 1'b0;
    end else if (load) begin
      output_valid <= 1'b1;
    end else if (req_ready) begin
      output_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk         (fab_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= fifo_data;
  end

  assign req_valid = output_valid & !fab_stop;
  assign req_data = {output_data[26:16], 5'b00000, output_data[15:0]};

endmodule
