# ------------------------------------------------------------------------------
# layout_hooks.tcl  Place-and-route options beyond OpenROAD's own
# ------------------------------------------------------------------------------

# The tree builder spends skew on data paths unless a limit bounds it, and
# copies the clock muxes and gates unless told not to.
set tree_options    [list -max_skew $tree_skew_target -no_gate_clones]

proc hold_net_layers {net layers} {
    set_net_routing -layers $layers $net
}

# Extraction hands its result to the timer directly, and a short only warns,
# so timing can still be read on a layout that has one.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}
