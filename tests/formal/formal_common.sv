// Modules that the project's properties share, for prove.sh.
//
// formal_reset_start: reset is held until the first clock edge and may
// return at any time after; first is 1 until that edge.
// formal_never: after reset, bad is 0 at every clock edge.

module formal_reset_start (
  input  logic clk,
  input  logic rst_n,
  output logic first
);
  initial first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always_comb begin
    if (first) assume (!rst_n);
  end
endmodule

module formal_never (
  input logic clk,
  input logic rst_n,
  input logic bad
);
  logic first;

  formal_reset_start u_reset_start (
    .clk   (clk),
    .rst_n (rst_n),
    .first (first)
  );

  always @(posedge clk) begin
    if (rst_n && !first) begin
      assert (!bad);
    end
  end
endmodule
