`timescale 1ps/1ps

module req_merge_tb;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;

  initial begin
    #211;
    forever #455 core_clk = !core_clk;
  end

  always #625 fab_clk = !fab_clk;

  logic       core_reset;
  logic [7:0] west_reset;
  logic [7:0] east_reset;
  logic [7:0] slice_rst_n;
  logic       fab_reset;
  logic       core_stop;
  logic       core_clear;
  logic       fab_stop;
  logic       fab_clear;
  logic       req_flush;
  logic       req_block;

  reset_sync u_reset_sync (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .core_reset      (core_reset),
    .west_reset      (west_reset),
    .east_reset      (east_reset),
    .slice_rst_n     (slice_rst_n),
    .fab_reset       (fab_reset),
    .core_fifo_stop  (core_stop),
    .core_fifo_clear (core_clear),
    .fab_fifo_stop   (fab_stop),
    .fab_fifo_clear  (fab_clear),
    .req_flush       (req_flush),
    .req_block       (req_block)
  );

  logic [7:0][66:0] slice_static;
  logic [7:0]       slice_tick;
  logic [7:0]       slice_flush;
  logic [7:1]       west_block;
  logic [7:1]       east_block;

  strip_config #(
    .WIDTH (67)
  ) u_strip_config (
    .clk          (core_clk),
    .west_reset   (west_reset[7:1]),
    .east_reset   (east_reset[7:1]),
    .hub_static   ('0),
    .hub_tick     (1'b0),
    .hub_flush    (req_flush),
    .hub_block    (req_block),
    .slice_static (slice_static),
    .slice_tick   (slice_tick),
    .slice_flush  (slice_flush),
    .west_block   (west_block),
    .east_block   (east_block)
  );

  logic [7:0]       slice_req_valid = '0;
  logic [7:0]       slice_req_ready;
  logic [7:0][7:0]  slice_req_voq = '0;
  logic [7:0][15:0] slice_req_bytes = '0;
  logic             request_valid;
  logic             request_ready;
  logic [26:0]      request_data;
  logic             req_valid;
  logic             req_ready = 1'b0;
  logic [31:0]      req_data;

  req_merge u_req_merge (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .hub_reset       (core_reset),
    .hub_block       (req_block),
    .west_reset      (west_reset[7:1]),
    .east_reset      (east_reset[7:1]),
    .west_block      (west_block),
    .east_block      (east_block),
    .slice_req_valid (slice_req_valid),
    .slice_req_ready (slice_req_ready),
    .slice_req_voq   (slice_req_voq),
    .slice_req_bytes (slice_req_bytes),
    .request_valid   (request_valid),
    .request_ready   (request_ready),
    .request_data    (request_data)
  );

  req_cdc u_req_cdc (
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_stop     (core_stop),
    .core_clear    (core_clear),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_data  (request_data),
    .fab_clk       (fab_clk),
    .fab_stop      (fab_stop),
    .fab_clear     (fab_clear),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // slices: the voq field carries an epoch that moves on at every flush and
  // reset, the byte field a count within the epoch; like a real slice, the
  // old request stays on the pins for two cycles after req_flush
  logic [7:0]  active = '0;
  logic [7:0]  epoch [8];
  logic [15:0] count [8];
  int          flush_wait [8];
  int          flushes [8];
  int          handed [8];

  always @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (!slice_rst_n[slice]) begin
        if (count[slice] != 16'd0 || slice_req_valid[slice]) begin
          epoch[slice] = epoch[slice] + 8'd1;
        end
        count[slice] = 16'd0;
        flush_wait[slice] = 0;
        slice_req_valid[slice] <= 1'b0;
      end else begin
        if (slice_flush[slice]) begin
          flushes[slice]++;
          flush_wait[slice] = 3;
          if (slice_req_ready[slice]) begin
            fail($sformatf("slice %0d req_ready high with req_flush", slice));
          end
        end
        if (slice_req_valid[slice] && slice_req_ready[slice]) begin
          count[slice] = count[slice] + 16'd1;
          handed[slice]++;
        end
        if (flush_wait[slice] > 0) begin
          flush_wait[slice]--;
          if (flush_wait[slice] == 0) begin
            epoch[slice] = epoch[slice] + 8'd1;
            count[slice] = 16'd0;
            slice_req_valid[slice] <= 1'b0;
          end
        end
        if (flush_wait[slice] == 0) begin
          slice_req_valid[slice] <= active[slice];
          slice_req_voq[slice] <= epoch[slice];
          slice_req_bytes[slice] <= count[slice];
        end
      end
    end
  end

  // fabric side
  int          ready_percent = 100;
  int          last_slice = -1;
  int          order_checks = 0;
  logic        check_order = 1'b0;
  logic [7:0]  out_epoch [8];
  logic [15:0] out_count [8];
  int          received [8];
  int          core_reset_fab_cycles = 0;

  always @(posedge fab_clk) begin
    core_reset_fab_cycles = core_reset ? core_reset_fab_cycles + 1 : 0;
    if (req_valid && (fab_reset || core_reset_fab_cycles > 4)) begin
      fail("req_valid high while a domain is in reset");
    end
    if (req_valid && req_ready) begin
      int slice;
      slice = int'(req_data[31:29]);
      if (req_data[20:16] != 5'd0) begin
        fail("req_data[20:16] not zero");
      end
      if (req_data[28:21] != out_epoch[slice]) begin
        if (req_data[28:21] == epoch[slice] && req_data[15:0] == 16'd0) begin
          out_epoch[slice] = req_data[28:21];
          out_count[slice] = 16'd0;
        end else begin
          fail($sformatf("slice %0d request from epoch %0d count %0d, expected epoch %0d",
                         slice, req_data[28:21], req_data[15:0], out_epoch[slice]));
        end
      end
      if (req_data[15:0] != out_count[slice]) begin
        fail($sformatf("slice %0d request %0d, expected %0d", slice, req_data[15:0], out_count[slice]));
      end
      out_count[slice] = req_data[15:0] + 16'd1;
      received[slice]++;
      if (check_order && last_slice >= 0) begin
        int expected;
        expected = last_slice;
        for (int step = 1; step <= 8; step++) begin
          if (active[(last_slice + step) % 8]) begin
            expected = (last_slice + step) % 8;
            break;
          end
        end
        if (slice != expected) begin
          fail($sformatf("round robin gave slice %0d after %0d", slice, last_slice));
        end
        order_checks++;
      end
      last_slice = slice;
    end
    req_ready <= $urandom_range(99) < ready_percent;
  end

  task automatic round_robin(input logic [7:0] slices);
    active = slices;
    check_order = 1'b0;
    repeat (300) @(posedge fab_clk);
    check_order = 1'b1;
    repeat (300) @(posedge fab_clk);
    check_order = 1'b0;
  endtask

  int total;

  initial begin
    for (int slice = 0; slice < 8; slice++) begin
      epoch[slice] = 8'd0;
      count[slice] = 16'd0;
      flush_wait[slice] = 0;
      flushes[slice] = 0;
      handed[slice] = 0;
      out_epoch[slice] = 8'd0;
      out_count[slice] = 16'd0;
      received[slice] = 0;
    end
    repeat (20) @(posedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // every slice with requests waiting, then subsets; the reset of both domains
    // at the start may end with a flush, which is not counted
    round_robin(8'hFF);
    for (int slice = 0; slice < 8; slice++) begin
      flushes[slice] = 0;
    end
    round_robin(8'b0101_0010);
    round_robin(8'b1000_0001);
    round_robin(8'b0000_1000);
    round_robin(8'b1111_0000);
    if (order_checks < 1000) fail("too few round-robin checks");

    // backpressure from the fabric
    active = 8'hFF;
    ready_percent = 30;
    repeat (2000) @(posedge fab_clk);
    ready_percent = 100;
    repeat (200) @(posedge fab_clk);

    // fab_clk reset alone in mid-traffic, with req_ready low
    ready_percent = 0;
    repeat (50) @(posedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (20) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (10) @(posedge fab_clk);
    ready_percent = 60;
    repeat (1000) @(posedge fab_clk);
    for (int slice = 0; slice < 8; slice++) begin
      if (flushes[slice] != 1) fail($sformatf("slice %0d saw %0d flushes", slice, flushes[slice]));
    end

    // core_clk reset alone in mid-traffic
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (1000) @(posedge fab_clk);
    for (int slice = 0; slice < 8; slice++) begin
      if (flushes[slice] != 1) fail($sformatf("slice %0d saw a flush after a core_clk reset", slice));
    end

    // drain
    active = 8'h00;
    ready_percent = 100;
    repeat (200) @(posedge fab_clk);
    total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      total += received[slice];
      if (out_epoch[slice] != epoch[slice] || out_count[slice] != count[slice]) begin
        fail($sformatf("slice %0d: %0d of epoch %0d handed, %0d of epoch %0d received",
                       slice, count[slice], epoch[slice], out_count[slice], out_epoch[slice]));
      end
    end
    $display("req_merge_tb: %0d requests received, %0d round-robin steps checked", total, order_checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
