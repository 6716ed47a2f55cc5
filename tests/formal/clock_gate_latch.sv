// Formal model of the project's clock gate (rtl/common/clock_gate.sv), as the
// kit's latch-based gate behaves: the enable, or the test enable, is taken
// while the clock is low, and the gated clock follows the clock while it is
// held.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);
  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable || test_enable;
    end
  end

  assign clk_gated = clk && open_q;
endmodule
