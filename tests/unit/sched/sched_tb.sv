`timescale 1ns/1ps

module sched_tb;

  parameter int VOQS = 128;
  localparam int HIGH = VOQS - 56;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $finish;
  end

  logic [VOQS-1:0] eligible = '0;
  logic            dec_next2 = 1'b0;
  logic            dec_done = 1'b0;
  logic [2:0]      dec_len = 3'd0;
  // slice_hdrq stand-in: headers that can be read, less the one of a slot in this cycle
  int              headers_left = 0;
  logic            hdr_avail;
  logic            hdr_slot;
  logic [7:0]      link_credit = 8'd50;
  logic [3:0]      link_reserve = 4'd0;
  logic            res_valid = 1'b0;
  logic [3:0]      res_words = 4'd0;
  logic [7:0]      room_table;
  logic [7:0]      next2_table;

  assign hdr_avail = headers_left > int'(hdr_slot);

  always @(posedge clk) begin
    if (hdr_slot) begin
      headers_left <= headers_left - 1;
    end
  end

  // slice_credit's tables, the same for every head length
  assign room_table = {8{link_credit > 8'(res_valid ? res_words : 4'd0)}};
  assign next2_table = {8{dec_next2}};
  logic            sel_valid;
  logic [7:0]      sel_voq;

  slice_sched #(
    .VOQS (VOQS)
  ) dut (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .eligible    (eligible),
    .next2_table (next2_table),
    .decide_len  (3'd0),
    .dec_done    (dec_done),
    .dec_len     (dec_len),
    .hdr_avail   (hdr_avail),
    .hdr_slot    (hdr_slot),
    .link_credit (link_credit),
    .link_reserve (link_reserve),
    .room_table  (room_table),
    .sel_valid   (sel_valid),
    .sel_voq     (sel_voq)
  );

  // slice_credit stand-in: every selection is a send of cell_length words, or a release when length is 0
  int  cell_length [VOQS];
  int  pending_length = 0;
  logic reserve_words = 1'b0;

  int  sel_count = 0;
  int  sel_cycle [256];
  logic [7:0] sel_log [256];
  int  slot_count = 0;
  int  slot_cycle [256];
  int  slot_runs = 0;
  logic slot_d1 = 1'b0;

  always @(posedge clk) begin
    if (sel_valid) begin
      sel_cycle[sel_count] <= cycle;
      sel_log[sel_count] <= sel_voq;
      sel_count <= sel_count + 1;
    end
    if (hdr_slot) begin
      slot_cycle[slot_count] <= cycle;
      slot_count <= slot_count + 1;
      if (slot_d1) begin
        slot_runs <= slot_runs + 1;
      end
    end
    if (hdr_slot && sel_valid) begin
      $display("FAIL header slot and selection in one cycle");
      errors++;
    end
    slot_d1 <= hdr_slot;
  end

  initial begin
    forever begin
      @(negedge clk);
      dec_done = 1'b0;
      dec_next2 = 1'b0;
      res_valid = 1'b0;
      if (pending_length > 2) begin
        dec_done = 1'b1;
        dec_len = 3'(pending_length - 1);
        pending_length = 0;
      end
      if (sel_valid) begin
        fork
          begin
            automatic int length = cell_length[sel_voq];
            @(negedge clk);
            dec_next2 = length <= 2;
            res_valid = reserve_words && length != 0;
            res_words = 4'(length);
            pending_length = length;
          end
        join_none
      end
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_true(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic expect_order(input int first, input int count, input int voqs [], input int gap, input string what);
    for (int i = 0; i < count; i++) begin
      if (first + i >= sel_count) begin
        $display("FAIL %s: selection %0d missing", what, i);
        errors++;
        return;
      end
      if (sel_log[first + i] != 8'(voqs[i % voqs.size()])) begin
        $display("FAIL %s: selection %0d is %0d, expected %0d", what, i, sel_log[first + i], voqs[i % voqs.size()]);
        errors++;
      end
      if (i > 0 && gap > 0 && sel_cycle[first + i] - sel_cycle[first + i - 1] != gap) begin
        $display("FAIL %s: selection %0d after %0d cycles, expected %0d", what, i, sel_cycle[first + i] - sel_cycle[first + i - 1], gap);
        errors++;
      end
    end
  endtask

  int base;
  int slots;

  initial begin
    foreach (cell_length[i]) cell_length[i] = 2;
    idle(4);
    rst_n = 1'b1;
    idle(4);
    expect_true(sel_count == 0, "no selection without eligible VOQs");

    // round-robin over three VOQs, two-word cells, one selection every two cycles
    base = sel_count;
    eligible[3] = 1'b1;
    eligible[17] = 1'b1;
    eligible[HIGH] = 1'b1;
    idle(13);
    eligible = '0;
    idle(6);
    expect_order(base, 6, '{3, 17, HIGH}, 2, "two-word round-robin");

    // a VOQ below the pointer waits for the wrap, one in the pointer's own group is taken first
    base = sel_count;
    eligible[2] = 1'b1;
    eligible[5] = 1'b1;
    eligible[HIGH + 1] = 1'b1;
    idle(13);
    eligible = '0;
    idle(6);
    // the pointer sits just past the last selection of the run before
    if (sel_log[base - 1] < 8'd2 || sel_log[base - 1] >= 8'(HIGH + 1)) begin
      expect_order(base, 6, '{2, 5, HIGH + 1}, 2, "pointer order");
    end else if (sel_log[base - 1] < 8'd5) begin
      expect_order(base, 6, '{5, HIGH + 1, 2}, 2, "pointer order");
    end else begin
      expect_order(base, 6, '{HIGH + 1, 2, 5}, 2, "pointer order");
    end
    expect_true(sel_log[base - 1] == 8'd3, "the first run ends on VOQ 3");

    // longer cells: next selection exactly L cycles later
    for (int length = 3; length <= 8; length++) begin
      base = sel_count;
      cell_length[40] = length;
      cell_length[41] = length;
      eligible[40] = 1'b1;
      eligible[41] = 1'b1;
      idle(4 * length);
      eligible = '0;
      idle(10);
      expect_order(base, 3, '{40, 41}, length, $sformatf("cells of %0d words", length));
    end

    // a release is followed two cycles later
    base = sel_count;
    cell_length[60] = 0;
    cell_length[61] = 4;
    eligible[60] = 1'b1;
    eligible[61] = 1'b1;
    idle(12);
    eligible = '0;
    idle(10);
    expect_true(sel_log[base] == 8'd60 && sel_log[base + 1] == 8'd61 && sel_cycle[base + 1] - sel_cycle[base] == 2, "release then selection two cycles later");
    expect_true(sel_log[base + 2] == 8'd60 && sel_cycle[base + 2] - sel_cycle[base + 1] == 4, "selection four cycles after a four-word send");

    // a queued header delays the next selection by one cycle
    base = sel_count;
    slots = slot_count;
    cell_length[70] = 3;
    eligible[70] = 1'b1;
    idle(7);
    @(negedge clk);
    headers_left = 1;
    @(posedge clk);
    while (!hdr_slot) @(posedge clk);
    @(negedge clk);
    headers_left = 0;
    idle(10);
    eligible = '0;
    idle(10);
    expect_true(slot_count == slots + 1, "one header slot");
    for (int i = base + 1; i < sel_count; i++) begin
      if (sel_cycle[i] > slot_cycle[slots] && sel_cycle[i - 1] < slot_cycle[slots]) begin
        expect_true(sel_cycle[i] - sel_cycle[i - 1] == 4 && sel_cycle[i] - slot_cycle[slots] == 1, "header slot at the due cycle and the selection one later");
      end else if (i > base) begin
        expect_true(sel_cycle[i] - sel_cycle[i - 1] == 3, "three-word spacing around the header");
      end
    end

    // an idle slice sends queued headers back to back
    slots = slot_count;
    @(negedge clk);
    headers_left = 1000;
    idle(8);
    headers_left = 0;
    idle(4);
    expect_true(slot_count - slots == 8, $sformatf("eight header slots in eight idle cycles, saw %0d", slot_count - slots));

    // queued headers all go ahead of the next selection, and a selection follows the last one
    base = sel_count;
    slots = slot_count;
    cell_length[90] = 3;
    eligible[90] = 1'b1;
    idle(7);
    @(negedge clk);
    headers_left = 5;
    idle(20);
    eligible = '0;
    idle(10);
    expect_true(slot_count - slots == 5, $sformatf("five header slots in a row, saw %0d", slot_count - slots));
    for (int i = slots + 1; i < slot_count; i++) begin
      expect_true(slot_cycle[i] == slot_cycle[i - 1] + 1, "header slots in consecutive cycles");
    end
    for (int i = base; i < sel_count; i++) begin
      expect_true(sel_cycle[i] < slot_cycle[slots] || sel_cycle[i] > slot_cycle[slot_count - 1], "no selection among queued headers");
      if (sel_cycle[i] > slot_cycle[slot_count - 1] && sel_cycle[i - 1] < slot_cycle[slots]) begin
        expect_true(sel_cycle[i] == slot_cycle[slot_count - 1] + 1, "selection right after the last header");
      end
    end

    // no header slot while the reservation of the decision leaves no link credit
    base = sel_count;
    slots = slot_count;
    reserve_words = 1'b1;
    link_credit = 8'd2;
    cell_length[80] = 2;
    eligible[80] = 1'b1;
    idle(2);
    @(negedge clk);
    headers_left = 1000;
    idle(8);
    expect_true(slot_count == slots, "no header slot when the send reserves the last link credit");
    link_credit = 8'd3;
    idle(8);
    expect_true(slot_count > slots, "header slot once a word is left beyond the reservation");
    headers_left = 0;
    eligible = '0;
    reserve_words = 1'b0;
    link_credit = 8'd50;
    idle(10);

    // no header slot without link credit
    slots = slot_count;
    link_credit = 8'd0;
    headers_left = 1000;
    idle(10);
    expect_true(slot_count == slots, "no header slot without link credit");
    headers_left = 0;
    link_credit = 8'd50;
    idle(4);

    // no header slot on link credit held back for a released VOQ
    slots = slot_count;
    link_credit = 8'd8;
    link_reserve = 4'd8;
    headers_left = 1000;
    idle(10);
    expect_true(slot_count == slots, "no header slot on held-back link credit");
    link_credit = 8'd9;
    idle(3);
    expect_true(slot_count > slots, "header slot on the word beyond the held-back credit");
    headers_left = 0;
    link_reserve = 4'd0;

    $display("sched_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
