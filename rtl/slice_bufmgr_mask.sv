module slice_bufmgr_mask (
  input  logic clk,
  input  logic rst_n,
  output logic mask_open
);

  always_ff @(posedge clk) begin
    mask_open <= rst_n;
  end

endmodule
