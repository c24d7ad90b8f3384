// ----------------------------------------------------------------------------
// resampler.sv : polyphase resampler with linear interpolation
// ----------------------------------------------------------------------------
module resampler #(
  parameter int NUM_MULTS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Pass
  input  logic               pass_start,
  input  logic               pass_parity,
  output logic               pass_done,

  // Read positions from the servo
  input  logic               position_valid,
  input  logic               position_silent,
  input  logic [5:0]         position_base,
  input  logic [5:0]         position_phase,
  input  logic [9:0]         position_fraction,
  output logic               position_ready,

  // History taps
  output logic               tap_read,
  output logic [1:0]         tap_bank,
  output logic [7:0]         tap_address,
  input  logic [3:0][127:0]  hist_read_data,

  // Coefficients
  output logic               coef_read,
  output logic [7:0]         coef_address_even,
  output logic [7:0]         coef_address_odd,
  input  logic [127:0]       coef_read_even,
  input  logic [127:0]       coef_read_odd,

  // Ping-pong write
  output logic               result_write,
  output logic               result_select,
  output logic [5:0]         result_address,
  output logic [27:0]        result_data
);

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  // Eight products per group of four taps. A group takes GROUP_CYCLES cycles
  // and an input eight groups. Words 0 and 1 are read back to back, then one
  // word per group, so each group finds its two words in place.
  localparam int GROUP_CYCLES = (8 + NUM_MULTS - 1) / NUM_MULTS;
  localparam int INPUT_CYCLES = 8 * GROUP_CYCLES;

  function automatic logic [63:0] read_cycles();
    logic [63:0] mask;
    mask    = '0;
    mask[0] = 1'b1;
    for (int word = 1; word <= 8; word++)
      mask[1 + (word - 1) * GROUP_CYCLES] = 1'b1;
    return mask;
  endfunction

  function automatic bit lane_has_side(int lane, int side);
    bit found;
    found = 1'b0;
    for (int cycle = 0; cycle < GROUP_CYCLES; cycle++) begin
      if (cycle * NUM_MULTS + lane < 8 && (cycle * NUM_MULTS + lane) % 2 == side)
        found = 1'b1;
    end
    return found;
  endfunction

  localparam logic [63:0] READ_AT = read_cycles();

  // --------------------------------------------------------------------------
  // Input sequence
  // --------------------------------------------------------------------------
  logic       parity;
  logic [6:0] started;
  logic       running;
  logic [5:0] count;
  logic [5:0] current_input;
  logic [5:0] current_base;
  logic [5:0] current_phase;
  logic [3:0] word_number;
  logic       begin_input;
  logic       period_end;

  assign period_end     = count == 6'(INPUT_CYCLES - 1);
  assign begin_input    = !started[6] && position_valid && (!running || period_end);
  assign position_ready = begin_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 7'd64;
      running <= 1'b0;
      count   <= '0;
    end else begin
      if (pass_start)
        started <= '0;
      else if (begin_input)
        started <= started + 7'd1;

      if (begin_input) begin
        running <= 1'b1;
        count   <= '0;
      end else if (running) begin
        if (period_end)
          running <= 1'b0;
        count <= count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start)
      parity <= pass_parity;
  end

  // Tap reads, newest word first. The request leaves from registers, so
  // that the bank arbitration starts at a flop.
  logic [3:0] top_word;
  logic       tap_next;

  assign top_word = current_base[5:2] + 4'(current_base[1:0] == 2'd3);
  assign tap_next = running && READ_AT[count];

  always_ff @(posedge clk) begin
    if (begin_input)
      word_number <= '0;
    else if (tap_next)
      word_number <= word_number + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_read <= 1'b0;
    else
      tap_read <= tap_next;
  end

  // --------------------------------------------------------------------------
  // Word and coefficient reads
  // --------------------------------------------------------------------------
  // The slot of sample x[b] within the two words of a group, less one
  logic [1:0] current_shift;

  assign current_shift = (current_base[1:0] == 2'd3) ? 2'd3 : 2'd2 - current_base[1:0];

  logic [3:0] tap_word;
  logic [5:0] tap_phase;
  logic [1:0] tap_shift;
  logic       read1_valid;
  logic [3:0] read1_word;
  logic [1:0] read1_bank;
  logic [5:0] read1_phase;
  logic [1:0] read1_shift;
  logic       read2_valid;
  logic [3:0] read2_word;
  logic       read2_odd;
  logic       read2_last;
  logic [1:0] read2_shift;

  always_ff @(posedge clk) begin
    tap_bank    <= current_input[1:0];
    tap_address <= {current_input[5:2], top_word - word_number};
    tap_word    <= word_number;
    tap_phase   <= current_phase;
    tap_shift   <= current_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= tap_read;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_word  <= tap_word;
    read1_bank  <= tap_bank;
    read1_phase <= tap_phase;
    read1_shift <= tap_shift;
    read2_word  <= read1_word;
    read2_odd   <= read1_phase[0];
    read2_last  <= read1_phase == 6'd63;
    read2_shift <= read1_shift;
  end

  // Phase p and p + 1 lie in opposite RAMs. Phase 63 meets phase 0 through
  // the wrap of the even RAM's row.
  logic [2:0] read1_group;

  assign read1_group       = 3'(read1_word - 4'd1);
  assign coef_read         = read1_valid && read1_word != 4'd0;
  assign coef_address_even = {read1_phase[5:1] + 5'(read1_phase[0]), read1_group};
  assign coef_address_odd  = {read1_phase[5:1], read1_group};

  // Bank select, then the first register
  logic [3:0][23:0] hist_word;
  logic [3:0][23:0] prev_word;
  logic             hist_clock;
  logic             prev_clock;

  clock_gate u_hist_gate (
    .clk         (clk),
    .enable      (read1_valid),
    .test_enable (scan_en),
    .gated_clk   (hist_clock)
  );

  always_ff @(posedge hist_clock)
    hist_word <= hist_read_data[read1_bank][95:0];

  clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (read2_valid),
    .test_enable (scan_en),
    .gated_clk   (prev_clock)
  );

  always_ff @(posedge prev_clock)
    prev_word <= hist_word;

  // --------------------------------------------------------------------------
  // Operands of one group
  // --------------------------------------------------------------------------
  logic             load_group;
  logic [7:0][23:0] stream;
  logic [4:0][23:0] aligned;
  logic [3:0][23:0] coef_low;
  logic [3:0][23:0] coef_high;
  logic [3:0][23:0] taps_low;
  logic [3:0][23:0] taps_high;
  logic             group_clock;

  assign load_group = read2_valid && read2_word != 4'd0;

  // Newest slot first: stream index k holds slot (top slot - k)
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      stream[position]     = prev_word[3 - position];
      stream[position + 4] = hist_word[3 - position];
    end
    for (int tap = 0; tap < 5; tap++)
      aligned[tap] = stream[read2_shift + 3'(tap)];
  end

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (load_group),
    .test_enable (scan_en),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      coef_low[lane]  <= read2_odd ? coef_read_odd[32*lane +: 24] : coef_read_even[32*lane +: 24];
      coef_high[lane] <= read2_odd ? coef_read_even[32*lane +: 24] : coef_read_odd[32*lane +: 24];
      taps_low[lane]  <= aligned[lane + 1];
      taps_high[lane] <= read2_last ? aligned[lane] : aligned[lane + 1];
    end
  end

  // --------------------------------------------------------------------------
  // Product sequence
  // --------------------------------------------------------------------------
  logic       product_active;
  logic [2:0] product_cycle;
  logic [2:0] product_group;
  logic       product_first;
  logic       product_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_active <= 1'b0;
      product_cycle  <= '0;
      product_group  <= '0;
    end else if (load_group) begin
      product_active <= 1'b1;
      product_cycle  <= '0;
      product_group  <= 3'(read2_word - 4'd1);
    end else if (product_active) begin
      if (product_cycle == 3'(GROUP_CYCLES - 1))
        product_active <= 1'b0;
      product_cycle <= product_cycle + 3'd1;
    end
  end

  assign product_first = product_active && product_group == 3'd0 && product_cycle == 3'd0;
  assign product_last  = product_active && product_group == 3'd7 && product_cycle == 3'(GROUP_CYCLES - 1);

  // Control follows the multiplier: one cycle of operand register, three of
  // multiplier
  logic [3:0] first_delay;
  logic [4:0] last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      first_delay <= {first_delay[2:0], product_first};
      last_delay  <= {last_delay[3:0], product_last};
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers and accumulators
  // --------------------------------------------------------------------------
  // Even products feed the sum of phase p, odd ones that of phase p + 1
  logic [NUM_MULTS-1:0][52:0] sum_low;
  logic [NUM_MULTS-1:0][52:0] sum_high;

  for (genvar lane = 0; lane < NUM_MULTS; lane++) begin : g_lane
    localparam bit HAS_LOW  = lane_has_side(lane, 0);
    localparam bit HAS_HIGH = lane_has_side(lane, 1);

    logic [2:0]  product_index;
    logic        lane_valid;
    logic [23:0] operand_coef;
    logic [23:0] operand_tap;
    logic [3:0]  valid_delay;
    logic [3:0]  side_delay;
    logic [47:0] product;
    logic [52:0] product_wide;

    assign product_index = 3'(product_cycle * 3'(NUM_MULTS) + 3'(lane));
    assign lane_valid    = product_active && 32'(product_cycle) * NUM_MULTS + lane < 8;

    // Operands and multiplier stages are clocked only while a product is in
    // the lane. Their contents are used only under valid_delay[3], so they
    // may hold between products.
    logic lane_busy;
    logic lane_clock;

    assign lane_busy = lane_valid || valid_delay[2:0] != 3'b000;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_busy),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (product_index[0]) begin
        operand_coef <= coef_high[product_index[2:1]];
        operand_tap  <= taps_high[product_index[2:1]];
      end else begin
        operand_coef <= coef_low[product_index[2:1]];
        operand_tap  <= taps_low[product_index[2:1]];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_delay <= '0;
        side_delay  <= '0;
      end else begin
        valid_delay <= {valid_delay[2:0], lane_valid};
        side_delay  <= {side_delay[2:0], product_index[0]};
      end
    end

    booth_mult #(
      .A_WIDTH (24),
      .B_WIDTH (24)
    ) u_mult (
      .clk          (lane_clock),
      .multiplicand (operand_coef),
      .multiplier   (operand_tap),
      .product      (product)
    );

    assign product_wide = {{5{product[47]}}, product};

    if (HAS_LOW) begin : g_low
      logic [52:0] total;
      logic        take;

      assign take = valid_delay[3] && !side_delay[3];

      always_ff @(posedge clk) begin
        if (first_delay[3])
          total <= take ? product_wide : '0;
        else if (take)
          total <= total + product_wide;
      end

      assign sum_low[lane] = total;
    end else begin : g_no_low
      assign sum_low[lane] = '0;
    end

    if (HAS_HIGH) begin : g_high
      logic [52:0] total;
      logic        take;

      assign take = valid_delay[3] && side_delay[3];

      always_ff @(posedge clk) begin
        if (first_delay[3])
          total <= take ? product_wide : '0;
        else if (take)
          total <= total + product_wide;
      end

      assign sum_high[lane] = total;
    end else begin : g_no_high
      assign sum_high[lane] = '0;
    end
  end

  logic [52:0] total_low;
  logic [52:0] total_high;

  always_comb begin
    total_low  = '0;
    total_high = '0;
    for (int lane = 0; lane < NUM_MULTS; lane++) begin
      total_low  = total_low + sum_low[lane];
      total_high = total_high + sum_high[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Input context, from the start of an input to its sums
  // --------------------------------------------------------------------------
  logic             context_push;
  logic             context_pop;
  logic [1:0]       context_count;
  logic [1:0][16:0] context_entry;
  logic [16:0]      context_head;
  logic             context_clock;

  assign context_push = begin_input;
  assign context_pop  = last_delay[4];
  assign context_head = context_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      context_count <= '0;
    else
      context_count <= context_count + 2'(context_push) - 2'(context_pop);
  end

  // The current input loads with the push, so it shares the context's gate
  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_push || context_pop),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (begin_input) begin
      current_input <= started[5:0];
      current_base  <= position_base;
      current_phase <= position_phase;
    end
    if (context_pop)
      context_entry[0] <= context_entry[1];
    if (context_push) begin
      if (context_count == 2'd0 || (context_count == 2'd1 && context_pop))
        context_entry[0] <= {position_silent, position_fraction, started[5:0]};
      else
        context_entry[1] <= {position_silent, position_fraction, started[5:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation and ping-pong write
  // --------------------------------------------------------------------------
  interpolator u_interpolator (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (context_pop),
    .sum_low  (total_low),
    .sum_high (total_high),
    .silent   (context_head[16]),
    .fraction (context_head[15:6]),
    .index    (context_head[5:0]),
    .write    (result_write),
    .address  (result_address),
    .sample   (result_data)
  );

  assign result_select = parity;
  assign pass_done     = result_write && result_address == 6'd63;

endmodule
