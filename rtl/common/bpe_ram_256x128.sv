// Log unit buffer, single port. A cycle writes a row or reads one; read data
// appears one cycle after the address and holds until the next read.
module bpe_ram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Memory clock
  // The memory draws its clock pin's energy on every edge, so the clock is
  // gated by the enable. The memory takes no part in scan, so the test
  // enable stays low.
  logic memory_clk;

  bpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (memory_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
