`timescale 1ps/1ps

module cdc_fifo_tb;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;

  // unrelated periods, so the phase walks through every offset
  always #455 core_clk = !core_clk;
  always #637 fab_clk = !fab_clk;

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

  // fab to core
  logic        down_write_valid = 1'b0;
  logic        down_write_ready;
  logic [15:0] down_write_data = '0;
  logic        down_read_valid;
  logic        down_read_pop = 1'b0;
  logic [15:0] down_read_data;

  cdc_fifo #(
    .WIDTH (16)
  ) u_down (
    .scan_en     (scan_en),
    .write_clk   (fab_clk),
    .write_stop  (fab_stop),
    .write_clear (fab_clear),
    .write_valid (down_write_valid),
    .write_ready (down_write_ready),
    .write_data  (down_write_data),
    .read_clk    (core_clk),
    .read_stop   (core_stop),
    .read_clear  (core_clear),
    .read_valid  (down_read_valid),
    .read_pop    (down_read_pop),
    .read_data   (down_read_data)
  );

  // core to fab
  logic        up_write_valid = 1'b0;
  logic        up_write_ready;
  logic [15:0] up_write_data = '0;
  logic        up_read_valid;
  logic        up_read_pop = 1'b0;
  logic [15:0] up_read_data;

  cdc_fifo #(
    .WIDTH (16)
  ) u_up (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_stop  (core_stop),
    .write_clear (core_clear),
    .write_valid (up_write_valid),
    .write_ready (up_write_ready),
    .write_data  (up_write_data),
    .read_clk    (fab_clk),
    .read_stop   (fab_stop),
    .read_clear  (fab_clear),
    .read_valid  (up_read_valid),
    .read_pop    (up_read_pop),
    .read_data   (up_read_data)
  );

  int errors = 0;
  int write_percent = 70;
  int read_percent = 70;
  int saw_full_down = 0;
  int saw_full_up = 0;

  // writers push 16-bit sequence numbers
  logic [15:0] down_next = 16'd0;
  logic [15:0] down_floor = 16'd0;
  logic        down_stop_seen = 1'b0;

  always @(posedge fab_clk) begin
    if (down_write_valid && down_write_ready) begin
      down_next = down_next + 16'd1;
    end
    if (fab_stop && !down_stop_seen) begin
      down_floor = down_next;
    end
    down_stop_seen <= fab_stop;
    if (fab_stop && down_write_ready) begin
      $display("FAIL down write_ready high while stopped at %0t", $time);
      errors++;
    end
    if (!down_write_ready && !fab_stop) begin
      saw_full_down++;
    end
    down_write_valid <= $urandom_range(99) < write_percent;
    down_write_data <= down_next;
  end

  logic [15:0] up_next = 16'd0;
  logic [15:0] up_floor = 16'd0;
  logic        up_stop_seen = 1'b0;

  always @(posedge core_clk) begin
    if (up_write_valid && up_write_ready) begin
      up_next = up_next + 16'd1;
    end
    if (core_stop && !up_stop_seen) begin
      up_floor = up_next;
    end
    up_stop_seen <= core_stop;
    if (core_stop && up_write_ready) begin
      $display("FAIL up write_ready high while stopped at %0t", $time);
      errors++;
    end
    if (!up_write_ready && !core_stop) begin
      saw_full_up++;
    end
    up_write_valid <= $urandom_range(99) < write_percent;
    up_write_data <= up_next;
  end

  // readers check every word against the sequence; after a stop the first
  // word must be the first one pushed after the writer stopped
  logic [15:0] down_expect = 16'd0;
  logic        down_after_stop = 1'b0;
  int          down_reads = 0;

  always @(posedge core_clk) begin
    if (core_stop) begin
      down_after_stop <= 1'b1;
      if (down_read_valid) begin
        $display("FAIL down read_valid high while stopped at %0t", $time);
        errors++;
      end
    end
    if (down_read_valid && down_read_pop) begin
      if (down_after_stop) begin
        down_expect = down_floor;
        down_after_stop <= 1'b0;
      end
      if (down_read_data !== down_expect) begin
        $display("FAIL down read %0d expected %0d at %0t", down_read_data, down_expect, $time);
        errors++;
      end
      down_expect = down_read_data + 16'd1;
      down_reads++;
    end
    down_read_pop <= $urandom_range(99) < read_percent;
  end

  logic [15:0] up_expect = 16'd0;
  logic        up_after_stop = 1'b0;
  int          up_reads = 0;

  always @(posedge fab_clk) begin
    if (fab_stop) begin
      up_after_stop <= 1'b1;
      if (up_read_valid) begin
        $display("FAIL up read_valid high while stopped at %0t", $time);
        errors++;
      end
    end
    if (up_read_valid && up_read_pop) begin
      if (up_after_stop) begin
        up_expect = up_floor;
        up_after_stop <= 1'b0;
      end
      if (up_read_data !== up_expect) begin
        $display("FAIL up read %0d expected %0d at %0t", up_read_data, up_expect, $time);
        errors++;
      end
      up_expect = up_read_data + 16'd1;
      up_reads++;
    end
    up_read_pop <= $urandom_range(99) < read_percent;
  end

  task automatic check_progress(input string phase);
    int down_before;
    int up_before;
    down_before = down_reads;
    up_before = up_reads;
    repeat (400) @(posedge core_clk);
    if (down_reads - down_before < 50 || up_reads - up_before < 50) begin
      $display("FAIL no traffic after %s (%0d down, %0d up)", phase, down_reads - down_before, up_reads - up_before);
      errors++;
    end
  endtask

  initial begin
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    check_progress("start");

    // fab_clk reset alone in mid-traffic
    #123;
    fab_rst_n = 1'b0;
    repeat (20) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    check_progress("fab_clk reset");

    // core_clk reset alone in mid-traffic
    #311;
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    check_progress("core_clk reset");

    // readers slow, so both fifos fill
    read_percent = 5;
    repeat (300) @(posedge core_clk);
    read_percent = 70;
    check_progress("full fifos");

    // both resets, overlapping
    core_rst_n = 1'b0;
    repeat (7) @(posedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (18) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (9) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    check_progress("overlapping resets");

    // a reset of each side with the fifos full
    read_percent = 0;
    repeat (100) @(posedge core_clk);
    fab_rst_n = 1'b0;
    repeat (16) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    read_percent = 70;
    check_progress("resets while full");

    // drain
    write_percent = 0;
    repeat (200) @(posedge core_clk);
    if (down_expect != down_next || up_expect != up_next) begin
      $display("FAIL not drained: down %0d of %0d, up %0d of %0d", down_expect, down_next, up_expect, up_next);
      errors++;
    end
    if (saw_full_down == 0 || saw_full_up == 0) begin
      $display("FAIL a fifo never filled");
      errors++;
    end
    $display("cdc_fifo_tb: %0d words down, %0d words up", down_reads, up_reads);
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
