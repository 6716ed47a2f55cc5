# Model of the solver for the proof of solver_half_check.sv, read from the run
# folder that prove_solver_half.sh fills: the solver without its two
# concurrent assertions (which the reader does not take), its divider, the
# free clock gate and the property. Clocks are signals of their own
# (clk2fflogic), so the free gated clocks may rise at any step. The solver's
# outputs are dropped, so that the model's only property is the assertion.
read_slang --top lane_cholesky clock_gate_free.sv lane_cholesky.sv lane_cholesky_divider.sv solver_half_check.sv
prep -top lane_cholesky
setundef -undriven -anyseq
setundef -anyseq
hierarchy -smtcheck
scc -select
simplemap
select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check
setundef -undriven -anyseq
opt -fast
opt_clean
delete */t:$print
hierarchy -simcheck
formalff -assume
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
setundef -undriven -anyseq
setundef -anyseq
stat
write_aiger -I -B -zinit -no-startoffset model.aig
