# ------------------------------------------------------------------------------
# eco_hooks.tcl  Place-and-route options of the functional ECO
# ------------------------------------------------------------------------------

# Repair of a functional ECO may spend area on the few new cells, which the
# default price of area stops short of.
proc eco_repair_options {} {
    set_opt_config -area_per_period 30
}
