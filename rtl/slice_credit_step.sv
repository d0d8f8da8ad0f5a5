module slice_credit_step #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [17:0] base,
  input  logic        [13:0] minus,
  input  logic signed [17:0] offset_below,
  input  logic signed [17:0] offset_zero,
  input  logic signed [17:0] offset_one,
  input  logic signed [17:0] offset_two,
  input  logic signed [17:0] offset_three,
  output logic signed [17:0] excess,
  output logic [1:0]         quanta,
  output logic               shortfall
);

  // offset_k is k quanta less the cell's bytes; the excess after k quanta reaches one quantum when the sum for k - 1 is not negative
  logic               enough_already;
  logic signed [17:0] sum_below;
  logic signed [17:0] sum_zero;
  logic signed [17:0] sum_one;
  logic signed [17:0] sum_two;
  logic signed [17:0] sum_three;

  // base less minus plus an offset as one carry-save step and one adder, so that the subtraction adds no
  // second carry chain
  function automatic logic signed [17:0] add3(input logic signed [17:0] first, input logic [13:0] less,
                                              input logic signed [17:0] offset);
    logic [17:0] other;
    logic [17:0] partial;
    logic [17:0] carry;
    other = ~{4'd0, less};
    partial = first ^ other ^ offset;
    carry = (first & other) | (first & offset) | (other & offset);
    add3 = $signed(partial + {carry[16:0], 1'b1});
  endfunction

  if (SUBTRACT) begin : gen_subtract
    assign sum_below = add3(base, minus, offset_below);
    assign sum_zero = add3(base, minus, offset_zero);
    assign sum_one = add3(base, minus, offset_one);
    assign sum_two = add3(base, minus, offset_two);
    assign sum_three = add3(base, minus, offset_three);
  end else begin : gen_plain
    assign sum_below = base + offset_below;
    assign sum_zero = base + offset_zero;
    assign sum_one = base + offset_one;
    assign sum_two = base + offset_two;
    assign sum_three = base + offset_three;
  end

  assign enough_already = !sum_below[17];

  always_comb begin
    shortfall = 1'b0;
    if (enough_already) begin
      quanta = 2'd0;
      excess = sum_zero;
    end else if (!sum_zero[17]) begin
      quanta = 2'd1;
      excess = sum_one;
    end else if (!sum_one[17]) begin
      quanta = 2'd2;
      excess = sum_two;
    end else begin
      quanta = 2'd3;
      excess = sum_three;
      shortfall = sum_two[17];
    end
  end

endmodule
