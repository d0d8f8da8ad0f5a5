module slice_bufmgr_payload (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,

  input  logic         read,
  input  logic [7:0]   read_addr,
  output logic [255:0] read_data
);

  // bank b holds the words with address bit 7 equal to b
  logic [1:0][255:0] bank_data;
  logic              read_bank;

  // Each macro's write mask comes from a register of its own, open from the
  // cycle after reset, rather than tied high, because the flow gives every
  // tied pin a tie cell of its own. One register for all 512 pins was placed
  // as a long buffer chain that missed setup by 760 ps.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic mask_open;

      slice_bufmgr_mask u_mask (
        .clk       (clk),
        .rst_n     (rst_n),
        .mask_open (mask_open)
      );

      sram_rf128x64 u_macro (
        .clk        (clk),
        .read_en    (read && (read_addr[7] == 1'(b))),
        .read_addr  (read_addr[6:0]),
        .read_data  (bank_data[b][64*k +: 64]),
        .write_en   (write && (write_addr[7] == 1'(b))),
        .write_addr (write_addr[6:0]),
        .write_data (write_data[64*k +: 64]),
        .write_mask ({64{mask_open}})
      );
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= read_addr[7];
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
