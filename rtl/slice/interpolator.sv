// ----------------------------------------------------------------------------
// interpolator.sv : phase interpolation, rounding and saturation
// ----------------------------------------------------------------------------
module interpolator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Filter sums of one input
  input  logic        start,
  // Only bits 52 to 18 of a sum are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [52:0] sum_low,
  input  logic [52:0] sum_high,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        silent,
  input  logic [9:0]  fraction,
  input  logic [5:0]  index,

  // Resampled sample
  output logic        write,
  output logic [5:0]  address,
  output logic [27:0] sample
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DIFF,
    S_MULTIPLY,
    S_SUM,
    S_ROUND,
    S_WRITE
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [34:0] low;
  logic [34:0] high;
  logic [35:0] difference;
  logic [45:0] scaled;
  logic [9:0]  weight;
  logic [36:0] interpolated;
  logic [27:0] rounded;
  logic        muted;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      write <= 1'b0;
    end else begin
      // Write strobe, high in S_WRITE
      write <= state == S_ROUND;
      case (state)
        S_IDLE:
          if (start)
            state <= S_DIFF;
        S_DIFF:
          state <= S_MULTIPLY;
        S_MULTIPLY:
          if (step == 4'd9)
            state <= S_SUM;
        S_SUM:
          state <= S_ROUND;
        S_ROUND:
          state <= S_WRITE;
        default:
          state <= S_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------
  // Only the operands and the product have loads. The difference, the
  // interpolated value and the rounded sample load in every busy cycle,
  // because their operands hold while the next step reads them.
  logic        multiplying;
  logic        take;
  logic        busy;
  logic        operand_clock;
  logic        busy_clock;
  logic [32:0] shifted;

  assign take    = state == S_IDLE && start;
  assign shifted = 33'(($signed(interpolated) + 37'sd8) >>> 4);

  always_ff @(posedge clk) begin
    if (!rst_n)
      multiplying <= 1'b0;
    else
      multiplying <= state == S_DIFF || (state == S_MULTIPLY && step != 4'd9);
  end

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    low     <= sum_low[52:18];
    high    <= sum_high[52:18];
    muted   <= silent;
    address <= index;
  end

  always_ff @(posedge clk) begin
    if (take)
      weight <= fraction;
    else if (multiplying)
      weight <= {weight[8:0], 1'b0};
  end

  // In an idle cycle every register below already holds what it would load,
  // because the step and the product were cleared in the last busy cycle.
  // The reset clocks them too, so that they start cleared as before.
  assign busy = state != S_IDLE || !rst_n;

  clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (busy_clock)
  );

  // Product of difference and fraction, most significant bit first
  always_ff @(posedge busy_clock) begin
    if (multiplying) begin
      scaled <= {scaled[44:0], 1'b0} + (weight[9] ? {{10{difference[35]}}, difference} : 46'd0);
      step   <= step + 4'd1;
    end else begin
      scaled <= '0;
      step   <= '0;
    end
  end

  always_ff @(posedge busy_clock) begin
    difference   <= {high[34], high} - {low[34], low};
    interpolated <= {{2{low[34]}}, low} + {scaled[45], scaled[45:10]};
    if ($signed(shifted) > 33'sd134217727)
      rounded <= 28'h7FF_FFFF;
    else if ($signed(shifted) < -33'sd134217728)
      rounded <= 28'h800_0000;
    else
      rounded <= shifted[27:0];
  end

  assign sample = muted ? 28'd0 : rounded;

endmodule
