# ------------------------------------------------------------------------------
# cts.tcl  Clock tree of clk_dsp and hclk to the skew plan
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] route_setup.tcl]

read_db $route_dir/5_place.odb
source $flow_dir/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# clk_scan is no clock in func mode, so repairs there would buffer its net
# to the clock muxes like data and delay one tree against the other in shift.
set_dont_touch [get_nets clk_scan]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The builder would put the macros on a tree balanced with the registers.
# Their pins are taken off here and hung on a branch of their own below.
set macros {}
set x1 Inf
set y1 Inf
set x2 -Inf
set y2 -Inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    [$inst findITerm clk] disconnect
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
}
if {![llength $macros]} {
    error "cts: the placed design has no macros"
}
set centre [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# One buffer at the clock mux drives a wide trunk to a second at the centre
# of the macro area, under which the register tree is built.
set mux  [$block findInst u_clock_mux_dsp.u_select]
set root [[$mux findITerm Y] getNet]
lassign [$mux getLocation] mux_x mux_y
set trunk_start [list [expr {$mux_x / double($dbu) + 3.0}] [expr {$mux_y / double($dbu)}]]

set buffer      [insert_buffer -net [$root getName] -buffer_cell $trunk_cell \
                    -location $trunk_start -buffer_name clk_trunk_start]
set trunk_first [$block findInst [get_full_name $buffer]]
set buffer      [insert_buffer -net [[[$trunk_first findITerm Y] getNet] getName] \
                    -buffer_cell $trunk_cell -location $centre -buffer_name clk_trunk_end]
set trunk_last  [$block findInst [get_full_name $buffer]]
set trunk       [[$trunk_last findITerm A] getNet]

set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
assign_ndr -ndr clock_trunk -net [$trunk getName]
if {[info procs hold_net_layers] ne ""} {
    hold_net_layers [$trunk getName] $trunk_layers
}

detailed_placement
set_dont_touch [list [$trunk_first getName] [$trunk_last getName]]

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------
clock_tree_synthesis \
    -apply_ndr  none \
    -buf_list   $clock_buffers \
    {*}$tree_options

# ------------------------------------------------------------------------------
# Macro branch
# ------------------------------------------------------------------------------
# The branch is tapped on the trunk ahead of its last buffer and built as a
# tree of its own, so the macros are balanced among themselves only.
lassign [$trunk_last getLocation] tap_x tap_y
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_root_cells 0]] clk_macro_root]
$macro_root setLocation $tap_x [expr {$tap_y + round(0.54 * $dbu)}]
$macro_root setPlacementStatus PLACED
[$macro_root findITerm A] connect $trunk
set branch [odb::dbNet_create $block clk_macro]
$branch setSigType CLOCK
[$macro_root findITerm Y] connect $branch
foreach inst $macros {
    [$inst findITerm clk] connect $branch
}
global_connect
detailed_placement

clock_tree_synthesis \
    -clk_nets   [$branch getName] \
    -apply_ndr  none \
    -buf_list   $clock_buffers \
    {*}$tree_options

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
source $flow_dir/load.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Macro offset
# ------------------------------------------------------------------------------
# The branch root and any delay buffers behind it are chosen for the planned
# offsets at SS and FF together. The two corners scale the branch and the
# register tree differently, so a root sized at SS alone left FF 7 ps outside
# its plan. A delay buffer is added only while no corner is late.
proc macro_offsets_now {} {
    set offsets {}
    foreach corner {ss ff} {
        set macro_times [lmap inst $::macros {
            pin_arrival [get_pins [$inst getName]/clk] clk_dsp $corner
        }]
        dict set offsets $corner [expr {[mean_of $macro_times] - [dict get $::register_mean $corner]}]
    }
    return $offsets
}

proc offset_miss {offsets} {
    tcl::mathfunc::max {*}[lmap corner {ss ff} {
        expr {abs([dict get $offsets $corner] - [dict get $::macro_offset $corner])}
    }]
}

proc offset_early {offsets} {
    tcl::mathfunc::max {*}[lmap corner {ss ff} {
        expr {[dict get $::macro_offset $corner] - [dict get $offsets $corner]}
    }]
}

proc offset_late {offsets} {
    tcl::mathfunc::max {*}[lmap corner {ss ff} {
        expr {[dict get $offsets $corner] - [dict get $::macro_offset $corner]}
    }]
}

proc size_macro_root {} {
    set best_cell ""
    foreach cell $::macro_root_cells {
        $::macro_root swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set offsets [macro_offsets_now]
        if {$best_cell eq "" || [offset_miss $offsets] < [offset_miss $best_offsets]} {
            set best_cell    $cell
            set best_offsets $offsets
        }
    }
    $::macro_root swapMaster [[ord::get_db] findMaster $best_cell]
    puts [format "cts: macro root %s, offset %.1f ps at SS, %.1f ps at FF" $best_cell \
        [dict get $best_offsets ss] [dict get $best_offsets ff]]
    return $best_offsets
}

set register_mean {}
foreach corner {ss ff} {
    dict set register_mean $corner [mean_of [dict values [register_arrivals clk_dsp $corner]]]
}
set offsets     [size_macro_root]
set delay_count 0
while {[offset_early $offsets] > $offset_tolerance / 2.0 && [offset_late $offsets] < 0} {
    lassign [$macro_root getLocation] root_x root_y
    insert_buffer -net [[[$macro_root findITerm Y] getNet] getName] -buffer_cell $delay_cell \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu) + 0.54}]] \
        -buffer_name clk_macro_delay
    incr delay_count
    if {$delay_count > 6} {
        error "cts: macros still early after $delay_count delay buffers: $offsets"
    }
    set offsets [size_macro_root]
}
detailed_placement
estimate_parasitics -placement
foreach corner {ss ff} {
    dict set register_mean $corner [mean_of [dict values [register_arrivals clk_dsp $corner]]]
}
set offsets [macro_offsets_now]
puts [format "cts: %d macro delay buffers, offset %.1f ps at SS and %.1f ps at FF, register mean %.1f ps at SS" \
    $delay_count [dict get $offsets ss] [dict get $offsets ff] [dict get $register_mean ss]]
set_dont_touch [list [$macro_root getName]]
foreach inst [$block getInsts] {
    if {[string match clk_macro_delay* [$inst getName]]} { set_dont_touch [$inst getName] }
}
set register_mean [dict get $register_mean ss]

# ------------------------------------------------------------------------------
# hclk delay
# ------------------------------------------------------------------------------
# In shift mode clk_scan drives both trees, and paths between them are timed.
# A chain of buffers behind the hclk mux brings its registers to the clk_dsp
# mean, so shift hold and the bus port registers see one arrival.
set bus_mux    [$block findInst u_clock_mux_hclk.u_select]
set bus_offset [expr {[mean_of [dict values [register_arrivals hclk ss]]] - $register_mean}]
set delay_count 0
while {$bus_offset < -$hclk_step / 2.0} {
    lassign [$bus_mux getLocation] bus_x bus_y
    insert_buffer -net [[[$bus_mux findITerm Y] getNet] getName] -buffer_cell $delay_cell \
        -location [list [expr {$bus_x / double($dbu)}] [expr {$bus_y / double($dbu) - 1.08}]] \
        -buffer_name clk_hclk_delay
    estimate_parasitics -placement
    set bus_offset [expr {[mean_of [dict values [register_arrivals hclk ss]]] - $register_mean}]
    incr delay_count
    if {$delay_count > 40} {
        error "cts: hclk still $bus_offset ps ahead of clk_dsp after $delay_count buffers"
    }
}
puts [format "cts: hclk delayed by %d buffers, %.1f ps from the clk_dsp mean at SS" $delay_count $bus_offset]
foreach inst [$block getInsts] {
    if {[string match clk_hclk_delay* [$inst getName]]} { set_dont_touch [$inst getName] }
}
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# The timing views need each scan_out port driven by a cell of its own
# (constraints/cdcs_views.sdc), and repair may hang a functional load on the
# buffer that drives one. A block setup that names scan_out_buffer gives each
# such port a buffer of that cell beside its pin; without it nothing changes.
if {[info exists scan_out_buffer] && $scan_out_buffer ne ""} {
    set master [[ord::get_db] findMaster $scan_out_buffer]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} continue
        set box  [$bterm getBBox]
        set inst [odb::dbInst_create $block $master scan_out_driver$index]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        set own [odb::dbNet_create $block scan_out_net$index]
        $bterm disconnect
        $bterm connect $own
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $own
        puts "cts: scan_out\[$index\] had [expr {[llength [$net getITerms]] - 1}] other loads, now its own $scan_out_buffer"
    }
    global_connect
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -clock clk_dsp -corner ss
report_worst_slack -max
report_worst_slack -min

write_db $route_dir/4_cts.odb
