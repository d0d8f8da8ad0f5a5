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

  // each read is an and-or over one-hot row selects shared by every bit
  for (genvar p = 0; p < READS; p++) begin : g_read
    logic [15:0]  high_select;
    logic [15:0]  low_select;
    logic [WIDTH-1:0] terms [256];

    for (genvar i = 0; i < 16; i++) begin : g_select
      assign high_select[i] = read_addr[p][7:4] == 4'(i);
      assign low_select[i] = read_addr[p][3:0] == 4'(i);
    end

    always_comb begin
      read_data[p] = '0;
      for (int r = 0; r < 256; r++) begin
        read_data[p] = read_data[p] | (rows[r] & {WIDTH{high_select[r / 16] && low_select[r % 16]}});
      end
    end
  end

endmodule
