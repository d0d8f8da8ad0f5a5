`timescale 1ns/1ps

module slice_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4545 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [255:0] rx_data = '0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [4:0]   rx_empty = '0;
  logic [15:0]  rx_tag = '0;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic [4:0]   tx_empty;
  logic         tx_trim;
  logic [15:0]  tx_tag;
  logic         tx_credit = 1'b0;
  logic         gnt_valid = 1'b0;
  logic         gnt_ready;
  logic [7:0]   gnt_voq = '0;
  logic [14:0]  gnt_bytes = '0;
  logic         req_valid;
  logic         req_ready = 1'b1;
  logic         req_flush = 1'b0;
  logic [7:0]   req_voq;
  logic [15:0]  req_bytes;
  logic         lapse_tick = 1'b0;
  logic [7:0]   events;
  logic [3:0]   sts_latency;
  logic         sts_ready;
  logic [7:0]   scan_out;
  bit           granting = 1'b1;
  logic [13:0]  depth_limit = 14'd8192;
  int           tick_period = 256;

  voq_slice dut (
    .core_clk (clk), .core_rst_n (rst_n),
    .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_data (rx_data), .rx_sop (rx_sop),
    .rx_eop (rx_eop), .rx_empty (rx_empty), .rx_tag (rx_tag),
    .tx_valid (tx_valid), .tx_data (tx_data), .tx_sop (tx_sop), .tx_eop (tx_eop),
    .tx_empty (tx_empty), .tx_trim (tx_trim), .tx_tag (tx_tag), .tx_credit (tx_credit),
    .gnt_valid (gnt_valid), .gnt_ready (gnt_ready), .gnt_voq (gnt_voq), .gnt_bytes (gnt_bytes),
    .req_valid (req_valid), .req_ready (req_ready), .req_voq (req_voq), .req_bytes (req_bytes),
    .req_flush (req_flush), .cfg_lapse_limit (7'd4), .cfg_quantum (14'd352),
    .cfg_depth_limit (depth_limit), .cfg_dest_enable (32'hFFFF_FFFF), .lapse_tick (lapse_tick),
    .evt_rx_cell (events[0]), .evt_tx_cell (events[1]), .evt_trim (events[2]),
    .evt_drop_framing (events[3]), .evt_drop_route (events[4]), .evt_drop_limit (events[5]),
    .evt_drop_header (events[6]), .evt_grant_sat (events[7]),
    .sts_latency (sts_latency), .sts_ready (sts_ready),
    .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  int errors = 0;
  int counts [8];

  always @(posedge clk) begin
    #0.1;
    for (int e = 0; e < 8; e++) begin
      counts[e] += int'(events[e]);
    end
  end

  // lapse ticks
  always begin
    repeat (tick_period) @(posedge clk);
    #0.05;
    lapse_tick = 1'b1;
    @(posedge clk);
    #0.05;
    lapse_tick = 1'b0;
  end

  // fabric: every request is granted in full after a short wait while granting is on
  typedef struct {
    logic [7:0]  voq;
    logic [15:0] bytes;
  } request_t;

  request_t requests [$];
  int       requested [256];

  always @(posedge clk) begin
    #0.1;
    if (req_valid && req_ready) begin
      request_t one;
      requested[req_voq] += int'(req_bytes);
      one.voq = req_voq;
      one.bytes = req_bytes;
      if (granting) begin
        requests.push_back(one);
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #0.05;
      if (requests.size() != 0 && !gnt_valid) begin
        request_t one;
        one = requests.pop_front();
        repeat (20) @(posedge clk);
        #0.05;
        gnt_valid = 1'b1;
        gnt_voq = one.voq;
        gnt_bytes = 15'(one.bytes);
        @(negedge clk);
        while (!gnt_ready) begin
          @(negedge clk);
        end
        @(posedge clk);
        #0.05;
        gnt_valid = 1'b0;
      end
    end
  end

  // adapter with room for 16 words; credit_hold keeps its credit back, and credit_kept words of it are kept
  // for good, which makes the adapter that much smaller
  logic [1:0] credit_delay = '0;
  int         credit_owed = 0;
  bit         credit_hold = 1'b0;
  int         credit_kept = 0;

  always @(posedge clk) begin
    #0.1;
    credit_delay <= {credit_delay[0], tx_valid};
    if (credit_hold) begin
      tx_credit <= 1'b0;
      credit_owed <= credit_owed + int'(credit_delay[1]);
    end else if (credit_delay[1] && credit_kept > 0) begin
      tx_credit <= 1'b0;
      credit_kept <= credit_kept - 1;
    end else if (credit_delay[1]) begin
      tx_credit <= 1'b1;
    end else if (credit_owed > 0) begin
      tx_credit <= 1'b1;
      credit_owed <= credit_owed - 1;
    end else begin
      tx_credit <= 1'b0;
    end
  end

  // cells per VOQ, as sent
  typedef struct {
    int           len;
    logic [4:0]   empty;
    logic [15:0]  tag;
    logic [255:0] words [8];
  } cell_t;

  cell_t pending [256][$];
  int    serial = 0;
  int    cells_out = 0;
  int    trims_out = 0;

  task automatic put_cell(input logic [15:0] tag, input int len, input logic [4:0] empty);
    cell_t one;
    logic [7:0] voq;
    voq = {tag[12:8], tag[2:0]};
    one.len = len;
    one.empty = empty;
    one.tag = tag;
    for (int w = 0; w < len; w++) begin
      one.words[w] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 32'(serial * 16 + w)};
    end
    serial++;
    pending[voq].push_back(one);
    for (int w = 0; w < len; w++) begin
      rx_valid = 1'b1;
      rx_sop = w == 0;
      rx_eop = w == len - 1;
      rx_empty = (w == len - 1) ? empty : 5'd0;
      rx_tag = tag;
      rx_data = one.words[w];
      @(negedge clk);
      while (!rx_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      #0.05;
      rx_valid = 1'b0;
    end
  endtask

  // tx monitor: cells of one VOQ in order, trimmed headers carry the first word
  cell_t current;
  int    word_index = 0;
  logic [7:0] current_voq;

  always @(posedge clk) begin
    #0.1;
    if (tx_valid) begin
      if (tx_sop) begin
        current_voq = {tx_tag[12:8], tx_tag[2:0]};
        if (pending[current_voq].size() == 0) begin
          $display("FAIL: cycle %0d: cell of VOQ %0d with none pending", cycle, current_voq);
          errors++;
        end else begin
          current = pending[current_voq].pop_front();
          word_index = 0;
        end
      end
      if (tx_data !== current.words[word_index] || tx_tag !== current.tag) begin
        $display("FAIL: cycle %0d: word %0d of VOQ %0d differs", cycle, word_index, current_voq);
        errors++;
      end
      if (tx_trim) begin
        if (!tx_sop || !tx_eop || tx_empty != 5'd0) begin
          $display("FAIL: cycle %0d: trimmed header framing", cycle);
          errors++;
        end
        trims_out++;
      end else begin
        if (tx_eop != (word_index == current.len - 1) ||
            tx_empty != ((word_index == current.len - 1) ? current.empty : 5'd0)) begin
          $display("FAIL: cycle %0d: eop or empty of word %0d", cycle, word_index);
          errors++;
        end
        if (tx_eop) begin
          cells_out++;
        end
      end
      word_index++;
    end
  end

  function automatic int left();
    int n = 0;
    for (int v = 0; v < 256; v++) begin
      n += pending[v].size();
    end
    return n;
  endfunction

  // one sts_latency sample a send, zero in every other cycle
  int latency_samples = 0;
  int latency_max = 0;

  always @(posedge clk) begin
    #0.1;
    if (sts_latency != 4'd0) begin
      latency_samples++;
      latency_max = sts_latency > latency_max ? int'(sts_latency) : latency_max;
    end
  end

  // the refusal queue must never hold more refused cells than it has entries
  int refusals_waiting;
  int refusals_peak = 0;

  always @(posedge clk) begin
    #0.1;
    refusals_waiting = int'(4'(dut.u_bufmgr.u_walk.push_ptr - dut.u_bufmgr.u_walk.pop_ptr));
    refusals_peak = refusals_waiting > refusals_peak ? refusals_waiting : refusals_peak;
    if (refusals_waiting > 8) begin
      $display("FAIL: cycle %0d: %0d refused cells queued for freeing", cycle, refusals_waiting);
      errors++;
    end
  end

  // rx_ready may fall only for a full buffer, which the refusal burst never comes near
  bit watch_ready = 1'b0;

  always @(posedge clk) begin
    #0.1;
    if (watch_ready && !rx_ready) begin
      $display("FAIL: cycle %0d: rx_ready low with %0d payload words free", cycle, free_words());
      errors++;
    end
  end

  function automatic int free_words();
    return $countones(dut.u_bufmgr.u_free.free_map) + $countones(dut.u_bufmgr.u_free.slot_valid)
           + int'(5'(dut.u_bufmgr.u_free.write_ptr - dut.u_bufmgr.u_free.commit_ptr)) + int'(dut.u_bufmgr.u_free.found_valid);
  endfunction

  int start;
  int burst_start;
  int burst_cycles;
  int free_before;
  int left_before;
  int queued_max = 0;
  logic [7:0] flush_voq;
  int tx_words = 0;
  int tx_first = 0;
  int tx_last = 0;

  always @(posedge clk) begin
    #0.1;
    if (tx_valid) begin
      tx_words++;
      if (tx_first == 0) begin
        tx_first = cycle;
      end
      tx_last = cycle;
    end
  end

  initial begin
    repeat (20) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    credit_owed = 16;
    start = cycle;
    while (!sts_ready) begin
      @(posedge clk);
      #0.05;
    end
    $display("sts_ready after %0d cycles", cycle - start);

    // sends: credit first, then short cells over eight VOQs at line rate
    for (int v = 0; v < 8; v++) begin
      request_t one;
      one.voq = (voq_pkg::VOQS == 256) ? {5'(v / 2), 3'(v % 2)} : {1'b0, 5'(v / 2), 2'(v % 2)};
      one.bytes = 16'd30000;
      requests.push_back(one);
    end
    while (requests.size() != 0 || gnt_valid) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
    #0.05;
    for (int i = 0; i < 200; i++) begin
      put_cell({3'd0, 5'(i % 4), 5'd0, 3'(i % 2)}, 2 + (i % 7), 5'(i % 32));
    end
    repeat (600) @(posedge clk);
    #0.05;
    if (left() != 0) begin
      $display("FAIL: %0d cells not sent", left());
      errors++;
    end
    if (latency_samples != cells_out || latency_max != 5) begin
      $display("FAIL: %0d sts_latency samples for %0d cells, largest %0d", latency_samples, cells_out, latency_max);
      errors++;
    end
    $display("sent %0d cells, counters rx %0d tx %0d trim %0d, %0d words in %0d cycles at tx",
             cells_out, counts[0], counts[1], counts[2], tx_words, tx_last - tx_first + 1);

    // trims: no grants, fast ticks; the first six find link credit
    granting = 1'b0;
    tick_period = 4;
    for (int i = 0; i < 6; i++) begin
      put_cell({3'd0, 5'd9, 5'd0, 3'd3}, 3, 5'd1);
    end
    repeat (600) @(posedge clk);
    #0.05;
    if (left() != 0 || trims_out != 6) begin
      $display("FAIL: %0d cells left, %0d trimmed headers", left(), trims_out);
      errors++;
    end

    // with the link credit used up, trimmed headers wait in the header side queue
    credit_hold = 1'b1;
    for (int i = 0; i < 9; i++) begin
      put_cell({3'd0, 5'd0, 5'd0, 3'd0}, 2, 5'd0);
    end
    repeat (40) @(posedge clk);
    for (int i = 0; i < 5; i++) begin
      put_cell({3'd0, 5'd9, 5'd0, 3'd3}, 2, 5'd0);
    end
    repeat (300) @(posedge clk);
    #0.05;
    queued_max = int'(dut.u_hdrq.held);
    if (trims_out > 7 || queued_max < 3) begin
      $display("FAIL: %0d trimmed headers without link credit, %0d queued", trims_out - 6, queued_max);
      errors++;
    end
    credit_hold = 1'b0;
    repeat (200) @(posedge clk);
    #0.05;
    if (left() != 0 || trims_out != 11) begin
      $display("FAIL: %0d cells left, %0d trimmed headers", left(), trims_out);
      errors++;
    end
    $display("trimmed headers %0d (%0d queued at once), counters trim %0d drop_header %0d",
             trims_out, queued_max, counts[2], counts[6]);

    // depth limit: the second cell of a VOQ is refused and its words freed
    depth_limit = 14'd100;
    repeat (20) @(posedge clk);
    #0.05;
    put_cell({3'd0, 5'd10, 5'd0, 3'd2}, 3, 5'd0);
    put_cell({3'd0, 5'd10, 5'd0, 3'd2}, 3, 5'd0);
    void'(pending[8'h52].pop_back());
    repeat (600) @(posedge clk);
    #0.05;
    if (left() != 0 || trims_out != 12 || counts[5] != 1) begin
      $display("FAIL: %0d cells left, %0d trimmed headers, %0d refused", left(), trims_out, counts[5]);
      errors++;
    end
    if (free_words() != 256) begin
      $display("FAIL: payload words lost");
      errors++;
    end
    if (counts[0] != 221 || counts[1] != 209 || counts[2] != 12) begin
      $display("FAIL: event counts");
      errors++;
    end

    // req_flush while a request waits at the req pins: the request is dropped,
    // and the sweep asks again for the 96 bytes, two quanta
    depth_limit = 14'd8192;
    tick_period = 256;
    req_ready = 1'b0;
    repeat (300) @(posedge clk);
    #0.05;
    flush_voq = (voq_pkg::VOQS == 256) ? 8'h61 : 8'h31;
    put_cell({3'd0, 5'd12, 5'd0, 3'd1}, 3, 5'd0);
    repeat (20) @(posedge clk);
    #0.05;
    if (!req_valid || req_voq != flush_voq) begin
      $display("FAIL: no request waiting at the pins before req_flush");
      errors++;
    end
    req_flush = 1'b1;
    @(posedge clk);
    #0.05;
    req_flush = 1'b0;
    repeat (10) @(posedge clk);
    #0.05;
    requested[flush_voq] = 0;
    req_ready = 1'b1;
    repeat (400) @(posedge clk);
    #0.05;
    if (requested[flush_voq] != 704) begin
      $display("FAIL: %0d bytes requested after req_flush, wanted 704", requested[flush_voq]);
      errors++;
    end

    // refusal burst at line rate: a VOQ at its depth limit refuses an 8-word cell and then nine
    // 2-word cells, which queue behind it for freeing while rx_ready stays high; the cell of the
    // req_flush case is still stored
    depth_limit = 14'd512;
    repeat (20) @(posedge clk);
    #0.05;
    free_before = free_words();
    left_before = left();
    watch_ready = 1'b1;
    burst_start = cycle;
    put_cell({3'd0, 5'd11, 5'd0, 3'd0}, 8, 5'd0);
    put_cell({3'd0, 5'd11, 5'd0, 3'd0}, 8, 5'd0);
    put_cell({3'd0, 5'd11, 5'd0, 3'd0}, 8, 5'd0);
    void'(pending[8'h58].pop_back());
    for (int i = 0; i < 9; i++) begin
      put_cell({3'd0, 5'd11, 5'd0, 3'd0}, 2, 5'(31 - i));
      void'(pending[8'h58].pop_back());
    end
    burst_cycles = cycle - burst_start;
    repeat (40) @(posedge clk);
    #0.05;
    watch_ready = 1'b0;
    if (burst_cycles != 42 || counts[5] != 11 || free_words() != free_before - 16) begin
      $display("FAIL: refusal burst of 42 words took %0d cycles, %0d refused, %0d words free",
               burst_cycles, counts[5], free_words());
      errors++;
    end
    begin
      request_t one;
      one.voq = (voq_pkg::VOQS == 256) ? 8'h58 : 8'h2C;
      one.bytes = 16'd512;
      requests.push_back(one);
    end
    repeat (200) @(posedge clk);
    #0.05;
    if (left() != left_before || free_words() != free_before) begin
      $display("FAIL: %0d cells left after the refusal burst, %0d words free", left(), free_words());
      errors++;
    end
    $display("refusal burst: %0d words in %0d cycles, at most %0d refused cells queued", 42, burst_cycles, refusals_peak);

    // on a 12-word adapter a VOQ with 8-word cells is sent among 3-word cells of another VOQ at line rate
    depth_limit = 14'd8192;
    for (int v = 0; v < 2; v++) begin
      request_t one;
      one.voq = (voq_pkg::VOQS == 256) ? {5'(13 + v), 3'(v)} : {1'b0, 5'(13 + v), 2'(v)};
      one.bytes = 16'd30000;
      requests.push_back(one);
    end
    while (requests.size() != 0 || gnt_valid) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
    #0.05;
    credit_kept = 4;
    long_sent = 0;
    long_wait_max = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 30; j++) begin
        put_cell({3'd0, 5'd13, 5'd0, 3'd0}, 3, 5'd0);
      end
      put_cell({3'd0, 5'd14, 5'd0, 3'd1}, 8, 5'd0);
      long_accepted.push_back(cycle);
    end
    repeat (300) @(posedge clk);
    #0.05;
    if (pending[8'h68].size() != 0 || pending[8'h71].size() != 0 || long_sent != 8 || long_wait_max > 100) begin
      $display("FAIL: %0d cells left, %0d of 8 long cells sent, the longest waited %0d cycles",
               pending[8'h68].size() + pending[8'h71].size(), long_sent, long_wait_max);
      errors++;
    end
    $display("long cells among short ones: %0d sent, the longest waited %0d cycles", long_sent, long_wait_max);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // cycles from the acceptance of each long cell to its first word at tx
  int long_accepted [$];
  int long_sent = 0;
  int long_wait_max = 0;

  always @(posedge clk) begin
    #0.1;
    if (tx_valid && tx_sop && !tx_trim && tx_tag == {3'd0, 5'd14, 5'd0, 3'd1} && long_accepted.size() != 0) begin
      long_wait_max = (cycle - long_accepted[0] > long_wait_max) ? cycle - long_accepted[0] : long_wait_max;
      void'(long_accepted.pop_front());
      long_sent++;
    end
  end

  initial begin
    #20000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
