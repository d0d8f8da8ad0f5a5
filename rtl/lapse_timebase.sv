module lapse_timebase (
  input  logic        core_clk,
  input  logic        reset,
  input  logic [15:0] prescale,
  output logic        lapse_tick
);

  logic [16:0] count;
  logic        wrap;

  // count runs from 0 to prescale + 1, so a tick comes every prescale + 2 cycles
  assign wrap = count > {1'b0, prescale};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      count <= '0;
      lapse_tick <= 1'b0;
    end else begin
      count <= wrap ? 17'd0 : count + 17'd1;
      lapse_tick <= wrap;
    end
  end

endmodule
