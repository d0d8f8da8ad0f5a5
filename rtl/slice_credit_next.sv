module slice_credit_next (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write_en,
  input  logic [7:0] write_addr,
  input  logic [7:0] write_data,
  input  logic [7:0] read_addr,
  output logic [7:0] read_data
);

  logic [7:0] table_row [256];

  for (genvar row = 0; row < 256; row++) begin : gen_row
    logic       row_clk;
    logic [7:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_en && write_addr == 8'(row)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      entry <= write_data;
    end

    assign table_row[row] = entry;
  end

  assign read_data = table_row[read_addr];

endmodule
