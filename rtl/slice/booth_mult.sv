// ----------------------------------------------------------------------------
// booth_mult.sv : three-stage radix-4 Booth signed multiplier
// ----------------------------------------------------------------------------
module booth_mult #(
  parameter int A_WIDTH     = 24,
  parameter int B_WIDTH     = 24,
  parameter int STAGE1_ROWS = 6,
  parameter int P_WIDTH     = A_WIDTH + B_WIDTH,
  parameter logic [P_WIDTH-1:0] ADDEND = '0
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] multiplicand,
  input  logic [B_WIDTH-1:0] multiplier,
  output logic [P_WIDTH-1:0] product
);

  // Sizes
  localparam int B_EVEN = B_WIDTH + B_WIDTH % 2;
  localparam int DIGITS = B_EVEN / 2;

  // Each partial product carries its sign as an inverted top bit, so the
  // sign extensions are replaced by one constant
  function automatic logic [P_WIDTH-1:0] sign_constant();
    logic [P_WIDTH-1:0] total;
    total = ADDEND;
    for (int digit = 0; digit < DIGITS; digit++)
      total = total - (P_WIDTH'(1) << (A_WIDTH + 2 * digit));
    return total;
  endfunction

  function automatic logic [P_WIDTH-1:0] negate_mask();
    logic [P_WIDTH-1:0] mask;
    mask = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      mask[2*digit] = 1'b1;
    return mask;
  endfunction

  localparam logic [P_WIDTH-1:0] CONSTANT = sign_constant();
  localparam logic [P_WIDTH-1:0] NEG_MASK = negate_mask();
  localparam bit SHARED_ROW = (CONSTANT & NEG_MASK) == '0;
  localparam int ROWS       = SHARED_ROW ? DIGITS + 1 : DIGITS + 2;

  // Booth digits
  logic [B_EVEN:0]           multiplier_ext;
  logic [DIGITS-1:0]         digit_one;
  logic [DIGITS-1:0]         digit_two;
  logic [DIGITS-1:0]         digit_neg;
  logic [P_WIDTH-1:0]        neg_row;
  logic [ROWS-1:0][P_WIDTH-1:0] rows;

  assign multiplier_ext = {{(B_EVEN - B_WIDTH){multiplier[B_WIDTH-1]}}, multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       bits;
    logic [A_WIDTH:0] selected;
    logic [A_WIDTH:0] signed_part;

    assign bits = multiplier_ext[2*digit+2:2*digit];

    assign digit_one[digit] = bits[1] ^ bits[0];
    assign digit_two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign digit_neg[digit] = bits[2] & ~(bits[1] & bits[0]);

    // Partial product
    always_comb begin
      selected = '0;
      if (digit_one[digit])
        selected = {multiplicand[A_WIDTH-1], multiplicand};
      else if (digit_two[digit])
        selected = {multiplicand, 1'b0};
    end

    assign signed_part = selected ^ {(A_WIDTH + 1){digit_neg[digit]}};

    assign rows[digit] = P_WIDTH'({~signed_part[A_WIDTH], signed_part[A_WIDTH-1:0]}) << (2 * digit);
  end

  always_comb begin
    neg_row = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      neg_row[2*digit] = digit_neg[digit];
  end

  if (SHARED_ROW) begin : g_shared
    assign rows[DIGITS] = neg_row | CONSTANT;
  end else begin : g_separate
    assign rows[DIGITS]   = neg_row;
    assign rows[DIGITS+1] = CONSTANT;
  end

  // Stage 1: partial products and the first compressor levels
  logic [STAGE1_ROWS-1:0][P_WIDTH-1:0] stage1_rows;
  logic [STAGE1_ROWS-1:0][P_WIDTH-1:0] stage1_q;

  csa_reduce #(
    .WIDTH    (P_WIDTH),
    .ROWS_IN  (ROWS),
    .ROWS_OUT (STAGE1_ROWS)
  ) u_stage1 (
    .rows_in  (rows),
    .rows_out (stage1_rows)
  );

  always_ff @(posedge clk)
    stage1_q <= stage1_rows;

  // Stage 2: down to sum and carry
  logic [1:0][P_WIDTH-1:0] stage2_rows;
  logic [1:0][P_WIDTH-1:0] stage2_q;

  csa_reduce #(
    .WIDTH    (P_WIDTH),
    .ROWS_IN  (STAGE1_ROWS),
    .ROWS_OUT (2)
  ) u_stage2 (
    .rows_in  (stage1_q),
    .rows_out (stage2_rows)
  );

  always_ff @(posedge clk)
    stage2_q <= stage2_rows;

  // Stage 3: carry-propagate add
  always_ff @(posedge clk)
    product <= stage2_q[0] + stage2_q[1];

endmodule
