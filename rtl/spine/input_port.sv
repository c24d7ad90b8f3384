// ----------------------------------------------------------------------------
// input_port.sv : sample skid buffer and broadcast to the slices
// ----------------------------------------------------------------------------
module input_port
  import mix_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [63:0]              in_data,
  output logic                     in_ready,

  output logic [NUM_SLICES-1:0]    smp_valid,
  output logic [NUM_SLICES*6-1:0]  smp_input,
  output logic [NUM_SLICES*24-1:0] smp_sample,
  output logic [NUM_SLICES*31-1:0] smp_time,
  input  logic [NUM_SLICES-1:0]    smp_full,

  output logic [NUM_SLICES-1:0]    slice_ready,
  output logic                     all_ready
);

  // Registers from the dispatch decision to the slice pin (dispatch, trunk,
  // half, row) and from the pin back to the decision. Together they must
  // not exceed FULL_MARGIN, because every beat sent before smp_full is seen
  // can still arrive after it rose.
  localparam int BEAT_STAGES        = 4;
  localparam int FULL_RETURN_STAGES = FULL_MARGIN - BEAT_STAGES;
  localparam int BEAT_WIDTH         = 61;

  // Cycles from the engine reset to the first return of the slices' reset
  // value of smp_full: reset pipeline, slice register and return pipeline
  localparam int HOLDOFF = RESET_PIPE_STAGES + 1 + FULL_RETURN_STAGES;

  logic                    accept;
  logic                    pop;
  logic                    head_free;
  logic [2:0]              next_slice;
  logic [NUM_SLICES-1:0]   head_onehot;
  logic [BEAT_WIDTH-1:0]   in_beat;
  logic [BEAT_WIDTH-1:0]   skid_beat;
  logic                    skid_valid_next;

  logic                    head_valid;
  logic [BEAT_WIDTH-1:0]   head_data;
  logic                    skid_valid;
  logic [63:0]             skid_data;

  logic [NUM_SLICES-1:0]   dispatch_valid;
  logic [BEAT_WIDTH-1:0]   dispatch_data;
  logic [NUM_SLICES*BEAT_WIDTH-1:0] beat_out;

  logic [NUM_SLICES-1:0]   full_seen;
  logic [HOLDOFF-1:0]      holdoff;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  assign next_slice      = skid_valid ? skid_data[32:30] : in_data[32:30];

  // Stamp, input within the slice, sample
  assign in_beat         = {in_data[63:33], in_data[29:24], in_data[23:0]};
  assign skid_beat       = {skid_data[63:33], skid_data[29:24], skid_data[23:0]};

  // A beat whose slice is full waits at the head and holds back the beats
  // behind it, whatever their slice. This head-of-line blocking is accepted.
  assign accept          = in_valid & in_ready;
  assign pop             = head_valid & ~|(head_onehot & full_seen);
  assign head_free       = ~head_valid | pop;
  assign skid_valid_next = ~head_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= all_ready & ~skid_valid_next;
    end
  end

  // The head's slice is kept decoded to shorten the full check. An empty
  // skid register follows the input, so its load does not wait for pop.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data   <= skid_valid ? skid_beat : in_beat;
      head_onehot <= NUM_SLICES'(1) << next_slice;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch and broadcast
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid <= pop ? head_onehot : '0;
    end
  end

  // The head is stable while it waits, so the copy needs no enable
  always_ff @(posedge clk) begin
    dispatch_data <= head_data;
  end

  broadcast_tree #(
    .WIDTH (BEAT_WIDTH)
  ) u_tree (
    .clk       (clk),
    .valid_in  (dispatch_valid),
    .data_in   (dispatch_data),
    .valid_out (smp_valid),
    .data_out  (beat_out)
  );

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      smp_time[s*31 +: 31]   = beat_out[s*BEAT_WIDTH + 30 +: 31];
      smp_input[s*6 +: 6]    = beat_out[s*BEAT_WIDTH + 24 +: 6];
      smp_sample[s*24 +: 24] = beat_out[s*BEAT_WIDTH +: 24];
    end
  end

  // --------------------------------------------------------------------------
  // Intake state of the slices
  // --------------------------------------------------------------------------
  pipe_delay #(
    .WIDTH  (NUM_SLICES),
    .STAGES (FULL_RETURN_STAGES)
  ) u_full_pipe (
    .clk (clk),
    .d   (smp_full),
    .q   (full_seen)
  );

  // smp_full is not trusted until the slices' own reset has come back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else begin
      holdoff <= {holdoff[HOLDOFF-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= '0;
      all_ready   <= 1'b0;
    end else begin
      if (holdoff[HOLDOFF-1]) begin
        slice_ready <= slice_ready | ~full_seen;
      end
      all_ready <= &slice_ready;
    end
  end

endmodule
