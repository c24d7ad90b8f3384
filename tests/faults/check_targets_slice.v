// ----------------------------------------------------------------------------
// check_targets_slice.v : small slice netlist with too many SLVT cells
// ----------------------------------------------------------------------------
// Fails: make check-targets TARGETS_SLICE=tests/faults/check_targets_slice TARGETS_TOP=tests/faults/check_targets_top
module mix_slice(clk, sample, psum_data);
  input clk;
  input [1:0] sample;
  output [1:0] psum_data;
  wire [1:0] psum_n;
  wire [1:0] sum;

  XOR2xp5_ASAP7_75t_SL u_sum_0 (.A(sample[0]), .B(psum_data[0]), .Y(sum[0]));
  XOR2xp5_ASAP7_75t_SL u_sum_1 (.A(sample[1]), .B(psum_data[1]), .Y(sum[1]));
  DFFHQNx1_ASAP7_75t_SL u_psum_0 (.CLK(clk), .D(sum[0]), .QN(psum_n[0]));
  DFFHQNx1_ASAP7_75t_SL u_psum_1 (.CLK(clk), .D(sum[1]), .QN(psum_n[1]));
  INVx1_ASAP7_75t_R u_out_0 (.A(psum_n[0]), .Y(psum_data[0]));
  INVx1_ASAP7_75t_R u_out_1 (.A(psum_n[1]), .Y(psum_data[1]));
endmodule
