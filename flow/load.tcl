# ------------------------------------------------------------------------------
# load.tcl  Constraints, wire values and cell choice of a stage
# ------------------------------------------------------------------------------
# Sourced after the stage's database is read. MODE picks the constraints.

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
