// ----------------------------------------------------------------------------
// peak_meter.sv : peak codes and saturation flags of the buses
// ----------------------------------------------------------------------------
module peak_meter
  import mix_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [4:0]  sample_bus,
  input  logic [23:0] sample_data,
  input  logic        sample_saturated,
  input  logic        sample_muted,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_offset,
  output logic        reg_ack,
  output logic [8:0]  reg_rdata
);

  logic [22:0]                magnitude;
  logic [3:0]                 code;

  logic                       level_valid;
  logic [4:0]                 level_bus;
  logic [3:0]                 level_code;
  logic                       level_saturated;

  logic                       meter_select;
  logic                       clear;
  logic [NUM_BUSES-1:0][8:0]  meter;

  // --------------------------------------------------------------------------
  // Level code
  // --------------------------------------------------------------------------
  // Leading zeros of the 23-bit magnitude, limited to 15
  always_comb begin
    magnitude = sample_data[23] ? ~sample_data[22:0] : sample_data[22:0];
    code      = 4'd15;
    for (int i = 8; i < 23; i++) begin
      if (magnitude[i]) begin
        code = 4'(22 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
    end else begin
      level_valid <= sample_valid;
    end
  end

  // A muted bus is metered as the zero that leaves the engine, with the
  // same mute bit as its out_data
  always_ff @(posedge clk) begin
    level_bus       <= sample_bus;
    level_code      <= sample_muted ? 4'd15 : code;
    level_saturated <= sample_saturated & ~sample_muted;
  end

  // --------------------------------------------------------------------------
  // Meter of every bus
  // --------------------------------------------------------------------------
  assign meter_select = reg_valid & (reg_offset[7:5] == 3'b100);
  assign clear        = meter_select & reg_write;

  // A clear and a sample of one bus in one cycle: the clear goes first
  for (genvar b = 0; b < NUM_BUSES; b++) begin : gen_bus
    logic       update;
    logic       bus_clear;
    logic       gated_clk;
    logic [3:0] latest;
    logic [3:0] peak;
    logic [3:0] peak_base;
    logic       saturated;

    assign update    = level_valid & (level_bus == 5'(b));
    assign bus_clear = clear & (reg_offset[4:0] == 5'(b));
    assign peak_base = bus_clear ? 4'd15 : peak;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (update | bus_clear | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        latest    <= 4'd15;
        peak      <= 4'd15;
        saturated <= 1'b0;
      end else begin
        if (update) begin
          latest <= level_code;
        end
        if (update && (level_code < peak_base)) begin
          peak <= level_code;
        end else begin
          peak <= peak_base;
        end
        saturated <= (saturated & ~bus_clear) | (update & level_saturated);
      end
    end

    assign meter[b] = {saturated, peak, latest};
  end

  // --------------------------------------------------------------------------
  // METER reads
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    reg_ack   <= meter_select;
    reg_rdata <= meter_select ? meter[reg_offset[4:0]] : 9'd0;
  end

endmodule
