// A partition with two chains of two scan flops, read as the slice module
// of tests/cases/scan_shift_top.v.
module scan_shift_slice (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire zero;
  wire se_buffered;
  wire [1:0] chain0;
  wire [1:0] chain1;

  TIELOx1_ASAP7_75t_L tie (.L(zero));
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(se_buffered));

  SDFHx1_ASAP7_75t_R flop0_0 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(scan_in[0]), .QN(chain0[0]));
  SDFHx1_ASAP7_75t_R flop0_1 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(chain0[0]), .QN(chain0[1]));
  AND2x2_ASAP7_75t_R out_gate0 (.A(chain0[1]), .B(se_buffered), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R flop1_0 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(scan_in[1]), .QN(chain1[0]));
  SDFHx1_ASAP7_75t_R flop1_1 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(chain1[0]), .QN(chain1[1]));
  AND2x2_ASAP7_75t_R out_gate1 (.A(chain1[1]), .B(se_buffered), .Y(scan_out[1]));
endmodule
