# Passes that turn the RTL into the prover's model, for prove.sh, which puts
# ahead of them the lines that read the sources (without their concurrent
# assertions, which the reader does not take), a clock gate model and the
# property, as check.sv, and elaborate the module. Clocks are signals of their
# own (clk2fflogic), so gated clocks and latches are stepped like any signal.
# The module's outputs are dropped, so that the model's only property is the
# assertion.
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
