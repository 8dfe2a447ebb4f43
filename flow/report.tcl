# ------------------------------------------------------------------------------
# report.tcl  Timing, area and congestion of a placed stage
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_db $build_dir/$stage.odb
source $flow_dir/load.tcl

# An ICG whose SE is held at 1 passes no rising edge in this timer, which
# would leave every gated register untimed in shift mode. scan_en is freed
# here, so shift paths through the gates are timed; sign-off holds it at 1.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set out [open $report_dir/${stage}_$mode.rpt w]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
puts $out [format "stage      %s" $stage]
puts $out [format "mode       %s" $mode]
puts $out [format "setup_wns  %.1f ps" $setup_wns]
puts $out [format "setup_tns  %.1f ps" $setup_tns]
puts $out [format "hold_wns   %.1f ps" $hold_wns]
puts $out [format "cells      %d" $cells]
puts $out [format "cell_area  %.1f um2" $cell_area]
dict for {flavour count} $flavours {
    puts $out [format "vt_%-7s %.1f%% of cells" $flavour [expr {100.0 * $count / $cells}]]
}
puts $out ""

# ------------------------------------------------------------------------------
# Worst endpoints
# ------------------------------------------------------------------------------
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(gen_\w+\[\d+\]\.u_\w+)} $name -> unit]} { return $unit }
    if {[regexp {^(u_\w+)} $name -> unit]} { return $unit }
    return top
}

proc pin_name {pin} {
    string map {\\ {}} [get_full_name $pin]
}

# A path's pins run from its endpoint back to the launching clock pin or
# input port; the depth counts the cells between the two.
proc data_pins {path} {
    set pins {}
    foreach pin [$path pins] {
        lappend pins $pin
        if {[llength $pins] > 1 && ([$pin is_top_level_port] || [sta::is_clock $pin])} break
    }
    return $pins
}

proc path_depth {pins} {
    set insts {}
    foreach pin [lrange $pins 1 end-1] {
        if {![$pin is_top_level_port]} { dict set insts [get_full_name [$pin instance]] 1 }
    }
    set start [lindex $pins end]
    if {![$start is_top_level_port]} { dict unset insts [get_full_name [$start instance]] }
    dict unset insts [get_full_name [[lindex $pins 0] instance]]
    dict size $insts
}

proc end_unit {pin} {
    if {[$pin is_top_level_port]} { return port }
    unit_of [get_full_name [$pin instance]]
}

proc slack_ps {end} {
    sta::time_sta_ui [$end slack]
}

puts $out "Worst 10 endpoints, setup"
puts $out [format "%-9s %-30s %5s  %s" slack unit depth "endpoint <- startpoint"]
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 9]
foreach end $ends {
    set pins [data_pins [$end path]]
    puts $out [format "%9.1f %-30s %5d  %s <- %s" [slack_ps $end] [end_unit [lindex $pins 0]] \
        [path_depth $pins] [pin_name [lindex $pins 0]] [pin_name [lindex $pins end]]]
}
puts $out ""

# Endpoints under 5% of the clk_dsp period, the margin that pipelined units
# aim for at placement, by the unit that holds them.
set margin  [expr {0.05 * [get_property [get_clocks -quiet [expr {$mode eq "shift" ? "clk_scan" : "clk_dsp"}]] period]}]
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
set units {}
foreach end $failing {
    set unit [end_unit [[$end path] pin]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0 $end]
    }
    lassign [dict get $units $unit] count total worst
    dict set units $unit [list [incr count] [expr {$total + min(0.0, [slack_ps $end])}] $worst]
}
puts $out [format "Setup endpoints under %.1f ps, by unit" $margin]
puts $out [format "%-30s %7s %10s %9s %5s  %s" unit count tns wns depth "worst endpoint <- startpoint"]
dict for {unit entry} $units {
    lassign $entry count total worst
    set pins [data_pins [$worst path]]
    puts $out [format "%-30s %7d %10.1f %9.1f %5d  %s <- %s" $unit $count $total [slack_ps $worst] \
        [path_depth $pins] [pin_name [lindex $pins 0]] [pin_name [lindex $pins end]]]
}
puts $out ""

# The same margin by path class: register to register, macro read (from a
# macro's clock pin), macro write (into a macro's pins), and the ports.
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_cells [get_cells [$inst getName]] }
}
set reg_cells {}
foreach cell [all_registers -cells] {
    if {[lsearch -exact $macro_cells $cell] < 0} { lappend reg_cells $cell }
}
set classes [list \
    reg_to_reg  [list -from $reg_cells -to $reg_cells] \
    macro_read  [list -from $macro_cells] \
    macro_write [list -to $macro_cells] \
    port_in     [list -from [all_inputs]] \
    port_out    [list -to [all_outputs]]]
puts $out [format "Setup endpoints under %.1f ps, by path class" $margin]
puts $out [format "%-12s %7s %10s %9s %5s  %s" class count tns wns depth "worst endpoint <- startpoint"]
foreach {class filter} $classes {
    set worst [find_timing_paths -path_delay max {*}$filter -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        puts $out [format "%-12s %7s %10s %9s %5s  %s" $class - - - - "no timed path"]
        continue
    }
    set near [find_timing_paths -path_delay max {*}$filter -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin]
    set total 0.0
    foreach end $near { set total [expr {$total + min(0.0, [slack_ps $end])}] }
    set worst [lindex [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $worst] 0]
    set pins [data_pins [$worst path]]
    puts $out [format "%-12s %7d %10.1f %9.1f %5d  %s <- %s" $class [llength $near] $total [slack_ps $worst] \
        [path_depth $pins] [pin_name [lindex $pins 0]] [pin_name [lindex $pins end]]]
}
puts $out ""

puts $out "Worst path, setup"
close $out
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report_dir/${stage}_$mode.rpt
report_checks -path_delay min -digits 1 >> $report_dir/${stage}_$mode.rpt

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
if {$mode eq "func"} {
    global_route -allow_congestion -congestion_report_file $report_dir/${stage}_congestion.rpt
}
