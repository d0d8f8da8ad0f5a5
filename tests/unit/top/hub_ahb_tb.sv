`timescale 1ps/1ps

module hub_ahb_tb;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #455 core_clk = !core_clk;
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

  logic        core_ready;
  logic        core_ready_fab;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        access_request;
  logic [6:0]  access_word;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic [7:0][7:0] slice_events = '0;
  logic [7:0][3:0] slice_latency = '0;
  logic [7:0]      slice_ready = '0;
  logic [15:0] lapse_prescale;
  logic [6:0]  cfg_lapse_limit;
  logic [13:0] cfg_quantum;
  logic [13:0] cfg_depth_limit;
  logic [31:0] cfg_dest_enable;
  logic        lapse_tick;

  sync_bit u_ready_sync (
    .clk      (fab_clk),
    .async_in (core_ready),
    .sync_out (core_ready_fab)
  );

  hub_ahb u_hub_ahb (
    .fab_clk        (fab_clk),
    .reset          (fab_reset),
    .scan_en        (scan_en),
    .core_ready     (core_ready_fab),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .access_request (access_request),
    .access_word    (access_word),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

  hub_regs #(
    .VOQS (256)
  ) u_hub_regs (
    .core_clk        (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .access_request  (access_request),
    .access_word     (access_word),
    .access_write    (access_write),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .slice_events    (slice_events),
    .slice_latency   (slice_latency),
    .slice_ready     (slice_ready),
    .core_ready      (core_ready),
    .lapse_prescale  (lapse_prescale),
    .cfg_lapse_limit (cfg_lapse_limit),
    .cfg_quantum     (cfg_quantum),
    .cfg_depth_limit (cfg_depth_limit),
    .cfg_dest_enable (cfg_dest_enable)
  );

  lapse_timebase u_lapse_timebase (
    .core_clk   (core_clk),
    .reset      (core_reset),
    .prescale   (lapse_prescale),
    .lapse_tick (lapse_tick)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %s at %0t", text, $time);
    errors++;
  endtask

  // one transfer; inputs change and outputs are sampled at the falling edge
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    int   waits;
    int   error_waits;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    error_waits = 0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        error_waits++;
      end else if (error_waits != 0) begin
        fail("OKAY wait cycle after an ERROR cycle");
      end
      waits++;
      if (waits > 200) begin
        fail("transfer never ends");
        break;
      end
      @(negedge fab_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && error_waits != 1) begin
      fail("ERROR response is not two cycles");
    end
    if (!error && error_waits != 0) begin
      fail("ERROR in a wait cycle of an OKAY transfer");
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    transfer(1'b0, address, 3'b010, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h gave ERROR", address));
    end else if (data !== value) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    transfer(1'b1, address, 3'b010, value, data, error);
    if (error) begin
      fail($sformatf("write of 0x%03h gave ERROR", address));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    logic        error;
    transfer(write, address, size, 32'h0000_0123, data, error);
    if (!error) begin
      fail($sformatf("%s of 0x%03h size %0d gave OKAY", write ? "write" : "read", address, size));
    end
  endtask

  task automatic pulse_event(input int slice, input int index, input int count);
    repeat (count) begin
      @(negedge core_clk);
      slice_events[slice][index] = 1'b1;
      @(negedge core_clk);
      slice_events[slice][index] = 1'b0;
    end
  endtask

  task automatic check_defaults();
    expect_read(12'h000, 32'h564F_5101);
    expect_read(12'h004, 32'h0008_0100);
    expect_read(12'h008, 32'h0000_0001);
    expect_read(12'h010, 32'h0000_00FE);
    expect_read(12'h014, 32'h0000_0008);
    expect_read(12'h018, 32'd352);
    expect_read(12'h01C, 32'd8192);
    expect_read(12'h020, 32'hFFFF_FFFF);
    expect_read(12'h030, 32'h0000_0000);
  endtask

  // tick period
  int last_tick = -1;
  int tick_period = 0;
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (lapse_tick) begin
      if (last_tick >= 0) begin
        tick_period = core_cycle - last_tick;
      end
      last_tick = core_cycle;
    end
  end

  logic [31:0] data;
  logic        error;
  int          tries;

  initial begin
    repeat (20) @(posedge fab_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // clearing: every access ends with ERROR
    repeat (10) @(posedge fab_clk);
    expect_error(1'b0, 12'h000, 3'b010);
    expect_error(1'b1, 12'h018, 3'b010);
    slice_ready = 8'hFF;
    repeat (6) @(posedge fab_clk);

    check_defaults();

    // idle and busy
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    @(negedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp) fail("IDLE not answered with zero-wait OKAY");
    ahb_htrans = 2'b01;
    @(negedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp) fail("BUSY not answered with zero-wait OKAY");
    @(negedge fab_clk);
    if (!ahb_hreadyout || ahb_hresp) fail("BUSY not answered with zero-wait OKAY");
    ahb_hsel = 1'b0;

    // configuration
    expect_write(12'h010, 32'hFFFF_0005);
    expect_read(12'h010, 32'h0000_0005);
    repeat (40) @(posedge core_clk);
    if (tick_period != 7) fail($sformatf("tick period %0d with LAPSE_PRESCALE 5", tick_period));
    expect_write(12'h010, 32'h0000_0000);
    repeat (20) @(posedge core_clk);
    if (tick_period != 2) fail($sformatf("tick period %0d with LAPSE_PRESCALE 0", tick_period));
    expect_write(12'h014, 32'h0000_0000);
    expect_read(12'h014, 32'h0000_0000);
    if (cfg_lapse_limit != 7'd1) fail("LAPSE_LIMIT 0 not taken as 1");
    expect_write(12'h014, 32'hFFFF_FFFF);
    expect_read(12'h014, 32'h0000_007F);
    if (cfg_lapse_limit != 7'd127) fail("LAPSE_LIMIT 127 not passed on");
    expect_write(12'h018, 32'd100);
    expect_read(12'h018, 32'd352);
    expect_write(12'h018, 32'd351);
    expect_read(12'h018, 32'd352);
    expect_write(12'h018, 32'd353);
    expect_read(12'h018, 32'd353);
    expect_write(12'h018, 32'hFFFF_FFFF);
    expect_read(12'h018, 32'h0000_3FFF);
    if (cfg_quantum != 14'h3FFF) fail("QUANTUM not passed on");
    expect_write(12'h01C, 32'hFFFF_1234);
    expect_read(12'h01C, 32'h0000_1234);
    if (cfg_depth_limit != 14'h1234) fail("DEPTH_LIMIT not passed on");
    expect_write(12'h020, 32'hA5A5_5A5A);
    expect_read(12'h020, 32'hA5A5_5A5A);
    if (cfg_dest_enable != 32'hA5A5_5A5A) fail("DEST_ENABLE not passed on");

    // read-only registers ignore writes
    expect_write(12'h000, 32'h1234_5678);
    expect_write(12'h004, 32'h1234_5678);
    expect_write(12'h008, 32'h0000_0000);
    expect_read(12'h000, 32'h564F_5101);
    expect_read(12'h004, 32'h0008_0100);
    expect_read(12'h008, 32'h0000_0001);
    expect_write(12'h100, 32'h1234_5678);
    expect_read(12'h100, 32'h0000_0000);

    // unmapped, unaligned and narrow transfers
    expect_error(1'b0, 12'h00C, 3'b010);
    expect_error(1'b0, 12'h024, 3'b010);
    expect_error(1'b1, 12'h02C, 3'b010);
    expect_error(1'b0, 12'h034, 3'b010);
    expect_error(1'b0, 12'h0FC, 3'b010);
    expect_error(1'b0, 12'h200, 3'b010);
    expect_error(1'b1, 12'hFFC, 3'b010);
    expect_error(1'b0, 12'h002, 3'b010);
    expect_error(1'b0, 12'h101, 3'b010);
    expect_error(1'b0, 12'h000, 3'b000);
    expect_error(1'b0, 12'h000, 3'b001);
    expect_error(1'b0, 12'h000, 3'b011);
    expect_error(1'b1, 12'h01C, 3'b001);
    expect_read(12'h01C, 32'h0000_1234);

    // event counters, one per slice and index on a diagonal plus the corners
    for (int slice = 0; slice < 8; slice++) begin
      pulse_event(slice, slice, slice + 1);
      pulse_event(slice, 7 - slice, 3);
    end
    pulse_event(0, 0, 5);
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 8; index++) begin
        int count;
        count = 0;
        if (index == slice) count += slice + 1;
        if (index == 7 - slice) count += 3;
        if (slice == 0 && index == 0) count += 5;
        expect_read(12'h100 + 12'(32 * slice) + 12'(4 * index), 32'(count));
      end
    end

    // latency maximum
    @(negedge core_clk);
    slice_latency[3] = 4'd5;
    slice_latency[6] = 4'd9;
    @(negedge core_clk);
    slice_latency[3] = 4'd2;
    slice_latency[6] = 4'd0;
    repeat (4) @(negedge core_clk);
    expect_read(12'h030, 32'h0900_5000);
    slice_latency[0] = 4'd15;
    repeat (2) @(negedge core_clk);
    expect_read(12'h030, 32'h0900_500F);
    expect_write(12'h030, 32'h0000_0000);
    expect_read(12'h030, 32'h0000_200F);
    slice_latency[0] = 4'd0;
    expect_write(12'h030, 32'h0000_0000);
    expect_read(12'h030, 32'h0000_2000);

    // core_clk reset in the middle of a read
    fork
      begin
        transfer(1'b0, 12'h000, 3'b010, 32'd0, data, error);
      end
      begin
        @(posedge access_request);
        core_rst_n = 1'b0;
        slice_ready = 8'h00;
      end
    join
    if (!error) fail("read across a core_clk reset gave OKAY");
    slice_latency = '0;
    expect_error(1'b0, 12'h000, 3'b010);
    expect_error(1'b1, 12'h01C, 3'b010);
    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    expect_error(1'b0, 12'h000, 3'b010);
    repeat (20) @(posedge core_clk);
    expect_error(1'b0, 12'h000, 3'b010);
    @(negedge core_clk);
    slice_ready = 8'hFF;

    // first transfer after core ready is seen on fab_clk
    @(posedge core_ready_fab);
    expect_read(12'h000, 32'h564F_5101);
    check_defaults();

    // fab_clk reset in the middle of a write, then writes offered while in reset
    fork
      begin
        transfer(1'b1, 12'h01C, 3'b010, 32'h0000_0777, data, error);
      end
      begin
        @(posedge access_request);
        fab_rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge fab_clk);
    for (int cycle = 0; cycle < 14; cycle++) begin
      @(negedge fab_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = 12'h014;
      ahb_hwrite = 1'b1;
      ahb_hwdata = 32'h0000_0055;
      if (!ahb_hreadyout || ahb_hresp) fail("not ready and OKAY in fab_clk reset");
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    fab_rst_n = 1'b1;

    // the synchronised reset ends on the third edge; the next address phase is taken
    repeat (3) @(posedge fab_clk);
    expect_read(12'h014, 32'h0000_0008);
    expect_write(12'h01C, 32'h0000_0321);
    expect_read(12'h01C, 32'h0000_0321);
    expect_read(12'h020, 32'hFFFF_FFFF);

    // a transfer in the cycle after the synchronised reset falls
    fab_rst_n = 1'b0;
    repeat (16) @(posedge fab_clk);
    #1;
    fab_rst_n = 1'b1;
    tries = 0;
    @(negedge fab_clk);
    while (fab_reset) begin
      tries++;
      @(negedge fab_clk);
    end
    if (tries != 3) fail($sformatf("fab_clk logic left reset after %0d edges", tries));
    transfer(1'b0, 12'h01C, 3'b010, 32'd0, data, error);
    if (error || data != 32'h0000_0321) fail("first read after a fab_clk reset");

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
