module stream_equiv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dec_valid,
  input  logic         dec_trim,
  input  logic [7:0]   dec_head,
  input  logic [2:0]   dec_len,
  input  logic [4:0]   dec_empty,
  input  logic         header_link,
  input  logic         header_queue,
  input  logic [255:0] gold_data,
  input  logic [255:0] gate_data,
  input  logic [15:0]  read_tag,
  input  logic [7:0]   head_next,
  input  logic [7:0]   link_next,
  input  logic         queue_valid,
  input  logic [255:0] queue_data,
  input  logic [15:0]  queue_tag
);

  typedef struct packed {
    logic         read;
    logic [7:0]   read_addr;
    logic [7:0]   link_addr;
    logic         release_word;
    logic [7:0]   release_addr;
    logic         header_write;
    logic [255:0] header_data;
    logic [15:0]  header_tag;
    logic         stream_valid;
    logic [255:0] stream_data;
    logic         stream_sop;
    logic         stream_eop;
    logic [4:0]   stream_empty;
    logic         stream_trim;
    logic [15:0]  stream_tag;
  } ports_t;

  ports_t gold;
  ports_t gate;

  slice_bufmgr_seq u_gold (
    .clk (clk), .rst_n (rst_n), .dec_valid (dec_valid), .dec_trim (dec_trim), .dec_head (dec_head),
    .dec_len (dec_len), .dec_empty (dec_empty), .header_link (header_link), .header_queue (header_queue),
    .read (gold.read), .read_addr (gold.read_addr), .read_data (gold_data), .read_tag (read_tag),
    .link_addr (gold.link_addr), .head_next (head_next), .link_next (link_next),
    .release_word (gold.release_word), .release_addr (gold.release_addr), .header_write (gold.header_write),
    .header_data (gold.header_data), .header_tag (gold.header_tag), .queue_valid (queue_valid),
    .queue_data (queue_data), .queue_tag (queue_tag), .stream_valid (gold.stream_valid),
    .stream_data (gold.stream_data), .stream_sop (gold.stream_sop), .stream_eop (gold.stream_eop),
    .stream_empty (gold.stream_empty), .stream_trim (gold.stream_trim), .stream_tag (gold.stream_tag)
  );

  slice_bufmgr_seq u_gate (
    .clk (clk), .rst_n (rst_n), .dec_valid (dec_valid), .dec_trim (dec_trim), .dec_head (dec_head),
    .dec_len (dec_len), .dec_empty (dec_empty), .header_link (header_link), .header_queue (header_queue),
    .read (gate.read), .read_addr (gate.read_addr), .read_data (gate_data), .read_tag (read_tag),
    .link_addr (gate.link_addr), .head_next (head_next), .link_next (link_next),
    .release_word (gate.release_word), .release_addr (gate.release_addr), .header_write (gate.header_write),
    .header_data (gate.header_data), .header_tag (gate.header_tag), .queue_valid (queue_valid),
    .queue_data (queue_data), .queue_tag (queue_tag), .stream_valid (gate.stream_valid),
    .stream_data (gate.stream_data), .stream_sop (gate.stream_sop), .stream_eop (gate.stream_eop),
    .stream_empty (gate.stream_empty), .stream_trim (gate.stream_trim), .stream_tag (gate.stream_tag)
  );

  // the word from the macros may differ only in a cycle that follows no read, and header_data is read only
  // with header_write
  logic read_before;
  logic header_same;

  always_ff @(posedge clk) begin
    read_before <= gold.read;
  end

  always_comb begin
    if (read_before) begin
      assume (gold_data == gate_data);
    end
    header_same = !gold.header_write || gold.header_data == gate.header_data;
    assert (header_same);
    assert ({gold.read, gold.read_addr, gold.link_addr, gold.release_word, gold.release_addr, gold.header_write,
             gold.header_tag, gold.stream_valid, gold.stream_data, gold.stream_sop, gold.stream_eop,
             gold.stream_empty, gold.stream_trim, gold.stream_tag}
            == {gate.read, gate.read_addr, gate.link_addr, gate.release_word, gate.release_addr, gate.header_write,
                gate.header_tag, gate.stream_valid, gate.stream_data, gate.stream_sop, gate.stream_eop,
                gate.stream_empty, gate.stream_trim, gate.stream_tag});
  end

endmodule
