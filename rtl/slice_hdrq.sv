module slice_hdrq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         dec_valid,
  input  logic         dec_trim,
  input  logic [1:0]   dec_header,

  input  logic         header_write,
  input  logic [255:0] header_data,
  input  logic [15:0]  header_tag,

  input  logic         hdr_slot,
  output logic         hdr_avail,
  output logic         hdrq_empty,
  output logic         hdrq_full,
  output logic [6:0]   hdrq_held,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [15:0]  out_tag
);

  localparam logic [1:0] HEADER_QUEUE = 2'b10;

  // occupancy, counting headers from their decision on
  logic       coming;
  logic [6:0] held;
  logic [6:0] stored;

  assign coming = dec_valid && dec_trim && (dec_header == HEADER_QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 7'd0;
      stored <= 7'd0;
    end else begin
      held <= held + {6'd0, coming} - {6'd0, hdr_slot};
      stored <= stored + {6'd0, header_write} - {6'd0, hdr_slot};
    end
  end

  assign hdrq_held = held;
  assign hdrq_empty = held == 7'd0;
  assign hdrq_full = held == 7'd64;
  // a header slot in this cycle takes a header that stored still counts, so the next slot needs one more
  assign hdr_avail = stored > {6'd0, hdr_slot};

  // a slot in cycle X reads the macro in X+2, so the header is at the tx pins in X+5
  logic       slot_wait;
  logic       read;
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [5:0] read_index;
  logic       read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= 1'b0;
      read <= 1'b0;
      read_done <= 1'b0;
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
    end else begin
      slot_wait <= hdr_slot;
      read <= slot_wait;
      read_done <= read;
      if (header_write) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_index <= read_ptr;
  end

  // a header is written in S+3 and a slot never follows a selection directly, so the port is free
  logic [255:0] macro_data;

  sram_sp64x256 u_queue (
    .clk        (clk),
    .enable     (read || header_write),
    .write      (!read),
    .addr       (read ? read_ptr : write_ptr),
    .write_data (header_data),
    .read_data  (macro_data)
  );

  // tags beside the macro, one clock gate a row
  logic [15:0] tags [64];

  for (genvar r = 0; r < 64; r++) begin : g_tag
    logic        row_clk;
    logic [15:0] row_tag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (header_write && (write_ptr == 6'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_tag <= header_tag;
    end

    assign tags[r] = row_tag;
  end

  // A queued header goes straight from the macro into the word register beside the payload macros, so that
  // the tx pin registers have one source each and can sit by their pins.
  assign out_valid = read_done;
  assign out_data = macro_data;
  assign out_tag = tags[read_index];

endmodule
