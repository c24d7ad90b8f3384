// ----------------------------------------------------------------------------
// hold_buffers_cut.v : small slice with one hold buffer cut off
// ----------------------------------------------------------------------------
module mix_slice(clk, sample, result);
  input clk;
  input sample;
  output result;
  wire launch_n;
  wire served;
  wire cut;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(sample), .QN(launch_n));
  BUFx2_ASAP7_75t_R hold1 (.A(launch_n), .Y(served));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(served), .QN(result));

  // Drives nothing, so no timing path runs through it
  BUFx2_ASAP7_75t_R hold2 (.A(launch_n), .Y(cut));
endmodule
