module credit_equiv (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [6:0]  cfg_lapse_limit,
  input  logic [13:0] cfg_quantum,
  input  logic [13:0] cfg_depth_limit,
  input  logic        lapse_tick,
  input  logic        req_flush,
  input  logic        gnt_valid,
  input  logic [7:0]  gnt_voq,
  input  logic [14:0] gnt_bytes,
  input  logic        req_ready,
  input  logic        acc_valid,
  input  logic [7:0]  acc_voq,
  input  logic [7:0]  acc_first,
  input  logic [2:0]  acc_len,
  input  logic [4:0]  acc_empty,
  input  logic [7:0]  link_credit,
  input  logic [7:0]  decide_credit,
  input  logic        hdrq_empty,
  input  logic        hdrq_full,
  input  logic [6:0]  hdrq_held,
  input  logic        hdr_avail
);

  typedef struct packed {
    logic                      gnt_ready;
    logic                      req_valid;
    logic [7:0]                req_voq;
    logic [15:0]               req_bytes;
    logic                      acc_refuse;
    logic [7:0]                acc_refuse_first;
    logic [2:0]                acc_refuse_len;
    logic [voq_pkg::VOQS-1:0]  eligible;
    logic                      res_valid;
    logic [3:0]                res_words;
    logic [7:0]                room_table;
    logic [3:0]                link_reserve;
    logic [7:0]                next2_table;
    logic [2:0]                decide_len;
    logic                      dec_valid;
    logic                      dec_done;
    logic                      dec_trim;
    logic [7:0]                dec_head;
    logic [2:0]                dec_len;
    logic [4:0]                dec_empty;
    logic [7:0]                dec_voq;
    logic [1:0]                dec_header;
    logic [5:0]                events;
    logic                      sts_ready;
  } ports_t;

  ports_t     gold;
  ports_t     gate;
  logic       sel_valid;
  logic [7:0] sel_voq;
  logic       hdr_slot;

  // the scheduler selects from the gold side's eligible VOQs for both sides
  slice_sched #(
    .VOQS (voq_pkg::VOQS)
  ) u_sched (
    .core_clk     (clk),
    .core_rst_n   (reset_n),
    .eligible     (gold.eligible),
    .next2_table  (gold.next2_table),
    .decide_len   (gold.decide_len),
    .dec_done     (gold.dec_done),
    .dec_len      (gold.dec_len),
    .hdr_avail    (hdr_avail),
    .hdr_slot     (hdr_slot),
    .link_credit  (link_credit),
    .link_reserve (gold.link_reserve),
    .room_table   (gold.room_table),
    .sel_valid    (sel_valid),
    .sel_voq      (sel_voq)
  );

  slice_credit #(
    .VOQS (voq_pkg::VOQS)
  ) u_gold (
    .core_clk         (clk),
    .core_rst_n       (reset_n),
    .scan_en          (1'b0),
    .cfg_lapse_limit  (cfg_lapse_limit),
    .cfg_quantum      (cfg_quantum),
    .cfg_depth_limit  (cfg_depth_limit),
    .lapse_tick       (lapse_tick),
    .req_flush        (req_flush),
    .gnt_valid        (gnt_valid),
    .gnt_ready        (gold.gnt_ready),
    .gnt_voq          (gnt_voq),
    .gnt_bytes        (gnt_bytes),
    .req_valid        (gold.req_valid),
    .req_ready        (req_ready),
    .req_voq          (gold.req_voq),
    .req_bytes        (gold.req_bytes),
    .acc_valid        (acc_valid),
    .acc_voq          (acc_voq),
    .acc_first        (acc_first),
    .acc_len          (acc_len),
    .acc_empty        (acc_empty),
    .acc_refuse       (gold.acc_refuse),
    .acc_refuse_first (gold.acc_refuse_first),
    .acc_refuse_len   (gold.acc_refuse_len),
    .sel_valid        (sel_valid),
    .sel_voq          (sel_voq),
    .eligible         (gold.eligible),
    .link_credit      (decide_credit),
    .res_valid        (gold.res_valid),
    .res_words        (gold.res_words),
    .room_table       (gold.room_table),
    .link_reserve     (gold.link_reserve),
    .hdrq_empty       (hdrq_empty),
    .hdrq_full        (hdrq_full),
    .hdrq_held        (hdrq_held),
    .hdr_slot         (hdr_slot),
    .next2_table      (gold.next2_table),
    .decide_len       (gold.decide_len),
    .dec_valid        (gold.dec_valid),
    .dec_done         (gold.dec_done),
    .dec_trim         (gold.dec_trim),
    .dec_head         (gold.dec_head),
    .dec_len          (gold.dec_len),
    .dec_empty        (gold.dec_empty),
    .dec_voq          (gold.dec_voq),
    .dec_header       (gold.dec_header),
    .evt_rx_cell      (gold.events[0]),
    .evt_drop_limit   (gold.events[1]),
    .evt_tx_cell      (gold.events[2]),
    .evt_trim         (gold.events[3]),
    .evt_drop_header  (gold.events[4]),
    .evt_grant_sat    (gold.events[5]),
    .sts_ready        (gold.sts_ready)
  );

  slice_credit #(
    .VOQS (voq_pkg::VOQS)
  ) u_gate (
    .core_clk         (clk),
    .core_rst_n       (reset_n),
    .scan_en          (1'b0),
    .cfg_lapse_limit  (cfg_lapse_limit),
    .cfg_quantum      (cfg_quantum),
    .cfg_depth_limit  (cfg_depth_limit),
    .lapse_tick       (lapse_tick),
    .req_flush        (req_flush),
    .gnt_valid        (gnt_valid),
    .gnt_ready        (gate.gnt_ready),
    .gnt_voq          (gnt_voq),
    .gnt_bytes        (gnt_bytes),
    .req_valid        (gate.req_valid),
    .req_ready        (req_ready),
    .req_voq          (gate.req_voq),
    .req_bytes        (gate.req_bytes),
    .acc_valid        (acc_valid),
    .acc_voq          (acc_voq),
    .acc_first        (acc_first),
    .acc_len          (acc_len),
    .acc_empty        (acc_empty),
    .acc_refuse       (gate.acc_refuse),
    .acc_refuse_first (gate.acc_refuse_first),
    .acc_refuse_len   (gate.acc_refuse_len),
    .sel_valid        (sel_valid),
    .sel_voq          (sel_voq),
    .eligible         (gate.eligible),
    .link_credit      (decide_credit),
    .res_valid        (gate.res_valid),
    .res_words        (gate.res_words),
    .room_table       (gate.room_table),
    .link_reserve     (gate.link_reserve),
    .hdrq_empty       (hdrq_empty),
    .hdrq_full        (hdrq_full),
    .hdrq_held        (hdrq_held),
    .hdr_slot         (hdr_slot),
    .next2_table      (gate.next2_table),
    .decide_len       (gate.decide_len),
    .dec_valid        (gate.dec_valid),
    .dec_done         (gate.dec_done),
    .dec_trim         (gate.dec_trim),
    .dec_head         (gate.dec_head),
    .dec_len          (gate.dec_len),
    .dec_empty        (gate.dec_empty),
    .dec_voq          (gate.dec_voq),
    .dec_header       (gate.dec_header),
    .evt_rx_cell      (gate.events[0]),
    .evt_drop_limit   (gate.events[1]),
    .evt_tx_cell      (gate.events[2]),
    .evt_trim         (gate.events[3]),
    .evt_drop_header  (gate.events[4]),
    .evt_grant_sat    (gate.events[5]),
    .sts_ready        (gate.sts_ready)
  );

  always_comb begin
    assert (gold == gate);
  end

endmodule
