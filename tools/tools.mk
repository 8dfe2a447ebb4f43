# ------------------------------------------------------------------------------
# tools.mk  Commands that run each step of the flow
# ------------------------------------------------------------------------------

SYNTHESIS      = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
LAYOUT         = laypnr -exit
VIEWER         = openroad -exit
SIGNOFF        = signoff
RESIZE         = convert
SIMULATOR      = poppy
