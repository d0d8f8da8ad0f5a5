`timescale 1ns/1ps

module tx_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.4545 clk = ~clk;

  logic         stream_valid = 1'b0;
  logic [255:0] stream_data = '0;
  logic         stream_sop = 1'b0;
  logic         stream_eop = 1'b0;
  logic [4:0]   stream_empty = '0;
  logic         stream_trim = 1'b0;
  logic [15:0]  stream_tag = '0;
  logic         sel_valid = 1'b0;
  logic         dec_valid = 1'b0;
  logic         dec_trim = 1'b0;
  logic         res_valid = 1'b0;
  logic [3:0]   res_words = '0;
  logic         hdr_slot = 1'b0;
  logic         tx_credit = 1'b0;
  logic [7:0]   link_credit;
  logic [7:0]   decide_credit;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic [4:0]   tx_empty;
  logic         tx_trim;
  logic [15:0]  tx_tag;
  logic [3:0]   sts_latency;

  slice_tx dut (
    .clk (clk), .rst_n (rst_n),
    .stream_valid (stream_valid), .stream_data (stream_data), .stream_sop (stream_sop),
    .stream_eop (stream_eop), .stream_empty (stream_empty), .stream_trim (stream_trim),
    .stream_tag (stream_tag), .sel_valid (sel_valid), .dec_valid (dec_valid),
    .dec_trim (dec_trim), .res_valid (res_valid), .res_words (res_words), .hdr_slot (hdr_slot),
    .link_credit (link_credit), .decide_credit (decide_credit), .tx_valid (tx_valid), .tx_data (tx_data), .tx_sop (tx_sop),
    .tx_eop (tx_eop), .tx_empty (tx_empty), .tx_trim (tx_trim), .tx_tag (tx_tag),
    .tx_credit (tx_credit), .sts_latency (sts_latency)
  );

  int errors = 0;
  int credit;

  task automatic step();
    @(posedge clk);
    #0.05;
  endtask

  task automatic check_credit(input int want, input string name);
    if (int'(link_credit) != want) begin
      $display("FAIL: %s: link credit %0d, wanted %0d", name, link_credit, want);
      errors++;
    end
  endtask

  // the decision's count matches in every cycle after one without a reservation
  logic reserved_before = 1'b0;

  always @(posedge clk) begin
    reserved_before <= res_valid;
    #0.1;
    if (rst_n && !reserved_before && decide_credit != link_credit) begin
      $display("FAIL: decide credit %0d, link credit %0d", decide_credit, link_credit);
      errors++;
    end
  end

  // selection in S, decision in S+2, first word registered in slice_tx in S+4;
  // sts_latency is checked in every cycle from the first word on
  task automatic send(input int len, input int gap, input int latency);
    sel_valid = 1'b1;
    step();
    sel_valid = 1'b0;
    step();
    dec_valid = 1'b1;
    step();
    dec_valid = 1'b0;
    repeat (gap) step();
    for (int w = 0; w < len; w++) begin
      stream_valid = 1'b1;
      stream_sop = w == 0;
      stream_eop = w == len - 1;
      stream_tag = 16'hA5A5;
      stream_data = {8{32'(w)}};
      step();
      if (int'(sts_latency) != (w == 0 ? latency : 0)) begin
        $display("FAIL: latency %0d at word %0d, wanted %0d", sts_latency, w, w == 0 ? latency : 0);
        errors++;
      end
    end
    stream_valid = 1'b0;
    step();
    if (sts_latency != 4'd0) begin
      $display("FAIL: latency %0d held after the cell", sts_latency);
      errors++;
    end
  endtask

  initial begin
    repeat (3) step();
    rst_n = 1'b1;
    step();
    check_credit(0, "after reset");
    if (tx_valid || sts_latency != 4'd0) begin
      $display("FAIL: outputs after reset");
      errors++;
    end

    // pulses, a reservation and a header slot, alone and together
    tx_credit = 1'b1;
    repeat (10) step();
    tx_credit = 1'b0;
    step();
    check_credit(10, "ten pulses");
    res_valid = 1'b1;
    res_words = 4'd8;
    hdr_slot = 1'b1;
    tx_credit = 1'b1;
    step();
    res_valid = 1'b0;
    hdr_slot = 1'b0;
    tx_credit = 1'b0;
    check_credit(1, "reservation and slot counted from the next cycle");
    step();
    check_credit(2, "registered pulse one cycle later");

    // a trimmed header word, which gives no latency sample
    stream_valid = 1'b1;
    stream_sop = 1'b1;
    stream_eop = 1'b1;
    stream_trim = 1'b1;
    stream_tag = 16'h1234;
    stream_data = {8{32'hFEED}};
    step();
    stream_valid = 1'b0;
    stream_sop = 1'b0;
    stream_eop = 1'b0;
    stream_trim = 1'b0;
    if (!tx_valid || !tx_sop || !tx_eop || !tx_trim || tx_empty != 5'd0 || tx_tag != 16'h1234
        || tx_data != {8{32'hFEED}}) begin
      $display("FAIL: header word at the pins");
      errors++;
    end
    step();
    if (tx_valid) begin
      $display("FAIL: tx_valid stays high");
      errors++;
    end

    // latency of a send on the planned timing, then one a cycle late
    send(3, 1, 5);
    send(2, 2, 6);

    // an adapter of 300 words: the count goes past 255 and is taken back down by
    // reservations, and the outputs see it held at 255
    tx_credit = 1'b1;
    repeat (300) step();
    tx_credit = 1'b0;
    step();
    credit = 302;
    check_credit(255, "302 words");
    while (credit >= 8) begin
      res_valid = 1'b1;
      res_words = 4'd8;
      step();
      res_valid = 1'b0;
      check_credit((credit > 255 ? 255 : credit) - 8, "reservation from a count above 255");
      credit -= 8;
      step();
      check_credit(credit > 255 ? 255 : credit, "after a reservation from a count above 255");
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
