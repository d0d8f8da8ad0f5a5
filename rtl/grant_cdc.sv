module grant_cdc (
  input  logic        scan_en,
  input  logic        fab_clk,
  input  logic        fab_stop,
  input  logic        fab_clear,
  input  logic        core_ready_fab,
  input  logic        gnt_valid,
  output logic        gnt_ready,
  // bits [20:15] carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] gnt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        core_clk,
  input  logic        core_stop,
  input  logic        core_clear,
  output logic        grant_valid,
  input  logic        grant_pop,
  output logic [25:0] grant_data
);

  logic fifo_ready;

  assign gnt_ready = fifo_ready & core_ready_fab;

  cdc_fifo #(
    .WIDTH (26)
  ) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (fab_clk),
    .write_stop  (fab_stop),
    .write_clear (fab_clear),
    .write_valid (gnt_valid & core_ready_fab),
    .write_ready (fifo_ready),
    .write_data  ({gnt_data[31:21], gnt_data[14:0]}),
    .read_clk    (core_clk),
    .read_stop   (core_stop),
    .read_clear  (core_clear),
    .read_valid  (grant_valid),
    .read_pop    (grant_pop),
    .read_data   (grant_data)
  );

endmodule
