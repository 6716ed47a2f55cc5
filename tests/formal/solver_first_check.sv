// Property of the solver (lane_cholesky), bound into it for a formal proof:
// after reset, first_pending never decides a stall. Wherever the solver's
// issue logic reads it (PHASE_DIAG, and PHASE_ROW and PHASE_FORWARD on their
// first half), it is read only when the term is 0, the element buffer is
// valid and no other term of that stall condition holds; there it is 0 in
// every reachable state.
//
// Both lanes' mutant 19 holds first_pending at 0. With this property each
// stall, and so every register and output of the solver, is as it was.

module solver_first_check (
  input logic clk,
  input logic rst_n,
  input logic decides
);
  // reset is held until the first clock edge; it may return at any time after
  logic first = 1'b1;
  always @(posedge clk) first <= 1'b0;
  always_comb begin
    if (first) assume (!rst_n);
  end

  always @(posedge clk) begin
    if (rst_n && !first) begin
      assert (!decides);
    end
  end
endmodule

bind lane_cholesky solver_first_check u_solver_first_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .decides (first_pending && term == 3'd0 && element_valid &&
            ((phase == PHASE_DIAG && !weight_pending[term]) ||
             (phase == PHASE_ROW && !half) ||
             (phase == PHASE_FORWARD && !half && !weight_pending[term])))
);
