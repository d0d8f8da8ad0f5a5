module slice_credit_req #(
  parameter int VOQS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [13:0] quantum,

  input  logic        flush,
  input  logic        hold,

  input  logic        add_valid,
  input  logic        add_set,
  input  logic [7:0]  add_voq,
  input  logic [1:0]  add_quanta,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [7:0]  req_voq,
  output logic [15:0] req_bytes
);

  logic [4:0]      held [256];
  logic [VOQS-1:0] waiting;
  logic            take_valid;
  logic [7:0]      take_voq;
  logic [4:0]      added;

  // merged count of the VOQ that gains quanta; quanta taken in the same cycle are already on their way
  logic [4:0] add_base;
  logic [5:0] add_sum;

  assign add_base = (take_valid && take_voq == add_voq) ? 5'd0 : held[add_voq];
  assign add_sum = {1'b0, add_base} + {4'd0, add_quanta};

  always_comb begin
    if (add_set) begin
      added = {3'd0, add_quanta};
    end else if (add_sum[5]) begin
      added = 5'd31;
    end else begin
      added = add_sum[4:0];
    end
  end

  // held quanta of each VOQ
  for (genvar voq = 0; voq < VOQS; voq++) begin : gen_held
    logic add_here;
    logic take_here;
    logic load;
    logic       held_clk;
    logic [4:0] entry;

    assign add_here = add_valid && add_voq == 8'(voq);
    assign take_here = take_valid && take_voq == 8'(voq);
    assign load = !rst_n || flush || add_here || take_here;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      if (!rst_n || flush) begin
        entry <= 5'd0;
      end else if (add_here) begin
        entry <= added;
      end else begin
        entry <= 5'd0;
      end
    end

    assign held[voq] = entry;
    assign waiting[voq] = |entry;
  end

  for (genvar voq = VOQS; voq < 256; voq++) begin : gen_absent
    assign held[voq] = 5'd0;
  end

  // round-robin over the VOQs with held quanta
  logic [7:0] pointer;
  logic       candidate_valid;
  logic [7:0] candidate;
  logic       pick;

  slice_sched_arbiter #(
    .COUNT (VOQS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (waiting),
    .pointer         (pointer),
    .candidate_valid (candidate_valid),
    .candidate       (candidate)
  );

  // the arbiter sees a taken count two cycles late, so a pick waits for the request register to drain
  assign pick = candidate_valid && !hold && !flush && !take_valid && !req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      take_valid <= 1'b0;
      pointer <= 8'd0;
    end else begin
      take_valid <= pick;
      if (pick) begin
        pointer <= candidate + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    take_voq <= candidate;
  end

  // request register
  logic [4:0]  taken;
  logic [18:0] product;

  assign taken = held[take_voq];
  assign product = 19'(taken) * 19'(quantum);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      req_valid <= 1'b0;
    end else if (take_valid) begin
      req_valid <= taken != 5'd0;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_voq <= take_voq;
    req_bytes <= (product > 19'd65535) ? 16'hffff : product[15:0];
  end

endmodule
