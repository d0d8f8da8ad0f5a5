module slice_bufmgr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_store,
  input  logic         word_first,
  input  logic         word_last,
  input  logic         word_drop,
  input  logic         word_drop_next,
  input  logic [255:0] word_data,
  input  logic [4:0]   word_empty,
  input  logic [15:0]  word_tag,
  input  logic [7:0]   word_voq,
  output logic         buffer_room,

  output logic         acc_valid,
  output logic [7:0]   acc_voq,
  output logic [7:0]   acc_first,
  output logic [2:0]   acc_len,
  output logic [4:0]   acc_empty,
  input  logic         acc_refuse,
  input  logic [7:0]   acc_refuse_first,
  input  logic [2:0]   acc_refuse_len,

  input  logic         dec_valid,
  input  logic         dec_trim,
  input  logic [7:0]   dec_head,
  input  logic [2:0]   dec_len,
  input  logic [4:0]   dec_empty,
  input  logic [1:0]   dec_header,

  output logic         header_write,
  output logic [255:0] header_data,
  output logic [15:0]  header_tag,

  input  logic         queue_valid,
  input  logic [255:0] queue_data,
  input  logic [15:0]  queue_tag,

  output logic         stream_valid,
  output logic [255:0] stream_data,
  output logic         stream_sop,
  output logic         stream_eop,
  output logic [4:0]   stream_empty,
  output logic         stream_trim,
  output logic [15:0]  stream_tag
);

  localparam logic [1:0] HEADER_LINK = 2'b01;
  localparam logic [1:0] HEADER_QUEUE = 2'b10;

  // free words
  logic [7:0] word_addr;
  logic       room;
  logic       send_release;
  logic [7:0] send_release_addr;
  logic       refuse_release;
  logic [7:0] refuse_release_addr;
  logic [7:0] refuse_lookup_addr;

  slice_bufmgr_free u_free (
    .clk            (clk),
    .rst_n          (rst_n),
    .take           (word_store),
    .rewind         (word_drop),
    .rewind_next    (word_drop_next),
    .commit         (word_last),
    .take_addr      (word_addr),
    .room           (room),
    .release_a      (send_release),
    .release_a_addr (send_release_addr),
    .release_b      (refuse_release),
    .release_b_addr (refuse_release_addr)
  );

  assign buffer_room = room;

  // cell being written
  logic [7:0] cell_first;
  logic [7:0] cell_prev;
  logic [2:0] cell_len;
  logic [2:0] last_len;

  always_ff @(posedge clk) begin
    if (word_store) begin
      cell_prev <= word_addr;
      if (word_first) begin
        cell_first <= word_addr;
        cell_len <= 3'd0;
      end else begin
        cell_len <= cell_len + 3'd1;
      end
    end
  end

  assign last_len = cell_len + 3'd1;

  // payload
  logic         payload_read;
  logic [7:0]   payload_read_addr;
  logic [255:0] payload_data;

  slice_bufmgr_payload u_payload (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (word_store),
    .write_addr (word_addr),
    .write_data (word_data),
    .read       (payload_read),
    .read_addr  (payload_read_addr),
    .read_data  (payload_data)
  );

  // link writes are registered to take the free FIFO read out of the table's
  // input fanout; no link is read within four cycles of its write
  logic       link_write;
  logic [7:0] link_write_addr;
  logic [7:0] link_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_write <= 1'b0;
    end else begin
      link_write <= word_store && !word_first;
    end
  end

  always_ff @(posedge clk) begin
    link_write_addr <= cell_prev;
    link_write_data <= word_addr;
  end

  // link table, read at the decided head, by the sequencer and by the refusal walk
  logic [2:0][7:0] link_addr;
  logic [2:0][7:0] link_next;

  slice_bufmgr_table #(
    .WIDTH (8),
    .READS (3)
  ) u_link (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (link_write),
    .write_addr (link_write_addr),
    .write_data (link_write_data),
    .read_addr  (link_addr),
    .read_data  (link_next)
  );

  // descriptor; only the tag is read back, since the head bank serves length and empty
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] descriptor;
  /* verilator lint_on UNUSEDSIGNAL */

  slice_bufmgr_desc u_desc (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (word_last),
    .write_addr (cell_first),
    .write_data ({10'd0, word_empty, last_len, word_tag}),
    .read       (dec_valid),
    .read_addr  (dec_head),
    .read_data  (descriptor)
  );

  // acceptance offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_last) begin
      acc_voq <= word_voq;
      acc_first <= cell_first;
      acc_len <= last_len;
      acc_empty <= word_empty;
    end
  end

  // refused cells
  slice_bufmgr_walk u_walk (
    .clk          (clk),
    .rst_n        (rst_n),
    .refuse       (acc_refuse),
    .refuse_first (acc_refuse_first),
    .refuse_len   (acc_refuse_len),
    .release_word (refuse_release),
    .release_addr (refuse_release_addr),
    .lookup_addr  (refuse_lookup_addr),
    .link_next    (link_next[1])
  );

  assign link_addr[1] = refuse_lookup_addr;

  // words of decided cells
  slice_bufmgr_seq u_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .dec_valid    (dec_valid),
    .dec_trim     (dec_trim),
    .dec_head     (dec_head),
    .dec_len      (dec_len),
    .dec_empty    (dec_empty),
    .header_link  (dec_header == HEADER_LINK),
    .header_queue (dec_header == HEADER_QUEUE),
    .read         (payload_read),
    .read_addr    (payload_read_addr),
    .read_data    (payload_data),
    .read_tag     (descriptor[15:0]),
    .link_addr    (link_addr[0]),
    .head_next    (link_next[2]),
    .link_next    (link_next[0]),
    .release_word (send_release),
    .release_addr (send_release_addr),
    .header_write (header_write),
    .header_data  (header_data),
    .header_tag   (header_tag),
    .queue_valid  (queue_valid),
    .queue_data   (queue_data),
    .queue_tag    (queue_tag),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_sop   (stream_sop),
    .stream_eop   (stream_eop),
    .stream_empty (stream_empty),
    .stream_trim  (stream_trim),
    .stream_tag   (stream_tag)
  );

  assign link_addr[2] = dec_head;

endmodule
