// Formal stand-in for the project's clock gate: the gated clock is left
// undriven and becomes a free input, so a gated register may load at any
// step, which includes every behaviour of the real gate.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);
endmodule
