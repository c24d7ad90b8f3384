// ----------------------------------------------------------------------------
// slice_read_checks.sv : read data timing assertions of the slice memories
// ----------------------------------------------------------------------------
module slice_read_checks
  import mix_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,

  // Macro pins
  input  logic [3:0] hist_enable,
  input  logic [3:0] hist_write,
  input  logic [1:0] coef_enable,
  input  logic [1:0] coef_write,
  input  logic       gain_enable,
  input  logic       gain_write,
  input  logic       servo_enable,
  input  logic       servo_write,
  input  logic [1:0] pong_enable,
  input  logic [1:0] pong_write
);

  // Gate-level runs start every register at random, the spine's reset
  // pipeline and the slice's reset register too, so rst_n can read low and
  // then high again for a few cycles before the first reset arrives. The
  // checks arm only once rst_n has stayed high for 32 cycles after a low.
  logic       reset_seen = 1'b0;
  logic [5:0] released   = '0;
  logic       armed      = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      released   <= '0;
    end else if (reset_seen && !armed) begin
      released <= released + 6'd1;
      if (released == 6'd31)
        armed <= 1'b1;
    end
  end

  // A macro's clock is gated by its chip enable, so its read data holds the
  // word of its last access and is valid only in the cycle after a read.
  // The load enable of each register that takes read data is reached by a
  // name from the slice's scope, such as u_crosspoint.u_gain_gate.enable.
  // Such names stand only inside the assertions, because synthesis flattens
  // a unit that a name in its logic leads into. The check is off in
  // scan_mode, which holds every chip enable low.
  property read_before(logic taken, logic read);
    @(posedge clk) disable iff (!rst_n || scan_mode || !armed)
      taken |-> $past(read);
  endproperty

  // Engine time base of the cycle that took the data
  localparam logic [30:0] TIME_OFFSET = 31'(FRAME_PIPE_STAGES + CUTOFF_LAG);

  // --------------------------------------------------------------------------
  // History banks
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < 4; bank++) begin : g_hist
    tap_after_read: assert property (read_before(
        u_resampler.read1_valid && u_resampler.read1_bank == bank,
        hist_enable[bank] && !hist_write[bank]))
      else $error(
          "g_hist[%0d].u_hist: u_resampler.hist_word took read data at T = %0d with no read at T - 1",
          bank, $sampled(u_frame.cutoff_now) + TIME_OFFSET);

    fetch_after_read: assert property (read_before(
        u_intake.flight_valid && u_intake.flight_word[9:8] == bank,
        hist_enable[bank] && !hist_write[bank]))
      else $error(
          "g_hist[%0d].u_hist: u_intake.buffer_data took read data at T = %0d with no read at T - 1",
          bank, $sampled(u_frame.cutoff_now) + TIME_OFFSET);
  end

  // --------------------------------------------------------------------------
  // Coefficient RAMs, even then odd
  // --------------------------------------------------------------------------
  for (genvar side = 0; side < 2; side++) begin : g_coef
    group_after_read: assert property (read_before(
        u_resampler.u_group_gate.enable,
        coef_enable[side] && !coef_write[side]))
      else $error(
          "g_coef[%0d].u_coef: u_resampler coefficient registers took read data at T = %0d with no read at T - 1",
          side, $sampled(u_frame.cutoff_now) + TIME_OFFSET);

    register_after_read: assert property (read_before(
        u_regs.u_word_gate.enable
          && u_regs.ram_target == (side == 0 ? u_regs.TARGET_EVEN : u_regs.TARGET_ODD),
        coef_enable[side] && !coef_write[side]))
      else $error(
          "g_coef[%0d].u_coef: u_regs.word took read data at T = %0d with no read at T - 1",
          side, $sampled(u_frame.cutoff_now) + TIME_OFFSET);
  end

  // --------------------------------------------------------------------------
  // Gain RAM
  // --------------------------------------------------------------------------
  gains_after_read: assert property (read_before(
      u_crosspoint.u_gain_gate.enable,
      gain_enable && !gain_write))
    else $error(
        "u_gain: u_crosspoint.gains took read data at T = %0d with no read at T - 1",
        $sampled(u_frame.cutoff_now) + TIME_OFFSET);

  gain_register_after_read: assert property (read_before(
      u_regs.u_word_gate.enable && u_regs.ram_target == u_regs.TARGET_GAIN,
      gain_enable && !gain_write))
    else $error(
        "u_gain: u_regs.word took read data at T = %0d with no read at T - 1",
        $sampled(u_frame.cutoff_now) + TIME_OFFSET);

  // --------------------------------------------------------------------------
  // Servo RAM
  // --------------------------------------------------------------------------
  // The word registers and the write-back of an arrival both read the data
  // in S_READ
  servo_after_read: assert property (read_before(
      u_servo.state == u_servo.S_READ,
      servo_enable && !servo_write))
    else $error(
        "u_servo_ram: u_servo word registers took read data at T = %0d with no read at T - 1",
        $sampled(u_frame.cutoff_now) + TIME_OFFSET);

  // --------------------------------------------------------------------------
  // Ping-pong RAMs
  // --------------------------------------------------------------------------
  for (genvar side = 0; side < 2; side++) begin : g_pong
    sample_after_read: assert property (read_before(
        u_crosspoint.read1_mix && u_crosspoint.read1_grant
          && u_crosspoint.source == side,
        pong_enable[side] && !pong_write[side]))
      else $error(
          "g_pong[%0d].u_pong: u_crosspoint.sample took read data at T = %0d with no read at T - 1",
          side, $sampled(u_frame.cutoff_now) + TIME_OFFSET);
  end

endmodule
