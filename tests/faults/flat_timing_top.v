// ----------------------------------------------------------------------------
// flat_timing_top.v : small top with eight slices and the engine ports
// ----------------------------------------------------------------------------
// Fails: make flat-timing FLAT_TOP_NETLIST=tests/faults/flat_timing_top.v FLAT_SLICE_NETLIST=tests/faults/flat_timing_slice.v FLAT_TOP_PARASITICS=none FLAT_SLICE_PARASITICS=none FLAT_OPTIONS=--ideal-clocks
module mix_engine(clk, rst_n, in_valid, in_data, in_ready, in_epoch, out_valid, out_bus, out_data,
    reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
    scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input in_valid;
  input [1:0] in_data;
  output in_ready;
  output in_epoch;
  output out_valid;
  output [1:0] out_bus;
  output [1:0] out_data;
  input reg_clk;
  input reg_rst_n;
  input reg_req;
  input reg_write;
  input [1:0] reg_addr;
  input [1:0] reg_wdata;
  output reg_ack;
  output [1:0] reg_rdata;
  input scan_en;
  input scan_mode;
  input [256:0] scan_in;
  output [256:0] scan_out;
  wire [7:0] psum;
  wire [7:0] near_n;
  wire request_n;
  wire tie;

  mix_slice u_slice_0 (.clk(clk), .sample(in_data[0]), .psum_data(psum[0]));
  mix_slice u_slice_1 (.clk(clk), .sample(in_data[0]), .psum_data(psum[1]));
  mix_slice u_slice_2 (.clk(clk), .sample(in_data[0]), .psum_data(psum[2]));
  mix_slice u_slice_3 (.clk(clk), .sample(in_data[0]), .psum_data(psum[3]));
  mix_slice u_slice_4 (.clk(clk), .sample(in_data[0]), .psum_data(psum[4]));
  mix_slice u_slice_5 (.clk(clk), .sample(in_data[0]), .psum_data(psum[5]));
  mix_slice u_slice_6 (.clk(clk), .sample(in_data[0]), .psum_data(psum[6]));
  mix_slice u_slice_7 (.clk(clk), .sample(in_data[0]), .psum_data(psum[7]));

  DFFHQNx1_ASAP7_75t_R u_near_0 (.CLK(clk), .D(psum[0]), .QN(near_n[0]));
  DFFHQNx1_ASAP7_75t_R u_near_1 (.CLK(clk), .D(psum[1]), .QN(near_n[1]));
  DFFHQNx1_ASAP7_75t_R u_near_2 (.CLK(clk), .D(psum[2]), .QN(near_n[2]));
  DFFHQNx1_ASAP7_75t_R u_near_3 (.CLK(clk), .D(psum[3]), .QN(near_n[3]));
  DFFHQNx1_ASAP7_75t_R u_near_4 (.CLK(clk), .D(psum[4]), .QN(near_n[4]));
  DFFHQNx1_ASAP7_75t_R u_near_5 (.CLK(clk), .D(psum[5]), .QN(near_n[5]));
  DFFHQNx1_ASAP7_75t_R u_near_6 (.CLK(clk), .D(psum[6]), .QN(near_n[6]));
  DFFHQNx1_ASAP7_75t_R u_near_7 (.CLK(clk), .D(psum[7]), .QN(near_n[7]));

  INVx1_ASAP7_75t_R u_out_valid (.A(near_n[0]), .Y(out_valid));
  INVx1_ASAP7_75t_R u_in_ready (.A(near_n[1]), .Y(in_ready));
  DFFHQNx1_ASAP7_75t_R u_request (.CLK(reg_clk), .D(reg_req), .QN(request_n));
  INVx1_ASAP7_75t_R u_reg_ack (.A(request_n), .Y(reg_ack));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie));
  assign in_epoch = tie;
  assign out_bus = {tie, tie};
  assign out_data = {tie, tie};
  assign reg_rdata = {tie, tie};
  assign scan_out = {257{tie}};
endmodule
