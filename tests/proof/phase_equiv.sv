module phase_equiv (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [6:0]   cfg_lapse_limit,
  input  logic [13:0]  cfg_quantum,
  input  logic [13:0]  cfg_depth_limit,
  input  logic         lapse_tick,
  input  logic         req_flush,
  input  logic         gnt_valid,
  input  logic [7:0]   gnt_voq,
  input  logic [14:0]  gnt_bytes,
  input  logic         req_ready,
  input  logic         acc_valid,
  input  logic [7:0]   acc_voq,
  input  logic [7:0]   acc_first,
  input  logic [2:0]   acc_len,
  input  logic [4:0]   acc_empty,
  input  logic [7:0]   link_credit,
  input  logic [7:0]   decide_credit,
  input  logic         header_write
);

  logic [voq_pkg::VOQS-1:0] eligible;
  logic [7:0]   room_table;
  logic [3:0]   link_reserve;
  logic         hdrq_empty;
  logic         hdrq_full;
  logic [6:0]   hdrq_held;
  logic         hdr_avail;
  logic [7:0]   next2_table;
  logic [2:0]   decide_len;
  logic         dec_valid;
  logic         dec_done;
  logic         dec_trim;
  logic [2:0]   dec_len;
  logic [1:0]   dec_header;

  logic         gold_sel_valid;
  logic [7:0]   gold_sel_voq;
  logic         gold_hdr_slot;
  logic         gate_sel_valid;
  logic [7:0]   gate_sel_voq;
  logic         gate_hdr_slot;

  // credit engine and header side queue as voq_slice wires them; the other units' outputs are free
  /* verilator lint_off PINCONNECTEMPTY */
  slice_credit #(
    .VOQS (voq_pkg::VOQS)
  ) u_credit (
    .core_clk         (clk),
    .core_rst_n       (reset_n),
    .scan_en          (1'b0),
    .cfg_lapse_limit  (cfg_lapse_limit),
    .cfg_quantum      (cfg_quantum),
    .cfg_depth_limit  (cfg_depth_limit),
    .lapse_tick       (lapse_tick),
    .req_flush        (req_flush),
    .gnt_valid        (gnt_valid),
    .gnt_ready        (),
    .gnt_voq          (gnt_voq),
    .gnt_bytes        (gnt_bytes),
    .req_valid        (),
    .req_ready        (req_ready),
    .req_voq          (),
    .req_bytes        (),
    .acc_valid        (acc_valid),
    .acc_voq          (acc_voq),
    .acc_first        (acc_first),
    .acc_len          (acc_len),
    .acc_empty        (acc_empty),
    .acc_refuse       (),
    .acc_refuse_first (),
    .acc_refuse_len   (),
    .sel_valid        (gold_sel_valid),
    .sel_voq          (gold_sel_voq),
    .eligible         (eligible),
    .link_credit      (decide_credit),
    .res_valid        (),
    .res_words        (),
    .room_table       (room_table),
    .link_reserve     (link_reserve),
    .hdrq_empty       (hdrq_empty),
    .hdrq_full        (hdrq_full),
    .hdrq_held        (hdrq_held),
    .hdr_slot         (gold_hdr_slot),
    .next2_table      (next2_table),
    .decide_len       (decide_len),
    .dec_valid        (dec_valid),
    .dec_done         (dec_done),
    .dec_trim         (dec_trim),
    .dec_head         (),
    .dec_len          (dec_len),
    .dec_empty        (),
    .dec_voq          (),
    .dec_header       (dec_header),
    .evt_rx_cell      (),
    .evt_drop_limit   (),
    .evt_tx_cell      (),
    .evt_trim         (),
    .evt_drop_header  (),
    .evt_grant_sat    (),
    .sts_ready        ()
  );

  slice_hdrq u_hdrq (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (1'b0),
    .dec_valid    (dec_valid),
    .dec_trim     (dec_trim),
    .dec_header   (dec_header),
    .header_write (header_write),
    .header_data  ('0),
    .header_tag   ('0),
    .hdr_slot     (gold_hdr_slot),
    .hdr_avail    (hdr_avail),
    .hdrq_empty   (hdrq_empty),
    .hdrq_full    (hdrq_full),
    .hdrq_held    (hdrq_held),
    .out_valid    (),
    .out_data     (),
    .out_tag      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  slice_sched #(
    .VOQS (voq_pkg::VOQS)
  ) u_gold (
    .core_clk     (clk),
    .core_rst_n   (reset_n),
    .eligible     (eligible),
    .next2_table  (next2_table),
    .decide_len   (decide_len),
    .dec_done     (dec_done),
    .dec_len      (dec_len),
    .hdr_avail    (hdr_avail),
    .hdr_slot     (gold_hdr_slot),
    .link_credit  (link_credit),
    .link_reserve (link_reserve),
    .room_table   (room_table),
    .sel_valid    (gold_sel_valid),
    .sel_voq      (gold_sel_voq)
  );

  slice_sched #(
    .VOQS (voq_pkg::VOQS)
  ) u_gate (
    .core_clk     (clk),
    .core_rst_n   (reset_n),
    .eligible     (eligible),
    .next2_table  (next2_table),
    .decide_len   (decide_len),
    .dec_done     (dec_done),
    .dec_len      (dec_len),
    .hdr_avail    (hdr_avail),
    .hdr_slot     (gate_hdr_slot),
    .link_credit  (link_credit),
    .link_reserve (link_reserve),
    .room_table   (room_table),
    .sel_valid    (gate_sel_valid),
    .sel_voq      (gate_sel_voq)
  );

  // the two schedulers hold the same state from the second cycle after a reset edge
  logic reset_edge;

  always_ff @(posedge clk) begin
    reset_edge <= !reset_n;
  end

  always_comb begin
    assert (gold_sel_valid == gate_sel_valid);
    assert (!gold_sel_valid || gold_sel_voq == gate_sel_voq);
    assert (gold_hdr_slot == gate_hdr_slot);
    if (!reset_edge) begin
      assert (u_gold.phase == u_gate.phase);
      assert (u_gold.pointer == u_gate.pointer);
      assert (u_gold.count == u_gate.count);
    end
  end

endmodule
