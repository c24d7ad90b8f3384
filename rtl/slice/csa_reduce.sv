// ----------------------------------------------------------------------------
// csa_reduce.sv : carry-save reduction of a stack of rows
// ----------------------------------------------------------------------------
module csa_reduce #(
  parameter int WIDTH    = 48,
  parameter int ROWS_IN  = 13,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // Row count after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int remaining;
    remaining = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      if (remaining > ROWS_OUT)
        remaining = (remaining / 3) * 2 + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count();
    int remaining;
    int levels;
    remaining = ROWS_IN;
    levels = 0;
    while (remaining > ROWS_OUT) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS_IN-1:0][WIDTH-1:0] stack [LEVELS+1];

  assign stack[0] = rows_in;

  // Levels of 3:2 compressors
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS   = rows_after(level);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT   = GROUPS * 2 + ROWS % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] in_a;
      logic [WIDTH-1:0] in_b;
      logic [WIDTH-1:0] in_c;
      logic [WIDTH-2:0] majority;

      assign in_a     = stack[level][3*group];
      assign in_b     = stack[level][3*group+1];
      assign in_c     = stack[level][3*group+2];
      assign majority = (in_a[WIDTH-2:0] & in_b[WIDTH-2:0])
                      | (in_a[WIDTH-2:0] & in_c[WIDTH-2:0])
                      | (in_b[WIDTH-2:0] & in_c[WIDTH-2:0]);

      assign stack[level+1][2*group]   = in_a ^ in_b ^ in_c;
      assign stack[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 0; row < ROWS % 3; row++) begin : g_pass
      assign stack[level+1][2*GROUPS+row] = stack[level][3*GROUPS+row];
    end

    for (genvar row = NEXT; row < ROWS_IN; row++) begin : g_unused
      assign stack[level+1][row] = '0;
    end
  end

  assign rows_out = stack[LEVELS][ROWS_OUT-1:0];

endmodule
