// ----------------------------------------------------------------------------
// slice_regs.sv : slice register decode, status and counters
// ----------------------------------------------------------------------------
module slice_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         ready,

  // Register port
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // Inputs
  output logic [63:0]  input_enable,
  input  logic         lock_update,
  input  logic [5:0]   lock_input,
  input  logic         lock_value,

  // Events and load
  input  logic [1:0]   late_increment,
  input  logic         overrun,
  input  logic [12:0]  busy_last,
  input  logic [12:0]  busy_most,

  // Coefficient and gain RAMs
  output logic         reg_request,
  output logic         reg_write,
  output logic [1:0]   reg_target,
  output logic [7:0]   reg_address,
  output logic [127:0] reg_data,
  input  logic         reg_grant,
  input  logic [127:0] gain_read_data,
  input  logic [127:0] coef_read_even,
  input  logic [127:0] coef_read_odd
);

  // --------------------------------------------------------------------------
  // Offsets
  // --------------------------------------------------------------------------
  localparam logic [9:0] STATUS   = 10'h000;
  localparam logic [9:0] LOAD     = 10'h001;
  localparam logic [9:0] OVERRUNS = 10'h002;
  localparam logic [9:0] LATES    = 10'h003;
  localparam logic [9:0] LOCK_LO  = 10'h004;
  localparam logic [9:0] LOCK_HI  = 10'h005;
  localparam logic [9:0] ENABLE_LO = 10'h006;
  localparam logic [9:0] ENABLE_HI = 10'h007;
  localparam logic [9:0] CONTROL  = 10'h008;

  localparam logic [1:0] TARGET_GAIN = 2'd0;
  localparam logic [1:0] TARGET_EVEN = 2'd1;
  localparam logic [1:0] TARGET_ODD  = 2'd2;
  localparam logic [1:0] TARGET_BOTH = 2'd3;

  // --------------------------------------------------------------------------
  // Request held until served
  // --------------------------------------------------------------------------
  logic        held;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_data;
  logic        finish;
  logic        held_clock;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      held <= 1'b0;
    else if (cfg_valid)
      held <= 1'b1;
    else if (finish)
      held <= 1'b0;
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write <= cfg_write;
    held_addr  <= cfg_addr;
    held_data  <= cfg_wdata;
  end

  // Decode
  logic       to_coef;
  logic       to_gain;
  logic       to_ram;
  logic [9:0] offset;
  logic [1:0] lane;
  logic       clear_coef;

  assign to_coef    = held_addr[11];
  assign to_gain    = held_addr[11:10] == 2'b01;
  assign to_ram     = to_coef || to_gain;
  assign offset     = held_addr[9:0];
  assign lane       = held_addr[1:0];
  assign clear_coef = !to_ram && held_write && offset == CONTROL && held_data[0];

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    S_IDLE,
    S_READ,
    S_CAPTURE,
    S_WRITE,
    S_CLEAR
  } state_t;

  state_t      state;
  logic [7:0]  clear_address;
  logic        local_access;

  assign local_access = state == S_IDLE && held && ready && !to_ram && !clear_coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      clear_address <= '0;
    end else begin
      case (state)
        S_IDLE:
          if (held && ready) begin
            if (to_ram)
              state <= S_READ;
            else if (clear_coef)
              state <= S_CLEAR;
          end
        S_READ:
          if (reg_grant)
            state <= S_CAPTURE;
        S_CAPTURE:
          state <= held_write ? S_WRITE : S_IDLE;
        S_WRITE:
          if (reg_grant)
            state <= S_IDLE;
        S_CLEAR:
          if (reg_grant) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255)
              state <= S_IDLE;
          end
        default:
          state <= S_IDLE;
      endcase
    end
  end

  assign finish = local_access
                  || (state == S_CAPTURE && !held_write)
                  || (state == S_WRITE && reg_grant)
                  || (state == S_CLEAR && reg_grant && clear_address == 8'd255);

  // --------------------------------------------------------------------------
  // RAM word read-modify-write
  // --------------------------------------------------------------------------
  logic [1:0]       ram_target;
  logic [7:0]       ram_address;
  logic [3:0][31:0] word;
  logic [127:0]     word_read;
  logic             word_clock;

  always_comb begin
    if (to_coef) begin
      ram_target  = held_addr[5] ? TARGET_ODD : TARGET_EVEN;
      ram_address = {held_addr[10:6], held_addr[4:2]};
    end else begin
      ram_target  = TARGET_GAIN;
      ram_address = held_addr[9:2];
    end
  end

  always_comb begin
    case (ram_target)
      TARGET_EVEN: word_read = coef_read_even;
      TARGET_ODD:  word_read = coef_read_odd;
      default:     word_read = gain_read_data;
    endcase
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (state == S_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock)
    word <= word_read;

  always_comb begin
    reg_request = state == S_READ || state == S_WRITE || state == S_CLEAR;
    reg_write   = state == S_WRITE || state == S_CLEAR;
    reg_target  = ram_target;
    reg_address = ram_address;
    reg_data    = word;
    for (int position = 0; position < 4; position++) begin
      if (lane == 2'(position))
        reg_data[32*position +: 32] = held_data;
    end
    if (state == S_CLEAR) begin
      reg_target  = TARGET_BOTH;
      reg_address = clear_address;
      reg_data    = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Enables
  // --------------------------------------------------------------------------
  logic enable_load;
  logic enable_clock;

  assign enable_load = local_access && held_write && offset[9:1] == ENABLE_LO[9:1];

  clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (enable_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (enable_clock)
  );

  always_ff @(posedge enable_clock) begin
    if (!rst_n)
      input_enable <= '0;
    else if (offset[0])
      input_enable[63:32] <= held_data;
    else
      input_enable[31:0] <= held_data;
  end

  // --------------------------------------------------------------------------
  // Lock bits
  // --------------------------------------------------------------------------
  logic [63:0] lock;
  logic        lock_clock;

  clock_gate u_lock_gate (
    .clk         (clk),
    .enable      (lock_update || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lock_clock)
  );

  always_ff @(posedge lock_clock) begin
    if (!rst_n)
      lock <= '0;
    else
      lock[lock_input] <= lock_value;
  end

  // --------------------------------------------------------------------------
  // Event counters, saturating
  // --------------------------------------------------------------------------
  logic [15:0] overrun_count;
  logic [15:0] late_count;
  logic        overrun_seen;
  logic        late_seen;
  logic [16:0] late_sum;
  logic        events_clock;

  assign late_sum = {1'b0, late_count} + 17'(late_increment);

  clock_gate u_events_gate (
    .clk         (clk),
    .enable      (overrun || late_increment != 2'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (events_clock)
  );

  always_ff @(posedge events_clock) begin
    if (!rst_n) begin
      overrun_count <= '0;
      late_count    <= '0;
      overrun_seen  <= 1'b0;
      late_seen     <= 1'b0;
    end else begin
      if (overrun) begin
        overrun_seen <= 1'b1;
        if (overrun_count != '1)
          overrun_count <= overrun_count + 16'd1;
      end
      if (late_increment != 2'd0) begin
        late_seen  <= 1'b1;
        late_count <= late_sum[16] ? '1 : late_sum[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------
  logic [31:0] local_data;
  logic        read_clock;

  always_comb begin
    case (offset)
      STATUS:    local_data = {29'd0, late_seen, overrun_seen, ready};
      LOAD:      local_data = {3'd0, busy_most, 3'd0, busy_last};
      OVERRUNS:  local_data = {16'd0, overrun_count};
      LATES:     local_data = {16'd0, late_count};
      LOCK_LO:   local_data = lock[31:0];
      LOCK_HI:   local_data = lock[63:32];
      ENABLE_LO: local_data = input_enable[31:0];
      ENABLE_HI: local_data = input_enable[63:32];
      default:   local_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= finish;
  end

  // Read data is zero but in the acknowledge cycle. It loads only while a
  // request is held or a RAM access runs, so it is clocked then and once more
  // to clear. The state is named as well, because held takes the port's
  // reset a cycle before the sequence takes the slice's.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (held || state != S_IDLE || cfg_ack || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= '0;
      if (local_access && !held_write)
        cfg_rdata <= local_data;
      else if (state == S_CAPTURE && !held_write)
        cfg_rdata <= word_read[32*lane +: 32];
    end
  end

endmodule
