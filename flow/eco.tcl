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

# ------------------------------------------------------------------------------
# Clock trim
# ------------------------------------------------------------------------------
# The tree stage sizes the macro branch on estimated wires, one buffer size
# at a time, so the routed macro offsets can end near an edge of the skew
# plan. A block setup may name clock cells in clock_trim_cells, as instance
# patterns that each match one cell. The func round then gives each the
# threshold-voltage flavor of the same outline and pins that leaves the worst
# macro furthest inside the plan at every corner, before any repair. Wires
# and placement stay as they are. Without the setting nothing changes.
proc footprint {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

proc plan_margin {} {
    set least Inf
    foreach corner $::corners {
        set mean [mean_of [dict values [register_arrivals clk_dsp $corner]]]
        set plan [dict get $::macro_offset $corner]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set arrival [pin_arrival [get_pins [$inst getName]/clk] clk_dsp $corner]
            if {$arrival eq ""} {
                error "eco: [$inst getName]/clk has no clk_dsp arrival at $corner"
            }
            set least [expr {min($least, $::offset_tolerance - abs($arrival - $mean - $plan))}]
        }
    }
    return $least
}

if {$mode eq "func" && [info exists clock_trim_cells] && [llength $clock_trim_cells]} {
    set block [ord::get_db_block]
    foreach pattern $clock_trim_cells {
        set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
        if {[llength $matches] != 1} {
            error "eco: clock trim pattern $pattern matches [llength $matches] cells"
        }
        set inst    [$block findInst [lindex $matches 0]]
        set present [$inst getMaster]
        regsub {_[A-Z]+$} [$present getName] {} stem
        set flavors {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                regsub {_[A-Z]+$} [$master getName] {} other
                if {$other eq $stem && [footprint $master] eq [footprint $present]} {
                    lappend flavors $master
                }
            }
        }
        set touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set best    $present
        set margins {}
        set best_margin [plan_margin]
        dict set margins [$present getName] $best_margin
        foreach master $flavors {
            if {$master eq $present} continue
            $inst swapMaster $master
            set margin [plan_margin]
            dict set margins [$master getName] $margin
            if {$margin > $best_margin} {
                set best        $master
                set best_margin $margin
            }
        }
        $inst swapMaster $best
        $inst setDoNotTouch $touch
        dict for {name margin} $margins {
            puts [format "eco: trim %s as %s leaves the worst macro %.1f ps inside the plan" \
                [$inst getName] $name $margin]
        }
        puts "eco: trim [$inst getName] [$present getName] -> [$best getName]"
    }
}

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
