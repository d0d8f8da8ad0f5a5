// One chain of three scan flops, the middle one behind a clock gate whose
// test enable is joined to scan_en, as in the slices and the hub.
module flat_timing_gated (core_clk, scan_en, enable, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input enable;
  input scan_in;
  output scan_out;
  wire gated_clk;
  wire zero;
  wire [2:0] chain;
  wire se_buffered;
  wire scan_in_delayed;

  TIELOx1_ASAP7_75t_L tie (.L(zero));
  HB4xp67_ASAP7_75t_R input_delay (.A(scan_in), .Y(scan_in_delayed));
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(se_buffered));
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(enable), .SE(se_buffered), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_R flop0 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(scan_in_delayed), .QN(chain[0]));
  SDFHx1_ASAP7_75t_R flop1 (.CLK(gated_clk), .D(zero), .SE(se_buffered), .SI(chain[0]), .QN(chain[1]));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(core_clk), .D(zero), .SE(se_buffered), .SI(chain[1]), .QN(chain[2]));
  BUFx2_ASAP7_75t_R out_buffer (.A(chain[2]), .Y(scan_out));
endmodule
