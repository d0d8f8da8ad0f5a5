module cdc_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,
  input  logic             write_clk,
  input  logic             write_stop,
  input  logic             write_clear,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_stop,
  input  logic             read_clear,
  output logic             read_valid,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_next;
  logic [3:0] write_gray_synced;
  logic       write_room;
  logic       push;
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_next;
  logic [3:0] read_gray_synced;
  logic       pop;
  logic [WIDTH-1:0] storage [DEPTH];

  // write pointer
  assign write_ready = write_room & !write_stop;
  assign push = write_valid & write_ready;
  assign write_binary_next = write_binary + {3'b000, push};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
      write_room <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      write_room <= write_gray_next != {~read_gray_synced[3:2], read_gray_synced[1:0]};
    end
  end

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push & (write_binary[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // read pointer
  assign read_valid = (read_gray != write_gray_synced) & !read_stop;
  assign pop = read_pop & read_valid;
  assign read_binary_next = read_binary + {3'b000, pop};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  assign read_data = storage[read_binary[2:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
    end
  end

  // gray pointers across
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_bit u_write_sync (
      .clk      (read_clk),
      .async_in (write_gray[bit_index]),
      .sync_out (write_gray_synced[bit_index])
    );

    sync_bit u_read_sync (
      .clk      (write_clk),
      .async_in (read_gray[bit_index]),
      .sync_out (read_gray_synced[bit_index])
    );
  end

endmodule
