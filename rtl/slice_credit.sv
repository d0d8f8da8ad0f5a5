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

  input  logic [7:0]      link_credit,
  output logic            res_valid,
  output logic [3:0]      res_words,
  output logic [7:0]      room_table,
  output logic [3:0]      link_reserve,
  input  logic            hdrq_empty,
  input  logic            hdrq_full,
  input  logic [6:0]      hdrq_held,
  input  logic            hdr_slot,

  output logic [7:0]      next2_table,
  output logic [2:0]      decide_len,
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

  localparam int SCAN_ROWS = (VOQS + 3) / 4;

  // clearing after reset
  logic [6:0] clear_row;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_row <= 7'd0;
      sts_ready <= 1'b0;
    end else if (!sts_ready) begin
      clear_row <= clear_row + 7'd1;
      sts_ready <= clear_row == 7'd127;
    end
  end

  // lapse tick count and quantum multiples
  logic [7:0]  tick_count;
  logic [15:0] quantum_two;
  logic [15:0] quantum_three;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tick_count <= 8'd0;
    end else if (lapse_tick) begin
      tick_count <= tick_count + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    quantum_two <= {1'b0, cfg_quantum, 1'b0};
    quantum_three <= {1'b0, cfg_quantum, 1'b0} + {2'd0, cfg_quantum};
  end

  // VOQ bits
  logic [VOQS-1:0] not_empty;
  logic [VOQS-1:0] positive;
  logic [VOQS-1:0] lapsed;

  logic [VOQS-1:0] not_empty_next;
  logic [VOQS-1:0] positive_next;
  logic [VOQS-1:0] lapsed_next;

  logic [255:0]    not_empty_index;
  logic [255:0]    not_empty_next_index;
  logic [255:0]    positive_next_index;
  logic [255:0]    lapsed_index;

  // A grant's positive bit is written with its balance, and the grant being written stands in for it until
  // then. An acceptance in its write cycle stands in for its not-empty bit in the same way, whether or not its
  // cell was refused, since a refused cell only costs a release.
  logic [VOQS-1:0] positive_now;
  logic [VOQS-1:0] arriving;

  assign eligible = (not_empty | arriving) & (positive_now | lapsed);
  assign not_empty_index = 256'(not_empty);
  assign not_empty_next_index = 256'(not_empty_next);
  assign positive_next_index = 256'(positive_next);
  assign lapsed_index = 256'(lapsed);

  // held acceptance
  logic       pending;
  logic [7:0] pending_voq;
  logic [7:0] pending_first;
  logic [2:0] pending_len;
  logic [4:0] pending_empty;
  logic       pending_clk;
  logic       acc_issue;

  assign acc_issue = pending && sts_ready && !sel_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= acc_valid || (pending && !acc_issue);
    end
  end

  clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_voq <= acc_voq;
    pending_first <= acc_first;
    pending_len <= acc_len;
    pending_empty <= acc_empty;
  end

  // sweep after a fab_clk reset, one VOQ at a time
  logic       sweep_active;
  logic [8:0] sweep_voq;
  logic       sweep_inflight;
  logic       sweep_issue;
  logic       sweep_shortfall;

  assign sweep_issue = sweep_active && sts_ready && !sweep_inflight && !sel_valid && !acc_issue && !req_flush;

  // A VOQ stays stale from req_flush until its excess restarts from balance less depth, by its sweep visit or
  // by its first acceptance, whichever reads first. An acceptance into a stale VOQ reads the credit bank as
  // well, so that requests for cells accepted ahead of the sweep are never replaced by the visit.
  logic [VOQS-1:0] stale;
  logic [VOQS-1:0] restarted;
  logic [255:0]    stale_index;
  logic [255:0]    restarted_index;
  logic            pending_stale;
  logic            stale_issue;

  assign stale_index = 256'(stale);
  assign restarted_index = 256'(restarted);
  assign stale_issue = acc_issue && pending_stale;

  // grants
  logic grant_take;

  assign gnt_ready = sts_ready && !sel_valid && !sweep_issue && !stale_issue;
  assign grant_take = gnt_valid && gnt_ready;

  // lapse scan
  logic       scan_issue;
  logic [5:0] scan_row;

  assign scan_issue = sts_ready && !acc_issue;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scan_row <= 6'd0;
    end else if (scan_issue) begin
      scan_row <= (scan_row == 6'(SCAN_ROWS - 1)) ? 6'd0 : scan_row + 6'd1;
    end
  end

  // bank reads
  logic        credit_read;
  logic [5:0]  credit_row;
  logic        tail_read;
  logic [5:0]  tail_row;
  logic        depth_read;
  logic [6:0]  depth_row;
  logic [7:0]  sweep_target;

  assign sweep_target = sweep_voq[7:0];
  assign credit_read = sel_valid || sweep_issue || stale_issue || grant_take;
  assign tail_read = acc_issue || scan_issue;
  assign depth_read = sel_valid || acc_issue || sweep_issue;

  always_comb begin
    if (sel_valid) begin
      credit_row = sel_voq[7:2];
    end else if (sweep_issue) begin
      credit_row = sweep_target[7:2];
    end else if (stale_issue) begin
      credit_row = pending_voq[7:2];
    end else begin
      credit_row = gnt_voq[7:2];
    end
  end

  assign tail_row = acc_issue ? pending_voq[7:2] : scan_row;

  always_comb begin
    if (sel_valid) begin
      depth_row = sel_voq[7:1];
    end else if (acc_issue) begin
      depth_row = pending_voq[7:1];
    end else begin
      depth_row = sweep_target[7:1];
    end
  end

  // compute stage registers
  logic               decide;
  logic [7:0]         decide_voq;
  logic               accept;
  logic               accept_stale;
  logic               refuse;
  logic               was_empty;
  logic [7:0]         accept_voq;
  logic [7:0]         accept_first;
  logic [2:0]         accept_len;
  logic [4:0]         accept_empty;
  logic [8:0]         accept_bytes;
  logic signed [14:0] accept_room;
  logic               grant;
  logic [7:0]         grant_voq;
  logic [14:0]        grant_bytes;
  logic               sweep;
  logic [7:0]         visit_voq;
  logic               sweep_set;
  logic               sweep_restarted;
  logic               scan;
  logic [5:0]         scanned_row;
  logic signed [17:0] offset_below;
  logic signed [17:0] offset_zero;
  logic signed [17:0] offset_one;
  logic signed [17:0] offset_two;
  logic signed [17:0] offset_three;

  logic [8:0]  pending_bytes;
  logic [17:0] offset_bytes;

  assign pending_bytes = {1'b0, pending_len, ~pending_empty} + 9'd1;
  assign offset_bytes = acc_issue ? {9'd0, pending_bytes} : 18'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decide <= 1'b0;
      accept <= 1'b0;
      accept_stale <= 1'b0;
      grant <= 1'b0;
      sweep <= 1'b0;
      scan <= 1'b0;
    end else begin
      decide <= sel_valid && sts_ready;
      accept <= acc_issue;
      accept_stale <= stale_issue;
      grant <= grant_take && 9'(gnt_voq) < 9'(VOQS);
      sweep <= sweep_issue;
      scan <= scan_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    decide_voq <= sel_voq;
    accept_voq <= pending_voq;
    accept_first <= pending_first;
    accept_len <= pending_len;
    accept_empty <= pending_empty;
    accept_bytes <= pending_bytes;
    accept_room <= $signed({1'b0, cfg_depth_limit}) - $signed({6'd0, pending_bytes});
    grant_voq <= gnt_voq;
    grant_bytes <= gnt_bytes;
    visit_voq <= sweep_target;
    scanned_row <= scan_row;
    sweep_set <= stale_index[sweep_target];
    sweep_restarted <= restarted_index[sweep_target];
    offset_below <= -$signed({4'd0, cfg_quantum}) - $signed(offset_bytes);
    offset_zero <= -$signed(offset_bytes);
    offset_one <= $signed({4'd0, cfg_quantum}) - $signed(offset_bytes);
    offset_two <= $signed({2'd0, quantum_two}) - $signed(offset_bytes);
    offset_three <= $signed({2'd0, quantum_three}) - $signed(offset_bytes);
  end

  // write stage registers
  logic               write_send;
  logic               write_trim;
  logic [7:0]         write_voq;
  logic [7:0]         write_time;
  logic signed [15:0] write_balance;
  logic [13:0]        write_depth;
  logic signed [17:0] write_excess;
  logic               write_filled;
  logic               store;
  logic               store_stale;
  logic               store_head;
  logic [7:0]         store_voq;
  logic [7:0]         store_first;
  logic [2:0]         store_len;
  logic [4:0]         store_empty;
  logic [7:0]         store_time;
  logic [13:0]        store_depth;
  logic signed [17:0] store_excess;
  logic [1:0]         store_quanta;
  logic               store_link;
  logic [7:0]         store_tail;
  logic               grant_write;
  logic [7:0]         grant_write_voq;
  logic signed [15:0] grant_write_balance;
  logic               grant_write_positive;
  logic               sweep_write;
  logic               sweep_write_set;
  logic [7:0]         sweep_write_voq;
  logic [13:0]        sweep_write_depth;
  logic signed [17:0] sweep_write_excess;
  logic [1:0]         sweep_write_quanta;
  logic               sweep_write_filled;
  logic               sweep_write_shortfall;

  // the VOQ that the operation now in its compute stage writes next cycle
  logic [7:0] credit_next_voq;
  logic [7:0] head_next_voq;
  logic [7:0] depth_next_voq;
  logic [7:0] tail_next_voq;

  assign credit_next_voq = decide ? decide_voq : grant_voq;
  assign head_next_voq = accept_voq;
  assign tail_next_voq = decide ? decide_voq : accept_voq;
  assign depth_next_voq = decide ? decide_voq : accept ? accept_voq : visit_voq;

  // readers of the credit and depth banks
  logic [7:0] credit_reader;
  logic [7:0] depth_reader;
  logic [1:0] credit_read_lane;
  logic       depth_read_lane;

  assign credit_reader = (sweep_issue || stale_issue) ? depth_reader : gnt_voq;
  assign depth_reader = acc_issue ? pending_voq : sweep_target;
  assign credit_read_lane = sel_valid ? sel_voq[1:0] : credit_reader[1:0];
  assign depth_read_lane = sel_valid ? sel_voq[0] : depth_reader[0];

  // Each bank's forward enable has a flip-flop of its own, so that the widely loaded store and write_send
  // flip-flops stay off the forwarding paths.
  logic credit_forward_en;
  logic head_forward_en;
  logic tail_forward_en;
  logic depth_forward_en;
  logic depth_from_store;
  logic depth_from_sweep;

  // banks
  /* verilator lint_off PINCONNECTEMPTY */
  logic [63:0] tail_stored;
  logic [15:0] credit_lane;
  logic        credit_lane_forward;
  logic        credit_write;
  logic [7:0]  credit_write_voq;
  logic [15:0] credit_write_data;
  logic [15:0] head_lane;
  logic        head_write;
  logic [7:0]  head_write_voq;
  logic [15:0] head_write_data;
  logic [15:0] tail_lane;
  logic        tail_write;
  logic [7:0]  tail_write_voq;
  logic [15:0] tail_write_data;
  logic [15:0] tail_write_bits;
  logic [31:0] depth_lane;
  logic        depth_lane_forward;
  logic        depth_write;
  logic [7:0]  depth_write_voq;
  logic [31:0] depth_write_data;

  slice_credit_bank #(
    .ROW_BITS (6)
  ) u_credit_bank (
    .clk            (core_clk),
    .read_en        (credit_read),
    .read_row       (credit_row),
    .read_lane      (credit_read_lane),
    .stored_row     (),
    .lane_stored    (),
    .lane_recent    (),
    .lane_value     (credit_lane),
    .lane_forward   (credit_lane_forward),
    .lane_history   (),
    .next_write_voq (credit_next_voq),
    .write_en       (credit_write),
    .write_voq      (credit_write_voq),
    .write_data     (credit_write_data),
    .write_bits     (16'hffff),
    .forward_en     (credit_forward_en),
    .forward_data   (credit_write_data),
    .clear_en       (!sts_ready),
    .clear_row      (clear_row[5:0])
  );

  slice_credit_bank #(
    .ROW_BITS (6)
  ) u_head_bank (
    .clk            (core_clk),
    .read_en        (sel_valid),
    .read_row       (sel_voq[7:2]),
    .read_lane      (sel_voq[1:0]),
    .stored_row     (),
    .lane_stored    (),
    .lane_recent    (),
    .lane_value     (head_lane),
    .lane_forward   (),
    .lane_history   (),
    .next_write_voq (head_next_voq),
    .write_en       (head_write),
    .write_voq      (head_write_voq),
    .write_data     (head_write_data),
    .write_bits     (16'hffff),
    .forward_en     (head_forward_en),
    .forward_data   ({store_empty, store_len, store_first}),
    .clear_en       (!sts_ready),
    .clear_row      (clear_row[5:0])
  );

  slice_credit_bank #(
    .ROW_BITS (6),
    .MASKED   (1'b1)
  ) u_tail_bank (
    .clk            (core_clk),
    .read_en        (tail_read),
    .read_row       (tail_row),
    .read_lane      (pending_voq[1:0]),
    .stored_row     (tail_stored),
    .lane_stored    (),
    .lane_recent    (),
    .lane_value     (tail_lane),
    .lane_forward   (),
    .lane_history   (),
    .next_write_voq (tail_next_voq),
    .write_en       (tail_write),
    .write_voq      (tail_write_voq),
    .write_data     (tail_write_data),
    .write_bits     (tail_write_bits),
    .forward_en     (tail_forward_en),
    .forward_data   (tail_write_data),
    .clear_en       (!sts_ready),
    .clear_row      (clear_row[5:0])
  );

  slice_credit_bank #(
    .ROW_BITS (7)
  ) u_depth_bank (
    .clk            (core_clk),
    .read_en        (depth_read),
    .read_row       (depth_row),
    .read_lane      (depth_read_lane),
    .stored_row     (),
    .lane_stored    (),
    .lane_recent    (),
    .lane_value     (depth_lane),
    .lane_forward   (depth_lane_forward),
    .lane_history   (),
    .next_write_voq (depth_next_voq),
    .write_en       (depth_write),
    .write_voq      (depth_write_voq),
    .write_data     (depth_write_data),
    .write_bits     (32'hffff_ffff),
    .forward_en     (depth_forward_en),
    .forward_data   (depth_write_data),
    .clear_en       (!sts_ready),
    .clear_row      (clear_row)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // forwarded lanes of the operation in its compute stage
  logic signed [15:0] balance;
  logic [7:0]         head;
  logic [2:0]         head_len;
  logic [4:0]         head_empty;
  logic [13:0]        depth;
  logic signed [17:0] excess;
  logic [7:0]         tail;

  assign balance = credit_lane;
  assign head = head_lane[7:0];
  assign head_len = head_lane[10:8];
  assign head_empty = head_lane[15:11];
  assign depth = depth_lane[13:0];
  assign excess = depth_lane[31:14];
  assign tail = tail_lane[7:0];

  // The decision takes its balance and depth tests from the VOQ bits, which hold every write up to the last
  // cycle, and from the bank write of this cycle, so that no compare follows a macro read. The selected VOQ's
  // not-empty and positive bits are taken in S from the values that they take at its end. Its lapsed bit is
  // taken as it stands in S, so a lapse that the scan finds in S is left to the next selection.
  logic sel_not_empty;
  logic sel_positive;
  logic sel_lapsed;

  always_ff @(posedge core_clk) begin
    sel_not_empty <= not_empty_next_index[sel_voq];
    sel_positive <= positive_next_index[sel_voq];
    sel_lapsed <= lapsed_index[sel_voq];
  end

  logic credit_forward_positive;
  logic depth_forward_filled;
  logic write_positive;
  logic has_credit;
  logic has_cell;

  assign write_positive = write_balance > 16'sd0;
  assign credit_forward_positive = write_send ? write_positive : grant_write_positive;
  assign has_credit = credit_lane_forward ? credit_forward_positive : sel_positive;

  always_comb begin
    if (depth_from_sweep) begin
      depth_forward_filled = sweep_write_filled;
    end else if (depth_from_store) begin
      depth_forward_filled = 1'b1;
    end else begin
      depth_forward_filled = write_filled;
    end
  end

  assign has_cell = depth_lane_forward ? depth_forward_filled : sel_not_empty;

  // decision
  logic [3:0] length;
  logic       may_send;
  logic       link_covers;
  logic       send;
  logic       trim;
  logic       header_link;
  logic       held_back;

  // A VOQ released with a cell and a positive balance holds the link credit that its head needs. Others spend
  // only the credit beyond it, and queued headers behind it do too, so that it is sent at its next turn once
  // the count has come back. Headers that were queued ahead of it leave first, and it waits for them alone.
  // One VOQ holds at a time, and the next one released takes over once it is sent.
  logic       hold_valid;
  logic [7:0] hold_voq;
  logic [3:0] hold_words;
  logic [6:0] hold_ahead;
  logic       holder_selected;
  logic       holder;
  logic [3:0] reserve;
  logic       order_clear;

  always_ff @(posedge core_clk) begin
    holder_selected <= sel_voq == hold_voq;
  end

  assign holder = hold_valid && holder_selected;
  assign reserve = (hold_valid && !holder_selected) ? hold_words : 4'd0;
  assign link_reserve = (hold_valid && hold_ahead == 7'd0) ? hold_words : 4'd0;
  assign order_clear = holder ? hold_ahead == 7'd0 : hdrq_empty;

  // the link credit beside the reserve is compared with every length, and with every length and one word
  // more, ahead of the head's length, which comes from a macro
  logic signed [8:0] margin;
  logic [7:0]        credit_covers;
  logic [7:0]        credit_spare;

  assign margin = $signed({1'b0, link_credit}) - $signed({5'd0, reserve});

  for (genvar len = 0; len < 8; len++) begin : gen_covers
    assign credit_covers[len] = margin > 9'(len);
    assign credit_spare[len] = margin > 9'(len + 1);
  end

  // A send waits until the header side queue is empty, headers on their way in included, so that no cell
  // leaves ahead of a queued header of its own VOQ. The queue drains ahead of every selection.
  assign length = {1'b0, head_len} + 4'd1;
  assign may_send = decide && has_cell && has_credit && order_clear;
  assign link_covers = credit_covers[head_len];
  assign send = may_send && link_covers;
  assign trim = decide && has_cell && !has_credit && sel_lapsed;
  assign header_link = hdrq_empty && margin > 9'sd0;
  assign held_back = decide && has_cell && has_credit && !send;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
      hold_ahead <= 7'd0;
    end else begin
      if (decide && (holder || !hold_valid)) begin
        hold_valid <= held_back;
      end
      if (decide && !hold_valid) begin
        hold_ahead <= hdrq_held - {6'd0, hdr_slot};
      end else if (hdr_slot && hold_ahead != 7'd0) begin
        hold_ahead <= hold_ahead - 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (decide && !hold_valid) begin
      hold_voq <= decide_voq;
      hold_words <= length;
    end
  end

  assign res_valid = send || (trim && header_link);
  assign res_words = send ? length : 4'd1;

  // The next selection is due in S+2 after a release or a two-word cell, and a word of link credit may be
  // left beside this cycle's reservation for a queued header. Both are given for every head length, and
  // slice_sched picks one with the length itself, which comes last from a macro.
  assign decide_len = head_len;

  for (genvar len = 0; len < 8; len++) begin : gen_tables
    assign next2_table[len] = trim ? len == 1 : !may_send || !credit_covers[len] || len == 1;

    always_comb begin
      if (may_send && credit_covers[len]) begin
        room_table[len] = credit_spare[len];
      end else if (trim && header_link) begin
        room_table[len] = margin > 9'sd1;
      end else begin
        room_table[len] = link_credit > {4'd0, link_reserve};
      end
    end
  end

  // the charge is 32 L less the empty count, {len, ~empty} + 1, folded into one adder per field
  logic [7:0]         charge_less_one;
  logic [8:0]         charge;
  logic signed [15:0] charged_balance;
  logic [13:0]        charged_depth;
  logic signed [17:0] charged_excess;

  // The charge is below 256 bytes, so only the low byte is added and the upper bits take either their own
  // value or one less, both formed while the low byte adds.
  logic [8:0] balance_low;
  logic [7:0] balance_high_less;
  logic [8:0] depth_low;
  logic [5:0] depth_high_less;

  assign charge_less_one = {head_len, ~head_empty};
  assign charge = {1'b0, charge_less_one} + 9'd1;
  assign balance_low = {1'b0, balance[7:0]} + {1'b0, ~charge_less_one};
  assign balance_high_less = balance[15:8] - 8'd1;
  assign charged_balance = {balance_low[8] ? balance[15:8] : balance_high_less, balance_low[7:0]};
  assign depth_low = {1'b0, depth[7:0]} + {1'b0, ~charge_less_one};
  assign depth_high_less = depth[13:8] - 6'd1;
  assign charged_depth = {depth_low[8] ? depth[13:8] : depth_high_less, depth_low[7:0]};
  assign charged_excess = trim ? excess + $signed({10'd0, charge_less_one}) + 18'sd1 : excess;

  // bank forward enables
  always_ff @(posedge core_clk) begin
    depth_from_store <= accept;
    depth_from_sweep <= sweep;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_forward_en <= 1'b0;
      head_forward_en <= 1'b0;
      tail_forward_en <= 1'b0;
      depth_forward_en <= 1'b0;
    end else begin
      credit_forward_en <= (grant && sts_ready) || send;
      head_forward_en <= accept && !refuse && was_empty;
      tail_forward_en <= send || trim || (accept && !refuse);
      depth_forward_en <= send || trim || (accept && !refuse) || (sweep && !req_flush);
    end
  end

  // dec_valid has a flip-flop of its own, to keep the load of write_send off the sequencer's read address
  logic decided;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_send <= 1'b0;
      write_trim <= 1'b0;
      decided <= 1'b0;
    end else begin
      write_send <= send;
      write_trim <= trim;
      decided <= send || trim;
    end
  end

  always_ff @(posedge core_clk) begin
    write_voq <= decide_voq;
    write_time <= tick_count;
    write_balance <= charged_balance;
    write_depth <= charged_depth;
    write_excess <= charged_excess;
    write_filled <= depth != {5'd0, charge};
    dec_head <= head;
    dec_len <= head_len;
    dec_empty <= head_empty;
    if (header_link) begin
      dec_header <= 2'b01;
    end else if (!hdrq_full) begin
      dec_header <= 2'b10;
    end else begin
      dec_header <= 2'b00;
    end
  end

  assign dec_valid = decided;
  assign dec_done = dec_valid;
  assign dec_trim = write_trim;
  assign dec_voq = write_voq;
  assign evt_tx_cell = write_send;
  assign evt_trim = write_trim;
  assign evt_drop_header = write_trim && dec_header == 2'b00;

  // The next-cell table gives the next head with its length and empty count, read in S+2 at the head
  // registered in S+1, so that no lookup follows a macro read. A link to this head is written by an acceptance
  // that read before the decision, so it is in the table by then.
  logic [15:0] next_head;

  slice_credit_next u_next (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .write_en   (store_link),
    .write_addr (store_tail),
    .write_data ({store_empty, store_len, store_first}),
    .read_addr  (head),
    .read_data  (next_head)
  );

  // acceptance
  logic               step_shortfall;
  logic signed [17:0] step_excess;
  logic [1:0]         step_quanta;
  logic signed [17:0] restart_excess;

  assign refuse = $signed({1'b0, depth}) > accept_room;
  assign was_empty = depth == 14'd0;
  assign acc_refuse = accept && refuse;
  assign acc_refuse_first = accept_first;
  assign acc_refuse_len = accept_len;

  slice_credit_step u_step (
    .base         (excess),
    .offset_below (offset_below),
    .offset_zero  (offset_zero),
    .offset_one   (offset_one),
    .offset_two   (offset_two),
    .offset_three (offset_three),
    .excess       (step_excess),
    .quanta       (step_quanta),
    .shortfall    (step_shortfall)
  );

  // An acceptance into a stale VOQ only restarts the excess from balance less depth less the cell's bytes,
  // as one carry-save step and one adder. Its quanta are left to the sweep's visit, which steps a restarted
  // VOQ even once it is empty, because the restart and a quantum step in one cycle missed timing by 250 ps.
  logic [17:0] restart_depth;
  logic [17:0] restart_partial;
  logic [17:0] restart_carry;

  assign restart_depth = ~{4'd0, depth};
  assign restart_partial = 18'(balance) ^ restart_depth ^ offset_zero;
  assign restart_carry = (18'(balance) & restart_depth) | (18'(balance) & offset_zero) | (restart_depth & offset_zero);
  assign restart_excess = $signed(restart_partial + {restart_carry[16:0], 1'b1});

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      store <= 1'b0;
      store_link <= 1'b0;
      evt_rx_cell <= 1'b0;
      evt_drop_limit <= 1'b0;
    end else begin
      store <= accept && !refuse;
      store_link <= accept && !refuse && !was_empty;
      evt_rx_cell <= accept && !refuse;
      evt_drop_limit <= accept && refuse;
    end
  end

  always_ff @(posedge core_clk) begin
    store_head <= was_empty;
    store_stale <= accept_stale;
    store_tail <= tail;
    store_voq <= accept_voq;
    store_first <= accept_first;
    store_len <= accept_len;
    store_empty <= accept_empty;
    store_time <= tick_count;
    store_depth <= depth + {5'd0, accept_bytes};
    store_excess <= accept_stale ? restart_excess : step_excess;
    store_quanta <= accept_stale ? 2'd0 : step_quanta;
  end

  // grant
  logic signed [16:0] granted;
  logic               saturate;

  assign granted = 17'(balance) + $signed({2'd0, grant_bytes});
  assign saturate = granted > 17'sd32767;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_write <= 1'b0;
      evt_grant_sat <= 1'b0;
    end else begin
      grant_write <= grant;
      evt_grant_sat <= grant && saturate;
    end
  end

  always_ff @(posedge core_clk) begin
    grant_write_voq <= grant_voq;
    grant_write_balance <= saturate ? 16'sd32767 : granted[15:0];
    grant_write_positive <= saturate || granted > 17'sd0;
  end

  // sweep step; a first visit of a stale VOQ only resets the excess, and a non-empty or restarted VOQ then gets
  // visits that add quanta until it reaches Q. The sweep reads with no cell bytes, so the restart sum is
  // balance less depth.
  logic sweep_holds;
  logic sweep_more;

  // A visit that leaves its VOQ below Q keeps the next visit stepping even once the VOQ is empty. A cell
  // accepted into a stale VOQ just before its visit, and sent before the next one, leaves no other trace,
  // because the visit clears stale ahead of the acceptance's write and so restarted is never set.
  assign sweep_holds = depth != 14'd0 || sweep_restarted || sweep_more;

  // the step comes last, so it meets only the final multiplexer
  logic               sweep_steps;
  logic signed [17:0] sweep_kept;

  assign sweep_steps = !sweep_set && sweep_holds;
  assign sweep_kept = sweep_set ? restart_excess : excess;
  assign sweep_shortfall = sweep_holds && (sweep_set || step_shortfall);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_write <= 1'b0;
    end else begin
      sweep_write <= sweep && !req_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || req_flush) begin
      sweep_more <= 1'b0;
    end else if (sweep_write) begin
      sweep_more <= sweep_write_shortfall;
    end
  end

  always_ff @(posedge core_clk) begin
    sweep_write_set <= sweep_set;
    sweep_write_voq <= visit_voq;
    sweep_write_depth <= depth;
    sweep_write_filled <= depth != 14'd0;
    if (sweep_steps) begin
      sweep_write_excess <= step_excess;
    end else begin
      sweep_write_excess <= sweep_kept;
    end
    sweep_write_quanta <= sweep_steps ? step_quanta : 2'd0;
    sweep_write_shortfall <= sweep_shortfall;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_active <= 1'b0;
      sweep_voq <= 9'd0;
      sweep_inflight <= 1'b0;
    end else if (req_flush) begin
      sweep_active <= 1'b1;
      sweep_voq <= 9'd0;
      sweep_inflight <= 1'b0;
    end else if (sweep_issue) begin
      sweep_inflight <= 1'b1;
    end else if (sweep_write) begin
      sweep_inflight <= 1'b0;
      if (!sweep_write_shortfall) begin
        sweep_voq <= sweep_voq + 9'd1;
        sweep_active <= sweep_voq + 9'd1 != 9'(VOQS);
      end
    end
  end

  // the stale bit of the held acceptance's VOQ, registered so that gnt_ready comes from flip-flops
  logic [7:0] pending_next_voq;

  assign pending_next_voq = acc_valid ? acc_voq : pending_voq;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_stale <= 1'b0;
    end else begin
      pending_stale <= req_flush || (stale_index[pending_next_voq] && !(sweep_issue && sweep_target == pending_next_voq)
                                     && !(accept_stale && !refuse && accept_voq == pending_next_voq)
                                     && !(store && store_stale && store_voq == pending_next_voq));
    end
  end

  // A VOQ restarted by an acceptance keeps a bit until its visit, so that the visit adds its quanta. The bits
  // change in the acceptance's write cycle, and a visit that came first leaves them alone.
  for (genvar voq = 0; voq < VOQS; voq++) begin : gen_stale
    logic visit_here;
    logic restart_here;

    assign visit_here = sweep_issue && sweep_target == 8'(voq);
    assign restart_here = store && store_stale && store_voq == 8'(voq);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        stale[voq] <= 1'b0;
        restarted[voq] <= 1'b0;
      end else if (req_flush) begin
        stale[voq] <= 1'b1;
        restarted[voq] <= 1'b0;
      end else if (visit_here) begin
        stale[voq] <= 1'b0;
        restarted[voq] <= 1'b0;
      end else if (restart_here && stale[voq]) begin
        stale[voq] <= 1'b0;
        restarted[voq] <= 1'b1;
      end
    end
  end

  // bank writes, two cycles after each read
  always_comb begin
    credit_write = write_send || grant_write;
    if (write_send) begin
      credit_write_voq = write_voq;
      credit_write_data = write_balance;
    end else begin
      credit_write_voq = grant_write_voq;
      credit_write_data = grant_write_balance;
    end
  end

  always_comb begin
    head_write = write_send || write_trim || (store && store_head);
    if (write_send || write_trim) begin
      head_write_voq = write_voq;
      head_write_data = next_head;
    end else begin
      head_write_voq = store_voq;
      head_write_data = {store_empty, store_len, store_first};
    end
  end

  // the tail bank also holds the head time, written alone by a decision
  always_comb begin
    tail_write = write_send || write_trim || store;
    if (write_send || write_trim) begin
      tail_write_voq = write_voq;
      tail_write_data = {write_time, 8'd0};
      tail_write_bits = 16'hff00;
    end else begin
      tail_write_voq = store_voq;
      tail_write_data = {store_time, store_first};
      tail_write_bits = store_head ? 16'hffff : 16'h00ff;
    end
  end

  // the depth bank's writer is chosen by flip-flops of its own, since store and write_send carry wide loads
  always_comb begin
    depth_write = write_send || write_trim || store || sweep_write;
    if (depth_from_sweep) begin
      depth_write_voq = sweep_write_voq;
      depth_write_data = {sweep_write_excess, sweep_write_depth};
    end else if (depth_from_store) begin
      depth_write_voq = store_voq;
      depth_write_data = {store_excess, store_depth};
    end else begin
      depth_write_voq = write_voq;
      depth_write_data = {write_excess, write_depth};
    end
  end

  // held requests and the request port
  logic       add_valid;
  logic       add_set;
  logic [7:0] add_voq;
  logic [1:0] add_quanta;

  // the VOQ of an add is registered by itself, since it steers the held-count multiplexer
  always_ff @(posedge core_clk) begin
    add_voq <= accept ? accept_voq : visit_voq;
  end

  assign add_valid = (store && (store_quanta != 2'd0 || store_stale)) || sweep_write;
  assign add_set = store ? store_stale : sweep_write_set;
  assign add_quanta = store ? store_quanta : sweep_write_quanta;

  slice_credit_req #(
    .VOQS (VOQS)
  ) u_req (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .quantum       (cfg_quantum),
    .quantum_two   (quantum_two),
    .quantum_three (quantum_three),
    .flush         (req_flush),
    .hold          (sweep_active),
    .add_valid     (add_valid),
    .add_set       (add_set),
    .add_voq       (add_voq),
    .add_quanta    (add_quanta),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_voq       (req_voq),
    .req_bytes     (req_bytes)
  );

  // lapse scan compare
  logic [3:0] scan_lapsed;

  // The scan compares the stored head time without forwarding. A VOQ whose head time is written in the read
  // cycle or the compare cycle has a new head, which cannot have lapsed, so it is skipped.
  logic time_write;

  assign time_write = write_send || write_trim || (store && store_head);

  for (genvar lane = 0; lane < 4; lane++) begin : gen_scan
    logic [7:0] lane_voq;
    logic [7:0] age;
    logic       skip;

    always_ff @(posedge core_clk) begin
      skip <= time_write && tail_write_voq == {scan_row, 2'(lane)};
    end

    assign lane_voq = {scanned_row, 2'(lane)};
    assign age = tick_count - tail_stored[16*lane+8 +: 8];
    assign scan_lapsed[lane] = scan && 9'(lane_voq) < 9'(VOQS) && not_empty_index[lane_voq] && age >= {1'b0, cfg_lapse_limit}
                               && !skip && !(time_write && tail_write_voq == lane_voq);
  end

  // VOQ bit updates, each in the write cycle of its operation
  for (genvar voq = 0; voq < VOQS; voq++) begin : gen_bits
    logic decision_here;
    logic accept_here;
    logic grant_here;
    logic scan_here;
    logic clear_here;

    assign decision_here = (write_send || write_trim) && write_voq == 8'(voq);
    assign accept_here = store && store_voq == 8'(voq);
    assign grant_here = grant_write && grant_write_voq == 8'(voq);
    assign positive_now[voq] = grant_here ? grant_write_positive : positive[voq];
    assign arriving[voq] = depth_from_store && store_voq == 8'(voq);
    assign scan_here = scan_lapsed[voq % 4] && scanned_row == 6'(voq / 4);
    assign clear_here = (decide && decide_voq == 8'(voq)) || (accept_here && store_head);

    always_comb begin
      if (accept_here) begin
        not_empty_next[voq] = 1'b1;
      end else if (decision_here) begin
        not_empty_next[voq] = write_filled;
      end else begin
        not_empty_next[voq] = not_empty[voq];
      end

      if (grant_here) begin
        positive_next[voq] = grant_write_positive;
      end else if (decision_here && write_send) begin
        positive_next[voq] = write_positive;
      end else begin
        positive_next[voq] = positive[voq];
      end

      if (clear_here) begin
        lapsed_next[voq] = 1'b0;
      end else if (scan_here) begin
        lapsed_next[voq] = 1'b1;
      end else begin
        lapsed_next[voq] = lapsed[voq];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        not_empty[voq] <= 1'b0;
        positive[voq] <= 1'b0;
        lapsed[voq] <= 1'b0;
      end else begin
        not_empty[voq] <= not_empty_next[voq];
        positive[voq] <= positive_next[voq];
        lapsed[voq] <= lapsed_next[voq];
      end
    end
  end

endmodule
