// ----------------------------------------------------------------------------
// mix_engine.sv : top level of the mixing engine
// ----------------------------------------------------------------------------
module mix_engine
  import mix_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Samples
  input  logic                       in_valid,
  input  logic [63:0]                in_data,
  output logic                       in_ready,
  output logic                       in_epoch,

  // Buses
  output logic                       out_valid,
  output logic [4:0]                 out_bus,
  output logic [23:0]                out_data,

  // Register port
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [31:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  // Scan
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [ENGINE_CHAINS-1:0]   scan_in,
  output logic [ENGINE_CHAINS-1:0]   scan_out
);

  localparam int SPINE_CHAIN_BASE = NUM_SLICES * SLICE_CHAINS;

  logic [NUM_SLICES-1:0]     slice_rst_n;
  logic [NUM_SLICES-1:0]     frame_start;
  logic [NUM_SLICES-1:0]     smp_valid;
  logic [NUM_SLICES*6-1:0]   smp_input;
  logic [NUM_SLICES*24-1:0]  smp_sample;
  logic [NUM_SLICES*31-1:0]  smp_time;
  logic [NUM_SLICES-1:0]     smp_full;
  logic [NUM_SLICES-1:0]     cfg_valid;
  logic [NUM_SLICES-1:0]     cfg_write;
  logic [NUM_SLICES*12-1:0]  cfg_addr;
  logic [NUM_SLICES*32-1:0]  cfg_wdata;
  logic [NUM_SLICES-1:0]     cfg_ack;
  logic [NUM_SLICES*32-1:0]  cfg_rdata;
  logic [NUM_SLICES-1:0]     psum_valid;
  logic [NUM_SLICES*48-1:0]  psum_data;

  // --------------------------------------------------------------------------
  // Spine
  // --------------------------------------------------------------------------
  mix_spine u_spine (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .in_epoch    (in_epoch),
    .out_valid   (out_valid),
    .out_bus     (out_bus),
    .out_data    (out_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[SPINE_CHAIN_BASE +: SPINE_CHAINS]),
    .scan_out    (scan_out[SPINE_CHAIN_BASE +: SPINE_CHAINS]),
    .slice_rst_n (slice_rst_n),
    .frame_start (frame_start),
    .smp_valid   (smp_valid),
    .smp_input   (smp_input),
    .smp_sample  (smp_sample),
    .smp_time    (smp_time),
    .smp_full    (smp_full),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .psum_valid  (psum_valid),
    .psum_data   (psum_data)
  );

  // --------------------------------------------------------------------------
  // Slices, west column 0 to 3 and east column 4 to 7, south to north
  // --------------------------------------------------------------------------
  mix_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .frame_start (frame_start[0]),
    .smp_valid   (smp_valid[0]),
    .smp_input   (smp_input[0*6 +: 6]),
    .smp_sample  (smp_sample[0*24 +: 24]),
    .smp_time    (smp_time[0*31 +: 31]),
    .smp_full    (smp_full[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0*12 +: 12]),
    .cfg_wdata   (cfg_wdata[0*32 +: 32]),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0*32 +: 32]),
    .psum_valid  (psum_valid[0]),
    .psum_data   (psum_data[0*48 +: 48]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  mix_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .frame_start (frame_start[1]),
    .smp_valid   (smp_valid[1]),
    .smp_input   (smp_input[1*6 +: 6]),
    .smp_sample  (smp_sample[1*24 +: 24]),
    .smp_time    (smp_time[1*31 +: 31]),
    .smp_full    (smp_full[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1*12 +: 12]),
    .cfg_wdata   (cfg_wdata[1*32 +: 32]),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1*32 +: 32]),
    .psum_valid  (psum_valid[1]),
    .psum_data   (psum_data[1*48 +: 48]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  mix_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .frame_start (frame_start[2]),
    .smp_valid   (smp_valid[2]),
    .smp_input   (smp_input[2*6 +: 6]),
    .smp_sample  (smp_sample[2*24 +: 24]),
    .smp_time    (smp_time[2*31 +: 31]),
    .smp_full    (smp_full[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write[2]),
    .cfg_addr    (cfg_addr[2*12 +: 12]),
    .cfg_wdata   (cfg_wdata[2*32 +: 32]),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2*32 +: 32]),
    .psum_valid  (psum_valid[2]),
    .psum_data   (psum_data[2*48 +: 48]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  mix_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .frame_start (frame_start[3]),
    .smp_valid   (smp_valid[3]),
    .smp_input   (smp_input[3*6 +: 6]),
    .smp_sample  (smp_sample[3*24 +: 24]),
    .smp_time    (smp_time[3*31 +: 31]),
    .smp_full    (smp_full[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write[3]),
    .cfg_addr    (cfg_addr[3*12 +: 12]),
    .cfg_wdata   (cfg_wdata[3*32 +: 32]),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3*32 +: 32]),
    .psum_valid  (psum_valid[3]),
    .psum_data   (psum_data[3*48 +: 48]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  mix_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .frame_start (frame_start[4]),
    .smp_valid   (smp_valid[4]),
    .smp_input   (smp_input[4*6 +: 6]),
    .smp_sample  (smp_sample[4*24 +: 24]),
    .smp_time    (smp_time[4*31 +: 31]),
    .smp_full    (smp_full[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_write   (cfg_write[4]),
    .cfg_addr    (cfg_addr[4*12 +: 12]),
    .cfg_wdata   (cfg_wdata[4*32 +: 32]),
    .cfg_ack     (cfg_ack[4]),
    .cfg_rdata   (cfg_rdata[4*32 +: 32]),
    .psum_valid  (psum_valid[4]),
    .psum_data   (psum_data[4*48 +: 48]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[4*SLICE_CHAINS +: SLICE_CHAINS])
  );

  mix_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (slice_rst_n[5]),
    .frame_start (frame_start[5]),
    .smp_valid   (smp_valid[5]),
    .smp_input   (smp_input[5*6 +: 6]),
    .smp_sample  (smp_sample[5*24 +: 24]),
    .smp_time    (smp_time[5*31 +: 31]),
    .smp_full    (smp_full[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_write   (cfg_write[5]),
    .cfg_addr    (cfg_addr[5*12 +: 12]),
    .cfg_wdata   (cfg_wdata[5*32 +: 32]),
    .cfg_ack     (cfg_ack[5]),
    .cfg_rdata   (cfg_rdata[5*32 +: 32]),
    .psum_valid  (psum_valid[5]),
    .psum_data   (psum_data[5*48 +: 48]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[5*SLICE_CHAINS +: SLICE_CHAINS])
  );

  mix_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .frame_start (frame_start[6]),
    .smp_valid   (smp_valid[6]),
    .smp_input   (smp_input[6*6 +: 6]),
    .smp_sample  (smp_sample[6*24 +: 24]),
    .smp_time    (smp_time[6*31 +: 31]),
    .smp_full    (smp_full[6]),
    .cfg_valid   (cfg_valid[6]),
    .cfg_write   (cfg_write[6]),
    .cfg_addr    (cfg_addr[6*12 +: 12]),
    .cfg_wdata   (cfg_wdata[6*32 +: 32]),
    .cfg_ack     (cfg_ack[6]),
    .cfg_rdata   (cfg_rdata[6*32 +: 32]),
    .psum_valid  (psum_valid[6]),
    .psum_data   (psum_data[6*48 +: 48]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[6*SLICE_CHAINS +: SLICE_CHAINS])
  );

  mix_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (slice_rst_n[7]),
    .frame_start (frame_start[7]),
    .smp_valid   (smp_valid[7]),
    .smp_input   (smp_input[7*6 +: 6]),
    .smp_sample  (smp_sample[7*24 +: 24]),
    .smp_time    (smp_time[7*31 +: 31]),
    .smp_full    (smp_full[7]),
    .cfg_valid   (cfg_valid[7]),
    .cfg_write   (cfg_write[7]),
    .cfg_addr    (cfg_addr[7*12 +: 12]),
    .cfg_wdata   (cfg_wdata[7*32 +: 32]),
    .cfg_ack     (cfg_ack[7]),
    .cfg_rdata   (cfg_rdata[7*32 +: 32]),
    .psum_valid  (psum_valid[7]),
    .psum_data   (psum_data[7*48 +: 48]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[7*SLICE_CHAINS +: SLICE_CHAINS])
  );

endmodule
