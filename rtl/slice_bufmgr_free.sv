module slice_bufmgr_free (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       take,
  input  logic       rewind,
  input  logic       rewind_next,
  input  logic       commit,
  output logic [7:0] take_addr,
  output logic       room,

  input  logic       release_a,
  input  logic [7:0] release_a_addr,
  input  logic       release_b,
  input  logic [7:0] release_b_addr
);

  localparam int DEPTH = 16;

  // free bitmap, one bit a payload word, 1 when free and not held in a slot
  logic [255:0] free_map;
  logic [255:0] load_mask;
  logic [255:0] release_mask;

  // each group of 16 holds its lowest free word in a slot, out of the bitmap
  logic [15:0]      slot_valid;
  logic [15:0][3:0] slot;
  logic [15:0]      group_pick;
  logic [15:0]      slot_load;
  logic             search;
  logic [3:0]       group_index;
  logic [3:0]       word_index;

  // each priority term is a wide OR of the lower bits, so it maps to a tree
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    for (int b = 0; b < 16; b++) begin
      lowest_one[b] = bits[b] && !(|(bits & 16'((32'd1 << b) - 1)));
    end
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    encode = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (one_hot[b]) begin
        encode = encode | 4'(b);
      end
    end
  endfunction

  assign group_pick = lowest_one(slot_valid) & {16{search}};

  always_comb begin
    group_index = 4'd0;
    word_index = 4'd0;
    for (int g = 0; g < 16; g++) begin
      if (group_pick[g]) begin
        group_index = group_index | 4'(g);
        word_index = word_index | slot[g];
      end
    end
  end

  // a picked slot reloads in the same edge, so one group can give a word every
  // cycle; the pick only enables the reload and stays out of the search path
  logic [15:0][15:0] lowest_free;
  logic [15:0]       group_free;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      lowest_free[g] = lowest_one(free_map[16*g +: 16]);
      group_free[g] = free_map[16*g +: 16] != 16'd0;
      slot_load[g] = !slot_valid[g] || group_pick[g];
      load_mask[16*g +: 16] = lowest_free[g] & {16{slot_load[g]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 16'd0;
    end else begin
      slot_valid <= (slot_valid & ~group_pick) | group_free;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (slot_load[g]) begin
        slot[g] <= encode(lowest_free[g]);
      end
    end
  end

  always_comb begin
    release_mask = 256'd0;
    if (release_a) begin
      release_mask[release_a_addr] = 1'b1;
    end
    if (release_b) begin
      release_mask[release_b_addr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {256{1'b1}};
    end else begin
      free_map <= (free_map & ~load_mask) | release_mask;
    end
  end

  // found address, pushed one cycle after the search
  logic       found_valid;
  logic [7:0] found_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= group_pick != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    found_addr <= {group_index, word_index};
  end

  // prefetched free addresses; entries of the open cell stay until commit
  logic [7:0] fifo [DEPTH];
  logic [4:0] write_ptr;
  logic [4:0] take_ptr;
  logic [4:0] commit_ptr;
  logic [4:0] take_from;
  logic [4:0] held;

  assign take_from = rewind ? commit_ptr : take_ptr;
  assign take_addr = fifo[take_from[3:0]];
  assign held = write_ptr - commit_ptr;

  // the space check is registered and assumes a pick in this cycle, so the FIFO
  // fills to 15 and the pointer arithmetic stays out of the search path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search <= 1'b0;
    end else begin
      search <= {1'b0, held} + {5'd0, found_valid} < 6'(DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid) begin
      fifo[write_ptr[3:0]] <= found_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      take_ptr <= 5'd0;
      commit_ptr <= 5'd0;
    end else begin
      if (found_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      take_ptr <= take_from + {4'd0, take};
      if (commit) begin
        commit_ptr <= take_from + {4'd0, take};
      end
    end
  end

  // Room follows a count of free words rather than the FIFO, because the search
  // brings one word a cycle and two words freed in one edge would reach the FIFO
  // an edge apart. A take counts at once and a release after three edges, as a
  // lone release would reach the FIFO. The words of a dropped cell count from
  // rewind_next, two edges before the rewind gives them back.
  logic [1:0]      release_count;
  logic [2:0][1:0] release_delay;
  logic [8:0]      free_count;
  logic [4:0]      open_words;
  logic [9:0]      free_plain;
  logic [9:0]      free_dropped;

  assign release_count = {1'b0, release_a} + {1'b0, release_b};
  assign open_words = take_ptr - commit_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_delay <= '0;
      free_count <= 9'd256;
    end else begin
      release_delay <= {release_delay[1:0], release_count};
      free_count <= free_count + {7'd0, release_delay[2]} + (rewind ? {4'd0, open_words} : 9'd0) - {8'd0, take};
    end
  end

  assign free_plain = {1'b0, free_count} + (rewind ? {5'd0, open_words} : 10'd0);
  assign free_dropped = {1'b0, free_count} + {5'd0, open_words} + {9'd0, take};

  // Five words can still arrive before a low rx_ready takes effect. rewind_next
  // comes late out of the framing checks of slice_classify, so it only picks one
  // of two compares made on registers.
  assign room = rewind_next ? free_dropped >= 10'd5 : free_plain >= 10'd5;

endmodule
