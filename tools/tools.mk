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

# Simulation of one top, in four states; the gate form leaves timing out
simulate       = $(SIMULATOR) sim --timescale 1ps/1ps --top $(1) --seed 1 --threads 4 --build-threads 4
simulate_gates = $(SIMULATOR) sim --timescale 1ps/1ps -nospecify --top $(1) --seed 1 --threads 4 --build-threads 4
