// ----------------------------------------------------------------------------
// mix_spine.sv : spine of the mixing engine
// ----------------------------------------------------------------------------
module mix_spine
  import mix_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Samples
  input  logic                      in_valid,
  input  logic [63:0]               in_data,
  output logic                      in_ready,
  output logic                      in_epoch,

  // Buses
  output logic                      out_valid,
  output logic [4:0]                out_bus,
  output logic [23:0]               out_data,

  // Register port
  input  logic                      reg_clk,
  input  logic                      reg_rst_n,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [31:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // Scan
  input  logic                      scan_en,
  input  logic                      scan_mode,
  // Chains are stitched in the layout, so the RTL has no reader of scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SPINE_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SPINE_CHAINS-1:0]   scan_out,

  // Slices, slice s on bits [s*W +: W]
  output logic [NUM_SLICES-1:0]     slice_rst_n,
  output logic [NUM_SLICES-1:0]     frame_start,
  output logic [NUM_SLICES-1:0]     smp_valid,
  output logic [NUM_SLICES*6-1:0]   smp_input,
  output logic [NUM_SLICES*24-1:0]  smp_sample,
  output logic [NUM_SLICES*31-1:0]  smp_time,
  input  logic [NUM_SLICES-1:0]     smp_full,
  output logic [NUM_SLICES-1:0]     cfg_valid,
  output logic [NUM_SLICES-1:0]     cfg_write,
  output logic [NUM_SLICES*12-1:0]  cfg_addr,
  output logic [NUM_SLICES*32-1:0]  cfg_wdata,
  input  logic [NUM_SLICES-1:0]     cfg_ack,
  input  logic [NUM_SLICES*32-1:0]  cfg_rdata,
  input  logic [NUM_SLICES-1:0]     psum_valid,
  input  logic [NUM_SLICES*48-1:0]  psum_data
);

  logic                  engine_early_n;
  logic                  engine_rst_n;
  logic                  north_rst_n;
  logic                  port_rst_n;

  logic [NUM_SLICES-1:0] slice_ready;
  logic                  all_ready;
  logic [31:0]           frame_count;

  logic                  unit_valid;
  logic                  unit_write;
  logic [7:0]            unit_offset;
  logic [2:0]            unit_wdata;
  logic                  shift_ack;
  logic [2:0]            shift_rdata;
  logic                  meter_ack;
  logic [8:0]            meter_rdata;

  logic                  bus_valid;
  logic [4:0]            bus_number;
  logic [23:0]           bus_sample;
  logic                  bus_saturated;
  logic                  bus_muted;
  logic [NUM_BUSES-1:0]  mute;

  // Chains are stitched in the layout
  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_mode      (scan_mode),
    .engine_early_n (engine_early_n),
    .engine_rst_n   (engine_rst_n),
    .north_rst_n    (north_rst_n),
    .slice_rst_n    (slice_rst_n),
    .port_rst_n     (port_rst_n)
  );

  frame_timer u_frame_timer (
    .clk         (clk),
    .rst_early_n (engine_early_n),
    .rst_n       (engine_rst_n),
    .in_epoch    (in_epoch),
    .frame_start (frame_start),
    .frame_count (frame_count)
  );

  input_port u_input_port (
    .clk         (clk),
    .rst_n       (engine_rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .smp_valid   (smp_valid),
    .smp_input   (smp_input),
    .smp_sample  (smp_sample),
    .smp_time    (smp_time),
    .smp_full    (smp_full),
    .slice_ready (slice_ready),
    .all_ready   (all_ready)
  );

  reg_bridge u_reg_bridge (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .port_rst_n  (port_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst_n       (engine_rst_n),
    .slice_ready (slice_ready),
    .all_ready   (all_ready),
    .frame_count (frame_count),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .unit_valid  (unit_valid),
    .unit_write  (unit_write),
    .unit_offset (unit_offset),
    .unit_wdata  (unit_wdata),
    .unit_ack    (shift_ack | meter_ack),
    .unit_rdata  ({6'd0, shift_rdata} | meter_rdata),
    .mute        (mute)
  );

  bus_adder u_bus_adder (
    .clk           (clk),
    .rst_n         (north_rst_n),
    .psum_valid    (psum_valid),
    .psum_data     (psum_data),
    .reg_valid     (unit_valid),
    .reg_write     (unit_write),
    .reg_offset    (unit_offset),
    .reg_wdata     (unit_wdata),
    .reg_ack       (shift_ack),
    .reg_rdata     (shift_rdata),
    .mute          (mute),
    .bus_valid     (bus_valid),
    .bus_number    (bus_number),
    .bus_sample    (bus_sample),
    .bus_saturated (bus_saturated),
    .bus_muted     (bus_muted),
    .out_valid     (out_valid),
    .out_bus       (out_bus),
    .out_data      (out_data)
  );

  peak_meter u_peak_meter (
    .clk              (clk),
    .rst_n            (north_rst_n),
    .scan_en          (scan_en),
    .sample_valid     (bus_valid),
    .sample_bus       (bus_number),
    .sample_data      (bus_sample),
    .sample_saturated (bus_saturated),
    .sample_muted     (bus_muted),
    .reg_valid        (unit_valid),
    .reg_write        (unit_write),
    .reg_offset       (unit_offset),
    .reg_ack          (meter_ack),
    .reg_rdata        (meter_rdata)
  );

endmodule
