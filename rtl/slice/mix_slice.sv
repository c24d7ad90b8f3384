// ----------------------------------------------------------------------------
// mix_slice.sv : hardened slice of 64 inputs
// ----------------------------------------------------------------------------
module mix_slice
  import mix_pkg::*;
#(
  parameter int NUM_MULTS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    frame_start,

  // Samples
  input  logic                    smp_valid,
  input  logic [5:0]              smp_input,
  input  logic [23:0]             smp_sample,
  input  logic [30:0]             smp_time,
  output logic                    smp_full,

  // Registers
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  // Partial sums
  output logic                    psum_valid,
  output logic [47:0]             psum_data,

  // Scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The port's reset is registered once before it fans out to the slice, so
  // the slice leaves reset one cycle after its port. The time base allows for
  // that cycle, and the register request keeps the port's reset so that a
  // request in that cycle is not lost.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------
  logic             ready;
  logic [63:0]      input_enable;

  // Frames
  logic             pass_start;
  logic [30:0]      pass_cutoff;
  logic             pass_parity;
  logic             pass_done;
  logic             mix_parity;
  logic             overrun;
  logic [12:0]      busy_last;
  logic [12:0]      busy_most;

  // Intake to servo
  logic             arrival_valid;
  logic [5:0]       arrival_input;
  logic [30:0]      arrival_stamp;
  logic [5:0]       arrival_slot;
  logic             arrival_ready;

  // Servo to resampler
  logic             position_valid;
  logic             position_silent;
  logic [5:0]       position_base;
  logic [5:0]       position_phase;
  logic [9:0]       position_fraction;
  logic             position_ready;

  // Status
  logic             lock_update;
  logic [5:0]       lock_input;
  logic             lock_value;
  logic [1:0]       late_increment;

  // Requesters
  logic             tap_read;
  logic [1:0]       tap_bank;
  logic [7:0]       tap_address;
  logic             coef_read;
  logic [7:0]       coef_address_even;
  logic [7:0]       coef_address_odd;
  logic             result_write;
  logic             result_select;
  logic [5:0]       result_address;
  logic [27:0]      result_data;
  logic             gain_read;
  logic [7:0]       gain_address;
  logic             mix_read;
  logic             mix_select;
  logic [5:0]       mix_address;
  logic             mix_grant;
  logic             fetch_request;
  logic [1:0]       fetch_bank;
  logic [7:0]       fetch_address;
  logic             fetch_grant;
  logic             store_request;
  logic [1:0]       store_bank;
  logic [7:0]       store_address;
  logic [95:0]      store_data;
  logic             store_grant;
  logic             servo_request;
  logic             servo_write;
  logic [5:0]       servo_address;
  logic [255:0]     servo_data;
  logic             reg_request;
  logic             reg_write;
  logic [1:0]       reg_target;
  logic [7:0]       reg_address;
  logic [127:0]     reg_data;
  logic             reg_grant;

  // Macro pins
  logic [3:0]       hist_enable;
  logic [3:0]       hist_write;
  logic [3:0][7:0]  hist_address;
  logic [3:0][127:0] hist_write_data;
  logic [3:0][127:0] hist_read_data;
  logic [1:0]       coef_enable;
  logic [1:0]       coef_write;
  logic [1:0][7:0]  coef_address;
  logic [1:0][127:0] coef_write_data;
  logic [1:0][127:0] coef_read_data;
  logic             gain_enable;
  logic             gain_write;
  logic [7:0]       gain_ram_address;
  logic [127:0]     gain_write_data;
  logic [127:0]     gain_read_data;
  logic             servo_enable;
  logic             servo_ram_write;
  logic [5:0]       servo_ram_address;
  logic [255:0]     servo_write_data;
  logic [255:0]     servo_read_data;
  logic [1:0]       pong_enable;
  logic [1:0]       pong_write;
  logic [1:0][5:0]  pong_address;
  logic [1:0][27:0] pong_write_data;
  logic [1:0][27:0] pong_read_data;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  frame_control u_frame (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .ready       (ready),
    .frame_start (frame_start),
    .pass_start  (pass_start),
    .pass_cutoff (pass_cutoff),
    .pass_parity (pass_parity),
    .pass_done   (pass_done),
    .mix_parity  (mix_parity),
    .overrun     (overrun),
    .busy_last   (busy_last),
    .busy_most   (busy_most)
  );

  slice_intake u_intake (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ready          (ready),
    .smp_valid      (smp_valid),
    .smp_input      (smp_input),
    .smp_sample     (smp_sample),
    .smp_time       (smp_time),
    .smp_full       (smp_full),
    .input_enable   (input_enable),
    .fetch_request  (fetch_request),
    .fetch_bank     (fetch_bank),
    .fetch_address  (fetch_address),
    .fetch_grant    (fetch_grant),
    .store_request  (store_request),
    .store_bank     (store_bank),
    .store_address  (store_address),
    .store_data     (store_data),
    .store_grant    (store_grant),
    .hist_read_data (hist_read_data),
    .arrival_valid  (arrival_valid),
    .arrival_input  (arrival_input),
    .arrival_stamp  (arrival_stamp),
    .arrival_slot   (arrival_slot),
    .arrival_ready  (arrival_ready)
  );

  ratio_servo u_servo (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .pass_start      (pass_start),
    .pass_cutoff     (pass_cutoff),
    .input_enable    (input_enable),
    .arrival_valid   (arrival_valid),
    .arrival_input   (arrival_input),
    .arrival_stamp   (arrival_stamp),
    .arrival_slot    (arrival_slot),
    .arrival_ready   (arrival_ready),
    .ram_request     (servo_request),
    .ram_write       (servo_write),
    .ram_address     (servo_address),
    .ram_write_data  (servo_data),
    .ram_read_data   (servo_read_data),
    .result_valid    (position_valid),
    .result_silent   (position_silent),
    .result_base     (position_base),
    .result_phase    (position_phase),
    .result_fraction (position_fraction),
    .result_ready    (position_ready),
    .lock_update     (lock_update),
    .lock_input      (lock_input),
    .lock_value      (lock_value),
    .late_increment  (late_increment)
  );

  resampler #(
    .NUM_MULTS (NUM_MULTS)
  ) u_resampler (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .pass_parity       (pass_parity),
    .pass_done         (pass_done),
    .position_valid    (position_valid),
    .position_silent   (position_silent),
    .position_base     (position_base),
    .position_phase    (position_phase),
    .position_fraction (position_fraction),
    .position_ready    (position_ready),
    .tap_read          (tap_read),
    .tap_bank          (tap_bank),
    .tap_address       (tap_address),
    .hist_read_data    (hist_read_data),
    .coef_read         (coef_read),
    .coef_address_even (coef_address_even),
    .coef_address_odd  (coef_address_odd),
    .coef_read_even    (coef_read_data[0]),
    .coef_read_odd     (coef_read_data[1]),
    .result_write      (result_write),
    .result_select     (result_select),
    .result_address    (result_address),
    .result_data       (result_data)
  );

  crosspoint u_crosspoint (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ready          (ready),
    .frame_start    (frame_start),
    .mix_parity     (mix_parity),
    .gain_read      (gain_read),
    .gain_address   (gain_address),
    .gain_read_data (gain_read_data),
    .mix_read       (mix_read),
    .mix_select     (mix_select),
    .mix_address    (mix_address),
    .mix_grant      (mix_grant),
    .pong_read_even (pong_read_data[0]),
    .pong_read_odd  (pong_read_data[1]),
    .psum_valid     (psum_valid),
    .psum_data      (psum_data)
  );

  slice_regs u_regs (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .ready          (ready),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .input_enable   (input_enable),
    .lock_update    (lock_update),
    .lock_input     (lock_input),
    .lock_value     (lock_value),
    .late_increment (late_increment),
    .overrun        (overrun),
    .busy_last      (busy_last),
    .busy_most      (busy_most),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_target     (reg_target),
    .reg_address    (reg_address),
    .reg_data       (reg_data),
    .reg_grant      (reg_grant),
    .gain_read_data (gain_read_data),
    .coef_read_even (coef_read_data[0]),
    .coef_read_odd  (coef_read_data[1])
  );

  bank_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_mode         (scan_mode),
    .ready             (ready),
    .tap_read          (tap_read),
    .tap_bank          (tap_bank),
    .tap_address       (tap_address),
    .coef_read         (coef_read),
    .coef_address_even (coef_address_even),
    .coef_address_odd  (coef_address_odd),
    .result_write      (result_write),
    .result_select     (result_select),
    .result_address    (result_address),
    .result_data       (result_data),
    .gain_read         (gain_read),
    .gain_address      (gain_address),
    .mix_read          (mix_read),
    .mix_select        (mix_select),
    .mix_address       (mix_address),
    .mix_grant         (mix_grant),
    .fetch_request     (fetch_request),
    .fetch_bank        (fetch_bank),
    .fetch_address     (fetch_address),
    .fetch_grant       (fetch_grant),
    .store_request     (store_request),
    .store_bank        (store_bank),
    .store_address     (store_address),
    .store_data        (store_data),
    .store_grant       (store_grant),
    .servo_request     (servo_request),
    .servo_write       (servo_write),
    .servo_address     (servo_address),
    .servo_data        (servo_data),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_target        (reg_target),
    .reg_address       (reg_address),
    .reg_data          (reg_data),
    .reg_grant         (reg_grant),
    .hist_enable       (hist_enable),
    .hist_write        (hist_write),
    .hist_address      (hist_address),
    .hist_data         (hist_write_data),
    .coef_enable       (coef_enable),
    .coef_write        (coef_write),
    .coef_address      (coef_address),
    .coef_data         (coef_write_data),
    .gain_enable       (gain_enable),
    .gain_write        (gain_write),
    .gain_address_out  (gain_ram_address),
    .gain_data         (gain_write_data),
    .servo_enable      (servo_enable),
    .servo_write_out   (servo_ram_write),
    .servo_address_out (servo_ram_address),
    .servo_data_out    (servo_write_data),
    .pong_enable       (pong_enable),
    .pong_write        (pong_write),
    .pong_address      (pong_address),
    .pong_data         (pong_write_data)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < 4; bank++) begin : g_hist
    mem_256x128 u_hist (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (hist_enable[bank]),
      .write       (hist_write[bank]),
      .address     (hist_address[bank]),
      .write_data  (hist_write_data[bank]),
      .read_data   (hist_read_data[bank])
    );
  end

  for (genvar side = 0; side < 2; side++) begin : g_coef
    mem_256x128 u_coef (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (coef_enable[side]),
      .write       (coef_write[side]),
      .address     (coef_address[side]),
      .write_data  (coef_write_data[side]),
      .read_data   (coef_read_data[side])
    );
  end

  mem_256x128 u_gain (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (gain_enable),
    .write       (gain_write),
    .address     (gain_ram_address),
    .write_data  (gain_write_data),
    .read_data   (gain_read_data)
  );

  mem_64x256 u_servo_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .enable      (servo_enable),
    .write       (servo_ram_write),
    .address     (servo_ram_address),
    .write_data  (servo_write_data),
    .read_data   (servo_read_data)
  );

  for (genvar side = 0; side < 2; side++) begin : g_pong
    mem_64x28 u_pong (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (pong_enable[side]),
      .write       (pong_write[side]),
      .address     (pong_address[side]),
      .write_data  (pong_write_data[side]),
      .read_data   (pong_read_data[side])
    );
  end

  // Read data taken only in the cycle after a read
  slice_read_checks u_read_checks (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_mode    (scan_mode),
    .hist_enable  (hist_enable),
    .hist_write   (hist_write),
    .coef_enable  (coef_enable),
    .coef_write   (coef_write),
    .gain_enable  (gain_enable),
    .gain_write   (gain_write),
    .servo_enable (servo_enable),
    .servo_write  (servo_ram_write),
    .pong_enable  (pong_enable),
    .pong_write   (pong_write)
  );

endmodule
