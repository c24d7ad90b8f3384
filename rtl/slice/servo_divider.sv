// ----------------------------------------------------------------------------
// servo_divider.sv : serial read-position divider and result queue
// ----------------------------------------------------------------------------
module servo_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Job from the servo pass. job_window is high in every cycle in which
  // job_valid can be, and is decoded from the servo's state alone.
  input  logic        job_window,
  input  logic        job_valid,
  input  logic        job_silent,
  input  logic        job_high,
  input  logic [23:0] job_remainder,
  input  logic [23:0] job_divisor,
  input  logic [5:0]  job_newest,
  output logic        job_slot_free,

  // Read positions in input order
  output logic        result_valid,
  output logic        result_silent,
  output logic [5:0]  result_base,
  output logic [5:0]  result_phase,
  output logic [9:0]  result_fraction,
  input  logic        result_ready
);

  // --------------------------------------------------------------------------
  // Job slot
  // --------------------------------------------------------------------------
  logic        slot_valid;
  logic        slot_silent;
  logic        slot_high;
  logic [23:0] slot_remainder;
  logic [23:0] slot_divisor;
  logic [5:0]  slot_newest;
  logic        slot_take;
  logic        slot_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= 1'b0;
    else if (job_valid)
      slot_valid <= 1'b1;
    else if (slot_take)
      slot_valid <= 1'b0;
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (job_window),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (job_valid) begin
      slot_silent    <= job_silent;
      slot_high      <= job_high;
      slot_remainder <= job_remainder;
      slot_divisor   <= job_divisor;
      slot_newest    <= job_newest;
    end
  end

  assign job_slot_free = !slot_valid;

  // --------------------------------------------------------------------------
  // Restoring division, one quotient bit per cycle
  // --------------------------------------------------------------------------
  logic        busy;
  logic [3:0]  step;
  logic        silent;
  logic        high;
  logic [23:0] remainder;
  logic [23:0] divisor;
  logic [14:0] quotient;
  logic [5:0]  newest;
  logic        last_step;
  logic        finish;
  logic        queue_space;

  logic [24:0] doubled;
  // Bit 24 of a kept difference is zero, because the remainder stays below
  // the divisor
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        quotient_bit;
  logic [15:0] quotient_next;
  logic        divide_clock;

  assign doubled       = {remainder, 1'b0};
  assign difference    = {1'b0, doubled} - {2'b00, divisor};
  assign quotient_bit  = !difference[25];
  assign quotient_next = {quotient, quotient_bit};

  assign last_step = busy && (silent || step == 4'd15);
  assign finish    = last_step && queue_space;
  assign slot_take = slot_valid && (!busy || finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (slot_take) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (slot_valid || busy),
    .test_enable (scan_en),
    .gated_clk   (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    if (slot_take) begin
      step      <= '0;
      silent    <= slot_silent;
      high      <= slot_high;
      remainder <= slot_remainder;
      divisor   <= slot_divisor;
      newest    <= slot_newest;
      quotient  <= '0;
    end else if (busy && !silent && !last_step) begin
      step      <= step + 4'd1;
      remainder <= quotient_bit ? difference[23:0] : doubled[23:0];
      quotient  <= quotient_next[14:0];
    end
  end

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------
  logic [1:0]       queue_count;
  logic             queue_pop;
  logic [1:0][22:0] queue_entry;
  logic [22:0]      finished;
  logic             queue_clock;

  // A silent input reads from slot 0, so that no unknown address reaches a bank
  assign finished = silent ? {1'b1, 22'd0} : {1'b0, 6'(newest - 6'd2 + 6'(high)), quotient_next};

  assign queue_space = queue_count != 2'd2;
  assign queue_pop   = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= queue_count + 2'(finish) - 2'(queue_pop);
  end

  // Entry 0 is the head
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (finish || queue_pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (queue_pop)
      queue_entry[0] <= queue_entry[1];
    if (finish) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))
        queue_entry[0] <= finished;
      else
        queue_entry[1] <= finished;
    end
  end

  assign result_valid    = queue_count != 2'd0;
  assign result_silent   = queue_entry[0][22];
  assign result_base     = queue_entry[0][21:16];
  assign result_phase    = queue_entry[0][15:10];
  assign result_fraction = queue_entry[0][9:0];

endmodule
