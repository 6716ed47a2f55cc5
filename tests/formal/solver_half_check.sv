// Property of the solver (lane_cholesky), bound into it for a formal proof:
// after reset, the register half is 0 whenever the sequence is in PHASE_DIAG.
//
// The derivative lane's mutant 21 inverts the index test of PHASE_DIAG in the
// logic of half_next alone: there half_next is (last term ? 0 : half) as
// written and (last term ? half : 0) mutated, which are equal whenever half
// is 0. With this property the mutant leaves half, and so every register and
// output of the solver, as they are.

bind lane_cholesky formal_never u_solver_half_check (
  .clk   (clk),
  .rst_n (rst_n),
  .bad   (phase == PHASE_DIAG && half)
);
