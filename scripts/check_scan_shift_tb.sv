// ----------------------------------------------------------------------------
// check_scan_shift_tb.sv : scan shift benches of the slice and the engine
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// ============================================================================
// Slice
// ============================================================================

module scan_shift_slice_tb;

  localparam int CHAINS = 32;

  logic              clk = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  mix_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .frame_start (1'b0),
    .smp_valid   (1'b0),
    .smp_input   (6'd0),
    .smp_sample  (24'd0),
    .smp_time    (31'd0),
    .smp_full    (),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (12'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .psum_valid  (),
    .psum_data   (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift clock of 100 MHz. The clock starts high, so that no edge shifts
  // before the first pattern bit is applied.
  always #5 clk = ~clk;

  scan_shift_player #(.CHAINS(CHAINS)) u_player (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// ============================================================================
// Engine
// ============================================================================

module scan_shift_engine_tb;

  localparam int CHAINS = 272;

  logic              tick = 1'b1;
  logic              clk;
  logic              reg_clk;
  logic              run_clk = 1'b1;
  logic              run_reg_clk = 1'b1;
  string             clocks;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  mix_engine dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_data   (64'd0),
    .in_ready  (),
    .in_epoch  (),
    .out_valid (),
    .out_bus   (),
    .out_data  (),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (32'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks at 100 MHz from one source, as the tester drives them.
  // +clocks=clk or +clocks=reg_clk holds the other clock high, to show
  // which chains each clock shifts alone.
  initial begin
    if ($value$plusargs("clocks=%s", clocks)) begin
      if (clocks != "clk" && clocks != "reg_clk")
        $fatal(1, "scan shift: +clocks takes clk or reg_clk, not %s", clocks);
      run_clk     = clocks == "clk";
      run_reg_clk = clocks == "reg_clk";
    end
  end

  always #5 tick = ~tick;

  assign clk     = run_clk ? tick : 1'b1;
  assign reg_clk = run_reg_clk ? tick : 1'b1;

  scan_shift_player #(.CHAINS(CHAINS)) u_player (
    .clk      (tick),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// ============================================================================
// Pattern player
// ============================================================================

// Each falling edge records the chain outputs, then applies the next
// pattern bit of every chain for the rising edge to shift in
module scan_shift_player #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 4096;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  string             trace_file;
  int                cycles;
  int                trace;

  initial begin
    scan_in = '0;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan shift: +pattern, +trace and +cycles are needed");
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan shift: at most %0d cycles", MAX_CYCLES);
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "scan shift: cannot write %s", trace_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $fdisplay(trace, "%b", scan_out);
    $fclose(trace);
    $display("scan shift: %0d cycles on %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
