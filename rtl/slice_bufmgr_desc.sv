module slice_bufmgr_desc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [33:0] write_data,

  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [33:0] read_data
);

  // reads go first; a write that meets a read waits one cycle
  logic        held_valid;
  logic [7:0]  held_addr;
  logic [33:0] held_data;

  logic        macro_write;
  logic [7:0]  macro_write_addr;
  logic [33:0] macro_write_data;

  logic [33:0] read_data_macro;

  assign macro_write = !read && (held_valid || write);
  assign macro_write_addr = held_valid ? held_addr : write_addr;
  assign macro_write_data = held_valid ? held_data : write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= read ? (held_valid || write) : (held_valid && write);
    end
  end

  always_ff @(posedge clk) begin
    if (write && !(held_valid && read)) begin
      held_addr <= write_addr;
      held_data <= write_data;
    end
  end

  sram_sp256x34 u_descriptor (
    .clk        (clk),
    .enable     (read || macro_write),
    .write      (!read),
    .addr       (read ? read_addr : macro_write_addr),
    .write_data (macro_write_data),
    .read_data  (read_data_macro)
  );

  // forward a held write to a read of its address
  logic        forward;
  logic [33:0] forward_data;

  always_ff @(posedge clk) begin
    forward <= read && held_valid && (held_addr == read_addr);
    forward_data <= held_data;
  end

  assign read_data = forward ? forward_data : read_data_macro;

endmodule
