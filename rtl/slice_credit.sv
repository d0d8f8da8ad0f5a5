module slice_credit #(
  parameter int VOQS = 256
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  input  logic [6:0]      cfg_lapse_limit,
  input  logic [13:0]     cfg_quantum,
  input  logic [13:0]     cfg_depth_limit,
  input  logic            lapse_tick,
  input  logic            req_flush,

  input  logic            gnt_valid,
  output logic            gnt_ready,
  input  logic [7:0]      gnt_voq,
  input  logic [14:0]     gnt_bytes,

  output logic            req_valid,
  input  logic            req_ready,
  output logic [7:0]      req_voq,
  output logic [15:0]     req_bytes,

  input  logic            acc_valid,
  input  logic [7:0]      acc_voq,
  input  logic [7:0]      acc_first,
  input  logic [2:0]      acc_len,
  input  logic [4:0]      acc_empty,
  output logic            acc_refuse,
  output logic [7:0]      acc_refuse_first,
  output logic [2:0]      acc_refuse_len,

  input  logic            sel_valid,
  input  logic [7:0]      sel_voq,
  output logic [VOQS-1:0] eligible,

  output logic [7:0]      look_addr,
  input  logic [2:0]      look_len,
  input  logic [4:0]      look_empty,

  input  logic [7:0]      link_credit,
  output logic            res_valid,
  output logic [3:0]      res_words,
  input  logic            hdrq_empty,
  input  logic            hdrq_full,

  output logic            dec_next2,
  output logic            dec_valid,
  output logic            dec_done,
  output logic            dec_trim,
  output logic [7:0]      dec_head,
  output logic [2:0]      dec_len,
  output logic [4:0]      dec_empty,
  output logic [7:0]      dec_voq,
  output logic [1:0]      dec_header,

  output logic            evt_rx_cell,
  output logic            evt_drop_limit,
  output logic            evt_tx_cell,
  output logic            evt_trim,
  output logic            evt_drop_header,
  output logic            evt_grant_sat,
  output logic            sts_ready
);

  assign gnt_ready = 1'b0;
  assign req_valid = 1'b0;
  assign req_voq = 8'd0;
  assign req_bytes = 16'd0;
  assign acc_refuse = 1'b0;
  assign acc_refuse_first = 8'd0;
  assign acc_refuse_len = 3'd0;
  assign eligible = '0;
  assign look_addr = 8'd0;
  assign res_valid = 1'b0;
  assign res_words = 4'd0;
  assign dec_next2 = 1'b1;
  assign dec_valid = 1'b0;
  assign dec_done = 1'b0;
  assign dec_trim = 1'b0;
  assign dec_head = 8'd0;
  assign dec_len = 3'd0;
  assign dec_empty = 5'd0;
  assign dec_voq = 8'd0;
  assign dec_header = 2'd0;
  assign evt_rx_cell = 1'b0;
  assign evt_drop_limit = 1'b0;
  assign evt_tx_cell = 1'b0;
  assign evt_trim = 1'b0;
  assign evt_drop_header = 1'b0;
  assign evt_grant_sat = 1'b0;
  assign sts_ready = 1'b0;

endmodule
