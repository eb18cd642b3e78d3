# Commands that the Makefile calls for each step.
SYNTH = gatesyn tools/synth.tcl
SYNTH_PATCH = gatesyn tools/synth_patch.tcl
SAT_SOLVER = z3
LAYOUT = laypnr -exit
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config
export LAYOUT_HOOKS = tools/layout_hooks.tcl
