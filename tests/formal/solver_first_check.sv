// Property of the solver (lane_cholesky), bound into it for a formal proof:
// after reset, first_pending never decides a stall. Wherever the solver's
// issue logic reads it (PHASE_DIAG, and PHASE_ROW and PHASE_FORWARD on their
// first half), it is read only when the term is 0, the element buffer is
// valid and no other term of that stall condition holds; there it is 0 in
// every reachable state.
//
// Both lanes' mutant 19 holds first_pending at 0. With this property each
// stall, and so every register and output of the solver, is as it was.

bind lane_cholesky formal_never u_solver_first_check (
  .clk   (clk),
  .rst_n (rst_n),
  .bad   (first_pending && term == 3'd0 && element_valid &&
          ((phase == PHASE_DIAG && !weight_pending[term]) ||
           (phase == PHASE_ROW && !half) ||
           (phase == PHASE_FORWARD && !half && !weight_pending[term])))
);
