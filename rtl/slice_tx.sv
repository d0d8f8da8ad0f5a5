module slice_tx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         stream_valid,
  input  logic [255:0] stream_data,
  input  logic         stream_sop,
  input  logic         stream_eop,
  input  logic [4:0]   stream_empty,
  input  logic         stream_trim,
  input  logic [15:0]  stream_tag,

  input  logic         sel_valid,
  input  logic         dec_valid,
  input  logic         dec_trim,
  input  logic         res_valid,
  input  logic [3:0]   res_words,
  input  logic         hdr_slot,
  output logic [7:0]   link_credit,
  output logic [7:0]   decide_credit,

  output logic         tx_valid,
  output logic [255:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [4:0]   tx_empty,
  output logic         tx_trim,
  output logic [15:0]  tx_tag,
  input  logic         tx_credit,

  output logic [3:0]   sts_latency
);

  // link credit
  logic        credit_pulse;
  logic [15:0] credit_count;
  logic [15:0] credit_next;
  logic        pending_valid;
  logic [3:0]  pending_count;
  logic [3:0]  pending_words;

  // res_valid and res_words come late out of the decision, so they go straight
  // into registers, with no reset gate (slice_credit holds res_valid low in
  // reset), and are taken off the count a cycle later. link_credit subtracts the
  // pending reservation, which keeps it exact in every cycle. decide_credit leaves
  // it out, so it is exact in every cycle that follows one without a
  // reservation, which covers every decision, because decisions are at least two
  // cycles apart.
  always_ff @(posedge clk) begin
    pending_valid <= res_valid;
    pending_count <= res_words;
  end

  assign pending_words = pending_valid ? pending_count : 4'd0;
  assign credit_next = credit_count + {15'd0, credit_pulse} - {12'd0, pending_words} - {15'd0, hdr_slot};

  // The count has 16 bits, because an adapter may announce 256 words or more.
  // decide_credit is the count held at 255, far above any cell's need, in a
  // register of its own to keep the limit off the decision path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
      credit_count <= 16'd0;
      decide_credit <= 8'd0;
    end else begin
      credit_pulse <= tx_credit;
      credit_count <= credit_next;
      decide_credit <= (credit_next[15:8] != 8'd0) ? 8'hFF : credit_next[7:0];
    end
  end

  assign link_credit = decide_credit - {4'd0, pending_words};

  // pin registers
  logic send_first;

  assign send_first = stream_valid && stream_sop && !stream_trim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_empty <= 5'd0;
      tx_trim <= 1'b0;
      tx_tag <= 16'd0;
    end else if (stream_valid) begin
      tx_valid <= 1'b1;
      tx_sop <= stream_sop;
      tx_eop <= stream_eop;
      tx_empty <= stream_empty;
      tx_trim <= stream_trim;
      tx_tag <= stream_tag;
    end else begin
      tx_valid <= 1'b0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_empty <= 5'd0;
      tx_trim <= 1'b0;
    end
  end

  // stream_data is loaded only for a valid word and holds otherwise, so tx_data needs no enable of its own.
  // The word is held inverted, because the kit's scan flip-flop has only an inverted output, which then
  // drives the long route to the pin without an inverter of its own.
  logic [255:0] tx_data_inverted;

  always_ff @(posedge clk) begin
    tx_data_inverted <= ~stream_data;
  end

  assign tx_data = ~tx_data_inverted;

  // selection-to-pin latency of every send, one cycle for each
  logic [3:0] now;
  logic [3:0] selected_at;
  logic [3:0] stamps [4];
  logic [2:0] push_ptr;
  logic [2:0] pop_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 4'd0;
      push_ptr <= 3'd0;
      pop_ptr <= 3'd0;
      sts_latency <= 4'd0;
    end else begin
      now <= now + 4'd1;
      if (dec_valid && !dec_trim) begin
        push_ptr <= push_ptr + 3'd1;
      end
      sts_latency <= 4'd0;
      if (send_first) begin
        pop_ptr <= pop_ptr + 3'd1;
        sts_latency <= now + 4'd1 - stamps[pop_ptr[1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      selected_at <= now;
    end
    if (dec_valid && !dec_trim) begin
      stamps[push_ptr[1:0]] <= selected_at;
    end
  end

endmodule
