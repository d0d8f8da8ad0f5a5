`timescale 1ns/1ps

module path_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4545 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // port side
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [255:0] rx_data = '0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [4:0]   rx_empty = '0;
  logic [15:0]  rx_tag = '0;
  logic         tx_credit = 1'b0;

  // stand-ins for slice_credit and slice_sched
  logic         sts_ready = 1'b0;
  logic         acc_refuse = 1'b0;
  logic [7:0]   acc_refuse_first = '0;
  logic [2:0]   acc_refuse_len = '0;
  logic         sel_valid = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_trim = 1'b0;
  logic [2:0]   dec_len = '0;
  logic [4:0]   dec_empty = '0;
  logic [7:0]   dec_head = '0;
  logic [1:0]   dec_header = '0;
  logic         res_valid = 1'b0;
  logic [3:0]   res_words = '0;
  logic         hdr_slot = 1'b0;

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
  logic         framing_event;
  logic         route_event;

  logic         acc_valid;
  logic [7:0]   acc_voq;
  logic [7:0]   acc_first;
  logic [2:0]   acc_len;
  logic [4:0]   acc_empty;

  logic         header_write;
  logic [255:0] header_data;
  logic [15:0]  header_tag;
  logic         header_valid;
  logic [255:0] header_word;
  logic [15:0]  header_word_tag;
  logic         hdr_avail;
  logic         hdrq_empty;
  logic         hdrq_full;

  logic         stream_valid;
  logic [255:0] stream_data;
  logic         stream_sop;
  logic         stream_eop;
  logic [4:0]   stream_empty;
  logic         stream_trim;
  logic [15:0]  stream_tag;

  logic [7:0]   link_credit;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic [4:0]   tx_empty;
  logic         tx_trim;
  logic [15:0]  tx_tag;
  logic [3:0]   sts_latency;

  slice_classify u_classify (
    .clk (clk), .rst_n (rst_n),
    .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_data (rx_data), .rx_sop (rx_sop),
    .rx_eop (rx_eop), .rx_empty (rx_empty), .rx_tag (rx_tag),
    .cfg_dest_enable (32'hFFFF_FFFF), .sts_ready (sts_ready), .buffer_room (buffer_room),
    .word_store (word_store), .word_first (word_first), .word_last (word_last),
    .word_drop (word_drop), .word_drop_next (word_drop_next), .word_data (word_data), .word_empty (word_empty),
    .word_tag (word_tag), .word_voq (word_voq),
    .evt_drop_framing (framing_event), .evt_drop_route (route_event)
  );

  slice_bufmgr dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .word_store (word_store), .word_first (word_first), .word_last (word_last),
    .word_drop (word_drop), .word_drop_next (word_drop_next), .word_data (word_data), .word_empty (word_empty),
    .word_tag (word_tag), .word_voq (word_voq), .buffer_room (buffer_room),
    .acc_valid (acc_valid), .acc_voq (acc_voq), .acc_first (acc_first), .acc_len (acc_len),
    .acc_empty (acc_empty), .acc_refuse (acc_refuse), .acc_refuse_first (acc_refuse_first),
    .acc_refuse_len (acc_refuse_len), .dec_valid (dec_valid), .dec_trim (dec_trim),
    .dec_head (dec_head), .dec_len (dec_len), .dec_empty (dec_empty), .dec_header (dec_header),
    .header_write (header_write), .header_data (header_data), .header_tag (header_tag),
    .queue_valid (header_valid), .queue_data (header_word), .queue_tag (header_word_tag),
    .stream_valid (stream_valid), .stream_data (stream_data), .stream_sop (stream_sop),
    .stream_eop (stream_eop), .stream_empty (stream_empty), .stream_trim (stream_trim),
    .stream_tag (stream_tag)
  );

  slice_hdrq u_hdrq (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .dec_valid (dec_valid), .dec_trim (dec_trim), .dec_header (dec_header),
    .header_write (header_write), .header_data (header_data), .header_tag (header_tag),
    .hdr_slot (hdr_slot), .hdr_avail (hdr_avail), .hdrq_empty (hdrq_empty), .hdrq_full (hdrq_full),
    .out_valid (header_valid), .out_data (header_word), .out_tag (header_word_tag)
  );

  slice_tx u_tx (
    .clk (clk), .rst_n (rst_n),
    .stream_valid (stream_valid), .stream_data (stream_data), .stream_sop (stream_sop),
    .stream_eop (stream_eop), .stream_empty (stream_empty), .stream_trim (stream_trim),
    .stream_tag (stream_tag), .sel_valid (sel_valid), .dec_valid (dec_valid),
    .dec_trim (dec_trim), .res_valid (res_valid), .res_words (res_words), .hdr_slot (hdr_slot),
    .link_credit (link_credit), .tx_valid (tx_valid), .tx_data (tx_data), .tx_sop (tx_sop),
    .tx_eop (tx_eop), .tx_empty (tx_empty), .tx_trim (tx_trim), .tx_tag (tx_tag),
    .tx_credit (tx_credit), .sts_latency (sts_latency)
  );

  // cells as sent, and as accepted
  typedef struct {
    int           len;
    logic [4:0]   empty;
    logic [15:0]  tag;
    logic [255:0] words [8];
    logic [7:0]   first;
  } cell_t;

  cell_t sent_cells [$];
  cell_t stored_cells [$];

  typedef struct {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   empty;
    logic         trim;
    logic [15:0]  tag;
    int           at;
  } word_t;

  word_t expected [$];
  int    serial = 0;
  int    words_in = 0;
  int    words_out = 0;

  task automatic put_word(input logic sop, input logic eop, input logic [4:0] empty,
                          input logic [15:0] tag, input logic [255:0] data);
    rx_valid = 1'b1;
    rx_sop = sop;
    rx_eop = eop;
    rx_empty = empty;
    rx_tag = tag;
    rx_data = data;
    @(negedge clk);
    while (!rx_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.05;
    rx_valid = 1'b0;
    words_in++;
  endtask

  task automatic put_cell(input int len, input logic [4:0] empty);
    cell_t one;
    one.len = len;
    one.empty = empty;
    one.tag = 16'(serial * 7 + 3);
    for (int w = 0; w < len; w++) begin
      one.words[w] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 32'(serial * 16 + w)};
    end
    serial++;
    sent_cells.push_back(one);
    for (int w = 0; w < len; w++) begin
      put_word(w == 0, w == len - 1, (w == len - 1) ? empty : 5'd0, one.tag, one.words[w]);
    end
  endtask

  // acceptances arrive in the order of the cells
  always @(posedge clk) begin
    #0.1;
    if (acc_valid) begin
      cell_t one;
      if (sent_cells.size() == 0) begin
        $display("FAIL: acceptance with no one sent");
        errors++;
      end else begin
        one = sent_cells.pop_front();
        one.first = acc_first;
        if (int'(acc_len) != one.len - 1 || acc_empty != one.empty) begin
          $display("FAIL: acceptance length %0d empty %0d, sent %0d %0d", acc_len, acc_empty, one.len, one.empty);
          errors++;
        end
        stored_cells.push_back(one);
      end
    end
  end

  // adapter with room for 16 words, credit two cycles after a word leaves
  logic [1:0] credit_delay = '0;
  int         credit_start = 0;

  always @(posedge clk) begin
    #0.1;
    credit_delay <= {credit_delay[0], tx_valid};
    tx_credit <= credit_delay[1] || credit_start > 0;
    if (!credit_delay[1] && credit_start > 0) begin
      credit_start <= credit_start - 1;
    end
  end

  // tx monitor; sts_latency gives 5 with the first word of every send and 0 otherwise
  always @(posedge clk) begin
    #0.1;
    if (sts_latency != ((tx_valid && tx_sop && !tx_trim) ? 4'd5 : 4'd0)) begin
      $display("FAIL: cycle %0d: sts_latency %0d", cycle, sts_latency);
      errors++;
    end
    if (tx_valid) begin
      word_t want;
      words_out++;
      if (expected.size() == 0) begin
        $display("FAIL: cycle %0d: unexpected word at tx", cycle);
        errors++;
      end else begin
        want = expected.pop_front();
        if (tx_data !== want.data || tx_sop !== want.sop || tx_eop !== want.eop ||
            tx_empty !== want.empty || tx_trim !== want.trim || tx_tag !== want.tag) begin
          $display("FAIL: cycle %0d: tx word sop %0d eop %0d empty %0d trim %0d tag %h, wanted %0d %0d %0d %0d %h data match %0d",
                   cycle, tx_sop, tx_eop, tx_empty, tx_trim, tx_tag, want.sop, want.eop, want.empty,
                   want.trim, want.tag, tx_data === want.data);
          errors++;
        end
        if (want.at != 0 && want.at != cycle) begin
          $display("FAIL: first word at tx in cycle %0d, wanted %0d", cycle, want.at);
          errors++;
        end
      end
    end
  end

  // decision of one stored one: 0 send, 1 trim to the link, 2 trim to the queue, 3 trim to nowhere
  task automatic decide(input int kind);
    cell_t one;
    int    start;
    wait (stored_cells.size() != 0);
    one = stored_cells.pop_front();
    if (kind == 0) begin
      while (int'(link_credit) < one.len) begin
        @(posedge clk);
        #0.05;
      end
    end
    start = cycle;
    sel_valid = 1'b1;
    @(posedge clk);
    #0.05;
    sel_valid = 1'b0;
    res_valid = (kind == 0) || (kind == 1);
    res_words = (kind == 0) ? 4'(one.len) : 4'd1;
    @(posedge clk);
    #0.05;
    res_valid = 1'b0;
    dec_valid = 1'b1;
    dec_trim = kind != 0;
    dec_head = one.first;
    dec_len = 3'(one.len - 1);
    dec_empty = one.empty;
    dec_header = (kind == 1) ? 2'b01 : (kind == 2) ? 2'b10 : 2'b00;
    if (kind == 0) begin
      for (int w = 0; w < one.len; w++) begin
        word_t word;
        word.data = one.words[w];
        word.sop = w == 0;
        word.eop = w == one.len - 1;
        word.empty = (w == one.len - 1) ? one.empty : 5'd0;
        word.trim = 1'b0;
        word.tag = one.tag;
        word.at = (w == 0) ? start + 5 : 0;
        expected.push_back(word);
      end
    end else if (kind == 1) begin
      word_t word;
      word.data = one.words[0];
      word.sop = 1'b1;
      word.eop = 1'b1;
      word.empty = 5'd0;
      word.trim = 1'b1;
      word.tag = one.tag;
      word.at = start + 5;
      expected.push_back(word);
    end else if (kind == 2) begin
      queued.push_back(one);
    end
    @(posedge clk);
    #0.05;
    dec_valid = 1'b0;
    repeat (one.len - 2) begin
      @(posedge clk);
      #0.05;
    end
  endtask

  cell_t queued [$];

  // a header slot in place of a selection
  task automatic slot();
    cell_t one;
    word_t word;
    one = queued.pop_front();
    word.data = one.words[0];
    word.sop = 1'b1;
    word.eop = 1'b1;
    word.empty = 5'd0;
    word.trim = 1'b1;
    word.tag = one.tag;
    word.at = cycle + 5;
    expected.push_back(word);
    hdr_slot = 1'b1;
    @(posedge clk);
    #0.05;
    hdr_slot = 1'b0;
  endtask

  function automatic int free_words();
    return $countones(dut.u_free.free_map) + $countones(dut.u_free.slot_valid)
           + int'(5'(dut.u_free.write_ptr - dut.u_free.commit_ptr)) + int'(dut.u_free.found_valid);
  endfunction

  task automatic idle(input int n);
    repeat (n) begin
      @(posedge clk);
      #0.05;
    end
  endtask

  int capacity;
  bit arrivals_done = 1'b0;
  int open_words;

  initial begin
    idle(5);
    rst_n = 1'b1;
    idle(3);
    sts_ready = 1'b1;
    idle(30);

    // fill the buffer with no decisions; the last one stays open
    fork
      begin
        forever begin
          put_cell(2 + ($urandom % 7), 5'($urandom % 32));
        end
      end
      begin
        idle(600);
      end
    join_any
    disable fork;
    rx_valid = 1'b0;
    idle(10);
    void'(sent_cells.pop_back());
    open_words = int'(5'(dut.u_free.take_ptr - dut.u_free.commit_ptr));
    capacity = 0;
    foreach (stored_cells[i]) begin
      capacity += stored_cells[i].len;
    end
    $display("buffer full: %0d words in %0d cells, %0d in the open one, %0d free", capacity,
             stored_cells.size(), open_words, free_words() - open_words);
    if (capacity + open_words < 250 || rx_ready) begin
      $display("FAIL: buffer did not fill");
      errors++;
    end

    // first one is sent, second trimmed to the link, third trimmed into the queue,
    // fourth trimmed with no room for its header
    credit_start = 16;
    idle(20);
    if (link_credit != 8'd16) begin
      $display("FAIL: link credit %0d after 16 pulses", link_credit);
      errors++;
    end
    decide(0);
    decide(1);
    decide(2);
    decide(3);
    idle(2);
    slot();
    idle(1);
    decide(0);
    decide(0);
    idle(12);

    // drain while new cells arrive; the first of them drops the open cell
    fork
      begin
        repeat (300) begin
          put_cell(2 + ($urandom % 7), 5'($urandom % 32));
        end
        arrivals_done = 1'b1;
      end
      begin
        while (!arrivals_done || stored_cells.size() > 10) begin
          if (stored_cells.size() != 0) begin
            decide(0);
          end else begin
            idle(1);
          end
        end
      end
    join
    // the last one stays open until a one arrives behind it, so close it
    put_cell(2, 5'd0);
    idle(20);

    // refuse what is left, then everything must be free again
    while (stored_cells.size() != 0) begin
      cell_t one;
      one = stored_cells.pop_front();
      acc_refuse = 1'b1;
      acc_refuse_first = one.first;
      acc_refuse_len = 3'(one.len - 1);
      idle(1);
      acc_refuse = 1'b0;
      idle(1);
    end
    idle(40);
    if (free_words() != 256) begin
      $display("FAIL: %0d words free at the end", free_words());
      errors++;
    end
    if (expected.size() != 0) begin
      $display("FAIL: %0d words never reached tx", expected.size());
      errors++;
    end
    $display("words in %0d, words out %0d, free %0d", words_in, words_out, free_words());
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
