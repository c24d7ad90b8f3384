// ----------------------------------------------------------------------------
// bus_adder.sv : partial-sum adder, shift and saturation per bus
// ----------------------------------------------------------------------------
module bus_adder
  import mix_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [NUM_SLICES-1:0]    psum_valid,
  input  logic [NUM_SLICES*48-1:0] psum_data,

  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [7:0]               reg_offset,
  input  logic [2:0]               reg_wdata,
  output logic                     reg_ack,
  output logic [2:0]               reg_rdata,

  input  logic [NUM_BUSES-1:0]     mute,

  output logic                     bus_valid,
  output logic [4:0]               bus_number,
  output logic [23:0]              bus_sample,
  output logic                     bus_saturated,
  output logic                     bus_muted,

  output logic                     out_valid,
  output logic [4:0]               out_bus,
  output logic [23:0]              out_data
);

  localparam int SUM_WIDTH = 51;

  // Cycles 1 and 2
  logic [NUM_SLICES-1:0]            near_valid;
  logic [NUM_SLICES-1:0][47:0]      near_data;
  logic [NUM_SLICES-1:0]            mid_valid;
  logic [NUM_SLICES-1:0][47:0]      mid_data;

  // Cycle 3
  logic [NUM_SLICES-1:0][SUM_WIDTH-1:0] addend;
  logic [SUM_WIDTH-1:0]             tree_sum;
  logic [SUM_WIDTH-1:0]             tree_carry;
  logic                             save_valid;
  logic [4:0]                       save_bus;
  logic [SUM_WIDTH-1:0]             save_sum;
  logic [SUM_WIDTH-1:0]             save_carry;

  // Cycle 4
  logic                             total_valid;
  logic [4:0]                       total_bus;
  logic [SUM_WIDTH-1:0]             total;
  logic [2:0]                       total_shift;

  // Cycle 5
  logic [38:0]                      scaled;
  logic                             round_bit;
  logic                             in_range;
  logic                             just_below;
  logic [23:0]                      rounded;
  logic                             over_high;
  logic                             over_low;
  logic                             limit_valid;
  logic [4:0]                       limit_bus;
  logic [23:0]                      limit_data;
  logic                             limit_saturated;

  // Mute of the transfer, taken as bus 0 enters cycle 5
  logic [NUM_BUSES-1:0]             transfer_mute;
  logic                             out_mute;

  // Shift of every bus
  logic [NUM_BUSES-1:0][2:0]        shift;
  logic                             shift_select;

  // --------------------------------------------------------------------------
  // Cycles 1 and 2: retiming, no logic between the rows and mid-height
  // --------------------------------------------------------------------------
  // Idle slices contribute zero, so the adders stay quiet between transfers
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      near_valid[s] <= psum_valid[s];
      near_data[s]  <= psum_data[s*48 +: 48] & {48{psum_valid[s]}};
    end
    mid_valid <= near_valid;
    mid_data  <= near_data;
  end

  // --------------------------------------------------------------------------
  // Cycle 3: 8-to-2 carry-save sum
  // --------------------------------------------------------------------------
  always_comb begin
    logic [SUM_WIDTH-1:0] sum_a;
    logic [SUM_WIDTH-1:0] carry_a;
    logic [SUM_WIDTH-1:0] sum_b;
    logic [SUM_WIDTH-1:0] carry_b;
    logic [SUM_WIDTH-1:0] sum_c;
    logic [SUM_WIDTH-1:0] carry_c;
    logic [SUM_WIDTH-1:0] sum_d;
    logic [SUM_WIDTH-1:0] carry_d;
    logic [SUM_WIDTH-1:0] sum_e;
    logic [SUM_WIDTH-1:0] carry_e;

    for (int s = 0; s < NUM_SLICES; s++) begin
      addend[s] = SUM_WIDTH'(signed'(mid_data[s]));
    end

    // Level 1
    sum_a   = addend[0] ^ addend[1] ^ addend[2];
    carry_a = majority(addend[0], addend[1], addend[2]);
    sum_b   = addend[3] ^ addend[4] ^ addend[5];
    carry_b = majority(addend[3], addend[4], addend[5]);

    // Level 2
    sum_c   = sum_a ^ carry_a ^ sum_b;
    carry_c = majority(sum_a, carry_a, sum_b);
    sum_d   = carry_b ^ addend[6] ^ addend[7];
    carry_d = majority(carry_b, addend[6], addend[7]);

    // Level 3
    sum_e   = sum_c ^ carry_c ^ sum_d;
    carry_e = majority(sum_c, carry_c, sum_d);

    // Level 4
    tree_sum   = sum_e ^ carry_e ^ carry_d;
    tree_carry = majority(sum_e, carry_e, carry_d);
  end

  // Bus number counts the cycles of a transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= |mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|mid_valid) begin
      save_bus <= save_valid ? save_bus + 5'd1 : 5'd0;
    end
    save_sum   <= tree_sum;
    save_carry <= tree_carry;
  end

  // --------------------------------------------------------------------------
  // Cycle 4: carry-propagate sum
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= save_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_bus   <= save_bus;
    total       <= save_sum + save_carry;
    total_shift <= shift[save_bus];
  end

  // --------------------------------------------------------------------------
  // Cycle 5: shift, round and saturate
  // --------------------------------------------------------------------------
  // (S + 2^(11+h)) >>> (12+h) is computed as (S >>> (12+h)) + S[11+h], which
  // is the same value and leaves only an increment after the shift
  // Just below the range, -2^23 - 1 still rounds up to -2^23
  always_comb begin
    scaled      = 39'($signed(total) >>> (5'd12 + 5'(total_shift)));
    round_bit   = total[6'd11 + 6'(total_shift)];
    in_range    = (scaled[38:23] == '0) | (scaled[38:23] == '1);
    just_below  = (scaled[38:24] == '1) & ~scaled[23] & (scaled[22:0] == '1);
    rounded     = scaled[23:0] + 24'(round_bit);
    over_high   = ~scaled[38] & (~in_range | ((scaled[23:0] == 24'h7F_FFFF) & round_bit));
    over_low    = scaled[38] & ~in_range & ~(just_below & round_bit);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_valid <= 1'b0;
    end else begin
      limit_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    limit_bus       <= total_bus;
    limit_saturated <= over_high | over_low;
    if (over_high) begin
      limit_data <= 24'h7F_FFFF;
    end else if (over_low) begin
      limit_data <= 24'h80_0000;
    end else begin
      limit_data <= rounded;
    end
  end

  // One MUTE value serves all 32 buses of a transfer
  always_ff @(posedge clk) begin
    if (total_valid && (total_bus == 5'd0)) begin
      transfer_mute <= mute;
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 6 (retiming) and cycle 7 (output register)
  // --------------------------------------------------------------------------
  pipe_delay #(
    .WIDTH  (31),
    .STAGES (OUT_STAGES - 6)
  ) u_retime (
    .clk (clk),
    .d   ({limit_valid, limit_bus, limit_data, limit_saturated}),
    .q   ({bus_valid, bus_number, bus_sample, bus_saturated})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= bus_valid;
    end
  end

  // The mute follows the bus into cycle 6, so that cycle 7 adds only a gate
  // to the long path north
  always_ff @(posedge clk) begin
    out_mute <= transfer_mute[limit_bus];
  end

  assign bus_muted = out_mute;

  // Bus number held between transfers, so that it is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_bus <= '0;
    end else if (bus_valid) begin
      out_bus <= bus_number;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= bus_sample & {24{~out_mute}};
  end

  // --------------------------------------------------------------------------
  // SHIFT registers
  // --------------------------------------------------------------------------
  assign shift_select = reg_valid & (reg_offset[7:5] == 3'b010);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (shift_select && reg_write) begin
      shift[reg_offset[4:0]] <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    reg_ack   <= shift_select;
    reg_rdata <= shift_select ? shift[reg_offset[4:0]] : 3'd0;
  end

  function automatic logic [SUM_WIDTH-1:0] majority(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

endmodule
