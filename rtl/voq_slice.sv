module voq_slice #(
  parameter int VOQS = voq_pkg::VOQS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [4:0]   rx_empty,
  input  logic [15:0]  rx_tag,

  output logic         tx_valid,
  output logic [255:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [4:0]   tx_empty,
  output logic         tx_trim,
  output logic [15:0]  tx_tag,
  input  logic         tx_credit,

  input  logic         gnt_valid,
  output logic         gnt_ready,
  input  logic [7:0]   gnt_voq,
  input  logic [14:0]  gnt_bytes,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [7:0]   req_voq,
  output logic [15:0]  req_bytes,
  input  logic         req_flush,

  input  logic [6:0]   cfg_lapse_limit,
  input  logic [13:0]  cfg_quantum,
  input  logic [13:0]  cfg_depth_limit,
  input  logic [31:0]  cfg_dest_enable,
  input  logic         lapse_tick,

  output logic         evt_rx_cell,
  output logic         evt_tx_cell,
  output logic         evt_trim,
  output logic         evt_drop_framing,
  output logic         evt_drop_route,
  output logic         evt_drop_limit,
  output logic         evt_drop_header,
  output logic         evt_grant_sat,
  output logic [3:0]   sts_latency,
  output logic         sts_ready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // scan insertion connects the chains
  assign scan_out = 8'd0;

  // reset and configuration pin registers
  logic        reset_n;
  logic [6:0]  lapse_limit;
  logic [13:0] quantum;
  logic [13:0] depth_limit;
  logic [31:0] dest_enable;
  logic        tick;
  logic        flush;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    lapse_limit <= cfg_lapse_limit;
    quantum <= cfg_quantum;
    depth_limit <= cfg_depth_limit;
    dest_enable <= cfg_dest_enable;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tick <= 1'b0;
      flush <= 1'b0;
    end else begin
      tick <= lapse_tick;
      flush <= req_flush;
    end
  end

  // grant pin stage, with a skid register so that gnt_ready comes from a flip-flop.
  // Each skid register loads in every cycle in which a push can come, because its
  // entry is then never full, which keeps gnt_valid and req_ready off the enables.
  logic        grant_valid;
  logic [22:0] grant_data;
  logic        grant_skid_valid;
  logic [22:0] grant_skid_data;
  logic        grant_push;
  logic        grant_open;
  logic        grant_taken;
  logic        grant_taken_ready;

  assign grant_push = gnt_valid && gnt_ready;
  assign grant_open = !grant_valid || grant_taken;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      grant_skid_valid <= 1'b0;
      gnt_ready <= 1'b0;
    end else begin
      if (grant_open) begin
        grant_valid <= grant_skid_valid || grant_push;
        grant_skid_valid <= 1'b0;
      end else if (grant_push) begin
        grant_skid_valid <= 1'b1;
      end
      gnt_ready <= grant_open || !(grant_skid_valid || grant_push);
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant_open) begin
      grant_data <= grant_skid_valid ? grant_skid_data : {gnt_voq, gnt_bytes};
    end
    if (gnt_ready) begin
      grant_skid_data <= {gnt_voq, gnt_bytes};
    end
  end

  // request pin stage; a request still waiting here at req_flush belongs to
  // the fab_clk side that was reset, so the flush drops it
  logic        request_valid;
  logic        request_ready;
  logic [23:0] request_data;
  logic        request_skid_valid;
  logic [23:0] request_skid_data;
  logic        request_push;
  logic        request_open;

  assign request_ready = !request_skid_valid;
  assign request_push = request_valid && request_ready;
  assign request_open = !req_valid || req_ready;

  always_ff @(posedge core_clk) begin
    if (!reset_n || flush) begin
      req_valid <= 1'b0;
      request_skid_valid <= 1'b0;
    end else if (request_open) begin
      req_valid <= request_skid_valid || request_push;
      request_skid_valid <= 1'b0;
    end else if (request_push) begin
      request_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_open) begin
      {req_voq, req_bytes} <= request_skid_valid ? request_skid_data : request_data;
    end
    if (request_ready) begin
      request_skid_data <= request_data;
    end
  end

  // units
  logic         credit_ready;
  logic         buffer_room;

  logic         word_store;
  logic         word_first;
  logic         word_last;
  logic         word_drop;
  logic         word_drop_next;
  logic [255:0] word_data;
  logic [4:0]   word_empty;
  logic [15:0]  word_tag;
  logic [7:0]   word_voq;

  logic         acc_valid;
  logic [7:0]   acc_voq;
  logic [7:0]   acc_first;
  logic [2:0]   acc_len;
  logic [4:0]   acc_empty;
  logic         acc_refuse;
  logic [7:0]   acc_refuse_first;
  logic [2:0]   acc_refuse_len;


  logic         sel_valid;
  logic [7:0]   sel_voq;
  logic [VOQS-1:0] eligible;

  logic [7:0]   link_credit;
  logic [7:0]   decide_credit;
  logic         res_valid;
  logic [3:0]   res_words;
  logic [7:0]   room_table;
  logic [3:0]   link_reserve;
  logic         hdrq_empty;
  logic         hdrq_full;
  logic [6:0]   hdrq_held;
  logic         hdr_avail;
  logic         hdr_slot;

  logic [7:0]   next2_table;
  logic [2:0]   decide_len;
  logic         dec_valid;
  logic         dec_done;
  logic         dec_trim;
  logic [7:0]   dec_head;
  logic [2:0]   dec_len;
  logic [4:0]   dec_empty;
  logic [1:0]   dec_header;

  logic         header_write;
  logic [255:0] header_data;
  logic [15:0]  header_tag;
  logic         header_valid;
  logic [255:0] header_word;
  logic [15:0]  header_word_tag;

  logic         stream_valid;
  logic [255:0] stream_data;
  logic         stream_sop;
  logic         stream_eop;
  logic [4:0]   stream_empty;
  logic         stream_trim;
  logic [15:0]  stream_tag;

  logic         framing_event;
  logic         route_event;
  logic         rx_cell_event;
  logic         tx_cell_event;
  logic         trim_event;
  logic         limit_event;
  logic         header_event;
  logic         grant_sat_event;
  logic [3:0]   latency;

  slice_classify #(
    .VOQS (VOQS)
  ) u_classify (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_sop           (rx_sop),
    .rx_eop           (rx_eop),
    .rx_empty         (rx_empty),
    .rx_tag           (rx_tag),
    .cfg_dest_enable  (dest_enable),
    .sts_ready        (credit_ready),
    .buffer_room      (buffer_room),
    .word_store       (word_store),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_drop        (word_drop),
    .word_drop_next   (word_drop_next),
    .word_data        (word_data),
    .word_empty       (word_empty),
    .word_tag         (word_tag),
    .word_voq         (word_voq),
    .evt_drop_framing (framing_event),
    .evt_drop_route   (route_event)
  );

  slice_bufmgr u_bufmgr (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .word_store       (word_store),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_drop        (word_drop),
    .word_drop_next   (word_drop_next),
    .word_data        (word_data),
    .word_empty       (word_empty),
    .word_tag         (word_tag),
    .word_voq         (word_voq),
    .buffer_room      (buffer_room),
    .acc_valid        (acc_valid),
    .acc_voq          (acc_voq),
    .acc_first        (acc_first),
    .acc_len          (acc_len),
    .acc_empty        (acc_empty),
    .acc_refuse       (acc_refuse),
    .acc_refuse_first (acc_refuse_first),
    .acc_refuse_len   (acc_refuse_len),
    .dec_valid        (dec_valid),
    .dec_trim         (dec_trim),
    .dec_head         (dec_head),
    .dec_len          (dec_len),
    .dec_empty        (dec_empty),
    .dec_header       (dec_header),
    .header_write     (header_write),
    .header_data      (header_data),
    .header_tag       (header_tag),
    .queue_valid      (header_valid),
    .queue_data       (header_word),
    .queue_tag        (header_word_tag),
    .stream_valid     (stream_valid),
    .stream_data      (stream_data),
    .stream_sop       (stream_sop),
    .stream_eop       (stream_eop),
    .stream_empty     (stream_empty),
    .stream_trim      (stream_trim),
    .stream_tag       (stream_tag)
  );

  // the VOQ of a decision is not needed here, because a header carries its cell's tag
  /* verilator lint_off PINCONNECTEMPTY */
  slice_credit #(
    .VOQS (VOQS)
  ) u_credit (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .scan_en          (scan_en),
    .cfg_lapse_limit  (lapse_limit),
    .cfg_quantum      (quantum),
    .cfg_depth_limit  (depth_limit),
    .lapse_tick       (tick),
    .req_flush        (flush),
    .gnt_valid        (grant_valid),
    .gnt_ready        (grant_taken_ready),
    .gnt_voq          (grant_data[22:15]),
    .gnt_bytes        (grant_data[14:0]),
    .req_valid        (request_valid),
    .req_ready        (request_ready),
    .req_voq          (request_data[23:16]),
    .req_bytes        (request_data[15:0]),
    .acc_valid        (acc_valid),
    .acc_voq          (acc_voq),
    .acc_first        (acc_first),
    .acc_len          (acc_len),
    .acc_empty        (acc_empty),
    .acc_refuse       (acc_refuse),
    .acc_refuse_first (acc_refuse_first),
    .acc_refuse_len   (acc_refuse_len),
    .sel_valid        (sel_valid),
    .sel_voq          (sel_voq),
    .eligible         (eligible),
    .link_credit      (decide_credit),
    .res_valid        (res_valid),
    .res_words        (res_words),
    .room_table       (room_table),
    .link_reserve     (link_reserve),
    .hdrq_empty       (hdrq_empty),
    .hdrq_full        (hdrq_full),
    .hdrq_held        (hdrq_held),
    .hdr_slot         (hdr_slot),
    .next2_table      (next2_table),
    .decide_len       (decide_len),
    .dec_valid        (dec_valid),
    .dec_done         (dec_done),
    .dec_trim         (dec_trim),
    .dec_head         (dec_head),
    .dec_len          (dec_len),
    .dec_empty        (dec_empty),
    .dec_voq          (),
    .dec_header       (dec_header),
    .evt_rx_cell      (rx_cell_event),
    .evt_drop_limit   (limit_event),
    .evt_tx_cell      (tx_cell_event),
    .evt_trim         (trim_event),
    .evt_drop_header  (header_event),
    .evt_grant_sat    (grant_sat_event),
    .sts_ready        (credit_ready)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign grant_taken = grant_valid && grant_taken_ready;

  slice_sched #(
    .VOQS (VOQS)
  ) u_sched (
    .core_clk     (core_clk),
    .core_rst_n   (reset_n),
    .eligible     (eligible),
    .next2_table  (next2_table),
    .decide_len   (decide_len),
    .dec_done     (dec_done),
    .dec_len      (dec_len),
    .hdr_avail    (hdr_avail),
    .hdr_slot     (hdr_slot),
    .link_credit  (link_credit),
    .link_reserve (link_reserve),
    .room_table   (room_table),
    .sel_valid    (sel_valid),
    .sel_voq      (sel_voq)
  );

  slice_hdrq u_hdrq (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .dec_valid    (dec_valid),
    .dec_trim     (dec_trim),
    .dec_header   (dec_header),
    .header_write (header_write),
    .header_data  (header_data),
    .header_tag   (header_tag),
    .hdr_slot     (hdr_slot),
    .hdr_avail    (hdr_avail),
    .hdrq_empty   (hdrq_empty),
    .hdrq_full    (hdrq_full),
    .hdrq_held    (hdrq_held),
    .out_valid    (header_valid),
    .out_data     (header_word),
    .out_tag      (header_word_tag)
  );

  slice_tx u_tx (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .stream_valid  (stream_valid),
    .stream_data   (stream_data),
    .stream_sop    (stream_sop),
    .stream_eop    (stream_eop),
    .stream_empty  (stream_empty),
    .stream_trim   (stream_trim),
    .stream_tag    (stream_tag),
    .sel_valid     (sel_valid),
    .dec_valid     (dec_valid),
    .dec_trim      (dec_trim),
    .res_valid     (res_valid),
    .res_words     (res_words),
    .hdr_slot      (hdr_slot),
    .link_credit   (link_credit),
    .decide_credit (decide_credit),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_sop        (tx_sop),
    .tx_eop        (tx_eop),
    .tx_empty      (tx_empty),
    .tx_trim       (tx_trim),
    .tx_tag        (tx_tag),
    .tx_credit     (tx_credit),
    .sts_latency   (latency)
  );

  // event and status pin registers
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      evt_rx_cell <= 1'b0;
      evt_tx_cell <= 1'b0;
      evt_trim <= 1'b0;
      evt_drop_framing <= 1'b0;
      evt_drop_route <= 1'b0;
      evt_drop_limit <= 1'b0;
      evt_drop_header <= 1'b0;
      evt_grant_sat <= 1'b0;
      sts_latency <= 4'd0;
      sts_ready <= 1'b0;
    end else begin
      evt_rx_cell <= rx_cell_event;
      evt_tx_cell <= tx_cell_event;
      evt_trim <= trim_event;
      evt_drop_framing <= framing_event;
      evt_drop_route <= route_event;
      evt_drop_limit <= limit_event;
      evt_drop_header <= header_event;
      evt_grant_sat <= grant_sat_event;
      sts_latency <= latency;
      sts_ready <= credit_ready;
    end
  end

endmodule
