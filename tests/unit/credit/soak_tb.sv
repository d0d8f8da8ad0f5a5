`timescale 1ns/1ps

module soak_tb;

  parameter int VOQS = 128;
  localparam int USED = 8;
  localparam int QUANTUM = 352;
  localparam int LIMIT = 700;
  localparam int LAPSE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  int errors = 0;

  initial begin
    #400000;
    $display("FAIL watchdog");
    $finish;
  end

  logic            lapse_tick = 1'b0;
  logic            gnt_valid = 1'b0;
  logic [7:0]      gnt_voq = 8'd0;
  logic [14:0]     gnt_bytes = 15'd0;
  logic            req_ready = 1'b0;
  logic            acc_valid = 1'b0;
  logic [7:0]      acc_voq = 8'd0;
  logic [7:0]      acc_first = 8'd0;
  logic [2:0]      acc_len = 3'd0;
  logic [4:0]      acc_empty = 5'd0;
  logic [7:0]      link_credit = 8'd0;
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
  logic [7:0]      room_table;
  logic [7:0]      next2_table;
  logic [2:0]      decide_len;
  logic            dec_valid;
  logic            dec_done;
  logic            dec_trim;
  logic [7:0]      dec_head;
  logic [2:0]      dec_len;
  logic [4:0]      dec_empty;
  logic [7:0]      dec_voq;
  logic [1:0]      dec_header;
  logic [5:0]      events;
  logic            sts_ready;
  logic            hdr_slot;
  logic [3:0]      link_reserve;
  logic            sel_valid;
  logic [7:0]      sel_voq;
  logic [2:0]      cell_len [256];
  logic [4:0]      cell_empty [256];

  slice_credit #(
    .VOQS (VOQS)
  ) dut (
    .core_clk         (clk),
    .core_rst_n       (rst_n),
    .scan_en          (1'b0),
    .cfg_lapse_limit  (7'(LAPSE)),
    .cfg_quantum      (14'(QUANTUM)),
    .cfg_depth_limit  (14'(LIMIT)),
    .lapse_tick       (lapse_tick),
    .req_flush        (1'b0),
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
    .room_table       (room_table),
    .link_reserve     (link_reserve),
    .hdrq_empty       (1'b1),
    .hdrq_full        (1'b0),
    .hdrq_held        (7'd0),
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
    .evt_rx_cell      (events[0]),
    .evt_drop_limit   (events[1]),
    .evt_tx_cell      (events[2]),
    .evt_trim         (events[3]),
    .evt_drop_header  (events[4]),
    .evt_grant_sat    (events[5]),
    .sts_ready        (sts_ready)
  );

  slice_sched #(
    .VOQS (VOQS)
  ) u_sched (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .eligible    (eligible),
    .next2_table (next2_table),
    .decide_len  (decide_len),
    .dec_done    (dec_done),
    .dec_len     (dec_len),
    .hdr_avail   (1'b0),
    .hdr_slot    (hdr_slot),
    .link_credit (link_credit),
    .link_reserve (link_reserve),
    .room_table  (room_table),
    .sel_valid   (sel_valid),
    .sel_voq     (sel_voq)
  );

  // reference state, applied in the order in which the operations read the banks
  int voq_of [USED] = '{0, 1, 5, 63, 64, 130 % VOQS, 200 % VOQS, VOQS - 1};
  int balance [USED];
  int depth [USED];
  int excess [USED];
  int head_tick [USED];
  int cells [USED][$];
  int requested [USED];
  int received [USED];
  int free_words [$];
  int ticks = 0;
  int sends = 0;
  int holds_served = 0;
  int trims = 0;
  int releases = 0;
  int refusals = 0;
  int saturations = 0;
  int dut_saturations = 0;
  logic stimulus = 1'b1;

  function automatic int index_of(input int voq);
    for (int i = 0; i < USED; i++) begin
      if (voq_of[i] == voq) return i;
    end
    return -1;
  endfunction

  function automatic int bytes_of(input int first);
    return 32 * (cell_len[first] + 1) - cell_empty[first];
  endfunction

  // decision of the selection read one cycle earlier, checked at the end of its compute cycle
  logic decide_next = 1'b0;
  int   decide_voq;
  logic accept_next = 1'b0;
  logic look_check = 1'b0;
  logic [7:0] look_expect;
  logic expect_refuse;
  logic [7:0] accept_first_next;

  // a VOQ released with a cell and a positive balance holds its words of link credit until it is sent, and
  // other VOQs send only on the credit beyond them
  int hold_voq = -1;
  int hold_words = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      look_check <= 1'b0;
      if (decide_next) begin
        automatic int v = index_of(decide_voq);
        automatic logic send = dut.send;
        automatic logic trim = dut.trim;
        if (cells[v].size() == 0) begin
          if (send || trim) begin
            $display("FAIL send or trim of empty VOQ %0d", decide_voq);
            errors++;
          end
          releases++;
        end else begin
          automatic int first = cells[v][0];
          automatic int bytes = bytes_of(first);
          automatic int reserve = (hold_voq >= 0 && hold_voq != v) ? hold_words : 0;
          automatic logic covers = int'(link_credit) >= cell_len[first] + 1 + reserve;
          if (dut.head != 8'(first)) begin
            $display("FAIL head of VOQ %0d is %0d, expected %0d", decide_voq, dut.head, first);
            errors++;
          end
          if (balance[v] > 0) begin
            if (send != covers || trim) begin
              $display("FAIL VOQ %0d balance %0d link %0d reserve %0d: send %0b trim %0b", decide_voq, balance[v], link_credit, reserve, send, trim);
              errors++;
            end
            if (hold_voq == v && send) begin
              hold_voq = -1;
              holds_served++;
            end else if (hold_voq < 0 && !send) begin
              hold_voq = v;
              hold_words = cell_len[first] + 1;
            end
          end else if (send || (trim && ticks - head_tick[v] < LAPSE - 1)) begin
            $display("FAIL VOQ %0d balance %0d age %0d: send %0b trim %0b", decide_voq, balance[v], ticks - head_tick[v], send, trim);
            errors++;
          end
          if (send || trim) begin
            void'(cells[v].pop_front());
            look_check <= cells[v].size() != 0;
            look_expect <= (cells[v].size() != 0) ? 8'(cells[v][0]) : 8'd0;
            depth[v] -= bytes;
            head_tick[v] = ticks;
            if (send) begin
              balance[v] -= bytes;
              sends++;
            end else begin
              excess[v] += bytes;
              trims++;
            end
          end else begin
            releases++;
          end
        end
      end

      if (accept_next) begin
        if (acc_refuse != expect_refuse) begin
          $display("FAIL refusal %0b, expected %0b", acc_refuse, expect_refuse);
          errors++;
        end
      end

      // the next-cell table gives the VOQ's next head with its length and empty count in S+2
      if (look_check && dut.next_head != {cell_empty[look_expect], cell_len[look_expect], look_expect}) begin
        $display("FAIL next head %h in S+2, expected cell %0d", dut.next_head, look_expect);
        errors++;
      end
      decide_next <= sel_valid;
      decide_voq <= int'(sel_voq);
      accept_next <= dut.acc_issue;

      if (dut.acc_issue) begin
        automatic int v = index_of(int'(dut.pending_voq));
        automatic int bytes = bytes_of(int'(dut.pending_first));
        expect_refuse <= depth[v] + bytes > LIMIT;
        if (depth[v] + bytes > LIMIT) begin
          refusals++;
        end else begin
          if (cells[v].size() == 0) head_tick[v] = ticks;
          cells[v].push_back(int'(dut.pending_first));
          depth[v] += bytes;
          excess[v] -= bytes;
          if (excess[v] < QUANTUM) begin
            automatic int k = (QUANTUM - excess[v] + QUANTUM - 1) / QUANTUM;
            excess[v] += k * QUANTUM;
            requested[v] += k * QUANTUM;
          end
        end
      end

      if (dut.grant_take) begin
        automatic int v = index_of(int'(gnt_voq));
        balance[v] += int'(gnt_bytes);
        if (balance[v] > 32767) begin
          balance[v] = 32767;
          saturations++;
        end
      end

      if (req_valid && req_ready) begin
        received[index_of(int'(req_voq))] += int'(req_bytes);
      end
      if (events[5]) dut_saturations++;
      if (lapse_tick) ticks++;
      if (dec_valid) free_words.push_back(int'(dec_head));
      if (acc_refuse) free_words.push_back(int'(acc_refuse_first));
    end
  end

  // link credit as slice_tx keeps it
  always @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= 8'd0;
    end else begin
      link_credit <= link_credit + 8'(($urandom % 8 != 0 && link_credit < 30) ? 1 : 0) - (res_valid ? 8'(res_words) : 8'd0) - 8'(hdr_slot);
    end
  end

  // stimulus
  initial begin
    for (int i = 0; i < 256; i++) begin
      free_words.push_back(i);
      cell_len[i] = 3'd1;
      cell_empty[i] = 5'd0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (!sts_ready) @(negedge clk);

    fork
      begin
        while (stimulus) begin
          @(negedge clk);
          acc_valid = 1'b0;
          if ($urandom % 3 == 0 && free_words.size() > 0) begin
            automatic int first = free_words.pop_front();
            cell_len[first] = 3'($urandom_range(1, 7));
            cell_empty[first] = 5'($urandom % 32);
            acc_valid = 1'b1;
            acc_voq = 8'(voq_of[$urandom % USED]);
            acc_first = 8'(first);
            acc_len = cell_len[first];
            acc_empty = cell_empty[first];
            @(negedge clk);
            acc_valid = 1'b0;
          end
        end
      end
      begin
        while (stimulus) begin
          @(negedge clk);
          if (!gnt_valid || gnt_ready) begin
            gnt_valid = $urandom % 6 == 0;
            gnt_voq = 8'(voq_of[$urandom % USED]);
            gnt_bytes = ($urandom % 150 == 0) ? 15'd32000 : 15'($urandom % 200);
          end
          req_ready = $urandom % 2;
          lapse_tick = $urandom % 10 == 0;
        end
        gnt_valid = 1'b0;
        lapse_tick = 1'b0;
      end
      begin
        repeat (20000) @(negedge clk);
        stimulus = 1'b0;
      end
    join

    // drain with credit for everything
    for (int i = 0; i < USED; i++) begin
      @(negedge clk);
      gnt_valid = 1'b1;
      gnt_voq = 8'(voq_of[i]);
      gnt_bytes = 15'd20000;
      @(posedge clk);
      while (!gnt_ready) @(posedge clk);
      @(negedge clk);
      gnt_valid = 1'b0;
    end
    req_ready = 1'b1;
    repeat (3000) @(negedge clk);

    for (int i = 0; i < USED; i++) begin
      if (cells[i].size() != 0 || eligible[voq_of[i]]) begin
        $display("FAIL VOQ %0d holds %0d cells after the drain", voq_of[i], cells[i].size());
        errors++;
      end
      if (received[i] != requested[i]) begin
        $display("FAIL VOQ %0d requested %0d bytes, expected %0d", voq_of[i], received[i], requested[i]);
        errors++;
      end
    end
    if (saturations != dut_saturations) begin
      $display("FAIL %0d saturations, expected %0d", dut_saturations, saturations);
      errors++;
    end
    $display("soak_tb: %0d sends, %0d trims, %0d releases, %0d refusals, %0d saturations, %0d held VOQs sent, %0d errors",
             sends, trims, releases, refusals, saturations, holds_served, errors);
    if (sends < 1000 || trims < 20 || refusals < 20 || saturations < 2 || holds_served < 20) begin
      $display("FAIL the soak reached too few outcomes of some kind");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
