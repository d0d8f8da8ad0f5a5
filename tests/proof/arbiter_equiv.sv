module arbiter_equiv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] request,
  input  logic [7:0]   pointer
);

  logic       gold_valid;
  logic [7:0] gold_candidate;
  logic       gate_valid;
  logic [7:0] gate_candidate;

  gold_arbiter u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .pointer         (pointer),
    .candidate_valid (gold_valid),
    .candidate       (gold_candidate)
  );

  gate_arbiter u_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .pointer         (pointer),
    .candidate_valid (gate_valid),
    .candidate       (gate_candidate)
  );

  always_comb begin
    assert (gold_valid == gate_valid);
    assert (!gold_valid || gold_candidate == gate_candidate);
  end

endmodule
