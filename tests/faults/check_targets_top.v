// ----------------------------------------------------------------------------
// check_targets_top.v : small top netlist with eight partial-sum stages
// ----------------------------------------------------------------------------
// Fails: make check-targets TARGETS_SLICE=tests/faults/check_targets_slice TARGETS_TOP=tests/faults/check_targets_top
module mix_engine(clk, sample, out_data);
  input clk;
  input [1:0] sample;
  output [1:0] out_data;
  wire [15:0] psum;
  wire [7:0] near_n;
  wire [6:0] tree;
  wire [7:0] stage_n;
  wire [7:0] stage;

  mix_slice u_slice_0 (.clk(clk), .sample(sample), .psum_data(psum[1:0]));
  mix_slice u_slice_1 (.clk(clk), .sample(sample), .psum_data(psum[3:2]));
  mix_slice u_slice_2 (.clk(clk), .sample(sample), .psum_data(psum[5:4]));
  mix_slice u_slice_3 (.clk(clk), .sample(sample), .psum_data(psum[7:6]));
  mix_slice u_slice_4 (.clk(clk), .sample(sample), .psum_data(psum[9:8]));
  mix_slice u_slice_5 (.clk(clk), .sample(sample), .psum_data(psum[11:10]));
  mix_slice u_slice_6 (.clk(clk), .sample(sample), .psum_data(psum[13:12]));
  mix_slice u_slice_7 (.clk(clk), .sample(sample), .psum_data(psum[15:14]));

  DFFHQNx1_ASAP7_75t_R u_near_0 (.CLK(clk), .D(psum[0]), .QN(near_n[0]));
  DFFHQNx1_ASAP7_75t_R u_near_1 (.CLK(clk), .D(psum[2]), .QN(near_n[1]));
  DFFHQNx1_ASAP7_75t_R u_near_2 (.CLK(clk), .D(psum[4]), .QN(near_n[2]));
  DFFHQNx1_ASAP7_75t_R u_near_3 (.CLK(clk), .D(psum[6]), .QN(near_n[3]));
  DFFHQNx1_ASAP7_75t_R u_near_4 (.CLK(clk), .D(psum[8]), .QN(near_n[4]));
  DFFHQNx1_ASAP7_75t_R u_near_5 (.CLK(clk), .D(psum[10]), .QN(near_n[5]));
  DFFHQNx1_ASAP7_75t_R u_near_6 (.CLK(clk), .D(psum[12]), .QN(near_n[6]));
  DFFHQNx1_ASAP7_75t_R u_near_7 (.CLK(clk), .D(psum[14]), .QN(near_n[7]));

  XOR2xp5_ASAP7_75t_R u_tree_0 (.A(near_n[0]), .B(near_n[1]), .Y(tree[0]));
  XOR2xp5_ASAP7_75t_R u_tree_1 (.A(near_n[2]), .B(near_n[3]), .Y(tree[1]));
  XOR2xp5_ASAP7_75t_R u_tree_2 (.A(near_n[4]), .B(near_n[5]), .Y(tree[2]));
  XOR2xp5_ASAP7_75t_R u_tree_3 (.A(near_n[6]), .B(near_n[7]), .Y(tree[3]));
  XOR2xp5_ASAP7_75t_R u_tree_4 (.A(tree[0]), .B(tree[1]), .Y(tree[4]));
  XOR2xp5_ASAP7_75t_R u_tree_5 (.A(tree[2]), .B(tree[3]), .Y(tree[5]));
  XOR2xp5_ASAP7_75t_R u_tree_6 (.A(tree[4]), .B(tree[5]), .Y(tree[6]));

  DFFHQNx1_ASAP7_75t_R u_stage_0 (.CLK(clk), .D(tree[6]), .QN(stage_n[0]));
  INVx1_ASAP7_75t_R u_stage_inv_0 (.A(stage_n[0]), .Y(stage[0]));
  DFFHQNx1_ASAP7_75t_R u_stage_1 (.CLK(clk), .D(stage[0]), .QN(stage_n[1]));
  INVx1_ASAP7_75t_R u_stage_inv_1 (.A(stage_n[1]), .Y(stage[1]));
  DFFHQNx1_ASAP7_75t_R u_stage_2 (.CLK(clk), .D(stage[1]), .QN(stage_n[2]));
  INVx1_ASAP7_75t_R u_stage_inv_2 (.A(stage_n[2]), .Y(stage[2]));
  DFFHQNx1_ASAP7_75t_R u_stage_3 (.CLK(clk), .D(stage[2]), .QN(stage_n[3]));
  INVx1_ASAP7_75t_R u_stage_inv_3 (.A(stage_n[3]), .Y(stage[3]));
  DFFHQNx1_ASAP7_75t_R u_stage_4 (.CLK(clk), .D(stage[3]), .QN(stage_n[4]));
  INVx1_ASAP7_75t_R u_stage_inv_4 (.A(stage_n[4]), .Y(stage[4]));
  DFFHQNx1_ASAP7_75t_R u_stage_5 (.CLK(clk), .D(stage[4]), .QN(stage_n[5]));
  INVx1_ASAP7_75t_R u_stage_inv_5 (.A(stage_n[5]), .Y(stage[5]));
  DFFHQNx1_ASAP7_75t_R u_stage_6 (.CLK(clk), .D(stage[5]), .QN(stage_n[6]));
  INVx1_ASAP7_75t_R u_stage_inv_6 (.A(stage_n[6]), .Y(stage[6]));

  assign out_data[0] = stage[6];
  assign out_data[1] = stage[6];
endmodule
