# Commands that the Makefile calls for each step.
SYNTH = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config
export LAYOUT_HOOKS = tools/layout_hooks.tcl
