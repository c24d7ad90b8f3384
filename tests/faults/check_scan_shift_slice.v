// ----------------------------------------------------------------------------
// check_scan_shift_slice.v : two-flop chains, chain 7 crossed into chain 8
// ----------------------------------------------------------------------------
// Fails: make check-scan-shift SCAN_SLICE_NETLIST=tests/faults/check_scan_shift_slice.v SCAN_SLICE_REPORT=tests/faults/check_scan_shift_slice.rpt
module mix_slice(clk, rst_n, frame_start, smp_valid, smp_input, smp_sample, smp_time, smp_full,
    cfg_valid, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, psum_valid, psum_data,
    scan_en, scan_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input frame_start;
  input smp_valid;
  input [5:0] smp_input;
  input [23:0] smp_sample;
  input [30:0] smp_time;
  output smp_full;
  input cfg_valid;
  input cfg_write;
  input [11:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ack;
  output [31:0] cfg_rdata;
  output psum_valid;
  output [47:0] psum_data;
  input scan_en;
  input scan_mode;
  input [31:0] scan_in;
  output [31:0] scan_out;
  wire [31:0] first;

  SDFHx1_ASAP7_75t_R u_chain_0_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first[0]));
  SDFHx1_ASAP7_75t_R u_chain_0_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_chain_1_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(first[1]));
  SDFHx1_ASAP7_75t_R u_chain_1_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R u_chain_2_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(first[2]));
  SDFHx1_ASAP7_75t_R u_chain_2_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R u_chain_3_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(first[3]));
  SDFHx1_ASAP7_75t_R u_chain_3_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R u_chain_4_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(first[4]));
  SDFHx1_ASAP7_75t_R u_chain_4_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R u_chain_5_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(first[5]));
  SDFHx1_ASAP7_75t_R u_chain_5_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R u_chain_6_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(first[6]));
  SDFHx1_ASAP7_75t_R u_chain_6_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[6]), .QN(scan_out[6]));
  // The second flip-flop of chain 7 takes chain 8's first
  SDFHx1_ASAP7_75t_R u_chain_7_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(first[7]));
  SDFHx1_ASAP7_75t_R u_chain_7_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[8]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_R u_chain_8_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(first[8]));
  SDFHx1_ASAP7_75t_R u_chain_8_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_R u_chain_9_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(first[9]));
  SDFHx1_ASAP7_75t_R u_chain_9_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_R u_chain_10_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(first[10]));
  SDFHx1_ASAP7_75t_R u_chain_10_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_R u_chain_11_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(first[11]));
  SDFHx1_ASAP7_75t_R u_chain_11_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_R u_chain_12_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(first[12]));
  SDFHx1_ASAP7_75t_R u_chain_12_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_R u_chain_13_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(first[13]));
  SDFHx1_ASAP7_75t_R u_chain_13_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_R u_chain_14_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(first[14]));
  SDFHx1_ASAP7_75t_R u_chain_14_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_R u_chain_15_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(first[15]));
  SDFHx1_ASAP7_75t_R u_chain_15_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[15]), .QN(scan_out[15]));
  SDFHx1_ASAP7_75t_R u_chain_16_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(first[16]));
  SDFHx1_ASAP7_75t_R u_chain_16_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[16]), .QN(scan_out[16]));
  SDFHx1_ASAP7_75t_R u_chain_17_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[17]), .QN(first[17]));
  SDFHx1_ASAP7_75t_R u_chain_17_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[17]), .QN(scan_out[17]));
  SDFHx1_ASAP7_75t_R u_chain_18_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[18]), .QN(first[18]));
  SDFHx1_ASAP7_75t_R u_chain_18_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[18]), .QN(scan_out[18]));
  SDFHx1_ASAP7_75t_R u_chain_19_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[19]), .QN(first[19]));
  SDFHx1_ASAP7_75t_R u_chain_19_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[19]), .QN(scan_out[19]));
  SDFHx1_ASAP7_75t_R u_chain_20_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[20]), .QN(first[20]));
  SDFHx1_ASAP7_75t_R u_chain_20_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[20]), .QN(scan_out[20]));
  SDFHx1_ASAP7_75t_R u_chain_21_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[21]), .QN(first[21]));
  SDFHx1_ASAP7_75t_R u_chain_21_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[21]), .QN(scan_out[21]));
  SDFHx1_ASAP7_75t_R u_chain_22_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[22]), .QN(first[22]));
  SDFHx1_ASAP7_75t_R u_chain_22_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[22]), .QN(scan_out[22]));
  SDFHx1_ASAP7_75t_R u_chain_23_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[23]), .QN(first[23]));
  SDFHx1_ASAP7_75t_R u_chain_23_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[23]), .QN(scan_out[23]));
  SDFHx1_ASAP7_75t_R u_chain_24_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[24]), .QN(first[24]));
  SDFHx1_ASAP7_75t_R u_chain_24_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[24]), .QN(scan_out[24]));
  SDFHx1_ASAP7_75t_R u_chain_25_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[25]), .QN(first[25]));
  SDFHx1_ASAP7_75t_R u_chain_25_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[25]), .QN(scan_out[25]));
  SDFHx1_ASAP7_75t_R u_chain_26_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[26]), .QN(first[26]));
  SDFHx1_ASAP7_75t_R u_chain_26_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[26]), .QN(scan_out[26]));
  SDFHx1_ASAP7_75t_R u_chain_27_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[27]), .QN(first[27]));
  SDFHx1_ASAP7_75t_R u_chain_27_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[27]), .QN(scan_out[27]));
  SDFHx1_ASAP7_75t_R u_chain_28_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[28]), .QN(first[28]));
  SDFHx1_ASAP7_75t_R u_chain_28_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[28]), .QN(scan_out[28]));
  SDFHx1_ASAP7_75t_R u_chain_29_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[29]), .QN(first[29]));
  SDFHx1_ASAP7_75t_R u_chain_29_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[29]), .QN(scan_out[29]));
  SDFHx1_ASAP7_75t_R u_chain_30_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[30]), .QN(first[30]));
  SDFHx1_ASAP7_75t_R u_chain_30_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[30]), .QN(scan_out[30]));
  SDFHx1_ASAP7_75t_R u_chain_31_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[31]), .QN(first[31]));
  SDFHx1_ASAP7_75t_R u_chain_31_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first[31]), .QN(scan_out[31]));

  assign smp_full = 1'b0;
  assign cfg_ack = 1'b0;
  assign cfg_rdata = 32'd0;
  assign psum_valid = 1'b0;
  assign psum_data = 48'd0;
endmodule
