// ----------------------------------------------------------------------------
// broadcast_tree.sv : three-level register tree north to the slices
// ----------------------------------------------------------------------------
module broadcast_tree
  import mix_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic                        clk,
  input  logic [NUM_SLICES-1:0]       valid_in,
  input  logic [WIDTH-1:0]            data_in,
  output logic [NUM_SLICES-1:0]       valid_out,
  output logic [NUM_SLICES*WIDTH-1:0] data_out
);

  // Slice s sits in row s % 4, west for s < 4. One trunk register, one per
  // half of the spine (rows 0-1, rows 2-3) and one per row for both its slices.
  localparam int ROWS = NUM_SLICES / 2;

  logic [NUM_SLICES-1:0]       trunk_valid;
  logic [WIDTH-1:0]            trunk_data;
  logic [1:0][3:0]             half_valid;
  logic [1:0][WIDTH-1:0]       half_data;
  logic [ROWS-1:0][1:0]        row_valid;
  logic [ROWS-1:0][WIDTH-1:0]  row_data;

  // Trunk
  always_ff @(posedge clk) begin
    trunk_valid <= valid_in;
    trunk_data  <= data_in;
  end

  // Halves: bits [1:0] for the lower row, [3:2] for the upper, west first
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 2; j++) begin
        half_valid[h][2*j]   <= trunk_valid[2*h + j];
        half_valid[h][2*j+1] <= trunk_valid[2*h + j + ROWS];
      end
      half_data[h] <= trunk_data;
    end
  end

  // Rows
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      row_valid[r] <= half_valid[r/2][2*(r%2) +: 2];
      row_data[r]  <= half_data[r/2];
    end
  end

  // Slice pins
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      valid_out[r]                             = row_valid[r][0];
      valid_out[r + ROWS]                      = row_valid[r][1];
      data_out[r*WIDTH +: WIDTH]               = row_data[r];
      data_out[(r + ROWS)*WIDTH +: WIDTH]      = row_data[r];
    end
  end

endmodule
