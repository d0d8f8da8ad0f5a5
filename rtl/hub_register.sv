module hub_register #(
  parameter int               WIDTH   = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // the gate opens in reset too, or the synchronous reset would never reach the flops
  clock_gate u_gate (
    .clk         (clk),
    .enable      (write | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      value <= DEFAULT;
    end else begin
      value <= data;
    end
  end

endmodule
