// ----------------------------------------------------------------------------
// ratio_servo.sv : per-input timing state, arrivals and frame pass
// ----------------------------------------------------------------------------
module ratio_servo
  import mix_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Frame pass
  input  logic         pass_start,
  input  logic [30:0]  pass_cutoff,
  input  logic [63:0]  input_enable,

  // Arrival records
  input  logic         arrival_valid,
  input  logic [5:0]   arrival_input,
  input  logic [30:0]  arrival_stamp,
  input  logic [5:0]   arrival_slot,
  output logic         arrival_ready,

  // Servo RAM
  output logic         ram_request,
  output logic         ram_write,
  output logic [5:0]   ram_address,
  output logic [255:0] ram_write_data,
  input  logic [255:0] ram_read_data,

  // Read positions for the resampler
  output logic         result_valid,
  output logic         result_silent,
  output logic [5:0]   result_base,
  output logic [5:0]   result_phase,
  output logic [9:0]   result_fraction,
  input  logic         result_ready,

  // Status
  output logic         lock_update,
  output logic [5:0]   lock_input,
  output logic         lock_value,
  output logic [1:0]   late_increment
);

  // --------------------------------------------------------------------------
  // Word layout
  // --------------------------------------------------------------------------
  localparam int MODE_LSB   = 0;
  localparam int NEWEST_LSB = 2;
  localparam int TIME_LSB   = 8;
  localparam int PERIOD_LSB = 47;
  localparam int PEND_LSB   = 71;
  localparam int PEND_BITS  = 38;
  localparam int CUT_VALID  = 185;
  localparam int CUT_LSB    = 186;

  localparam logic [38:0] ERROR_LIMIT  = 39'(ERROR_MAX * 256);
  localparam logic [25:0] PERIOD_FLOOR = 26'(PERIOD_MIN * 256);
  localparam logic [25:0] PERIOD_CEIL  = 26'(PERIOD_MAX * 256);

  localparam logic [1:0] MODE_IDLE  = 2'd0;
  localparam logic [1:0] MODE_FIRST = 2'd1;
  localparam logic [1:0] MODE_TRACK = 2'd2;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    S_IDLE,
    S_READ,
    S_EVAL,
    S_PICK,
    S_C1,
    S_C2,
    S_C3,
    S_C4,
    S_APPEND,
    S_N1,
    S_N2
  } state_t;

  state_t      state;
  logic        job_pass;
  logic [5:0]  job_input;
  logic [30:0] job_stamp;
  logic [5:0]  job_slot;
  logic [6:0]  pass_next;

  // Word fields
  logic [1:0]       mode;
  logic [5:0]       newest;
  logic [38:0]      ref_time;
  logic [23:0]      period;
  logic [2:0]       pend_valid;
  logic [2:0][30:0] pend_stamp;
  logic [2:0][5:0]  pend_slot;
  logic             cut_valid;
  logic [30:0]      cut_time;

  // Commit operands and results
  logic [2:0]  due;
  logic        late;
  logic [30:0] commit_stamp;
  logic [5:0]  commit_slot;
  logic [38:0] predicted;
  logic [30:0] interval;
  logic [38:0] error;
  logic        interval_ok;
  logic        lost;
  logic [38:0] time_next;
  logic [25:0] period_next;
  logic [38:0] elapsed;

  // Divider job
  logic        job_slot_free;
  logic        div_valid;
  logic        div_silent;
  logic        div_high;
  logic [23:0] div_remainder;

  // --------------------------------------------------------------------------
  // Job choice
  // --------------------------------------------------------------------------
  // Arrivals go first, because a burst of them holds back the sample port,
  // while a pass has time to spare. A pass job starts only while the
  // divider's slot is free, so that it never waits for the divider and
  // blocks arrivals.
  logic take_pass;
  logic take_arrival;

  assign take_arrival  = state == S_IDLE && arrival_valid;
  assign take_pass     = state == S_IDLE && !arrival_valid && !pass_next[6] && job_slot_free;
  assign arrival_ready = take_arrival;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_next <= 7'd64;
    else if (pass_start)
      pass_next <= '0;
    else if (take_pass)
      pass_next <= pass_next + 7'd1;
  end

  logic job_clock;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (take_pass || take_arrival),
    .test_enable (scan_en),
    .gated_clk   (job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (take_pass) begin
      job_pass  <= 1'b1;
      job_input <= pass_next[5:0];
    end else if (take_arrival) begin
      job_pass  <= 1'b0;
      job_input <= arrival_input;
      job_stamp <= arrival_stamp;
      job_slot  <= arrival_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic job_enabled;
  logic fast_arrival;

  // An arrival to a list with room is written back in the cycle the word is
  // read. A full list goes the long way through a commit.
  assign job_enabled  = input_enable[job_input];
  assign fast_arrival = state == S_READ && !job_pass
                        && !ram_read_data[PEND_LSB + 2*PEND_BITS + 37];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE:
          if (take_pass || take_arrival)
            state <= S_READ;
        S_READ:
          state <= fast_arrival ? S_IDLE : S_EVAL;
        S_EVAL:
          if (job_pass)
            state <= job_enabled ? S_PICK : S_IDLE;
          else
            state <= S_C1;
        S_PICK:
          state <= (due != 3'b000) ? S_C1 : S_N1;
        S_C1:
          state <= S_C2;
        S_C2:
          state <= S_C3;
        S_C3:
          state <= S_C4;
        S_C4:
          state <= job_pass ? S_PICK : S_APPEND;
        S_APPEND:
          state <= S_IDLE;
        S_N1:
          state <= S_N2;
        S_N2:
          state <= S_IDLE;
        default:
          state <= S_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------
  // Times wrap, so a stamp is earlier when the difference is negative
  function automatic logic earlier(logic [30:0] stamp, logic [30:0] reference);
    return $signed(31'(stamp - reference)) < 31'sd0;
  endfunction

  logic late_now;
  logic word_load;
  logic word_clock;

  assign late_now  = cut_valid && earlier(job_stamp, cut_time);
  assign word_load = state == S_READ || state == S_EVAL || state == S_PICK || state == S_C4;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    case (state)
      S_READ: begin
        mode      <= ram_read_data[MODE_LSB +: 2];
        newest    <= ram_read_data[NEWEST_LSB +: 6];
        ref_time  <= ram_read_data[TIME_LSB +: 39];
        period    <= ram_read_data[PERIOD_LSB +: 24];
        cut_valid <= ram_read_data[CUT_VALID];
        cut_time  <= ram_read_data[CUT_LSB +: 31];
        for (int entry = 0; entry < 3; entry++) begin
          pend_valid[entry] <= ram_read_data[PEND_LSB + PEND_BITS*entry + 37];
          pend_stamp[entry] <= ram_read_data[PEND_LSB + PEND_BITS*entry + 6 +: 31];
          pend_slot[entry]  <= ram_read_data[PEND_LSB + PEND_BITS*entry +: 6];
        end
      end

      S_EVAL: begin
        for (int entry = 0; entry < 3; entry++)
          due[entry] <= pend_valid[entry] && earlier(pend_stamp[entry], pass_cutoff);
        late <= late_now;
        // A full list commits its oldest entry first
        commit_stamp <= pend_stamp[0];
        commit_slot  <= pend_slot[0];
      end

      S_PICK: begin
        if (due[0]) begin
          commit_stamp  <= pend_stamp[0];
          commit_slot   <= pend_slot[0];
          due[0]        <= 1'b0;
          pend_valid[0] <= 1'b0;
        end else if (due[1]) begin
          commit_stamp  <= pend_stamp[1];
          commit_slot   <= pend_slot[1];
          due[1]        <= 1'b0;
          pend_valid[1] <= 1'b0;
        end else if (due[2]) begin
          commit_stamp  <= pend_stamp[2];
          commit_slot   <= pend_slot[2];
          due[2]        <= 1'b0;
          pend_valid[2] <= 1'b0;
        end
      end

      S_C4: begin
        newest <= commit_slot;
        case (mode)
          MODE_IDLE: begin
            mode     <= MODE_FIRST;
            ref_time <= {commit_stamp, 8'h00};
          end
          MODE_FIRST: begin
            ref_time <= {commit_stamp, 8'h00};
            if (interval_ok) begin
              mode   <= MODE_TRACK;
              period <= {interval[15:0], 8'h00};
            end
          end
          default: begin
            if (lost) begin
              mode     <= MODE_FIRST;
              ref_time <= {commit_stamp, 8'h00};
            end else begin
              ref_time <= time_next;
              if ($signed(period_next) < $signed(PERIOD_FLOOR))
                period <= PERIOD_FLOOR[23:0];
              else if ($signed(period_next) > $signed(PERIOD_CEIL))
                period <= PERIOD_CEIL[23:0];
              else
                period <= period_next[23:0];
            end
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Commit and pass arithmetic
  // --------------------------------------------------------------------------
  // These registers load without a state decode. Their operands hold from
  // S_C1 to S_C4 and through S_N1, so each step finds the result of the one
  // before.
  //
  // They are three levels deep and change only after the word register or
  // the pass cutoff has changed, so they are clocked for three cycles after a
  // word load and while pass_start marks a new cutoff. Outside that window
  // each already holds what it would load.
  logic [2:0] settle;
  logic       arithmetic_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= '0;
    else
      settle <= {settle[1:0], word_load};
  end

  clock_gate u_arithmetic_gate (
    .clk         (clk),
    .enable      (settle != 3'b000 || pass_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (arithmetic_clock)
  );

  always_ff @(posedge arithmetic_clock) begin
    predicted   <= ref_time + 39'(period);
    interval    <= commit_stamp - ref_time[38:8];
    error       <= {commit_stamp, 8'h00} - predicted;
    interval_ok <= interval >= 31'(PERIOD_MIN) && interval <= 31'(PERIOD_MAX);
    lost        <= $signed(error) > $signed(ERROR_LIMIT) || $signed(error) < -$signed(ERROR_LIMIT);
    time_next   <= predicted + {{3{error[38]}}, error[38:3]};
    period_next <= {2'b00, period} + error[32:7];
    elapsed     <= {pass_cutoff, 8'h00} - ref_time;
  end

  // --------------------------------------------------------------------------
  // Word written back
  // --------------------------------------------------------------------------
  logic [2:0]       packed_valid;
  logic [2:0][30:0] packed_stamp;
  logic [2:0][5:0]  packed_slot;
  logic [255:0]     word;

  // Keep the remaining entries in order at the front of the list
  always_comb begin
    int position;
    packed_valid = '0;
    packed_stamp = pend_stamp;
    packed_slot  = pend_slot;
    position     = 0;
    for (int entry = 0; entry < 3; entry++) begin
      if (pend_valid[entry]) begin
        packed_valid[position] = 1'b1;
        packed_stamp[position] = pend_stamp[entry];
        packed_slot[position]  = pend_slot[entry];
        position               = position + 1;
      end
    end

    // After the oldest has left a full list, the arrival goes last
    if (state == S_APPEND) begin
      packed_valid = 3'b111;
      packed_stamp = {job_stamp, pend_stamp[2], pend_stamp[1]};
      packed_slot  = {job_slot, pend_slot[2], pend_slot[1]};
    end

    word                           = '0;
    word[MODE_LSB +: 2]            = mode;
    word[NEWEST_LSB +: 6]          = newest;
    word[TIME_LSB +: 39]           = ref_time;
    word[PERIOD_LSB +: 24]         = period;
    for (int entry = 0; entry < 3; entry++) begin
      word[PEND_LSB + PEND_BITS*entry + 37]     = packed_valid[entry];
      word[PEND_LSB + PEND_BITS*entry + 6 +: 31] = packed_stamp[entry];
      word[PEND_LSB + PEND_BITS*entry +: 6]      = packed_slot[entry];
    end
    word[CUT_VALID]                = cut_valid;
    word[CUT_LSB +: 31]            = cut_time;
    if (state == S_N1) begin
      word[CUT_VALID]     = 1'b1;
      word[CUT_LSB +: 31] = pass_cutoff;
    end
    // A disabled input keeps only the cutoff of its pass
    if (state == S_EVAL && job_pass) begin
      word                = '0;
      word[CUT_VALID]     = 1'b1;
      word[CUT_LSB +: 31] = pass_cutoff;
    end
  end

  // Arrival into a list with room, straight from the RAM's output
  logic [255:0] appended;

  always_comb begin
    appended = ram_read_data;
    if (!ram_read_data[PEND_LSB + 37])
      appended[PEND_LSB +: PEND_BITS] = {1'b1, job_stamp, job_slot};
    else if (!ram_read_data[PEND_LSB + PEND_BITS + 37])
      appended[PEND_LSB + PEND_BITS +: PEND_BITS] = {1'b1, job_stamp, job_slot};
    else
      appended[PEND_LSB + 2*PEND_BITS +: PEND_BITS] = {1'b1, job_stamp, job_slot};
  end

  // --------------------------------------------------------------------------
  // RAM port
  // --------------------------------------------------------------------------
  logic write_now;

  assign write_now = (state == S_EVAL && job_pass && !job_enabled)
                     || fast_arrival
                     || state == S_APPEND
                     || state == S_N1;

  assign ram_request    = take_pass || take_arrival || write_now;
  assign ram_write      = write_now;
  assign ram_address    = write_now ? job_input : (take_pass ? pass_next[5:0] : arrival_input);
  assign ram_write_data = fast_arrival ? appended : word;

  // --------------------------------------------------------------------------
  // Read position job
  // --------------------------------------------------------------------------
  logic [38:0] elapsed_clamped;
  logic        beyond;
  logic [24:0] twice_period;
  logic        stalled;
  // Bit 24 of a kept difference is zero, because the elapsed time is below
  // twice the period
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] over_once;
  /* verilator lint_on UNUSEDSIGNAL */

  assign elapsed_clamped = elapsed[38] ? '0 : elapsed;
  assign beyond          = |elapsed_clamped[38:25];
  assign twice_period    = {period, 1'b0};
  assign stalled         = beyond || elapsed_clamped[24:0] >= twice_period;
  assign over_once       = {1'b0, elapsed_clamped[24:0]} - {2'b00, period};

  always_comb begin
    div_valid     = 1'b0;
    div_silent    = 1'b1;
    div_high      = !over_once[25];
    div_remainder = over_once[25] ? elapsed_clamped[23:0] : over_once[23:0];
    if (state == S_EVAL && job_pass && !job_enabled) begin
      div_valid = 1'b1;
    end else if (state == S_N2) begin
      div_valid  = 1'b1;
      div_silent = mode != MODE_TRACK || stalled;
    end
  end

  servo_divider u_divider (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .job_window      (state == S_EVAL || state == S_N2),
    .job_valid       (div_valid),
    .job_silent      (div_silent),
    .job_high        (div_high),
    .job_remainder   (div_remainder),
    .job_divisor     (period),
    .job_newest      (newest),
    .job_slot_free   (job_slot_free),
    .result_valid    (result_valid),
    .result_silent   (result_silent),
    .result_base     (result_base),
    .result_phase    (result_phase),
    .result_fraction (result_fraction),
    .result_ready    (result_ready)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic late_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_update    <= 1'b0;
      late_check     <= 1'b0;
      late_increment <= '0;
    end else begin
      lock_update    <= div_valid;
      late_check     <= fast_arrival;
      late_increment <= '0;
      if (late_check)
        late_increment <= {1'b0, late_now};
      else if (state == S_APPEND)
        late_increment <= late ? 2'd2 : 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    lock_input <= job_input;
    lock_value <= div_valid && !div_silent;
  end

endmodule
