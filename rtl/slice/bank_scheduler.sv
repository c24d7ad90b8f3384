// ----------------------------------------------------------------------------
// bank_scheduler.sv : macro port grants and memory clear
// ----------------------------------------------------------------------------
module bank_scheduler (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,
  output logic                 ready,

  // Resampler
  input  logic                 tap_read,
  input  logic [1:0]           tap_bank,
  input  logic [7:0]           tap_address,
  input  logic                 coef_read,
  input  logic [7:0]           coef_address_even,
  input  logic [7:0]           coef_address_odd,
  input  logic                 result_write,
  input  logic                 result_select,
  input  logic [5:0]           result_address,
  input  logic [27:0]          result_data,

  // Crosspoint
  input  logic                 gain_read,
  input  logic [7:0]           gain_address,
  input  logic                 mix_read,
  input  logic                 mix_select,
  input  logic [5:0]           mix_address,
  output logic                 mix_grant,

  // Sample read-modify-write
  input  logic                 fetch_request,
  input  logic [1:0]           fetch_bank,
  input  logic [7:0]           fetch_address,
  output logic                 fetch_grant,
  input  logic                 store_request,
  input  logic [1:0]           store_bank,
  input  logic [7:0]           store_address,
  input  logic [95:0]          store_data,
  output logic                 store_grant,

  // Servo
  input  logic                 servo_request,
  input  logic                 servo_write,
  input  logic [5:0]           servo_address,
  input  logic [255:0]         servo_data,

  // Register access: target 0 gain, 1 even, 2 odd, 3 both coefficient RAMs
  input  logic                 reg_request,
  input  logic                 reg_write,
  input  logic [1:0]           reg_target,
  input  logic [7:0]           reg_address,
  input  logic [127:0]         reg_data,
  output logic                 reg_grant,

  // History banks
  output logic [3:0]           hist_enable,
  output logic [3:0]           hist_write,
  output logic [3:0][7:0]      hist_address,
  output logic [3:0][127:0]    hist_data,

  // Coefficient RAMs, even then odd
  output logic [1:0]           coef_enable,
  output logic [1:0]           coef_write,
  output logic [1:0][7:0]      coef_address,
  output logic [1:0][127:0]    coef_data,

  // Gain RAM
  output logic                 gain_enable,
  output logic                 gain_write,
  output logic [7:0]           gain_address_out,
  output logic [127:0]         gain_data,

  // Servo RAM
  output logic                 servo_enable,
  output logic                 servo_write_out,
  output logic [5:0]           servo_address_out,
  output logic [255:0]         servo_data_out,

  // Ping-pong RAMs
  output logic [1:0]           pong_enable,
  output logic [1:0]           pong_write,
  output logic [1:0][5:0]      pong_address,
  output logic [1:0][27:0]     pong_data
);

  // --------------------------------------------------------------------------
  // Clear after reset
  // --------------------------------------------------------------------------
  logic       clearing;
  logic [7:0] clear_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_count <= '0;
      ready       <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'd255) begin
        clearing <= 1'b0;
        ready    <= 1'b1;
      end
    end
  end

  logic clear_small;

  assign clear_small = clearing && clear_count[7:6] == 2'b00;

  // --------------------------------------------------------------------------
  // History banks: taps, then sample stores, then sample fetches
  // --------------------------------------------------------------------------
  logic [3:0] tap_uses;
  logic [3:0] store_uses;
  logic [3:0] fetch_uses;

  for (genvar bank = 0; bank < 4; bank++) begin : g_hist
    assign tap_uses[bank]   = tap_read && tap_bank == bank;
    assign store_uses[bank] = store_request && store_bank == bank && !tap_uses[bank] && !clearing;
    assign fetch_uses[bank] = fetch_request && fetch_bank == bank && !tap_uses[bank]
                              && !store_uses[bank] && !clearing;

    always_comb begin
      hist_enable[bank]  = 1'b0;
      hist_write[bank]   = 1'b0;
      hist_address[bank] = tap_address;
      hist_data[bank]    = '0;
      if (clearing) begin
        hist_enable[bank]  = 1'b1;
        hist_write[bank]   = 1'b1;
        hist_address[bank] = clear_count;
      end else if (tap_uses[bank]) begin
        hist_enable[bank]  = 1'b1;
      end else if (store_uses[bank]) begin
        hist_enable[bank]  = 1'b1;
        hist_write[bank]   = 1'b1;
        hist_address[bank] = store_address;
        hist_data[bank]    = {32'd0, store_data};
      end else if (fetch_uses[bank]) begin
        hist_enable[bank]  = 1'b1;
        hist_address[bank] = fetch_address;
      end
      if (scan_mode)
        hist_enable[bank] = 1'b0;
    end
  end

  assign store_grant = |store_uses;
  assign fetch_grant = |fetch_uses;

  // --------------------------------------------------------------------------
  // Coefficient and gain RAMs: datapath, then registers
  // --------------------------------------------------------------------------
  logic reg_gain;
  logic reg_even;
  logic reg_odd;

  assign reg_gain  = reg_target == 2'd0;
  assign reg_even  = reg_target == 2'd1 || reg_target == 2'd3;
  assign reg_odd   = reg_target == 2'd2 || reg_target == 2'd3;
  assign reg_grant = reg_request && !clearing
                     && !(reg_gain && gain_read)
                     && !((reg_even || reg_odd) && coef_read);

  always_comb begin
    coef_enable  = '0;
    coef_write   = '0;
    coef_address = {coef_address_odd, coef_address_even};
    coef_data    = {reg_data, reg_data};
    if (coef_read) begin
      coef_enable = 2'b11;
    end else if (reg_grant) begin
      coef_enable  = {reg_odd, reg_even};
      coef_write   = {reg_odd && reg_write, reg_even && reg_write};
      coef_address = {reg_address, reg_address};
    end
    if (scan_mode)
      coef_enable = '0;
  end

  always_comb begin
    gain_enable      = 1'b0;
    gain_write       = 1'b0;
    gain_address_out = gain_address;
    gain_data        = reg_data;
    if (clearing) begin
      gain_enable      = 1'b1;
      gain_write       = 1'b1;
      gain_address_out = clear_count;
      gain_data        = '0;
    end else if (gain_read) begin
      gain_enable      = 1'b1;
    end else if (reg_grant && reg_gain) begin
      gain_enable      = 1'b1;
      gain_write       = reg_write;
      gain_address_out = reg_address;
    end
    if (scan_mode)
      gain_enable = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Servo RAM: its only user
  // --------------------------------------------------------------------------
  always_comb begin
    servo_enable      = servo_request;
    servo_write_out   = servo_write;
    servo_address_out = servo_address;
    servo_data_out    = servo_data;
    if (clearing) begin
      servo_enable      = clear_small;
      servo_write_out   = 1'b1;
      servo_address_out = clear_count[5:0];
      servo_data_out    = '0;
    end
    if (scan_mode)
      servo_enable = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Ping-pong RAMs: resampler writes win over crosspoint reads
  // --------------------------------------------------------------------------
  // The two meet only after an overrun, whose outputs are not specified.
  // The crosspoint then reads zero.
  logic [1:0] mix_uses;

  for (genvar side = 0; side < 2; side++) begin : g_pong
    logic result_uses;

    assign result_uses    = result_write && result_select == side;
    assign mix_uses[side] = mix_read && mix_select == side && !result_uses && !clearing;

    always_comb begin
      pong_enable[side]  = 1'b0;
      pong_write[side]   = 1'b0;
      pong_address[side] = mix_address;
      pong_data[side]    = result_data;
      if (clearing) begin
        pong_enable[side]  = clear_small;
        pong_write[side]   = 1'b1;
        pong_address[side] = clear_count[5:0];
        pong_data[side]    = '0;
      end else if (result_uses) begin
        pong_enable[side]  = 1'b1;
        pong_write[side]   = 1'b1;
        pong_address[side] = result_address;
      end else if (mix_uses[side]) begin
        pong_enable[side]  = 1'b1;
      end
      if (scan_mode)
        pong_enable[side] = 1'b0;
    end
  end

  assign mix_grant = |mix_uses;

endmodule
