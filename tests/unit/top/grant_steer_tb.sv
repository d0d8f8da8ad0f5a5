`timescale 1ps/1ps

module grant_steer_tb;

  localparam int VOQS = 128;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;

  initial begin
    #97;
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

  logic             core_ready = 1'b0;
  logic             core_ready_fab;
  logic             gnt_valid = 1'b0;
  logic             gnt_ready;
  logic [31:0]      gnt_data = '0;
  logic             grant_valid;
  logic             grant_pop;
  logic [25:0]      grant_data;
  logic [7:0]       slice_gnt_valid;
  logic [7:0]       slice_gnt_ready = '0;
  logic [7:0][7:0]  slice_gnt_voq;
  logic [7:0][14:0] slice_gnt_bytes;

  sync_bit u_ready_sync (
    .clk      (fab_clk),
    .async_in (core_ready),
    .sync_out (core_ready_fab)
  );

  grant_cdc u_grant_cdc (
    .scan_en        (scan_en),
    .fab_clk        (fab_clk),
    .fab_stop       (fab_stop),
    .fab_clear      (fab_clear),
    .core_ready_fab (core_ready_fab),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_data       (gnt_data),
    .core_clk       (core_clk),
    .core_stop      (core_stop),
    .core_clear     (core_clear),
    .grant_valid    (grant_valid),
    .grant_pop      (grant_pop),
    .grant_data     (grant_data)
  );

  grant_steer #(
    .VOQS (VOQS)
  ) u_grant_steer (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .west_reset      (west_reset),
    .east_reset      (east_reset),
    .grant_valid     (grant_valid),
    .grant_pop       (grant_pop),
    .grant_data      (grant_data),
    .slice_gnt_valid (slice_gnt_valid),
    .slice_gnt_ready (slice_gnt_ready),
    .slice_gnt_voq   (slice_gnt_voq),
    .slice_gnt_bytes (slice_gnt_bytes)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // every grant carries a unique 15-bit number in its byte field
  logic [7:0]  sent_voq [32768];
  logic [2:0]  sent_slice [32768];
  logic        sent [32768];
  logic        seen [32768];
  int          next_number = 1;
  int          drive_percent = 80;
  int          last_number [8];
  int          delivered [8];
  int          dropped_sent = 0;
  longint      accept_time = 0;
  int          single_slice = -1;
  logic        random_grants = 1'b0;
  logic        hold_valid = 1'b0;

  // fab_clk side: offers grants and notes the edge that accepts each
  always @(posedge fab_clk) begin
    if (gnt_valid && gnt_ready) begin
      sent[gnt_data[14:0]] = 1'b1;
      sent_voq[gnt_data[14:0]] = gnt_data[28:21];
      sent_slice[gnt_data[14:0]] = gnt_data[31:29];
      accept_time = $time;
      if (gnt_data[28:21] >= VOQS) begin
        dropped_sent++;
      end
      hold_valid = 1'b0;
    end
    if ((fab_reset || !core_ready_fab) && gnt_ready) begin
      fail("gnt_ready high in reset or while core_clk logic is not ready");
    end
    if (!hold_valid && random_grants && $urandom_range(99) < drive_percent) begin
      hold_valid = 1'b1;
      gnt_data[31:29] <= 3'($urandom_range(7));
      gnt_data[28:21] <= 8'($urandom_range(255));
      gnt_data[20:15] <= 6'($urandom_range(63));
      gnt_data[14:0] <= 15'(next_number);
      next_number++;
    end else if (!hold_valid && single_slice >= 0) begin
      hold_valid = 1'b1;
      gnt_data[31:29] <= 3'(single_slice);
      gnt_data[28:21] <= 8'(next_number % VOQS);
      gnt_data[20:15] <= 6'd0;
      gnt_data[14:0] <= 15'(next_number);
      next_number++;
      single_slice = -1;
    end
    gnt_valid <= hold_valid;
  end

  // slices: a registered ready, random, or held low for slice 2 when asked
  int ready_percent = 70;
  logic hold_slice_two = 1'b0;

  always @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      slice_gnt_ready[slice] <= slice_rst_n[slice] && $urandom_range(99) < ready_percent
                                && !(slice == 2 && hold_slice_two);
    end
  end

  // deliveries: in order for each slice, never a dropped or unsent grant
  always @(posedge core_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (slice_gnt_valid[slice] && slice_gnt_ready[slice] && slice_rst_n[slice]) begin
        int number;
        number = int'(slice_gnt_bytes[slice]);
        if (!sent[number]) begin
          fail($sformatf("slice %0d got grant %0d that was never accepted", slice, number));
        end else if (sent_slice[number] != 3'(slice) || sent_voq[number] != slice_gnt_voq[slice]) begin
          fail($sformatf("slice %0d got grant %0d of slice %0d voq %0d", slice, number, sent_slice[number], sent_voq[number]));
        end else if (sent_voq[number] >= VOQS) begin
          fail($sformatf("grant %0d to voq %0d was not dropped", number, sent_voq[number]));
        end
        if (seen[number]) begin
          fail($sformatf("grant %0d delivered twice", number));
        end
        if (number <= last_number[slice]) begin
          fail($sformatf("slice %0d got grant %0d after %0d", slice, number, last_number[slice]));
        end
        seen[number] = 1'b1;
        last_number[slice] = number;
        delivered[slice]++;
      end
    end
  end

  // grant to pin delay, counted in core_clk edges; the first edge after the
  // accepting fab_clk edge is edge 0
  int     edges_after = -1;
  int     delay_min [8];
  int     delay_max [8];
  logic   measuring = 1'b0;
  longint measured_accept = 0;

  always @(posedge core_clk) begin
    if (measuring && accept_time != measured_accept && $time > accept_time) begin
      measured_accept = accept_time;
      edges_after = 0;
    end else if (edges_after >= 0) begin
      edges_after++;
    end
  end

  task automatic measure(input int slice);
    int delay;
    edges_after = -1;
    measuring = 1'b1;
    measured_accept = accept_time;
    @(negedge fab_clk);
    single_slice = slice;
    @(negedge core_clk);
    while (!slice_gnt_valid[slice]) begin
      @(negedge core_clk);
    end
    delay = edges_after;
    measuring = 1'b0;
    if (delay < delay_min[slice]) delay_min[slice] = delay;
    if (delay > delay_max[slice]) delay_max[slice] = delay;
    repeat (30) @(posedge core_clk);
  endtask

  task automatic check_all_delivered(input int from_number, input string phase);
    int missing;
    missing = 0;
    for (int number = from_number; number < next_number; number++) begin
      if (sent[number] && sent_voq[number] < VOQS && !seen[number]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d grants accepted after %s never delivered", missing, phase));
    end
  endtask

  int mark;
  int total;

  initial begin
    for (int slice = 0; slice < 8; slice++) begin
      last_number[slice] = 0;
      delivered[slice] = 0;
      delay_min[slice] = 1000;
      delay_max[slice] = -1;
    end
    for (int number = 0; number < 32768; number++) begin
      sent[number] = 1'b0;
      seen[number] = 1'b0;
    end
    repeat (20) @(posedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (30) @(posedge core_clk);
    core_ready = 1'b1;
    repeat (10) @(posedge fab_clk);

    // latency on an idle path, every slice at many phases
    ready_percent = 100;
    repeat (5) @(posedge core_clk);
    for (int round = 0; round < 12; round++) begin
      for (int slice = 0; slice < 8; slice++) begin
        measure(slice);
        repeat (round) @(posedge fab_clk);
      end
    end
    for (int slice = 0; slice < 8; slice++) begin
      $display("grant to slice %0d pins: %0d to %0d core_clk edges after the first edge after acceptance",
               slice, delay_min[slice], delay_max[slice]);
    end

    // random traffic
    ready_percent = 70;
    random_grants = 1'b1;
    repeat (3000) @(posedge core_clk);

    // slice 2 holds gnt_ready low; the east half keeps moving until the fifo head is blocked
    hold_slice_two = 1'b1;
    mark = delivered[4] + delivered[5] + delivered[6] + delivered[7];
    repeat (3000) @(posedge core_clk);
    if (delivered[4] + delivered[5] + delivered[6] + delivered[7] == mark) begin
      fail("east slices got nothing while slice 2 held its grants");
    end
    mark = delivered[2];
    repeat (200) @(posedge core_clk);
    if (delivered[2] != mark) fail("slice 2 took grants with gnt_ready low");
    if (gnt_ready) fail("gnt_ready high although slice 2 has blocked the west chain");
    hold_slice_two = 1'b0;
    repeat (3000) @(posedge core_clk);

    // fab_clk reset alone in mid-traffic
    fab_rst_n = 1'b0;
    repeat (20) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    mark = next_number;
    repeat (3000) @(posedge core_clk);

    // core_clk reset alone in mid-traffic, core not ready while clearing
    core_rst_n = 1'b0;
    core_ready = 1'b0;
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (150) @(posedge core_clk);
    core_ready = 1'b1;
    for (int slice = 0; slice < 8; slice++) begin
      last_number[slice] = 0;
    end
    mark = next_number;
    repeat (3000) @(posedge core_clk);

    // drain
    random_grants = 1'b0;
    ready_percent = 100;
    repeat (300) @(posedge core_clk);
    check_all_delivered(mark, "the last reset");

    total = 0;
    for (int slice = 0; slice < 8; slice++) begin
      total += delivered[slice];
      if (delivered[slice] < 100) fail($sformatf("slice %0d got only %0d grants", slice, delivered[slice]));
    end
    if (dropped_sent < 100) fail("too few grants to a VOQ of VOQS or more");
    $display("grant_steer_tb: %0d grants delivered, %0d sent to a VOQ of VOQS or more", total, dropped_sent);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
