module hub_ahb (
  input  logic        fab_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // only bit 1 tells NONSEQ and SEQ from IDLE and BUSY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        access_request,
  output logic [6:0]  access_word,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;
  logic   ack_synced;
  logic   open;
  logic   transfer;
  logic   mapped;
  logic   refuse;
  logic   capture_address;
  logic   capture_wdata;
  logic   capture_rdata;
  logic   address_clk;
  logic   wdata_clk;
  logic   rdata_clk;

  sync_bit u_ack_sync (
    .clk      (fab_clk),
    .async_in (access_ack),
    .sync_out (ack_synced)
  );

  // address phase
  assign open = state == IDLE || state == DONE || state == ERROR_SECOND;
  assign transfer = open & ahb_hsel & ahb_hready & ahb_htrans[1];

  always_comb begin
    mapped = 1'b0;
    if (ahb_haddr[11:9] == 3'd0) begin
      if (ahb_haddr[8]) begin
        mapped = 1'b1;
      end else begin
        case (ahb_haddr[7:2])
          6'h00, 6'h01, 6'h02, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h0C: mapped = 1'b1;
          default: mapped = 1'b0;
        endcase
      end
    end
  end

  assign refuse = !mapped || ahb_haddr[1:0] != 2'b00 || ahb_hsize != 3'b010 || !core_ready;

  // transfer sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE, DONE, ERROR_SECOND: begin
        if (transfer) begin
          state_next = refuse ? ERROR_FIRST : START;
        end else begin
          state_next = IDLE;
        end
      end
      START: begin
        if (!ack_synced) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (ack_synced) begin
          state_next = DONE;
        end else if (!core_ready) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: state_next = ERROR_SECOND;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge fab_clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // the request also falls when core_ready drops, because a core in reset never acknowledges
  always_ff @(posedge fab_clk) begin
    if (reset) begin
      access_request <= 1'b0;
    end else begin
      access_request <= state_next == WAIT;
    end
  end

  // held transfer fields
  assign capture_address = transfer & !refuse;
  assign capture_wdata = state == START & !ack_synced;
  assign capture_rdata = state == WAIT & ack_synced;

  clock_gate u_address_gate (
    .clk         (fab_clk),
    .enable      (capture_address),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    access_word <= ahb_haddr[8:2];
    access_write <= ahb_hwrite;
  end

  clock_gate u_wdata_gate (
    .clk         (fab_clk),
    .enable      (capture_wdata),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    access_wdata <= ahb_hwdata;
  end

  clock_gate u_rdata_gate (
    .clk         (fab_clk),
    .enable      (capture_rdata | reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= access_rdata;
    end
  end

  // response, ready and OKAY from the first cycle of a fab_clk reset
  assign ahb_hreadyout = open | reset;
  assign ahb_hresp = (state == ERROR_FIRST || state == ERROR_SECOND) & !reset;

endmodule
