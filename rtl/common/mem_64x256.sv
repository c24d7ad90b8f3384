// ----------------------------------------------------------------------------
// mem_64x256.sv : wrapper of the 64x256 memory macro
// ----------------------------------------------------------------------------
module mem_64x256 (
  input  logic          clk,
  input  logic          test_enable,
  input  logic          enable,
  input  logic          write,
  input  logic [5:0]    address,
  input  logic [255:0]  write_data,
  output logic [255:0]  read_data
);

  // The macro's clock pin draws its energy on every edge, whatever its chip
  // enable, so the clock reaches it only in cycles that access it. Its read
  // data then holds over idle cycles.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
