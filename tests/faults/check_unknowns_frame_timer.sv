// ----------------------------------------------------------------------------
// check_unknowns_frame_timer.sv : frame timer without the frame phase reset
// ----------------------------------------------------------------------------
// Fails: make check-unknowns UNKNOWNS_SWAP=rtl/spine/frame_timer.sv=tests/faults/check_unknowns_frame_timer.sv
module frame_timer
  import mix_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_early_n,
  input  logic                  rst_n,
  output logic                  in_epoch,
  output logic [NUM_SLICES-1:0] frame_start,
  output logic [31:0]           frame_count
);

  logic [30:0] time_base;
  logic [12:0] countdown;
  logic [1:0]  frame_phase;
  logic        start;

  // Time base, zero in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_base <= '0;
    end else begin
      time_base <= time_base + 31'd1;
    end
  end

  // Epoch, in the first cycle out of reset and when the time base wraps.
  // rst_early_n shows the release one cycle ahead of rst_n.
  always_ff @(posedge clk) begin
    in_epoch <= rst_early_n & (~rst_n | (&time_base));
  end

  // Frame lengths 5208, 5208, 5209 in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown   <= 13'(FIRST_FRAME);
      start       <= 1'b0;
    end else begin
      start <= (countdown == 13'd1);
      if (countdown == 13'd1) begin
        countdown   <= (frame_phase == 2'd2) ? 13'(FRAME_SHORT + 1) : 13'(FRAME_SHORT);
        frame_phase <= (frame_phase == 2'd2) ? 2'd0 : frame_phase + 2'd1;
      end else begin
        countdown <= countdown - 13'd1;
      end
    end
  end

  // Frames started since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (start) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Equal depth to every slice
  pipe_delay #(
    .WIDTH  (NUM_SLICES),
    .STAGES (FRAME_PIPE_STAGES)
  ) u_start_pipe (
    .clk (clk),
    .d   ({NUM_SLICES{start}}),
    .q   (frame_start)
  );

endmodule
