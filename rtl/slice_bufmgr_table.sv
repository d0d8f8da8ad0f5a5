module slice_bufmgr_table #(
  parameter int WIDTH = 8,
  parameter int READS = 1
) (
  input  logic                         clk,
  input  logic                         scan_en,

  input  logic                         write,
  input  logic [7:0]                   write_addr,
  input  logic [WIDTH-1:0]             write_data,

  input  logic [READS-1:0][7:0]        read_addr,
  output logic [READS-1:0][WIDTH-1:0]  read_data
);

  logic [WIDTH-1:0] rows [256];

  // one clock gate a row
  for (genvar r = 0; r < 256; r++) begin : g_row
    logic             row_clk;
    logic             row_write;
    logic [WIDTH-1:0] row_data;

    assign row_write = write && (write_addr == 8'(r));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= write_data;
    end

    assign rows[r] = row_data;
  end

  for (genvar p = 0; p < READS; p++) begin : g_read
    assign read_data[p] = rows[read_addr[p]];
  end

endmodule
