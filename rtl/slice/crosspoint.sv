// ----------------------------------------------------------------------------
// crosspoint.sv : gain multiply and rotating partial bus sums
// ----------------------------------------------------------------------------
module crosspoint (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ready,
  input  logic         frame_start,
  input  logic         mix_parity,

  // Gain RAM
  output logic         gain_read,
  output logic [7:0]   gain_address,
  input  logic [127:0] gain_read_data,

  // Ping-pong RAMs
  output logic         mix_read,
  output logic         mix_select,
  output logic [5:0]   mix_address,
  input  logic         mix_grant,
  input  logic [27:0]  pong_read_even,
  input  logic [27:0]  pong_read_odd,

  // Partial sums
  output logic         psum_valid,
  output logic [47:0]  psum_data
);

  // --------------------------------------------------------------------------
  // Frame sequence
  // --------------------------------------------------------------------------
  // Transfer in cycles 0 to 31 of the frame, reads from cycle 32
  logic        transfer;
  logic [5:0]  frame_cycle;
  logic        counting;
  logic        running;
  logic [10:0] step;
  logic        source;

  assign transfer = frame_start || (counting && frame_cycle <= 6'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting    <= 1'b0;
      frame_cycle <= '0;
      running     <= 1'b0;
      step        <= '0;
    end else begin
      if (frame_start) begin
        counting    <= 1'b1;
        frame_cycle <= 6'd1;
      end else if (counting) begin
        frame_cycle <= frame_cycle + 6'd1;
        if (frame_cycle == 6'd31) begin
          counting <= 1'b0;
          running  <= 1'b1;
        end
      end

      if (running) begin
        step <= step + 11'd1;
        if (step == 11'd2047)
          running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start)
      source <= mix_parity;
  end

  // --------------------------------------------------------------------------
  // Reads: one sample per input, one gain word per eight buses
  // --------------------------------------------------------------------------
  assign gain_read    = running && step[2:0] == 3'd0;
  assign gain_address = step[10:3];
  assign mix_read     = running && step[4:0] == 5'd0;
  assign mix_select   = source;
  assign mix_address  = step[10:5];

  logic       read1_gain;
  logic       read1_mix;
  logic       read1_grant;
  logic       read1_valid;
  logic [2:0] read1_bus;
  logic       read2_valid;
  logic [2:0] read2_bus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= running;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_gain  <= gain_read;
    read1_mix   <= mix_read;
    read1_grant <= mix_grant;
    read1_bus   <= step[2:0];
    read2_bus   <= read1_bus;
  end

  // RAM outputs straight into registers
  logic [7:0][15:0] gains;
  logic [27:0]      sample;
  logic             gain_clock;

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (read1_gain),
    .test_enable (scan_en),
    .gated_clk   (gain_clock)
  );

  always_ff @(posedge gain_clock)
    gains <= gain_read_data;

  // A read that lost its port to a ping-pong write gives zero
  logic sample_clock;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (read1_mix),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    if (!read1_grant)
      sample <= '0;
    else if (source)
      sample <= pong_read_odd;
    else
      sample <= pong_read_even;
  end

  // --------------------------------------------------------------------------
  // Product with rounding
  // --------------------------------------------------------------------------
  logic [27:0] operand_sample;
  logic [15:0] operand_gain;
  logic [43:0] product;
  logic [3:0]  product_delay;
  logic        mult_busy;
  logic        mult_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_delay <= '0;
    else
      product_delay <= {product_delay[2:0], read2_valid};
  end

  // Operands and multiplier stages are clocked only while a product is in
  // them. The product is added only under product_delay[3], so they may hold
  // between products.
  assign mult_busy = read2_valid || product_delay[2:0] != 3'b000;

  clock_gate u_mult_gate (
    .clk         (clk),
    .enable      (mult_busy),
    .test_enable (scan_en),
    .gated_clk   (mult_clock)
  );

  always_ff @(posedge mult_clock) begin
    operand_sample <= sample;
    operand_gain   <= gains[read2_bus];
  end

  // The addend of two rounds the product before the shift by two
  booth_mult #(
    .A_WIDTH (28),
    .B_WIDTH (16),
    .ADDEND  (44'd2)
  ) u_mult (
    .clk          (mult_clock),
    .multiplicand (operand_sample),
    .multiplier   (operand_gain),
    .product      (product)
  );

  // --------------------------------------------------------------------------
  // Rotating partial sums
  // --------------------------------------------------------------------------
  // Entry 0 is the head. The register moves only to transfer, to take a
  // product or to clear after reset. It holds between, because a frame is
  // not a whole number of turns.
  //
  // Odd entries are stored inverted, so that each stage loads the inverted
  // output of the next flop and needs no inverter of its own.
  logic              add_product;
  logic              rotate;
  logic [31:0][47:0] stored;
  logic [47:0]       head;
  logic [47:0]       tail;
  logic              sums_clock;

  assign add_product = product_delay[3];
  assign rotate      = transfer || add_product || !ready;
  assign head        = stored[0];

  always_comb begin
    tail = head + 48'($signed(product) >>> 2);
    if (transfer || !ready)
      tail = '0;
  end

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .gated_clk   (sums_clock)
  );

  always_ff @(posedge sums_clock) begin
    for (int entry = 0; entry < 31; entry++)
      stored[entry] <= ~stored[entry + 1];
    stored[31] <= ~tail;
  end

  // --------------------------------------------------------------------------
  // Transfer
  // --------------------------------------------------------------------------
  logic psum_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      psum_valid <= 1'b0;
    else
      psum_valid <= transfer;
  end

  // The data is zero outside a transfer, so it is clocked in the transfer
  // and once after it to clear
  clock_gate u_psum_gate (
    .clk         (clk),
    .enable      (transfer || psum_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (psum_clock)
  );

  always_ff @(posedge psum_clock) begin
    if (!rst_n)
      psum_data <= '0;
    else
      psum_data <= transfer ? head : '0;
  end

endmodule
