module slice_classify #(
  parameter int VOQS = 256
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_empty,
  input  logic [15:0]  rx_tag,

  input  logic [31:0]  cfg_dest_enable,
  input  logic         sts_ready,
  input  logic         buffer_room,

  output logic         word_store,
  output logic         word_first,
  output logic         word_last,
  output logic         word_drop,
  output logic         word_drop_next,
  output logic [255:0] word_data,
  output logic [4:0]   word_empty,
  output logic [15:0]  word_tag,
  output logic [7:0]   word_voq,

  output logic         evt_drop_framing,
  output logic         evt_drop_route
);

  // port registers; rx_ready is loaded from a register of its own so that it
  // can sit at its pin, which costs one cycle of reaction to a full buffer
  logic         ready_next;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_sop;
  logic         in_eop;
  logic [4:0]   in_empty;
  logic [15:0]  in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_next <= 1'b0;
      rx_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ready_next <= sts_ready & buffer_room;
      rx_ready <= ready_next;
      in_valid <= rx_valid & rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
    in_sop <= rx_sop;
    in_eop <= rx_eop;
    in_empty <= rx_empty;
    in_tag <= rx_tag;
  end

  // tag to VOQ
  logic [7:0] in_voq;
  logic       route_enabled;

  if (VOQS == 256) begin : g_voq_full
    assign in_voq = {in_tag[12:8], in_tag[2:0]};
  end else begin : g_voq_half
    assign in_voq = {1'b0, in_tag[12:8], in_tag[1:0]};
  end

  assign route_enabled = cfg_dest_enable[in_tag[12:8]];

  // framing
  logic       cell_open;
  logic       cell_discard;
  logic       stray_run;
  logic [2:0] cell_count;

  logic       next_open;
  logic       next_discard;
  logic       next_run;
  logic [2:0] next_count;
  logic       store;
  logic       last;
  logic       drop;
  logic [1:0] framing_errors;
  logic       route_error;

  always_comb begin
    next_open = cell_open;
    next_discard = cell_discard;
    next_run = stray_run;
    next_count = cell_count;
    store = 1'b0;
    last = 1'b0;
    drop = 1'b0;
    framing_errors = 2'd0;
    route_error = 1'b0;

    if (in_valid) begin
      if (in_sop) begin
        next_run = 1'b0;
        next_count = 3'd0;
        if (cell_open) begin
          drop = 1'b1;
          framing_errors = framing_errors + 2'd1;
        end
        if (in_eop) begin
          framing_errors = framing_errors + 2'd1;
          next_open = 1'b0;
          next_discard = 1'b0;
        end else if (in_empty != 5'd0) begin
          framing_errors = framing_errors + 2'd1;
          next_open = 1'b0;
          next_discard = 1'b1;
        end else if (!route_enabled) begin
          route_error = 1'b1;
          next_open = 1'b0;
          next_discard = 1'b1;
        end else begin
          store = 1'b1;
          next_open = 1'b1;
          next_discard = 1'b0;
        end
      end else if (cell_open) begin
        if (cell_count == 3'd7) begin
          drop = 1'b1;
          framing_errors = 2'd1;
          next_open = 1'b0;
          next_discard = !in_eop;
        end else if (!in_eop && in_empty != 5'd0) begin
          drop = 1'b1;
          framing_errors = 2'd1;
          next_open = 1'b0;
          next_discard = 1'b1;
        end else begin
          store = 1'b1;
          next_count = cell_count + 3'd1;
          if (in_eop) begin
            last = 1'b1;
            next_open = 1'b0;
          end
        end
      end else if (cell_discard) begin
        if (in_eop) begin
          next_discard = 1'b0;
        end
      end else begin
        if (!stray_run) begin
          framing_errors = 2'd1;
        end
        next_run = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_open <= 1'b0;
      cell_discard <= 1'b0;
      stray_run <= 1'b0;
      cell_count <= 3'd0;
    end else begin
      cell_open <= next_open;
      cell_discard <= next_discard;
      stray_run <= next_run;
      cell_count <= next_count;
    end
  end

  // a replacing sop can drop two cells in one cycle, so the second count waits
  logic [1:0] framing_pending;
  logic [2:0] framing_total;

  assign framing_total = {1'b0, framing_errors} + {1'b0, framing_pending};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_pending <= 2'd0;
      evt_drop_framing <= 1'b0;
      evt_drop_route <= 1'b0;
    end else begin
      evt_drop_framing <= framing_total != 3'd0;
      framing_pending <= (framing_total == 3'd0) ? 2'd0 : 2'(framing_total - 3'd1);
      evt_drop_route <= route_error;
    end
  end

  // the free-word count takes a dropped cell's words a cycle ahead of word_drop
  assign word_drop_next = drop;

  // word to the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_store <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_drop <= 1'b0;
    end else begin
      word_store <= store;
      word_first <= store & in_sop;
      word_last <= last;
      word_drop <= drop;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
    word_empty <= in_empty;
    if (store && in_sop) begin
      word_tag <= in_tag;
      word_voq <= in_voq;
    end
  end

endmodule
