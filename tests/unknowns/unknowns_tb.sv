// ----------------------------------------------------------------------------
// unknowns_tb.sv : control outputs known after reset from an all-X start
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module unknowns_tb;

  import mix_pkg::*;

  // Engine cycles with rst_n asserted before any output is judged, and the
  // register port cycles likewise
  localparam int ENGINE_SETTLE   = 16;
  localparam int REGISTER_SETTLE = 4;

  localparam int RESET_NS        = 200;
  localparam int READY_TIMEOUT   = 2000;
  localparam int ACK_TIMEOUT     = 400;
  localparam int BEATS           = 4;

  // Two bus transfers, after the starts of frames 0 and 1
  localparam int TRANSFER_OFFSET = FRAME_PIPE_STAGES + 1 + OUT_STAGES;
  localparam int LAST_CYCLE      = FIRST_FRAME + FRAME_SHORT + TRANSFER_OFFSET + NUM_BUSES + 16;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Inputs are known from time zero. Every register, memory and latch of the
  // design starts unknown.
  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         in_valid  = 1'b0;
  logic [63:0]  in_data   = '0;
  logic         in_ready;
  logic         in_epoch;
  logic         out_valid;
  logic [4:0]   out_bus;
  logic [23:0]  out_data;
  logic         reg_clk   = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [31:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [ENGINE_CHAINS-1:0] scan_in = '0;
  logic [ENGINE_CHAINS-1:0] scan_out;

  mix_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .in_epoch  (in_epoch),
    .out_valid (out_valid),
    .out_bus   (out_bus),
    .out_data  (out_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  localparam int SIGNALS = 8;
  localparam string NAMES [SIGNALS] = '{"in_ready", "in_epoch", "out_valid", "out_bus",
                                        "smp_full", "cfg_ack", "psum_valid", "reg_ack"};

  int unsigned engine_cycles    = 0;
  int unsigned register_cycles  = 0;
  int unsigned engine_checked   = 0;
  int unsigned register_checked = 0;
  int unsigned unknowns         = 0;
  int unsigned count [SIGNALS] = '{default: 0};
  int unsigned first [SIGNALS] = '{default: 0};
  int unsigned last  [SIGNALS] = '{default: 0};

  function automatic void sample(input int index, input logic [7:0] value, input int unsigned cycle);
    if ($isunknown(value)) begin
      unknowns++;
      if (count[index] == 0)
        first[index] = cycle;
      last[index] = cycle;
      count[index]++;
    end
  endfunction

  // Slice outputs are seen on the top's own nets to the slice ports
  always @(negedge clk) begin
    engine_cycles++;
    if (engine_cycles > ENGINE_SETTLE) begin
      engine_checked++;
      sample(0, 8'(in_ready),       engine_cycles);
      sample(1, 8'(in_epoch),       engine_cycles);
      sample(2, 8'(out_valid),      engine_cycles);
      sample(3, 8'(out_bus),        engine_cycles);
      sample(4, 8'(dut.smp_full),   engine_cycles);
      sample(5, 8'(dut.cfg_ack),    engine_cycles);
      sample(6, 8'(dut.psum_valid), engine_cycles);
    end
  end

  always @(negedge reg_clk) begin
    register_cycles++;
    if (register_cycles > REGISTER_SETTLE) begin
      register_checked++;
      sample(7, 8'(reg_ack), register_cycles);
    end
  end

  // The reset pipelines themselves start unknown, so the design's own
  // assertions are held off until the reset has reached every slice
  initial begin
    $assertoff(0, dut);
    repeat (ENGINE_SETTLE) @(negedge clk);
    $asserton(0, dut);
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  // Counted so that a bench whose outputs never move can't pass
  int unsigned time_base      = 0;
  int unsigned epochs         = 0;
  int unsigned valid_cycles   = 0;
  int unsigned acks           = 0;
  int unsigned beats_taken    = 0;
  bit          counting       = 1'b0;
  bit          ack_seen       = 1'b0;

  always @(posedge clk) begin
    if (in_epoch === 1'b1) begin
      epochs++;
      counting  = 1'b1;
      time_base = 0;
    end else if (counting) begin
      time_base++;
    end
    if (out_valid === 1'b1)
      valid_cycles++;
    if (in_valid && in_ready === 1'b1)
      beats_taken++;
  end

  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && !ack_seen)
      acks++;
    ack_seen = (reg_ack === 1'b1);
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1)
      $error("no reg_ack for address %h", address);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] read_data;
  int          waited;

  initial begin
    #((LAST_CYCLE + 4 * READY_TIMEOUT) * 1ns);
    $fatal(1, "watchdog: the sequence did not finish");
  end

  initial begin
    #(RESET_NS);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    waited = 0;
    while (in_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (in_ready !== 1'b1)
      $error("in_ready not high %0d cycles after reset", READY_TIMEOUT);

    access(1'b0, 32'h0000_0000, '0, read_data);
    if (read_data !== ENGINE_ID)
      $error("ENGINE_ID read %h", read_data);

    // Input 0 of slice 0 enabled, then a few of its beats
    access(1'b1, 32'h0000_1006, 32'h0000_0001, read_data);
    for (int n = 0; n < BEATS; n++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data  = {31'(time_base), 9'd0, 24'(n * 24'h01_0101)};
      do @(posedge clk); while (in_ready !== 1'b1);
      #0.1;
      in_valid = 1'b0;
    end

    while (time_base < LAST_CYCLE)
      @(posedge clk);

    $display("unknowns: %0d engine cycles and %0d register cycles checked, %0d unknown samples",
             engine_checked, register_checked, unknowns);
    foreach (count[i])
      if (count[i] != 0)
        $display("unknowns: %s unknown in %0d cycles, first %0d, last %0d", NAMES[i], count[i], first[i], last[i]);
    $display("unknowns: %0d epochs, %0d out_valid cycles, %0d acknowledges, %0d beats",
             epochs, valid_cycles, acks, beats_taken);
    if (unknowns != 0)
      $error("%0d control output samples unknown after reset", unknowns);
    if (epochs != 1 || valid_cycles != 2 * NUM_BUSES || acks != 2 || beats_taken != BEATS)
      $error("outputs did not move as expected");
    if (unknowns == 0 && epochs == 1 && valid_cycles == 2 * NUM_BUSES && acks == 2 && beats_taken == BEATS)
      $display("unknowns: PASS");
    $finish;
  end

endmodule
