module wdata_equiv #(
  parameter int LOW_CYCLES  = 16,
  parameter int READY_DELAY = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic [7:0]  slice_ready
);

  logic core_reset;
  logic fab_reset;
  logic core_ready;
  logic core_ready_fab;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset_sync (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .core_reset      (core_reset),
    .west_reset      (),
    .east_reset      (),
    .slice_rst_n     (),
    .fab_reset       (fab_reset),
    .core_fifo_stop  (),
    .core_fifo_clear (),
    .fab_fifo_stop   (),
    .fab_fifo_clear  (),
    .req_flush       (),
    .req_block       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_bit u_ready_sync (
    .clk      (fab_clk),
    .async_in (core_ready),
    .sync_out (core_ready_fab)
  );

  // two AHB-Lite slaves on the same bus and one register block, which takes the gold side's access
  typedef struct packed {
    logic        hreadyout;
    logic [31:0] hrdata;
    logic        hresp;
    logic        request;
    logic [6:0]  word;
    logic        write;
  } slave_t;

  slave_t      gold;
  slave_t      gate;
  logic [31:0] gold_wdata;
  logic [31:0] gate_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  hub_ahb u_gold (
    .fab_clk        (fab_clk),
    .reset          (fab_reset),
    .scan_en        (1'b0),
    .core_ready     (core_ready_fab),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (gold.hreadyout),
    .ahb_hrdata     (gold.hrdata),
    .ahb_hresp      (gold.hresp),
    .access_request (gold.request),
    .access_word    (gold.word),
    .access_write   (gold.write),
    .access_wdata   (gold_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

  hub_ahb u_gate (
    .fab_clk        (fab_clk),
    .reset          (fab_reset),
    .scan_en        (1'b0),
    .core_ready     (core_ready_fab),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (gate.hreadyout),
    .ahb_hrdata     (gate.hrdata),
    .ahb_hresp      (gate.hresp),
    .access_request (gate.request),
    .access_word    (gate.word),
    .access_write   (gate.write),
    .access_wdata   (gate_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata)
  );

  // the event counters are cut in the proof, so their values are free
  /* verilator lint_off PINCONNECTEMPTY */
  hub_regs #(
    .VOQS (128)
  ) u_regs (
    .core_clk        (core_clk),
    .reset           (core_reset),
    .scan_en         (1'b0),
    .access_request  (gold.request),
    .access_word     (gold.word),
    .access_write    (gold.write),
    .access_wdata    (gold_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .slice_events    ('0),
    .slice_latency   ('0),
    .slice_ready     (slice_ready),
    .core_ready      (core_ready),
    .lapse_prescale  (),
    .cfg_lapse_limit (),
    .cfg_quantum     (),
    .cfg_depth_limit (),
    .cfg_dest_enable ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A reset must be held low for at least 16 cycles of its own clock ("Clocks and resets" in the interface
  // specification). Both resets are low from the start.
  logic [4:0] core_low;
  logic       core_seen;
  logic [4:0] fab_low;
  logic       fab_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      core_low <= 5'd0;
    end else if (core_low != 5'(LOW_CYCLES)) begin
      core_low <= core_low + 5'd1;
    end
    core_seen <= core_seen || core_low == 5'(LOW_CYCLES);
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst_n) begin
      fab_low <= 5'd0;
    end else if (fab_low != 5'(LOW_CYCLES)) begin
      fab_low <= fab_low + 5'd1;
    end
    fab_seen <= fab_seen || fab_low == 5'(LOW_CYCLES);
  end

  // STATUS.READY is low until every slice has cleared its VOQ state after a reset of core_clk logic, which takes
  // 128 core cycles, and falls only with such a reset ("Reset of core_clk logic alone" in the interface
  // specification). The proof allows READY_DELAY cycles or more.
  logic [7:0] ready_before;
  logic [4:0] clearing;
  logic       cleared_once;

  always_ff @(posedge core_clk) begin
    ready_before <= slice_ready;
    if (core_reset) begin
      clearing <= 5'(READY_DELAY);
      cleared_once <= 1'b1;
    end else if (clearing != 5'd0) begin
      clearing <= clearing - 5'd1;
    end
  end

  // core_clk runs at 1.1 GHz and fab_clk at 800 MHz ("Clocks and resets" in the interface specification), so
  // neither clock has more than two rising edges between two of the other
  logic       core_toggle;
  logic       fab_toggle;
  logic       fab_mark;
  logic       core_mark;
  logic [1:0] core_run;
  logic [1:0] fab_run;

  always_ff @(posedge core_clk) begin
    core_toggle <= !core_toggle;
    fab_mark <= fab_toggle;
    if (fab_toggle != fab_mark) begin
      core_run <= 2'd1;
    end else if (core_run != 2'd3) begin
      core_run <= core_run + 2'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    fab_toggle <= !fab_toggle;
    core_mark <= core_toggle;
    if (core_toggle != core_mark) begin
      fab_run <= 2'd1;
    end else if (fab_run != 2'd3) begin
      fab_run <= fab_run + 2'd1;
    end
  end

  // the environment above, and the slaves compared; hub_regs reads access_wdata only at a write start out of reset
  always_comb begin
    if (!core_reset) begin
      assume ((ready_before & ~slice_ready) == 8'd0);
    end
    if (core_reset || clearing != 5'd0 || !cleared_once) begin
      assume (slice_ready == 8'd0);
    end
    if (core_rst_n) begin
      assume (core_low == 5'(LOW_CYCLES) || (core_low == 5'd0 && core_seen));
    end
    if (fab_rst_n) begin
      assume (fab_low == 5'(LOW_CYCLES) || (fab_low == 5'd0 && fab_seen));
    end
    assume (core_run != 2'd3);
    assume (fab_run != 2'd3);
    assert (gold == gate);
    assert (!u_regs.write_start || core_reset || gold_wdata == gate_wdata);
  end

endmodule
