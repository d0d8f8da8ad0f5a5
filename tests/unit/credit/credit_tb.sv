`timescale 1ns/1ps

module credit_tb;

  parameter int VOQS = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #400000;
    $display("FAIL watchdog");
    $finish;
  end

  // inputs
  logic [6:0]  lapse_limit = 7'd8;
  logic [13:0] quantum = 14'd352;
  logic [13:0] depth_limit = 14'd8192;
  logic        lapse_tick = 1'b0;
  logic        req_flush = 1'b0;
  logic        gnt_valid = 1'b0;
  logic [7:0]  gnt_voq = 8'd0;
  logic [14:0] gnt_bytes = 15'd0;
  logic        req_ready = 1'b0;
  logic        acc_valid = 1'b0;
  logic [7:0]  acc_voq = 8'd0;
  logic [7:0]  acc_first = 8'd0;
  logic [2:0]  acc_len = 3'd0;
  logic [4:0]  acc_empty = 5'd0;
  logic        sel_valid = 1'b0;
  logic [7:0]  sel_voq = 8'd0;
  logic [7:0]  link_credit = 8'd100;
  logic        hdrq_empty = 1'b1;
  logic        hdrq_full = 1'b0;
  logic [6:0]  hdrq_held = 7'd0;
  logic        hdr_slot = 1'b0;
  logic [3:0]  link_reserve;

  // outputs
  logic            gnt_ready;
  logic            req_valid;
  logic [7:0]      req_voq;
  logic [15:0]     req_bytes;
  logic            acc_refuse;
  logic [7:0]      acc_refuse_first;
  logic [2:0]      acc_refuse_len;
  logic [VOQS-1:0] eligible;
  logic            res_valid;
  logic [3:0]      res_words;
  logic            dec_next2;
  logic [7:0]      next2_table;
  logic [2:0]      decide_len;

  assign dec_next2 = next2_table[decide_len];
  logic            dec_valid;
  logic            dec_done;
  logic            dec_trim;
  logic [7:0]      dec_head;
  logic [2:0]      dec_len;
  logic [4:0]      dec_empty;
  logic [7:0]      dec_voq;
  logic [1:0]      dec_header;
  logic            evt_rx_cell;
  logic            evt_drop_limit;
  logic            evt_tx_cell;
  logic            evt_trim;
  logic            evt_drop_header;
  logic            evt_grant_sat;
  logic            sts_ready;

  slice_credit #(
    .VOQS (VOQS)
  ) dut (
    .core_clk         (clk),
    .core_rst_n       (rst_n),
    .scan_en          (1'b0),
    .cfg_lapse_limit  (lapse_limit),
    .cfg_quantum      (quantum),
    .cfg_depth_limit  (depth_limit),
    .lapse_tick       (lapse_tick),
    .req_flush        (req_flush),
    .gnt_valid        (gnt_valid),
    .gnt_ready        (gnt_ready),
    .gnt_voq          (gnt_voq),
    .gnt_bytes        (gnt_bytes),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_voq          (req_voq),
    .req_bytes        (req_bytes),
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
    .link_credit      (link_credit),
    .res_valid        (res_valid),
    .res_words        (res_words),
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
    .dec_voq          (dec_voq),
    .dec_header       (dec_header),
    .evt_rx_cell      (evt_rx_cell),
    .evt_drop_limit   (evt_drop_limit),
    .evt_tx_cell      (evt_tx_cell),
    .evt_trim         (evt_trim),
    .evt_drop_header  (evt_drop_header),
    .evt_grant_sat    (evt_grant_sat),
    .sts_ready        (sts_ready)
  );

  // length and empty count of every cell
  logic [2:0] cell_len [256];
  logic [4:0] cell_empty [256];

  // outcome log, one entry per selection
  typedef enum int {RELEASE, SEND, TRIM} outcome_t;

  logic     sel_d1 = 1'b0;
  logic     sel_d2 = 1'b0;
  logic [7:0] sel_voq_d1;
  logic [7:0] sel_voq_d2;
  int       log_count = 0;
  outcome_t log_outcome [128];
  logic [7:0] log_voq [128];
  logic [7:0] log_head [128];
  logic     log_next2 [128];
  logic [3:0] log_reserved [128];
  logic [1:0] log_header [128];
  logic     next2_d1;
  logic [3:0] reserved_d1;
  int       rx_cells = 0;
  int       drops = 0;
  int       refusals = 0;
  int       saturations = 0;
  int       drop_headers = 0;
  int       request_count = 0;
  logic [7:0] request_voq [1024];
  logic [15:0] request_bytes [1024];

  always @(posedge clk) begin
    sel_d1 <= sel_valid;
    sel_voq_d1 <= sel_voq;
    sel_d2 <= sel_d1;
    sel_voq_d2 <= sel_voq_d1;
    next2_d1 <= dec_next2;
    reserved_d1 <= res_valid ? res_words : 4'd0;
    if (sel_d2) begin
      log_voq[log_count] <= sel_voq_d2;
      log_outcome[log_count] <= !dec_valid ? RELEASE : dec_trim ? TRIM : SEND;
      log_head[log_count] <= dec_head;
      log_next2[log_count] <= next2_d1;
      log_reserved[log_count] <= reserved_d1;
      log_header[log_count] <= dec_header;
      log_count <= log_count + 1;
      if (dec_valid && dec_voq != sel_voq_d2) begin
        $display("FAIL dec_voq %0d for selection of %0d", dec_voq, sel_voq_d2);
        errors++;
      end
    end
    if (dec_valid && !sel_d2) begin
      $display("FAIL dec_valid without a selection");
      errors++;
    end
    if (evt_rx_cell) rx_cells <= rx_cells + 1;
    if (evt_drop_limit) drops <= drops + 1;
    if (acc_refuse) refusals <= refusals + 1;
    if (evt_grant_sat) saturations <= saturations + 1;
    if (evt_drop_header) drop_headers <= drop_headers + 1;
    if (req_valid && req_ready) begin
      request_voq[request_count] <= req_voq;
      request_bytes[request_count] <= req_bytes;
      request_count <= request_count + 1;
    end
  end

  // stimulus tasks, all driven after the falling edge
  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic offer(input logic [7:0] voq, input logic [7:0] first, input logic [2:0] len, input logic [4:0] empty);
    @(negedge clk);
    cell_len[first] = len;
    cell_empty[first] = empty;
    acc_valid = 1'b1;
    acc_voq = voq;
    acc_first = first;
    acc_len = len;
    acc_empty = empty;
    @(negedge clk);
    acc_valid = 1'b0;
  endtask

  // offers with the minimum spacing of two cycles
  task automatic accept(input logic [7:0] voq, input logic [7:0] first, input logic [2:0] len, input logic [4:0] empty);
    offer(voq, first, len, empty);
    idle(2);
  endtask

  task automatic grant_now(input logic [7:0] voq, input logic [14:0] bytes);
    @(negedge clk);
    gnt_valid = 1'b1;
    gnt_voq = voq;
    gnt_bytes = bytes;
    @(posedge clk);
    while (!gnt_ready) @(posedge clk);
    @(negedge clk);
    gnt_valid = 1'b0;
  endtask

  task automatic select(input logic [7:0] voq);
    @(negedge clk);
    sel_valid = 1'b1;
    sel_voq = voq;
    @(negedge clk);
    sel_valid = 1'b0;
  endtask

  task automatic settle();
    idle(6);
  endtask

  task automatic expect_log(input int index, input logic [7:0] voq, input outcome_t outcome, input logic [7:0] head, input string what);
    if (index >= log_count) begin
      $display("FAIL %s: no outcome %0d", what, index);
      errors++;
    end else if (log_voq[index] != voq || log_outcome[index] != outcome || (outcome != RELEASE && log_head[index] != head)) begin
      $display("FAIL %s: outcome %0d is voq %0d %s head %0d, expected voq %0d %s head %0d", what, index,
               log_voq[index], log_outcome[index].name(), log_head[index], voq, outcome.name(), head);
      errors++;
    end
  endtask

  task automatic expect_true(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  int base;
  int sweep_51 = 0;
  int sweep_60 = 0;
  int sweep_early = 0;
  int restart_0;
  int restart_1;
  int visit_requests;
  int visit_bytes;
  int ready_cycle;
  int start_cycle;

  initial begin
    foreach (cell_len[i]) begin
      cell_len[i] = 3'd0;
      cell_empty[i] = 5'd0;
    end

    // reset and clearing
    idle(20);
    @(negedge clk);
    rst_n = 1'b1;
    start_cycle = cycle;
    while (!sts_ready) begin
      expect_true(!gnt_ready, "gnt_ready low while clearing");
      @(negedge clk);
    end
    ready_cycle = cycle;
    expect_true(ready_cycle - start_cycle == 128, $sformatf("sts_ready after %0d cycles, expected 128", ready_cycle - start_cycle));
    expect_true(eligible == '0, "no VOQ eligible after reset");

    // back-to-back selections of one VOQ, two-word cells
    accept(8'd5, 8'd10, 3'd1, 5'd0);
    accept(8'd5, 8'd20, 3'd1, 5'd0);
    accept(8'd5, 8'd30, 3'd1, 5'd0);
    grant_now(8'd5, 15'd100);
    settle();
    expect_true(eligible[5], "VOQ 5 eligible after its grant");
    base = log_count;
    select(8'd5);
    select(8'd5);
    select(8'd5);
    settle();
    expect_log(base, 8'd5, SEND, 8'd10, "back-to-back first");
    expect_log(base + 1, 8'd5, SEND, 8'd20, "back-to-back second sees the charge and the next head");
    expect_log(base + 2, 8'd5, RELEASE, 8'd0, "back-to-back third sees a negative balance");
    expect_true(log_next2[base] && log_next2[base + 1] && log_next2[base + 2], "dec_next2 for two-word cells and a release");
    expect_true(log_reserved[base] == 4'd2, "a send of two words reserves two words");
    grant_now(8'd5, 15'd200);
    settle();
    base = log_count;
    select(8'd5);
    select(8'd5);
    settle();
    expect_log(base, 8'd5, SEND, 8'd30, "third cell after a second grant");
    expect_log(base + 1, 8'd5, RELEASE, 8'd0, "release of an emptied VOQ");
    expect_true(!eligible[5], "VOQ 5 not eligible once empty");

    // grant in the cycle before a decision
    accept(8'd7, 8'd40, 3'd1, 5'd0);
    accept(8'd7, 8'd41, 3'd1, 5'd0);
    settle();
    base = log_count;
    fork
      grant_now(8'd7, 15'd50);
      begin
        idle(1);
        select(8'd7);
      end
    join
    settle();
    expect_log(base, 8'd7, SEND, 8'd40, "decision in the cycle after a grant sees the grant");

    // grant in the cycle after a decision sees its charge: 100 - 64 + 32731 reaches 32767 without saturating
    grant_now(8'd7, 15'd114);
    settle();
    base = log_count;
    fork
      select(8'd7);
      begin
        idle(1);
        grant_now(8'd7, 15'd32731);
      end
    join
    settle();
    expect_log(base, 8'd7, SEND, 8'd41, "decision before a grant");
    expect_true(saturations == 0, "grant after a decision does not saturate");
    grant_now(8'd7, 15'd1);
    settle();
    expect_true(saturations == 1, "a grant past +32767 saturates");

    // acceptance read in the cycle after a decision empties the VOQ
    accept(8'd9, 8'd50, 3'd2, 5'd4);
    grant_now(8'd9, 15'd1000);
    settle();
    base = log_count;
    fork
      select(8'd9);
      offer(8'd9, 8'd51, 3'd1, 5'd0);
    join
    settle();
    select(8'd9);
    settle();
    expect_log(base, 8'd9, SEND, 8'd50, "decision ahead of an acceptance");
    expect_log(base + 1, 8'd9, SEND, 8'd51, "acceptance after the emptying decision becomes the head");
    expect_true(!log_next2[base], "three-word cell gives no dec_next2");

    // acceptance read in the cycle before a decision on an empty VOQ
    base = log_count;
    fork
      offer(8'd9, 8'd52, 3'd1, 5'd0);
      begin
        idle(2);
        select(8'd9);
      end
    join
    settle();
    expect_log(base, 8'd9, SEND, 8'd52, "decision in the cycle after an acceptance into an empty VOQ");

    // acceptance read in the cycle before the decision that takes the old head
    accept(8'd9, 8'd53, 3'd1, 5'd0);
    settle();
    base = log_count;
    fork
      offer(8'd9, 8'd54, 3'd1, 5'd0);
      begin
        idle(2);
        select(8'd9);
      end
    join
    settle();
    select(8'd9);
    settle();
    expect_log(base, 8'd9, SEND, 8'd53, "old head sent after a late acceptance");
    expect_log(base + 1, 8'd9, SEND, 8'd54, "late acceptance linked behind the old head");

    // depth limit
    depth_limit = 14'd225;
    base = refusals;
    accept(8'd11, 8'd60, 3'd1, 5'd0);
    accept(8'd11, 8'd61, 3'd1, 5'd0);
    accept(8'd11, 8'd62, 3'd1, 5'd0);
    accept(8'd11, 8'd63, 3'd1, 5'd31);
    expect_true(refusals == base, "cells up to the depth limit are accepted");
    fork
      offer(8'd11, 8'd64, 3'd1, 5'd31);
      begin
        idle(3);
        expect_true(acc_refuse && acc_refuse_first == 8'd64 && acc_refuse_len == 3'd1, "refusal in the compute cycle");
      end
    join
    settle();
    expect_true(refusals == base + 1 && drops == base + 1, "one refusal and one drop event past the depth limit");
    depth_limit = 14'd8192;

    // requests held while req_ready is low, then merged
    @(negedge clk);
    req_ready = 1'b1;
    idle(100);
    @(negedge clk);
    req_ready = 1'b0;
    base = request_count;
    accept(8'd20, 8'd70, 3'd1, 5'd0);
    expect_true(request_count == base, "no request leaves while req_ready is low");
    repeat (5) accept(8'd20, 8'd71, 3'd1, 5'd0);
    accept(8'd40, 8'd72, 3'd1, 5'd0);
    accept(8'd25, 8'd73, 3'd1, 5'd0);
    accept(8'd30, 8'd74, 3'd1, 5'd0);
    settle();
    base = request_count;
    @(negedge clk);
    req_ready = 1'b1;
    idle(40);
    expect_true(request_count == base + 4, $sformatf("four merged requests, saw %0d", request_count - base));
    // VOQ 20: 2 quanta on its first cell, 1 more after five more; the pointer then sits past the last request before
    expect_true(request_voq[base] == 8'd20 && request_bytes[base] == 16'd1056, $sformatf("merged request %0d bytes to %0d", request_bytes[base], request_voq[base]));
    expect_true(request_voq[base + 1] == 8'd25 && request_voq[base + 2] == 8'd30 && request_voq[base + 3] == 8'd40, "requests in round-robin order");
    expect_true(request_bytes[base + 1] == 16'd704, "first cell of an idle VOQ asks for two quanta");
    @(negedge clk);
    req_ready = 1'b0;

    // sweep after req_flush
    accept(8'd50, 8'd80, 3'd1, 5'd0);
    grant_now(8'd50, 15'd64);
    settle();
    select(8'd50);
    settle();
    accept(8'd51, 8'd81, 3'd1, 5'd0);
    accept(8'd51, 8'd82, 3'd1, 5'd0);
    for (int i = 0; i < 12; i++) begin
      accept(8'd60, 8'(90 + i), 3'd1, 5'd0);
    end
    settle();
    base = request_count;
    @(negedge clk);
    req_flush = 1'b1;
    @(negedge clk);
    req_flush = 1'b0;
    req_ready = 1'b1;
    idle(1200);
    for (int i = base; i < request_count; i++) begin
      $display("sweep request %0d: voq %0d bytes %0d", i - base, request_voq[i], request_bytes[i]);
      if (request_voq[i] == 8'd50) begin
        $display("FAIL sweep requests for the emptied VOQ 50");
        errors++;
      end
      if (request_voq[i] == 8'd51) begin
        sweep_51 = sweep_51 + 1;
        expect_true(request_bytes[i] == 16'd704, "sweep requests the uncovered depth of VOQ 51");
      end
      if (request_voq[i] == 8'd60) begin
        sweep_60 = sweep_60 + 1;
        expect_true(request_bytes[i] == 16'd1408, "sweep of a deep VOQ repeats until one quantum is covered");
      end
    end
    expect_true(sweep_51 == 1 && sweep_60 == 1, "one sweep request each for VOQs 51 and 60");
    @(negedge clk);
    req_ready = 1'b0;

    // a second req_flush while the sweep runs starts it again without skipping a VOQ, also when an acceptance
    // holds off the sweep's first read
    accept(8'd0, 8'd120, 3'd1, 5'd0);
    accept(8'd0, 8'd121, 3'd1, 5'd0);
    accept(8'd0, 8'd122, 3'd1, 5'd0);
    accept(8'd1, 8'd123, 3'd1, 5'd0);
    for (int gap = 1; gap <= 8; gap++) begin
      @(negedge clk);
      req_ready = 1'b0;
      req_flush = 1'b1;
      @(negedge clk);
      req_flush = 1'b0;
      idle(gap);
      req_flush = 1'b1;
      cell_len[8'(124 + gap)] = 3'd1;
      cell_empty[8'(124 + gap)] = 5'd0;
      acc_valid = 1'b1;
      acc_voq = 8'd2;
      acc_first = 8'(124 + gap);
      acc_len = 3'd1;
      acc_empty = 5'd0;
      @(negedge clk);
      req_flush = 1'b0;
      acc_valid = 1'b0;
      base = request_count;
      req_ready = 1'b1;
      idle(2500);
      restart_0 = 0;
      restart_1 = 0;
      for (int i = base; i < request_count; i++) begin
        if (request_voq[i] == 8'd0 && request_bytes[i] == 16'd704) restart_0++;
        if (request_voq[i] == 8'd1 && request_bytes[i] == 16'd704) restart_1++;
      end
      expect_true(restart_0 == 1 && restart_1 == 1, $sformatf("sweep restarted after %0d cycles requests once for VOQs 0 and 1", gap));
    end
    @(negedge clk);
    req_ready = 1'b0;

    // cells accepted ahead of the sweep keep the requests of the rule, also when some of them are trimmed
    // before the sweep reaches their VOQ: 220, 171 and 87 bytes ask for 2, 1 and 0 quanta of 352
    lapse_limit = 7'd1;
    @(negedge clk);
    req_flush = 1'b1;
    @(negedge clk);
    req_flush = 1'b0;
    accept(8'(VOQS - 2), 8'd100, 3'd6, 5'd4);
    accept(8'(VOQS - 2), 8'd101, 3'd5, 5'd21);
    accept(8'(VOQS - 2), 8'd102, 3'd2, 5'd9);
    accept(8'd60, 8'd103, 3'd1, 5'd0);
    base = log_count;
    repeat (2) begin
      @(negedge clk);
      lapse_tick = 1'b1;
      @(negedge clk);
      lapse_tick = 1'b0;
      idle(2);
      for (int wait_cycles = 0; wait_cycles < 140 && !eligible[VOQS - 2]; wait_cycles++) begin
        @(negedge clk);
      end
      select(8'(VOQS - 2));
      settle();
    end
    expect_log(base, 8'(VOQS - 2), TRIM, 8'd100, "first trim ahead of the sweep");
    expect_log(base + 1, 8'(VOQS - 2), TRIM, 8'd101, "second trim ahead of the sweep");
    expect_true(dut.sweep_active && dut.sweep_voq < 9'(VOQS - 2), "both trims come before the sweep reaches their VOQ");
    lapse_limit = 7'd8;
    base = request_count;
    req_ready = 1'b1;
    idle(1500);
    sweep_early = 0;
    sweep_60 = 0;
    for (int i = base; i < request_count; i++) begin
      if (request_voq[i] == 8'(VOQS - 2)) begin
        sweep_early++;
        expect_true(request_bytes[i] == 16'd1056, $sformatf("cells ahead of the sweep request 1056 bytes, saw %0d", request_bytes[i]));
      end
      if (request_voq[i] == 8'd60) begin
        sweep_60++;
        // 13 cells of 64 bytes on no credit need four quanta, three from the acceptance and one from the sweep
        expect_true(request_bytes[i] == 16'd1408, $sformatf("an acceptance into a deep stale VOQ requests 1408 bytes, saw %0d", request_bytes[i]));
      end
    end
    expect_true(sweep_early == 1 && sweep_60 == 1, "one request each for the VOQs accepted into ahead of the sweep");
    @(negedge clk);
    req_ready = 1'b0;

    // a cell accepted into a stale VOQ around its visit and sent at once is requested for: the balance of 300
    // less 64 bytes asks for one quantum, whichever reads first, the acceptance or the visit
    grant_now(8'd90, 15'd300);
    settle();
    for (int delay = 0; delay < 10; delay++) begin
      @(negedge clk);
      req_flush = 1'b1;
      @(negedge clk);
      req_flush = 1'b0;
      base = request_count;
      req_ready = 1'b1;
      while (!(dut.sweep_issue && dut.sweep_target == 8'd89)) @(negedge clk);
      idle(delay);
      offer(8'd90, 8'(140 + delay), 3'd1, 5'd0);
      idle(1);
      select(8'd90);
      idle(1200);
      visit_requests = 0;
      visit_bytes = 0;
      for (int i = base; i < request_count; i++) begin
        if (request_voq[i] == 8'd90) begin
          visit_requests++;
          visit_bytes += int'(request_bytes[i]);
        end
      end
      expect_true(visit_requests == 1 && visit_bytes == 352,
                  $sformatf("cell accepted %0d cycles after the visit of VOQ 89 asks for 352 bytes, saw %0d in %0d requests",
                            delay, visit_bytes, visit_requests));
      expect_true(dut.restarted[90] == 1'b0, $sformatf("restarted bit of VOQ 90 left set at delay %0d", delay));
      @(negedge clk);
      req_ready = 1'b0;
      grant_now(8'd90, 15'd64);
      settle();
    end

    // lapse and trim
    lapse_limit = 7'd2;
    accept(8'd70, 8'd110, 3'd3, 5'd0);
    accept(8'd70, 8'd111, 3'd1, 5'd0);
    accept(8'd71, 8'd112, 3'd1, 5'd0);
    settle();
    expect_true(!eligible[70], "a fresh head is not lapsed");
    repeat (2) begin
      @(negedge clk);
      lapse_tick = 1'b1;
      @(negedge clk);
      lapse_tick = 1'b0;
      idle(20);
    end
    idle(130);
    expect_true(eligible[70] && eligible[71], "heads lapse within 128 cycles of the tick");
    base = log_count;
    select(8'd70);
    settle();
    expect_log(base, 8'd70, TRIM, 8'd110, "lapsed head is trimmed");
    expect_true(log_header[base] == 2'b01 && log_reserved[base] == 4'd1, "header takes the link at once");
    expect_true(!log_next2[base], "a four-word trim is not due in two cycles");
    idle(20);
    expect_true(!eligible[70], "the next head starts its own time");
    hdrq_empty = 1'b0;
    hdrq_full = 1'b1;
    hdrq_held = 7'd64;
    select(8'd71);
    settle();
    expect_log(base + 1, 8'd71, TRIM, 8'd112, "second trim");
    expect_true(log_header[base + 1] == 2'b00 && drop_headers == 1, "header dropped when the queue is full");
    hdrq_full = 1'b0;
    select(8'd70);
    settle();
    expect_log(base + 2, 8'd70, RELEASE, 8'd0, "a fresh head is released");
    hdrq_empty = 1'b1;
    hdrq_held = 7'd0;
    lapse_limit = 7'd8;

    // link credit short of the cell
    grant_now(8'd70, 15'd100);
    link_credit = 8'd1;
    settle();
    select(8'd70);
    settle();
    expect_log(base + 3, 8'd70, RELEASE, 8'd0, "release when the link credit does not cover the cell");
    link_credit = 8'd2;
    select(8'd70);
    settle();
    expect_log(base + 4, 8'd70, SEND, 8'd111, "send when it does");
    link_credit = 8'd100;

    // a VOQ released for want of link credit holds its words: another VOQ sends only on the credit beyond them
    grant_now(8'd73, 15'd1000);
    grant_now(8'd74, 15'd1000);
    accept(8'd73, 8'd150, 3'd7, 5'd0);
    accept(8'd74, 8'd151, 3'd1, 5'd0);
    settle();
    link_credit = 8'd5;
    select(8'd73);
    settle();
    expect_log(base + 5, 8'd73, RELEASE, 8'd0, "an eight-word cell on five words of link credit is released");
    expect_true(link_reserve == 4'd8, $sformatf("eight words held back for it, saw %0d", link_reserve));
    link_credit = 8'd9;
    select(8'd74);
    settle();
    expect_log(base + 6, 8'd74, RELEASE, 8'd0, "a two-word cell is released on one word beyond the held eight");
    link_credit = 8'd10;
    select(8'd74);
    settle();
    expect_log(base + 7, 8'd74, SEND, 8'd151, "a two-word cell is sent on two words beyond the held eight");
    link_credit = 8'd8;
    select(8'd73);
    settle();
    expect_log(base + 8, 8'd73, SEND, 8'd150, "the held VOQ is sent on its eight words");
    expect_true(link_reserve == 4'd0, "nothing held back once it is sent");
    link_credit = 8'd100;

    // a send waits for the headers queued ahead of it, and a VOQ released for them waits for those alone
    grant_now(8'd75, 15'd1000);
    accept(8'd75, 8'd152, 3'd1, 5'd0);
    accept(8'd75, 8'd153, 3'd1, 5'd0);
    settle();
    hdrq_empty = 1'b0;
    hdrq_held = 7'd3;
    select(8'd75);
    settle();
    expect_log(base + 9, 8'd75, RELEASE, 8'd0, "a send is released while a header is queued");
    expect_true(link_reserve == 4'd0, "no credit held back while headers ahead of the held VOQ wait");
    repeat (3) begin
      @(negedge clk);
      hdr_slot = 1'b1;
      @(negedge clk);
      hdr_slot = 1'b0;
      hdrq_held = hdrq_held - 7'd1;
    end
    // a header trimmed since then waits behind the held VOQ
    hdrq_held = 7'd1;
    settle();
    expect_true(link_reserve == 4'd2, $sformatf("two words held back once the headers ahead have left, saw %0d", link_reserve));
    select(8'd75);
    settle();
    expect_log(base + 10, 8'd75, SEND, 8'd152, "the held VOQ is sent once the headers ahead of it have left");
    select(8'd75);
    settle();
    expect_log(base + 11, 8'd75, RELEASE, 8'd0, "the next cell waits for the header behind");
    @(negedge clk);
    hdr_slot = 1'b1;
    @(negedge clk);
    hdr_slot = 1'b0;
    hdrq_empty = 1'b1;
    hdrq_held = 7'd0;
    select(8'd75);
    settle();
    expect_log(base + 12, 8'd75, SEND, 8'd153, "and is sent once the queue is empty");

    // trim with no link credit
    lapse_limit = 7'd2;
    accept(8'd72, 8'd113, 3'd2, 5'd0);
    idle(60);
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      lapse_tick = 1'b1;
      @(negedge clk);
      lapse_tick = 1'b0;
      idle(20);
    end
    idle(130);
    link_credit = 8'd0;
    select(8'd72);
    settle();
    link_credit = 8'd100;
    expect_log(base + 13, 8'd72, TRIM, 8'd113, "trim without link credit");
    expect_true(!log_next2[base + 13] && log_header[base + 13] == 2'b10 && log_reserved[base + 13] == 4'd0,
                "a three-word trim without link credit queues its header and is not due in two cycles");
    lapse_limit = 7'd8;

    $display("credit_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
