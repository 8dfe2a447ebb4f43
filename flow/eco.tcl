# ------------------------------------------------------------------------------
# eco.tcl  Repair of the last violations on the routed design
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] route_setup.tcl]

# Each mode is repaired in a session of its own: shift on the routed design,
# then func on the result (ECO_FROM=6_eco_shift). Shift hold repair pads
# port and scan paths that are critical in func, so func setup has the last
# word.
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_route"}]
read_db $route_dir/$source_stage.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl

file mkdir $route_dir/reports
extract_for_timing $route_dir/$source_stage.spef

proc slacks {label} {
    foreach corner $::corners {
        puts [format "eco: %s %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" \
            $label $::mode $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
slacks before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only a failing design is touched, so a clean one passes on unchanged.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold  -hold_margin  0
    detailed_placement

    # Wires of every net whose cells were added, resized or moved are
    # removed, so the router takes them up again from the new guides.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -output_drc            $route_dir/reports/eco_${mode}_drc.rpt \
        -bottom_routing_layer  $bottom_layer \
        -top_routing_layer     $top_layer \
        -verbose               1

    extract_for_timing $route_dir/6_eco_$mode.spef
    slacks after
}

write_db $route_dir/6_eco_$mode.odb
