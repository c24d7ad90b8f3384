// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizers and reset pipelines
// ----------------------------------------------------------------------------
module reset_sync
  import mix_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  scan_mode,
  output logic                  engine_early_n,
  output logic                  engine_rst_n,
  output logic                  north_rst_n,
  output logic [NUM_SLICES-1:0] slice_rst_n,
  output logic                  port_rst_n
);

  logic engine_synced_n;
  logic engine_delayed_n;
  logic port_synced_n;

  // Engine domain
  sync_2ff u_engine_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (engine_synced_n)
  );

  assign engine_early_n = scan_mode ? rst_n : engine_synced_n;

  // The engine logic takes the reset one cycle after the synchronizer, so
  // that in_epoch can be a register that knows the release a cycle ahead
  always_ff @(posedge clk) begin
    engine_delayed_n <= engine_synced_n;
  end

  assign engine_rst_n = scan_mode ? rst_n : engine_delayed_n;

  // Register port domain
  sync_2ff u_port_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (port_synced_n)
  );

  assign port_rst_n = scan_mode ? reg_rst_n : port_synced_n;

  // Spine units north of the south band take the reset two cycles late,
  // so that it needs no single-cycle path up the spine
  pipe_delay #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_north_pipe (
    .clk (clk),
    .d   (engine_rst_n),
    .q   (north_rst_n)
  );

  // Slices, equal depth to every slice
  pipe_delay #(
    .WIDTH  (NUM_SLICES),
    .STAGES (RESET_PIPE_STAGES)
  ) u_slice_pipe (
    .clk (clk),
    .d   ({NUM_SLICES{engine_rst_n}}),
    .q   (slice_rst_n)
  );

endmodule
