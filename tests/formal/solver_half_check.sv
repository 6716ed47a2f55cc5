// Property of the solver (lane_cholesky), bound into it for a formal proof:
// after reset, the register half is 0 whenever the sequence is in PHASE_DIAG.
//
// The derivative lane's mutant 21 inverts the index test of PHASE_DIAG in the
// logic of half_next alone: there half_next is (last term ? 0 : half) as
// written and (last term ? half : 0) mutated, which are equal whenever half
// is 0. With this property the mutant leaves half, and so every register and
// output of the solver, as they are.

module solver_half_check (
  input logic clk,
  input logic rst_n,
  input logic in_diag,
  input logic half
);
  // reset is held until the first clock edge; it may return at any time after
  logic first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always_comb begin
    if (first) assume (!rst_n);
  end

  always @(posedge clk) begin
    if (rst_n && !first) begin
      assert (!(in_diag && half));
    end
  end
endmodule

bind lane_cholesky solver_half_check u_solver_half_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .in_diag (phase == PHASE_DIAG),
  .half    (half)
);
