# ------------------------------------------------------------------------------
# rounding_netlist.tcl  Changed cones into release 1.0's routed layout
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow route_setup.tcl]
set eco_hooks $root_dir/tools/eco_hooks.tcl
if {[file exists $eco_hooks]} {
    source $eco_hooks
}

set eco_dir    $root_dir/build/rounding/eco
set edits      $root_dir/build/rounding/splice/edits.tcl
set synth_v    $build_dir/synth.v

# Setup margin of the repair on estimated wires, in ps
set eco_setup_margin 25

read_db $route_dir/7_final.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl
source $edits

# The router's incremental session opens before the first edit
global_route -start_incremental

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $eco_dir/reports

# ------------------------------------------------------------------------------
# Cells of release 1.0's synthesis
# ------------------------------------------------------------------------------
# Cells that the layout added (repair, hold and port buffers) are not in the
# synthesized netlist. A changed endpoint keeps them, and the new root drives
# the net that the old root drove.
set synthesized [dict create]
set file [open $synth_v]
while {[gets $file line] >= 0} {
    if {[regexp {^  [A-Za-z0-9_]+ \\?(\S+)\s+\($} $line -> name]} {
        dict set synthesized $name 1
    }
}
close $file

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_iterm {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The net behind layout buffers that the old root drives
proc root_net {net} {
    global synthesized
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {[dict exists $synthesized [$inst getName]]} { return $net }
        set inputs [input_iterm $inst]
        if {[llength $inputs] != 1} {
            error "rounding_netlist: [$inst getName] on a changed path is not a buffer"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
set net_of [dict create]
set cut_roots {}
foreach endpoint $eco_rewired {
    lassign $endpoint kind name signal
    if {$kind eq "register"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "rounding_netlist: no register $name" }
        set net [[$inst findITerm D] getNet]
    } else {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} { error "rounding_netlist: no port $name" }
        set net [$port getNet]
    }
    set root [root_net $net]
    if {[dict exists $net_of $signal] && [dict get $net_of $signal] ne $root} {
        error "rounding_netlist: $signal would drive two nets"
    }
    foreach {other taken} $net_of {
        if {$taken eq $root && $other ne $signal} {
            error "rounding_netlist: [$root getName] is shared by $other and $signal"
        }
    }
    dict set net_of $signal $root
    set driver [driver_of $root]
    if {$driver ne "NULL"} {
        lappend cut_roots [[$driver getInst] getName]
        $driver disconnect
    }
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------
set starts [dict create {*}$eco_starts]
proc eco_net {name} {
    global net_of starts block
    if {[dict exists $net_of $name]} { return [dict get $net_of $name] }
    if {[dict exists $starts $name]} {
        lassign [dict get $starts $name] kind owner pin
        if {$kind eq "port"} {
            set net [[$block findBTerm $owner] getNet]
            # An input port's loads sit behind its buffer
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set buffer_out [output_iterm [$iterm getInst]]
                    if {![dict exists $::synthesized [[$iterm getInst] getName]]} {
                        set net [$buffer_out getNet]
                    }
                    break
                }
            }
        } else {
            set inst [$block findInst $owner]
            if {$inst eq "NULL"} { error "rounding_netlist: no start cell $owner" }
            set net [[$inst findITerm $pin] getNet]
        }
    } else {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    dict set net_of $name $net
    return $net
}

set added {}
foreach cell $eco_added {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "rounding_netlist: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    lappend added $inst
}

# ------------------------------------------------------------------------------
# Dead cells
# ------------------------------------------------------------------------------
# From each cut root back towards the registers, a cell whose outputs load
# nothing is removed, whether synthesis or the layout made it.
proc loads {net} {
    if {$net eq "NULL"} { return 0 }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set removed {}
set queue $cut_roots
set touched [dict create]
foreach net [dict values $net_of] { dict set touched [$net getName] 1 }
while {[llength $queue] > 0} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [loads [$iterm getNet]] > 0} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [input_iterm $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[loads $net] == 0} {
            set driver [driver_of $net]
            if {$driver ne "NULL"} { lappend queue [[$driver getInst] getName] }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set expected [lsort $eco_removed]
set synthesized_removed [lmap name $removed { expr {[dict exists $synthesized $name] ? $name : [continue]} }]
puts "rounding_netlist: [llength $added] cells added, [llength $removed] removed\
    ([llength $synthesized_removed] of synthesis, [expr {[llength $removed] - [llength $synthesized_removed]}] of the layout)"
# The layout merged and cloned some gates after synthesis, so its dead set
# can differ from the reference netlist's. Both are reported.
set kept_dead  [lmap name $expected { expr {[lsearch -exact $removed $name] < 0 ? $name : [continue]} }]
puts "rounding_netlist: of the reference's [llength $expected] dead cells, [llength $kept_dead] still load    other logic here or were already gone ([join $kept_dead {, }])"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# New cells start at the centre of the cells they connect to. Every other cell
# is locked, so legalization moves only new cells.
# New cells start at the centre of the placed cells they connect to, and
# those that only meet other new cells follow in later passes. Every other
# cell is locked, so legalization moves only new cells.
global_connect
set waiting $added
while {[llength $waiting] > 0} {
    set still {}
    foreach inst $waiting {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
                if {[lsearch -exact $waiting $owner] >= 0} continue
                lassign [$owner getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            lappend still $inst
            continue
        }
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} {
        error "rounding_netlist: [llength $still] new cells meet no placed cell"
    }
    set waiting $still
}

remove_fillers
set status [dict create]
set kept {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    lappend kept [$inst getName]
}
detailed_placement

# ------------------------------------------------------------------------------
# Repair before routing
# ------------------------------------------------------------------------------
# The new cones are sized and buffered on estimated wires, with a margin for
# the estimate, before the only detailed route. Cells of release 1.0 are
# left as they are.
set_dont_touch [get_cells $kept]
estimate_parasitics -placement
if {[info procs eco_repair_options] ne ""} { eco_repair_options }
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
unset_dont_touch [get_cells $kept]
set added [lmap inst [$block getInsts] { expr {[dict exists $status [$inst getName]] ? [continue] : $inst} }]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} { $inst setPlacementStatus [dict get $status $name] }
}
check_placement

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
puts "rounding_netlist: $moved cells of release 1.0 moved"
if {$moved > 0} { error "rounding_netlist: a locked cell moved" }

set file [open $eco_dir/reports/cells.txt w]
foreach inst $added { puts $file "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]" }
puts "rounding_netlist: [llength $added] cells added with repair"
foreach name $removed { puts $file "removed $name [lindex [dict get $before $name] 0]" }
close $file

write_db $eco_dir/1_netlist.odb

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Only nets of new cells, nets whose driver changed and nets that lost a
# removed cell's pin are routed again. Clock nets are none of these, and
# their wiring is compared with release 1.0's afterwards.
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { error "rounding_netlist: clock net $name would be routed again" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "rounding_netlist: $rerouted nets routed again"
set file [open $eco_dir/reports/nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc            $eco_dir/reports/route_drc.rpt \
    -bottom_routing_layer  $bottom_layer \
    -top_routing_layer     $top_layer \
    -verbose               1

write_db $eco_dir/2_route.odb
