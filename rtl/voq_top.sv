module voq_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         rx0_valid,
  output logic         rx0_ready,
  input  logic [255:0] rx0_data,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic [4:0]   rx0_empty,
  input  logic [15:0]  rx0_tag,
  input  logic         rx1_valid,
  output logic         rx1_ready,
  input  logic [255:0] rx1_data,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic [4:0]   rx1_empty,
  input  logic [15:0]  rx1_tag,
  input  logic         rx2_valid,
  output logic         rx2_ready,
  input  logic [255:0] rx2_data,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic [4:0]   rx2_empty,
  input  logic [15:0]  rx2_tag,
  input  logic         rx3_valid,
  output logic         rx3_ready,
  input  logic [255:0] rx3_data,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic [4:0]   rx3_empty,
  input  logic [15:0]  rx3_tag,
  input  logic         rx4_valid,
  output logic         rx4_ready,
  input  logic [255:0] rx4_data,
  input  logic         rx4_sop,
  input  logic         rx4_eop,
  input  logic [4:0]   rx4_empty,
  input  logic [15:0]  rx4_tag,
  input  logic         rx5_valid,
  output logic         rx5_ready,
  input  logic [255:0] rx5_data,
  input  logic         rx5_sop,
  input  logic         rx5_eop,
  input  logic [4:0]   rx5_empty,
  input  logic [15:0]  rx5_tag,
  input  logic         rx6_valid,
  output logic         rx6_ready,
  input  logic [255:0] rx6_data,
  input  logic         rx6_sop,
  input  logic         rx6_eop,
  input  logic [4:0]   rx6_empty,
  input  logic [15:0]  rx6_tag,
  input  logic         rx7_valid,
  output logic         rx7_ready,
  input  logic [255:0] rx7_data,
  input  logic         rx7_sop,
  input  logic         rx7_eop,
  input  logic [4:0]   rx7_empty,
  input  logic [15:0]  rx7_tag,
  output logic         tx0_valid,
  output logic [255:0] tx0_data,
  output logic         tx0_sop,
  output logic         tx0_eop,
  output logic [4:0]   tx0_empty,
  output logic         tx0_trim,
  output logic [15:0]  tx0_tag,
  input  logic         tx0_credit,
  output logic         tx1_valid,
  output logic [255:0] tx1_data,
  output logic         tx1_sop,
  output logic         tx1_eop,
  output logic [4:0]   tx1_empty,
  output logic         tx1_trim,
  output logic [15:0]  tx1_tag,
  input  logic         tx1_credit,
  output logic         tx2_valid,
  output logic [255:0] tx2_data,
  output logic         tx2_sop,
  output logic         tx2_eop,
  output logic [4:0]   tx2_empty,
  output logic         tx2_trim,
  output logic [15:0]  tx2_tag,
  input  logic         tx2_credit,
  output logic         tx3_valid,
  output logic [255:0] tx3_data,
  output logic         tx3_sop,
  output logic         tx3_eop,
  output logic [4:0]   tx3_empty,
  output logic         tx3_trim,
  output logic [15:0]  tx3_tag,
  input  logic         tx3_credit,
  output logic         tx4_valid,
  output logic [255:0] tx4_data,
  output logic         tx4_sop,
  output logic         tx4_eop,
  output logic [4:0]   tx4_empty,
  output logic         tx4_trim,
  output logic [15:0]  tx4_tag,
  input  logic         tx4_credit,
  output logic         tx5_valid,
  output logic [255:0] tx5_data,
  output logic         tx5_sop,
  output logic         tx5_eop,
  output logic [4:0]   tx5_empty,
  output logic         tx5_trim,
  output logic [15:0]  tx5_tag,
  input  logic         tx5_credit,
  output logic         tx6_valid,
  output logic [255:0] tx6_data,
  output logic         tx6_sop,
  output logic         tx6_eop,
  output logic [4:0]   tx6_empty,
  output logic         tx6_trim,
  output logic [15:0]  tx6_tag,
  input  logic         tx6_credit,
  output logic         tx7_valid,
  output logic [255:0] tx7_data,
  output logic         tx7_sop,
  output logic         tx7_eop,
  output logic [4:0]   tx7_empty,
  output logic         tx7_trim,
  output logic [15:0]  tx7_tag,
  input  logic         tx7_credit,
  input  logic         gnt_valid,
  output logic         gnt_ready,
  input  logic [31:0]  gnt_data,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:0]  req_data,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic             core_reset;
  logic [7:0]       west_reset;
  logic [7:0]       east_reset;
  logic [7:0]       slice_rst_n;
  logic             fab_reset;
  logic             core_fifo_stop;
  logic             core_fifo_clear;
  logic             fab_fifo_stop;
  logic             fab_fifo_clear;
  logic             req_flush;
  logic             req_block;
  logic             core_ready;
  logic             core_ready_fab;
  logic             access_request;
  logic [6:0]       access_word;
  logic             access_write;
  logic [31:0]      access_wdata;
  logic             access_ack;
  logic [31:0]      access_rdata;
  logic [15:0]      lapse_prescale;
  logic             lapse_tick;
  logic [6:0]       cfg_lapse_limit;
  logic [13:0]      cfg_quantum;
  logic [13:0]      cfg_depth_limit;
  logic [31:0]      cfg_dest_enable;
  logic [7:0][66:0] slice_static;
  logic [7:0]       slice_tick;
  logic [7:0]       slice_flush;
  logic [7:1]       west_block;
  logic [7:1]       east_block;
  logic             grant_valid;
  logic             grant_pop;
  logic [25:0]      grant_data;
  logic [7:0]       slice_gnt_valid;
  logic [7:0]       slice_gnt_ready;
  logic [7:0][7:0]  slice_gnt_voq;
  logic [7:0][14:0] slice_gnt_bytes;
  logic [7:0]       slice_req_valid;
  logic [7:0]       slice_req_ready;
  logic [7:0][7:0]  slice_req_voq;
  logic [7:0][15:0] slice_req_bytes;
  logic             request_valid;
  logic             request_ready;
  logic [26:0]      request_data;
  logic [7:0][7:0]  slice_events;
  logic [7:0][3:0]  slice_latency;
  logic [7:0]       slice_ready;
  logic [7:0][7:0]  hub_events;
  logic [7:0][3:0]  hub_latency;
  logic [7:0]       hub_ready;
  logic [7:0][7:0]  slice_scan_in;
  logic [7:0][7:0]  slice_scan_out;

  // resets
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
    .core_fifo_stop  (core_fifo_stop),
    .core_fifo_clear (core_fifo_clear),
    .fab_fifo_stop   (fab_fifo_stop),
    .fab_fifo_clear  (fab_fifo_clear),
    .req_flush       (req_flush),
    .req_block       (req_block)
  );

  sync_bit u_ready_sync (
    .clk      (fab_clk),
    .async_in (core_ready),
    .sync_out (core_ready_fab)
  );

  // register access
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
    .ahb_hready     (ahb_hready),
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
    .VOQS (voq_pkg::VOQS)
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
    .slice_events    (hub_events),
    .slice_latency   (hub_latency),
    .slice_ready     (hub_ready),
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

  // north strip
  strip_config #(
    .WIDTH (67)
  ) u_strip_config (
    .clk          (core_clk),
    .west_reset   (west_reset[7:1]),
    .east_reset   (east_reset[7:1]),
    .hub_static   ({cfg_lapse_limit, cfg_quantum, cfg_depth_limit, cfg_dest_enable}),
    .hub_tick     (lapse_tick),
    .hub_flush    (req_flush),
    .hub_block    (req_block),
    .slice_static (slice_static),
    .slice_tick   (slice_tick),
    .slice_flush  (slice_flush),
    .west_block   (west_block),
    .east_block   (east_block)
  );

  strip_status u_strip_status (
    .clk           (core_clk),
    .west_reset    (west_reset[7:1]),
    .east_reset    (east_reset[7:1]),
    .slice_events  (slice_events),
    .slice_latency (slice_latency),
    .slice_ready   (slice_ready),
    .hub_events    (hub_events),
    .hub_latency   (hub_latency),
    .hub_ready     (hub_ready)
  );

  // grants
  grant_cdc u_grant_cdc (
    .scan_en        (scan_en),
    .fab_clk        (fab_clk),
    .fab_stop       (fab_fifo_stop),
    .fab_clear      (fab_fifo_clear),
    .core_ready_fab (core_ready_fab),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_data       (gnt_data),
    .core_clk       (core_clk),
    .core_stop      (core_fifo_stop),
    .core_clear     (core_fifo_clear),
    .grant_valid    (grant_valid),
    .grant_pop      (grant_pop),
    .grant_data     (grant_data)
  );

  grant_steer #(
    .VOQS (voq_pkg::VOQS)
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

  // requests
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
    .core_stop     (core_fifo_stop),
    .core_clear    (core_fifo_clear),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_data  (request_data),
    .fab_clk       (fab_clk),
    .fab_stop      (fab_fifo_stop),
    .fab_clear     (fab_fifo_clear),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data)
  );

  // scan chains 0 to 7 run through slices 0 to 3, chains 8 to 15 through slices 4 to 7
  assign slice_scan_in[0] = scan_in[7:0];
  assign slice_scan_in[1] = slice_scan_out[0];
  assign slice_scan_in[2] = slice_scan_out[1];
  assign slice_scan_in[3] = slice_scan_out[2];
  assign slice_scan_in[4] = scan_in[15:8];
  assign slice_scan_in[5] = slice_scan_out[4];
  assign slice_scan_in[6] = slice_scan_out[5];
  assign slice_scan_in[7] = slice_scan_out[6];
  assign scan_out = {slice_scan_out[7], slice_scan_out[3]} & {16{scan_en}};

  // slices, west to east
  voq_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[0]),
    .rx_valid         (rx0_valid),
    .rx_ready         (rx0_ready),
    .rx_data          (rx0_data),
    .rx_sop           (rx0_sop),
    .rx_eop           (rx0_eop),
    .rx_empty         (rx0_empty),
    .rx_tag           (rx0_tag),
    .tx_valid         (tx0_valid),
    .tx_data          (tx0_data),
    .tx_sop           (tx0_sop),
    .tx_eop           (tx0_eop),
    .tx_empty         (tx0_empty),
    .tx_trim          (tx0_trim),
    .tx_tag           (tx0_tag),
    .tx_credit        (tx0_credit),
    .gnt_valid        (slice_gnt_valid[0]),
    .gnt_ready        (slice_gnt_ready[0]),
    .gnt_voq          (slice_gnt_voq[0]),
    .gnt_bytes        (slice_gnt_bytes[0]),
    .req_valid        (slice_req_valid[0]),
    .req_ready        (slice_req_ready[0]),
    .req_voq          (slice_req_voq[0]),
    .req_bytes        (slice_req_bytes[0]),
    .req_flush        (slice_flush[0]),
    .cfg_lapse_limit  (slice_static[0][66:60]),
    .cfg_quantum      (slice_static[0][59:46]),
    .cfg_depth_limit  (slice_static[0][45:32]),
    .cfg_dest_enable  (slice_static[0][31:0]),
    .lapse_tick       (slice_tick[0]),
    .evt_rx_cell      (slice_events[0][0]),
    .evt_tx_cell      (slice_events[0][1]),
    .evt_trim         (slice_events[0][2]),
    .evt_drop_framing (slice_events[0][3]),
    .evt_drop_route   (slice_events[0][4]),
    .evt_drop_limit   (slice_events[0][5]),
    .evt_drop_header  (slice_events[0][6]),
    .evt_grant_sat    (slice_events[0][7]),
    .sts_latency      (slice_latency[0]),
    .sts_ready        (slice_ready[0]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[0]),
    .scan_out         (slice_scan_out[0])
  );

  voq_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[1]),
    .rx_valid         (rx1_valid),
    .rx_ready         (rx1_ready),
    .rx_data          (rx1_data),
    .rx_sop           (rx1_sop),
    .rx_eop           (rx1_eop),
    .rx_empty         (rx1_empty),
    .rx_tag           (rx1_tag),
    .tx_valid         (tx1_valid),
    .tx_data          (tx1_data),
    .tx_sop           (tx1_sop),
    .tx_eop           (tx1_eop),
    .tx_empty         (tx1_empty),
    .tx_trim          (tx1_trim),
    .tx_tag           (tx1_tag),
    .tx_credit        (tx1_credit),
    .gnt_valid        (slice_gnt_valid[1]),
    .gnt_ready        (slice_gnt_ready[1]),
    .gnt_voq          (slice_gnt_voq[1]),
    .gnt_bytes        (slice_gnt_bytes[1]),
    .req_valid        (slice_req_valid[1]),
    .req_ready        (slice_req_ready[1]),
    .req_voq          (slice_req_voq[1]),
    .req_bytes        (slice_req_bytes[1]),
    .req_flush        (slice_flush[1]),
    .cfg_lapse_limit  (slice_static[1][66:60]),
    .cfg_quantum      (slice_static[1][59:46]),
    .cfg_depth_limit  (slice_static[1][45:32]),
    .cfg_dest_enable  (slice_static[1][31:0]),
    .lapse_tick       (slice_tick[1]),
    .evt_rx_cell      (slice_events[1][0]),
    .evt_tx_cell      (slice_events[1][1]),
    .evt_trim         (slice_events[1][2]),
    .evt_drop_framing (slice_events[1][3]),
    .evt_drop_route   (slice_events[1][4]),
    .evt_drop_limit   (slice_events[1][5]),
    .evt_drop_header  (slice_events[1][6]),
    .evt_grant_sat    (slice_events[1][7]),
    .sts_latency      (slice_latency[1]),
    .sts_ready        (slice_ready[1]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[1]),
    .scan_out         (slice_scan_out[1])
  );

  voq_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[2]),
    .rx_valid         (rx2_valid),
    .rx_ready         (rx2_ready),
    .rx_data          (rx2_data),
    .rx_sop           (rx2_sop),
    .rx_eop           (rx2_eop),
    .rx_empty         (rx2_empty),
    .rx_tag           (rx2_tag),
    .tx_valid         (tx2_valid),
    .tx_data          (tx2_data),
    .tx_sop           (tx2_sop),
    .tx_eop           (tx2_eop),
    .tx_empty         (tx2_empty),
    .tx_trim          (tx2_trim),
    .tx_tag           (tx2_tag),
    .tx_credit        (tx2_credit),
    .gnt_valid        (slice_gnt_valid[2]),
    .gnt_ready        (slice_gnt_ready[2]),
    .gnt_voq          (slice_gnt_voq[2]),
    .gnt_bytes        (slice_gnt_bytes[2]),
    .req_valid        (slice_req_valid[2]),
    .req_ready        (slice_req_ready[2]),
    .req_voq          (slice_req_voq[2]),
    .req_bytes        (slice_req_bytes[2]),
    .req_flush        (slice_flush[2]),
    .cfg_lapse_limit  (slice_static[2][66:60]),
    .cfg_quantum      (slice_static[2][59:46]),
    .cfg_depth_limit  (slice_static[2][45:32]),
    .cfg_dest_enable  (slice_static[2][31:0]),
    .lapse_tick       (slice_tick[2]),
    .evt_rx_cell      (slice_events[2][0]),
    .evt_tx_cell      (slice_events[2][1]),
    .evt_trim         (slice_events[2][2]),
    .evt_drop_framing (slice_events[2][3]),
    .evt_drop_route   (slice_events[2][4]),
    .evt_drop_limit   (slice_events[2][5]),
    .evt_drop_header  (slice_events[2][6]),
    .evt_grant_sat    (slice_events[2][7]),
    .sts_latency      (slice_latency[2]),
    .sts_ready        (slice_ready[2]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[2]),
    .scan_out         (slice_scan_out[2])
  );

  voq_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[3]),
    .rx_valid         (rx3_valid),
    .rx_ready         (rx3_ready),
    .rx_data          (rx3_data),
    .rx_sop           (rx3_sop),
    .rx_eop           (rx3_eop),
    .rx_empty         (rx3_empty),
    .rx_tag           (rx3_tag),
    .tx_valid         (tx3_valid),
    .tx_data          (tx3_data),
    .tx_sop           (tx3_sop),
    .tx_eop           (tx3_eop),
    .tx_empty         (tx3_empty),
    .tx_trim          (tx3_trim),
    .tx_tag           (tx3_tag),
    .tx_credit        (tx3_credit),
    .gnt_valid        (slice_gnt_valid[3]),
    .gnt_ready        (slice_gnt_ready[3]),
    .gnt_voq          (slice_gnt_voq[3]),
    .gnt_bytes        (slice_gnt_bytes[3]),
    .req_valid        (slice_req_valid[3]),
    .req_ready        (slice_req_ready[3]),
    .req_voq          (slice_req_voq[3]),
    .req_bytes        (slice_req_bytes[3]),
    .req_flush        (slice_flush[3]),
    .cfg_lapse_limit  (slice_static[3][66:60]),
    .cfg_quantum      (slice_static[3][59:46]),
    .cfg_depth_limit  (slice_static[3][45:32]),
    .cfg_dest_enable  (slice_static[3][31:0]),
    .lapse_tick       (slice_tick[3]),
    .evt_rx_cell      (slice_events[3][0]),
    .evt_tx_cell      (slice_events[3][1]),
    .evt_trim         (slice_events[3][2]),
    .evt_drop_framing (slice_events[3][3]),
    .evt_drop_route   (slice_events[3][4]),
    .evt_drop_limit   (slice_events[3][5]),
    .evt_drop_header  (slice_events[3][6]),
    .evt_grant_sat    (slice_events[3][7]),
    .sts_latency      (slice_latency[3]),
    .sts_ready        (slice_ready[3]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[3]),
    .scan_out         (slice_scan_out[3])
  );

  voq_slice u_slice4 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[4]),
    .rx_valid         (rx4_valid),
    .rx_ready         (rx4_ready),
    .rx_data          (rx4_data),
    .rx_sop           (rx4_sop),
    .rx_eop           (rx4_eop),
    .rx_empty         (rx4_empty),
    .rx_tag           (rx4_tag),
    .tx_valid         (tx4_valid),
    .tx_data          (tx4_data),
    .tx_sop           (tx4_sop),
    .tx_eop           (tx4_eop),
    .tx_empty         (tx4_empty),
    .tx_trim          (tx4_trim),
    .tx_tag           (tx4_tag),
    .tx_credit        (tx4_credit),
    .gnt_valid        (slice_gnt_valid[4]),
    .gnt_ready        (slice_gnt_ready[4]),
    .gnt_voq          (slice_gnt_voq[4]),
    .gnt_bytes        (slice_gnt_bytes[4]),
    .req_valid        (slice_req_valid[4]),
    .req_ready        (slice_req_ready[4]),
    .req_voq          (slice_req_voq[4]),
    .req_bytes        (slice_req_bytes[4]),
    .req_flush        (slice_flush[4]),
    .cfg_lapse_limit  (slice_static[4][66:60]),
    .cfg_quantum      (slice_static[4][59:46]),
    .cfg_depth_limit  (slice_static[4][45:32]),
    .cfg_dest_enable  (slice_static[4][31:0]),
    .lapse_tick       (slice_tick[4]),
    .evt_rx_cell      (slice_events[4][0]),
    .evt_tx_cell      (slice_events[4][1]),
    .evt_trim         (slice_events[4][2]),
    .evt_drop_framing (slice_events[4][3]),
    .evt_drop_route   (slice_events[4][4]),
    .evt_drop_limit   (slice_events[4][5]),
    .evt_drop_header  (slice_events[4][6]),
    .evt_grant_sat    (slice_events[4][7]),
    .sts_latency      (slice_latency[4]),
    .sts_ready        (slice_ready[4]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[4]),
    .scan_out         (slice_scan_out[4])
  );

  voq_slice u_slice5 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[5]),
    .rx_valid         (rx5_valid),
    .rx_ready         (rx5_ready),
    .rx_data          (rx5_data),
    .rx_sop           (rx5_sop),
    .rx_eop           (rx5_eop),
    .rx_empty         (rx5_empty),
    .rx_tag           (rx5_tag),
    .tx_valid         (tx5_valid),
    .tx_data          (tx5_data),
    .tx_sop           (tx5_sop),
    .tx_eop           (tx5_eop),
    .tx_empty         (tx5_empty),
    .tx_trim          (tx5_trim),
    .tx_tag           (tx5_tag),
    .tx_credit        (tx5_credit),
    .gnt_valid        (slice_gnt_valid[5]),
    .gnt_ready        (slice_gnt_ready[5]),
    .gnt_voq          (slice_gnt_voq[5]),
    .gnt_bytes        (slice_gnt_bytes[5]),
    .req_valid        (slice_req_valid[5]),
    .req_ready        (slice_req_ready[5]),
    .req_voq          (slice_req_voq[5]),
    .req_bytes        (slice_req_bytes[5]),
    .req_flush        (slice_flush[5]),
    .cfg_lapse_limit  (slice_static[5][66:60]),
    .cfg_quantum      (slice_static[5][59:46]),
    .cfg_depth_limit  (slice_static[5][45:32]),
    .cfg_dest_enable  (slice_static[5][31:0]),
    .lapse_tick       (slice_tick[5]),
    .evt_rx_cell      (slice_events[5][0]),
    .evt_tx_cell      (slice_events[5][1]),
    .evt_trim         (slice_events[5][2]),
    .evt_drop_framing (slice_events[5][3]),
    .evt_drop_route   (slice_events[5][4]),
    .evt_drop_limit   (slice_events[5][5]),
    .evt_drop_header  (slice_events[5][6]),
    .evt_grant_sat    (slice_events[5][7]),
    .sts_latency      (slice_latency[5]),
    .sts_ready        (slice_ready[5]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[5]),
    .scan_out         (slice_scan_out[5])
  );

  voq_slice u_slice6 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[6]),
    .rx_valid         (rx6_valid),
    .rx_ready         (rx6_ready),
    .rx_data          (rx6_data),
    .rx_sop           (rx6_sop),
    .rx_eop           (rx6_eop),
    .rx_empty         (rx6_empty),
    .rx_tag           (rx6_tag),
    .tx_valid         (tx6_valid),
    .tx_data          (tx6_data),
    .tx_sop           (tx6_sop),
    .tx_eop           (tx6_eop),
    .tx_empty         (tx6_empty),
    .tx_trim          (tx6_trim),
    .tx_tag           (tx6_tag),
    .tx_credit        (tx6_credit),
    .gnt_valid        (slice_gnt_valid[6]),
    .gnt_ready        (slice_gnt_ready[6]),
    .gnt_voq          (slice_gnt_voq[6]),
    .gnt_bytes        (slice_gnt_bytes[6]),
    .req_valid        (slice_req_valid[6]),
    .req_ready        (slice_req_ready[6]),
    .req_voq          (slice_req_voq[6]),
    .req_bytes        (slice_req_bytes[6]),
    .req_flush        (slice_flush[6]),
    .cfg_lapse_limit  (slice_static[6][66:60]),
    .cfg_quantum      (slice_static[6][59:46]),
    .cfg_depth_limit  (slice_static[6][45:32]),
    .cfg_dest_enable  (slice_static[6][31:0]),
    .lapse_tick       (slice_tick[6]),
    .evt_rx_cell      (slice_events[6][0]),
    .evt_tx_cell      (slice_events[6][1]),
    .evt_trim         (slice_events[6][2]),
    .evt_drop_framing (slice_events[6][3]),
    .evt_drop_route   (slice_events[6][4]),
    .evt_drop_limit   (slice_events[6][5]),
    .evt_drop_header  (slice_events[6][6]),
    .evt_grant_sat    (slice_events[6][7]),
    .sts_latency      (slice_latency[6]),
    .sts_ready        (slice_ready[6]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[6]),
    .scan_out         (slice_scan_out[6])
  );

  voq_slice u_slice7 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[7]),
    .rx_valid         (rx7_valid),
    .rx_ready         (rx7_ready),
    .rx_data          (rx7_data),
    .rx_sop           (rx7_sop),
    .rx_eop           (rx7_eop),
    .rx_empty         (rx7_empty),
    .rx_tag           (rx7_tag),
    .tx_valid         (tx7_valid),
    .tx_data          (tx7_data),
    .tx_sop           (tx7_sop),
    .tx_eop           (tx7_eop),
    .tx_empty         (tx7_empty),
    .tx_trim          (tx7_trim),
    .tx_tag           (tx7_tag),
    .tx_credit        (tx7_credit),
    .gnt_valid        (slice_gnt_valid[7]),
    .gnt_ready        (slice_gnt_ready[7]),
    .gnt_voq          (slice_gnt_voq[7]),
    .gnt_bytes        (slice_gnt_bytes[7]),
    .req_valid        (slice_req_valid[7]),
    .req_ready        (slice_req_ready[7]),
    .req_voq          (slice_req_voq[7]),
    .req_bytes        (slice_req_bytes[7]),
    .req_flush        (slice_flush[7]),
    .cfg_lapse_limit  (slice_static[7][66:60]),
    .cfg_quantum      (slice_static[7][59:46]),
    .cfg_depth_limit  (slice_static[7][45:32]),
    .cfg_dest_enable  (slice_static[7][31:0]),
    .lapse_tick       (slice_tick[7]),
    .evt_rx_cell      (slice_events[7][0]),
    .evt_tx_cell      (slice_events[7][1]),
    .evt_trim         (slice_events[7][2]),
    .evt_drop_framing (slice_events[7][3]),
    .evt_drop_route   (slice_events[7][4]),
    .evt_drop_limit   (slice_events[7][5]),
    .evt_drop_header  (slice_events[7][6]),
    .evt_grant_sat    (slice_events[7][7]),
    .sts_latency      (slice_latency[7]),
    .sts_ready        (slice_ready[7]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[7]),
    .scan_out         (slice_scan_out[7])
  );

endmodule
