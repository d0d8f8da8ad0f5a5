module slice_sched_arbiter #(
  parameter int COUNT = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic [7:0]       pointer,
  output logic             candidate_valid,
  output logic [7:0]       candidate
);

  localparam int GROUPS = (COUNT + 15) / 16;

  logic [16*GROUPS-1:0] requests;
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [15:0]  group_masked_any;
  logic [3:0]   group_masked_first [16];

  // first level over groups of 16, registered
  assign requests = (16*GROUPS)'(request);

  for (genvar g = 0; g < 16; g++) begin : gen_group
    if (g < GROUPS) begin : gen_used
      slice_sched_group u_group (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (requests[16*g +: 16]),
        .start        (pointer[3:0]),
        .any          (group_any[g]),
        .first        (group_first[g]),
        .masked_any   (group_masked_any[g]),
        .masked_first (group_masked_first[g])
      );
    end else begin : gen_unused
      assign group_any[g] = 1'b0;
      assign group_first[g] = 4'd0;
      assign group_masked_any[g] = 1'b0;
      assign group_masked_first[g] = 4'd0;
    end
  end

  // second level: the pointer's own group from the pointer up, then the later groups, then wrap
  function automatic logic [3:0] lowest(input logic [15:0] bits);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  logic [3:0]  pointer_group;
  logic [15:0] later_groups;
  logic [3:0]  later_group;
  logic [3:0]  wrap_group;

  assign pointer_group = pointer[7:4];
  assign later_groups = group_any & ~(16'hffff >> (4'd15 - pointer_group));
  assign later_group = lowest(later_groups);
  assign wrap_group = lowest(group_any);
  assign candidate_valid = |group_any;

  always_comb begin
    if (group_masked_any[pointer_group]) begin
      candidate = {pointer_group, group_masked_first[pointer_group]};
    end else if (|later_groups) begin
      candidate = {later_group, group_first[later_group]};
    end else begin
      candidate = {wrap_group, group_first[wrap_group]};
    end
  end

endmodule
