module slice_credit_bank #(
  parameter int ROW_BITS = 6,
  localparam int LANE_BITS = 64 >> (8 - ROW_BITS),
  localparam int LANES = 1 << (8 - ROW_BITS)
) (
  input  logic                clk,

  input  logic                read_en,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [63:0]         forward_row,
  output logic [63:0]         recent_row,
  output logic [63:0]         stored_row,
  output logic [LANES-1:0]    forward_take,
  output logic [LANES-1:0]    history_take,

  input  logic [7:0]          next_write_voq,
  input  logic                write_en,
  input  logic [7:0]          write_voq,
  input  logic [LANE_BITS-1:0] write_data,
  input  logic [LANE_BITS-1:0] write_bits,
  input  logic                forward_en,
  input  logic [LANE_BITS-1:0] forward_data,

  input  logic                clear_en,
  input  logic [ROW_BITS-1:0] clear_row
);

  localparam int SELECT_BITS = 8 - ROW_BITS;

  logic [ROW_BITS-1:0]    write_row;
  logic [SELECT_BITS-1:0] write_lane;
  logic [63:0]            lane_mask;
  logic [63:0]            macro_mask;
  logic [63:0]            macro_data;
  logic [ROW_BITS-1:0]    macro_row;
  logic                   macro_write;
  logic [63:0]            read_data;

  assign stored_row = read_data;

  assign write_row = write_voq[7 -: ROW_BITS];
  assign write_lane = write_voq[SELECT_BITS-1:0];
  assign lane_mask = {{(64 - LANE_BITS){1'b0}}, write_bits} << (LANE_BITS * write_lane);

  // clearing owns the write port until every row is written
  assign macro_write = clear_en || write_en;
  assign macro_row = clear_en ? clear_row : write_row;
  assign macro_mask = clear_en ? 64'hffff_ffff_ffff_ffff : lane_mask;
  assign macro_data = clear_en ? 64'd0 : {LANES{write_data}};

  if (ROW_BITS == 6) begin : gen_64
    sram_rf64x64 u_sram (
      .clk        (clk),
      .read_en    (read_en),
      .read_addr  (read_row),
      .read_data  (read_data),
      .write_en   (macro_write),
      .write_addr (macro_row),
      .write_data (macro_data),
      .write_mask (macro_mask)
    );
  end else begin : gen_128
    sram_rf128x64 u_sram (
      .clk        (clk),
      .read_en    (read_en),
      .read_addr  (read_row),
      .read_data  (read_data),
      .write_en   (macro_write),
      .write_addr (macro_row),
      .write_data (macro_data),
      .write_mask (macro_mask)
    );
  end

  // a read misses the writes of its own cycle and of the cycle after it. Both are matched against the row
  // in the read cycle, from the VOQ now being written and the VOQ that the operation in its compute stage will
  // write next, so that only an AND with forward_en is left in the forwarding cycle. A write whose data is
  // formed in its own cycle is left out of forward_en and forwarded by the parent to the readers that need it.
  logic [LANES-1:0]     match_next;
  logic [LANES-1:0]     match_history;
  logic [LANE_BITS-1:0] history_data;
  logic [LANE_BITS-1:0] history_bits;

  always_ff @(posedge clk) begin
    history_data <= write_data;
    history_bits <= write_bits;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_forward
    logic [7:0]           lane_voq;
    logic [LANE_BITS-1:0] stored;
    logic [LANE_BITS-1:0] after_history;

    assign lane_voq = 8'({read_row, SELECT_BITS'(lane)});

    always_ff @(posedge clk) begin
      if (read_en) begin
        match_next[lane] <= next_write_voq == lane_voq;
        match_history[lane] <= write_en && !clear_en && write_voq == lane_voq;
      end
    end

    assign stored = read_data[LANE_BITS*lane +: LANE_BITS];
    assign after_history = match_history[lane] ? (history_data & history_bits) | (stored & ~history_bits) : stored;
    assign recent_row[LANE_BITS*lane +: LANE_BITS] = after_history;

    always_comb begin
      if (forward_en && match_next[lane]) begin
        forward_row[LANE_BITS*lane +: LANE_BITS] = (forward_data & write_bits) | (after_history & ~write_bits);
      end else begin
        forward_row[LANE_BITS*lane +: LANE_BITS] = after_history;
      end
    end
  end

  assign forward_take = match_next & {LANES{forward_en}};
  assign history_take = match_history;

endmodule
