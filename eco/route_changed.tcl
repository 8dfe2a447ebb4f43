# ------------------------------------------------------------------------------
# route_changed.tcl  Route an ECO's changed nets, every other wire held
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {ECO_DEF_IN ECO_CHANGED ECO_DEF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "route_changed: $name is not set"
    }
}
set def_in      $::env(ECO_DEF_IN)
set def_out     $::env(ECO_DEF_OUT)
set report_dir  [expr {[info exists ::env(ECO_REPORTS)] && $::env(ECO_REPORTS) ne "" ?
                       $::env(ECO_REPORTS) : [file dirname [file normalize $def_out]]}]
set failed_def  [file rootname $def_out]_failed.def
file mkdir $report_dir [file dirname [file normalize $def_out]]
file delete $def_out $failed_def

set started [clock milliseconds]
proc elapsed {} {
    format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# ------------------------------------------------------------------------------
# Scratch session
# ------------------------------------------------------------------------------
set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_in

set block [ord::get_db_block]
puts "route_changed: read $def_in ([elapsed])"

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
set changed [dict create]
set file [open $::env(ECO_CHANGED)]
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_changed: changed net $name is not in $def_in"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "route_changed: changed net $name is a special or supply net"
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        error "route_changed: changed net $name is a clock trunk, which the ECO must keep"
    }
    dict set changed [$net getName] $net
}
close $file
if {[dict size $changed] == 0} {
    error "route_changed: $::env(ECO_CHANGED) names no net"
}

# Wires that the netlist edit left on a changed net are taken up, so that the
# router starts the net afresh.
foreach {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        puts "route_changed: $name still had wires, removed"
        odb::dbWire_destroy [$net getWire]
    }
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# Every other signal and clock net becomes special, and each of its wire
# rectangles and vias becomes a special box of its own. The router takes
# special wiring as fixed and never rips it up. The boxes carry a shape type,
# because the router extends a box of type NONE by half its width at both
# ends, which would make the obstacles larger than the wires.
set shape_type  COREWIRE
set iterator    [odb::dbWireShapeItr]
set shape       [odb::dbShape]
set held        0
set held_shapes 0
set held_open   0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} { incr held_open }
        $net setSpecial
        incr held
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y $shape_type
        } else {
            set layer [$shape getTechLayer]
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
            # The router reads a box as a path along its longer side, and one
            # odd in both sizes has no centre line: it goes in as two boxes
            # one unit narrower that overlap.
            if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
                odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 $shape_type
                odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 $shape_type
            } else {
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape_type
            }
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route_changed: $held nets held with $held_shapes shapes as special wiring,\
    [dict size $changed] to route ([elapsed])"
if {$held_open > 0} {
    puts "route_changed: $held_open held nets of two pins or more had no wires"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
puts "route_changed: global route done ([elapsed])"

set drc_report $report_dir/route_drc.rpt
file delete $drc_report
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc            $drc_report \
    -bottom_routing_layer  $bottom_layer \
    -top_routing_layer     $top_layer \
    -verbose               1
puts "route_changed: detailed route done ([elapsed])"

# ------------------------------------------------------------------------------
# Violations
# ------------------------------------------------------------------------------
if {![file exists $drc_report]} {
    error "route_changed: the router wrote no violation report $drc_report"
}
set violations 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $file
puts "route_changed: $violations violations in $drc_report"

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
# Every pin of a changed net must meet its wiring: rectangles join on one
# layer where they touch, and a cut joins the metal above and below where
# they overlap. Pins of one terminal count as joined.
proc term_shapes {kind term} {
    set found {}
    if {$kind eq "iterm"} {
        set transform [[$term getInst] getTransform]
        foreach mpin [[$term getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend found [list [[$box getTechLayer] getNumber] [[$box getTechLayer] getType] \
                    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    } else {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                lappend found [list [[$box getTechLayer] getNumber] [[$box getTechLayer] getType] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}

proc wire_shapes {wire} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set found {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                lappend found [list [$layer getNumber] [$layer getType] [expr {[$box xMin] + $x}] \
                    [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            set layer [$shape getTechLayer]
            lappend found [list [$layer getNumber] [$layer getType] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

proc shapes_join {a b} {
    lassign $a layer_a type_a ax1 ay1 ax2 ay2
    lassign $b layer_b type_b bx1 by1 bx2 by2
    if {$layer_a == $layer_b} {
        return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
    }
    if {abs($layer_a - $layer_b) == 1 && ($type_a eq "CUT" || $type_b eq "CUT")} {
        return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
    }
    return 0
}

proc root_of {index} {
    upvar parent parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# Names of the terminals that the net's wiring leaves apart from the first
proc unjoined_terms {net} {
    set terms {}
    foreach term [$net getITerms] { lappend terms [list iterm $term] }
    foreach term [$net getBTerms] { lappend terms [list bterm $term] }
    set shapes {}
    set owner {}
    foreach shape [wire_shapes [$net getWire]] {
        lappend shapes $shape
        lappend owner -1
    }
    set index 0
    foreach term $terms {
        foreach shape [term_shapes {*}$term] {
            lappend shapes $shape
            lappend owner $index
        }
        incr index
    }
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
    set first_shape [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set term [lindex $owner $i]
        if {$term >= 0} {
            if {[dict exists $first_shape $term]} {
                set parent([root_of $i]) [root_of [dict get $first_shape $term]]
            } else {
                dict set first_shape $term $i
            }
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        set a [lindex $shapes $i]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[shapes_join $a [lindex $shapes $j]]} {
                set parent([root_of $i]) [root_of $j]
            }
        }
    }
    set apart {}
    set root -1
    set index 0
    foreach term $terms {
        if {![dict exists $first_shape $index]} {
            lappend apart [term_name {*}$term]
        } else {
            set term_root [root_of [dict get $first_shape $index]]
            if {$root < 0} {
                set root $term_root
            } elseif {$term_root != $root} {
                lappend apart [term_name {*}$term]
            }
        }
        incr index
    }
    return $apart
}

proc term_name {kind term} {
    if {$kind eq "iterm"} {
        return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return "PIN [$term getName]"
}

set unrouted {}
foreach {name net} $changed {
    set terms [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {$terms < 2} {
        puts "route_changed: $name has $terms pin, nothing to route"
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
        puts "route_changed: $name has no wires"
        continue
    }
    set apart [unjoined_terms $net]
    if {[llength $apart] > 0} {
        lappend unrouted $name
        puts "route_changed: $name leaves [llength $apart] of $terms pins apart: [join [lrange $apart 0 4] {, }]"
    } else {
        puts "route_changed: $name joins its $terms pins"
    }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# A failed route is written beside the output under another name, so that it
# can be looked at and never spliced.
if {$violations > 0 || [llength $unrouted] > 0} {
    write_def $failed_def
    error "route_changed: $violations violations, [llength $unrouted] changed nets unrouted,\
        routing in $failed_def"
}
write_def $def_out
puts "route_changed: [dict size $changed] changed nets routed with no violation ([elapsed])"
