// ----------------------------------------------------------------------------
// gather_tree.sv : four-level register tree south from the slices
// ----------------------------------------------------------------------------
module gather_tree
  import mix_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic                        clk,
  input  logic [NUM_SLICES-1:0]       flag_in,
  input  logic [NUM_SLICES*WIDTH-1:0] data_in,
  output logic [NUM_SLICES-1:0]       flag_out,
  output logic [WIDTH-1:0]            data_out
);

  localparam int ROWS = NUM_SLICES / 2;

  logic [NUM_SLICES-1:0]             slice_flag;
  logic [NUM_SLICES-1:0][WIDTH-1:0]  slice_data;
  logic [ROWS-1:0][1:0]              row_flag;
  logic [ROWS-1:0][WIDTH-1:0]        row_data;
  logic [1:0][3:0]                   half_flag;
  logic [1:0][WIDTH-1:0]             half_data;

  // Beside each slice. Data is masked with its flag here and merged by OR
  // below, so only one slice at a time may return data that is used.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_flag[s] <= flag_in[s];
      slice_data[s] <= data_in[s*WIDTH +: WIDTH] & {WIDTH{flag_in[s]}};
    end
  end

  // Rows, west flag first
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      row_flag[r] <= {slice_flag[r + ROWS], slice_flag[r]};
      row_data[r] <= slice_data[r] | slice_data[r + ROWS];
    end
  end

  // Halves, lower row first
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_flag[h] <= {row_flag[2*h + 1], row_flag[2*h]};
      half_data[h] <= row_data[2*h] | row_data[2*h + 1];
    end
  end

  // Root
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      flag_out[r]        <= half_flag[r/2][2*(r%2)];
      flag_out[r + ROWS] <= half_flag[r/2][2*(r%2) + 1];
    end
    data_out <= half_data[0] | half_data[1];
  end

endmodule
