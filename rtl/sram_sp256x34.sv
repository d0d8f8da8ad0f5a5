module sram_sp256x34 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  // one access per cycle; read_data holds its value while enable is low
  fakeram7_256x34 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
