// Four chains, each from a fab_clk flop to a core_clk flop in the hub and on
// through one chain of a partition. Chain 0 is sound. The link of chain 1
// into u_slice0 is tied low instead, so the chain breaks and its four flops
// sit on no chain. u_slice1 gets a tied-low scan_en, so chains 2 and 3 trace
// correctly and only the shift simulation shows that they take D.
module scan_shift_top (core_clk, fab_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input fab_clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire zero;
  wire se_buffered;
  wire [3:0] hub_fab;
  wire [3:0] hub_core;
  wire [3:0] slice_out;

  TIELOx1_ASAP7_75t_L tie (.L(zero));
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(se_buffered));

  SDFHx1_ASAP7_75t_R hub_fab0 (.CLK(fab_clk), .D(zero), .SE(se_buffered), .SI(scan_in[0]), .QN(hub_fab[0]));
  SDFHx1_ASAP7_75t_R hub_fab1 (.CLK(fab_clk), .D(zero), .SE(se_buffered), .SI(scan_in[1]), .QN(hub_fab[1]));
  SDFHx1_ASAP7_75t_R hub_fab2 (.CLK(fab_clk), .D(zero), .SE(se_buffered), .SI(scan_in[2]), .QN(hub_fab[2]));
  SDFHx1_ASAP7_75t_R hub_fab3 (.CLK(fab_clk), .D(zero), .SE(se_buffered), .SI(scan_in[3]), .QN(hub_fab[3]));
  SDFHx1_ASAP7_75t_R hub_core0 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(hub_fab[0]), .QN(hub_core[0]));
  SDFHx1_ASAP7_75t_R hub_core1 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(hub_fab[1]), .QN(hub_core[1]));
  SDFHx1_ASAP7_75t_R hub_core2 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(hub_fab[2]), .QN(hub_core[2]));
  SDFHx1_ASAP7_75t_R hub_core3 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(hub_fab[3]), .QN(hub_core[3]));

  scan_shift_slice u_slice0 (.core_clk(core_clk), .scan_en(se_buffered), .scan_in({zero, hub_core[0]}), .scan_out(slice_out[1:0]));
  scan_shift_slice u_slice1 (.core_clk(core_clk), .scan_en(zero), .scan_in(hub_core[3:2]), .scan_out(slice_out[3:2]));

  AND2x2_ASAP7_75t_R out_gate0 (.A(slice_out[0]), .B(se_buffered), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R out_gate1 (.A(slice_out[1]), .B(se_buffered), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_R out_gate2 (.A(slice_out[2]), .B(se_buffered), .Y(scan_out[2]));
  AND2x2_ASAP7_75t_R out_gate3 (.A(slice_out[3]), .B(se_buffered), .Y(scan_out[3]));
endmodule
