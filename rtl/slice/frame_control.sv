// ----------------------------------------------------------------------------
// frame_control.sv : slice time base, frame passes and load
// ----------------------------------------------------------------------------
module frame_control
  import mix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        frame_start,

  // Pass
  output logic        pass_start,
  output logic [30:0] pass_cutoff,
  output logic        pass_parity,
  input  logic        pass_done,

  // Crosspoint: ping-pong RAM of the frame just ended
  output logic        mix_parity,

  // Load
  output logic        overrun,
  output logic [12:0] busy_last,
  output logic [12:0] busy_most
);

  // --------------------------------------------------------------------------
  // Time base
  // --------------------------------------------------------------------------
  // The count is kept as the cutoff of a frame whose frame_start falls in this
  // cycle, T - FRAME_PIPE_STAGES - CUTOFF_LAG, so that a frame start only
  // copies it. The slice's own reset ends one cycle after the port's.
  localparam logic [30:0] CUTOFF_AT_RESET = 31'(RESET_PIPE_STAGES + 1 - FRAME_PIPE_STAGES - CUTOFF_LAG);

  logic [30:0] cutoff_now;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cutoff_now <= CUTOFF_AT_RESET;
    else
      cutoff_now <= cutoff_now + 31'd1;
  end

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  logic        frame_parity;
  logic        pass_active;
  logic [12:0] busy_count;
  logic        cutoff_clock;
  logic        load_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_parity <= 1'b1;
      pass_active  <= 1'b0;
      pass_start   <= 1'b0;
      pass_parity  <= 1'b0;
      overrun      <= 1'b0;
      busy_count   <= '0;
    end else begin
      pass_start <= 1'b0;
      overrun    <= 1'b0;

      if (frame_start)
        frame_parity <= !frame_parity;

      // A pass still running at a frame start is an overrun, and the new
      // frame's pass is skipped
      if (frame_start && ready) begin
        if (pass_active) begin
          overrun <= 1'b1;
        end else begin
          pass_active <= 1'b1;
          pass_start  <= 1'b1;
          pass_parity <= !frame_parity;
        end
      end

      // Busy cycles from the frame start to the last ping-pong write
      if (frame_start && ready && !pass_active)
        busy_count <= 13'd1;
      else if (pass_active && busy_count != '1)
        busy_count <= busy_count + 13'd1;

      if (pass_done)
        pass_active <= 1'b0;
    end
  end

  // Cutoff of the pass
  clock_gate u_cutoff_gate (
    .clk         (clk),
    .enable      (frame_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cutoff_clock)
  );

  always_ff @(posedge cutoff_clock) begin
    if (!rst_n)
      pass_cutoff <= '0;
    else if (frame_start && ready && !pass_active)
      pass_cutoff <= cutoff_now;
  end

  // Load of the last pass and the busiest
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (pass_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (!rst_n) begin
      busy_last <= '0;
      busy_most <= '0;
    end else begin
      busy_last <= busy_count;
      if (busy_count > busy_most)
        busy_most <= busy_count;
    end
  end

  // The crosspoint latches the parity at the frame start
  assign mix_parity = frame_parity;

endmodule
