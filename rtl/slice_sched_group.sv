module slice_sched_group (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] request,
  input  logic [3:0]  start,
  output logic        any,
  output logic [3:0]  first,
  output logic        masked_any,
  output logic [3:0]  masked_first
);

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  logic [15:0] masked;

  assign masked = request & (16'hffff << start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any <= 1'b0;
      first <= 4'd0;
      masked_any <= 1'b0;
      masked_first <= 4'd0;
    end else begin
      any <= |request;
      first <= lowest(request);
      masked_any <= |masked;
      masked_first <= lowest(masked);
    end
  end

endmodule
