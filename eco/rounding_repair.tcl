# ------------------------------------------------------------------------------
# rounding_repair.tcl  Repair of what the revision's cones broke
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow route_setup.tcl]
set eco_hooks $root_dir/tools/eco_hooks.tcl
if {[file exists $eco_hooks]} {
    source $eco_hooks
}

# Shift goes first, as in release 1.0's repair, then func on its result.
set eco_dir      $root_dir/build/rounding/eco
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "2_route"}]
read_db $eco_dir/$source_stage.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl
extract_for_timing $eco_dir/$source_stage.spef

proc slacks {label} {
    foreach corner $::corners {
        puts [format "rounding_repair: %s %s %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" \
            $label $::mode $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
slacks before

# Worst paths through the new cones
set new_cells [get_cells eco_rounding_*]
report_checks -through [get_pins -of_objects $new_cells] -path_delay max -group_path_count 3 -digits 1
report_checks -through [get_pins -of_objects $new_cells] -path_delay min -group_path_count 3 -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Release 1.0 met timing, so a failing end here is one that the change
# broke; a clean layout passes on unchanged.
set block [ord::get_db_block]
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Cells of release 1.0 stay as they are, so only the new cones and the
    # buffers that repair adds can change
    set status [dict create]
    set kept {}
    foreach inst [$block getInsts] {
        if {[string match eco_rounding_* [$inst getName]]} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        lappend kept [$inst getName]
    }
    set_dont_touch [get_cells $kept]
    global_route -start_incremental
    if {[info procs eco_repair_options] ne ""} { eco_repair_options }
    repair_timing -setup -setup_margin 10
    repair_timing -setup -setup_margin 0
    repair_timing -hold  -hold_margin  0
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
    }
    unset_dont_touch [get_cells $kept]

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
        if {[$net getSigType] eq "CLOCK"} { error "rounding_repair: clock net [$net getName] would be routed again" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "rounding_repair: [dict size $touched] nets routed again"
    set file [open $eco_dir/reports/nets_repair_$mode.txt w]
    puts $file [join [lsort [dict keys $touched]] \n]
    close $file
    global_route -end_incremental

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -output_drc            $eco_dir/reports/repair_${mode}_drc.rpt \
        -bottom_routing_layer  $bottom_layer \
        -top_routing_layer     $top_layer \
        -verbose               1

    extract_for_timing $eco_dir/3_repair_$mode.spef
    slacks after
}

write_db $eco_dir/3_repair_$mode.odb
