`timescale 1ns/1ps

module classify_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4545 clk = ~clk;

  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [255:0] rx_data = '0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [4:0]   rx_empty = '0;
  logic [15:0]  rx_tag = '0;
  logic [31:0]  dest_enable = 32'hFFFF_FFFF;
  logic         sts_ready = 1'b0;
  logic         buffer_room = 1'b1;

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

  slice_classify #(
    .VOQS (256)
  ) dut (
    .clk (clk), .rst_n (rst_n),
    .rx_valid (rx_valid), .rx_ready (rx_ready), .rx_data (rx_data), .rx_sop (rx_sop),
    .rx_eop (rx_eop), .rx_empty (rx_empty), .rx_tag (rx_tag),
    .cfg_dest_enable (dest_enable), .sts_ready (sts_ready), .buffer_room (buffer_room),
    .word_store (word_store), .word_first (word_first), .word_last (word_last),
    .word_drop (word_drop), .word_drop_next (word_drop_next), .word_data (word_data), .word_empty (word_empty),
    .word_tag (word_tag), .word_voq (word_voq),
    .evt_drop_framing (framing_event), .evt_drop_route (route_event)
  );

  int errors = 0;
  int stores = 0;
  int firsts = 0;
  int lasts = 0;
  int drops = 0;
  int framing = 0;
  int route = 0;
  logic [7:0] last_voq;
  logic [15:0] last_tag;

  always @(posedge clk) begin
    #0.1;
    stores += int'(word_store);
    firsts += int'(word_first);
    lasts += int'(word_last);
    drops += int'(word_drop);
    framing += int'(framing_event);
    route += int'(route_event);
    if (word_last) begin
      last_voq = word_voq;
      last_tag = word_tag;
    end
  end

  task automatic put(input logic sop, input logic eop, input logic [4:0] empty, input logic [15:0] tag);
    rx_valid = 1'b1;
    rx_sop = sop;
    rx_eop = eop;
    rx_empty = empty;
    rx_tag = tag;
    rx_data = {8{$urandom}};
    @(negedge clk);
    while (!rx_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.05;
    rx_valid = 1'b0;
  endtask

  task automatic good(input int len, input logic [15:0] tag);
    for (int w = 0; w < len; w++) begin
      put(w == 0, w == len - 1, (w == len - 1) ? 5'd3 : 5'd0, tag);
    end
  endtask

  task automatic settle();
    repeat (6) begin
      @(posedge clk);
    end
    #0.05;
  endtask

  task automatic expect_counts(input string name, input int want_stores, input int want_lasts,
                               input int want_drops, input int want_framing, input int want_route);
    settle();
    if (stores != want_stores || lasts != want_lasts || drops != want_drops ||
        framing != want_framing || route != want_route) begin
      $display("FAIL: %s: stores %0d lasts %0d drops %0d framing %0d route %0d, wanted %0d %0d %0d %0d %0d",
               name, stores, lasts, drops, framing, route,
               want_stores, want_lasts, want_drops, want_framing, want_route);
      errors++;
    end else begin
      $display("ok: %s", name);
    end
    stores = 0;
    firsts = 0;
    lasts = 0;
    drops = 0;
    framing = 0;
    route = 0;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.05;
    if (rx_ready) begin
      $display("FAIL: rx_ready high before sts_ready");
      errors++;
    end
    sts_ready = 1'b1;

    good(3, 16'h1505);
    expect_counts("three-word cell", 3, 1, 0, 0, 0);
    if (last_voq != 8'hAD || last_tag != 16'h1505) begin
      $display("FAIL: voq %h tag %h, wanted ad 1505", last_voq, last_tag);
      errors++;
    end

    good(8, 16'h0002);
    expect_counts("eight-word cell", 8, 1, 0, 0, 0);

    put(1'b0, 1'b0, 5'd0, 16'h0);
    put(1'b0, 1'b1, 5'd0, 16'h0);
    put(1'b0, 1'b0, 5'd0, 16'h0);
    good(2, 16'h0001);
    put(1'b0, 1'b0, 5'd0, 16'h0);
    expect_counts("two runs of stray words", 2, 1, 0, 2, 0);

    put(1'b1, 1'b0, 5'd0, 16'h0001);
    put(1'b0, 1'b0, 5'd0, 16'h0001);
    good(2, 16'h0001);
    expect_counts("sop inside a cell", 4, 1, 1, 1, 0);

    put(1'b1, 1'b1, 5'd0, 16'h0001);
    expect_counts("eop on the first word", 0, 0, 0, 1, 0);

    put(1'b1, 1'b0, 5'd0, 16'h0001);
    put(1'b1, 1'b1, 5'd0, 16'h0001);
    expect_counts("one-word cell replacing an open cell", 1, 0, 1, 2, 0);

    for (int w = 0; w < 10; w++) begin
      put(w == 0, w == 9, 5'd0, 16'h0001);
    end
    good(2, 16'h0001);
    expect_counts("ninth word", 10, 1, 1, 1, 0);

    put(1'b1, 1'b0, 5'd0, 16'h0001);
    put(1'b0, 1'b0, 5'd4, 16'h0001);
    put(1'b0, 1'b1, 5'd0, 16'h0001);
    good(2, 16'h0001);
    expect_counts("empty without eop", 3, 1, 1, 1, 0);

    put(1'b1, 1'b0, 5'd4, 16'h0001);
    put(1'b0, 1'b1, 5'd0, 16'h0001);
    expect_counts("empty on a first word without eop", 0, 0, 0, 1, 0);

    dest_enable = 32'hFFFF_FFFF & ~(32'd1 << 21);
    good(4, 16'h1500);
    good(2, 16'h1400);
    expect_counts("disabled destination", 2, 1, 0, 0, 1);
    dest_enable = 32'hFFFF_FFFF;

    buffer_room = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #0.05;
    if (rx_ready) begin
      $display("FAIL: rx_ready high without buffer room");
      errors++;
    end
    buffer_room = 1'b1;
    @(posedge clk);
    #0.05;
    if (rx_ready) begin
      $display("FAIL: rx_ready rises one cycle after buffer room, wanted two");
      errors++;
    end
    @(posedge clk);
    #0.05;
    if (!rx_ready) begin
      $display("FAIL: rx_ready low with buffer room");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
