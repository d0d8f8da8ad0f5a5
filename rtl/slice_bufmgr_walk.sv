module slice_bufmgr_walk (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       refuse,
  input  logic [7:0] refuse_first,
  input  logic [2:0] refuse_len,

  output logic       release_word,
  output logic [7:0] release_addr,
  input  logic [7:0] link_next,

  output logic       backlog
);

  localparam int DEPTH = 8;

  // acc_refuse comes late in the acceptance's compute cycle, so it is registered first
  logic       refused;
  logic [7:0] refused_first;
  logic [2:0] refused_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= refuse;
    end
  end

  always_ff @(posedge clk) begin
    refused_first <= refuse_first;
    refused_len <= refuse_len;
  end

  // refused cells waiting for the walk
  logic [7:0] queue_first [DEPTH];
  logic [2:0] queue_len [DEPTH];
  logic [3:0] push_ptr;
  logic [3:0] pop_ptr;
  logic       queue_valid;
  logic       pop;

  assign queue_valid = push_ptr != pop_ptr;

  always_ff @(posedge clk) begin
    if (refused) begin
      queue_first[push_ptr[2:0]] <= refused_first;
      queue_len[push_ptr[2:0]] <= refused_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr <= 4'd0;
      pop_ptr <= 4'd0;
    end else begin
      if (refused) begin
        push_ptr <= push_ptr + 4'd1;
      end
      if (pop) begin
        pop_ptr <= pop_ptr + 4'd1;
      end
    end
  end

  // one word a cycle along the link table; the next cell is loaded in the
  // cycle of the last word, so the lookup always starts from a register
  logic       busy;
  logic [7:0] walk_addr;
  logic [2:0] walk_left;
  logic       load;

  assign load = queue_valid && (!busy || walk_left == 3'd0);
  assign pop = load;
  assign release_word = busy;
  assign release_addr = walk_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= load || (busy && walk_left != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      walk_addr <= queue_first[pop_ptr[2:0]];
      walk_left <= queue_len[pop_ptr[2:0]];
    end else begin
      walk_addr <= link_next;
      walk_left <= walk_left - 3'd1;
    end
  end

  // hold rx_ready low while refused cells pile up
  assign backlog = (push_ptr - pop_ptr) >= 4'd4;

endmodule
