// ----------------------------------------------------------------------------
// fakeram7_64x28.sv : simulation model of the 64x28 single-port kit memory
// ----------------------------------------------------------------------------
module fakeram7_64x28 (
  output logic [27:0]   rd_out,
  input  logic [5:0]    addr_in,
  input  logic          we_in,
  input  logic [27:0]   wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [27:0] mem [64];

  // An unknown address or write enable spoils the whole array, as in the
  // kit's model, so that a stray access shows up in simulation
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 64; i++)
          mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
