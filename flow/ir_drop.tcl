# ------------------------------------------------------------------------------
# ir_drop.tcl  Static drop estimate on the floorplan's grid
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "1_floorplan"}]
read_db $build_dir/$stage.odb
read_sdc $func_sdc
source $platform/setRC.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Macros draw the specification's figures. The logic is not placed yet, so
# its estimate is spread over the tap cells, which stand evenly in the rows.
set taps {}
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set power [expr {[dict get $macro_power_mw [$master getName]] * 1e-3}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set macro_total [expr {$macro_total + $power}]
    } elseif {[$master getName] eq $tap_master} {
        lappend taps [$inst getName]
    } else {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
}
set tap_power [expr {$logic_power_mw * 1e-3 / [llength $taps]}]
foreach name $taps {
    set_pdnsim_inst_power -inst $name -power $tap_power
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The parent feeds each M9 strap at points 20 um apart.
proc write_sources {net_name file_name volts} {
    set dbu [$::block getDbUnitsPerMicron]
    set out [open $file_name w]
    set count 0
    foreach wire [[$::block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
            set y1    [expr {[$box yMin] / double($dbu)}]
            set y2    [expr {[$box yMax] / double($dbu)}]
            for {set y [expr {$y1 + $::source_pitch / 2.0}]} {$y < $y2} {set y [expr {$y + $::source_pitch}]} {
                puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
                incr count
            }
        }
    }
    close $out
    return $count
}

# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------
set summary [open $report_dir/ir_drop_$stage.rpt w]
puts $summary [format "macro power  %.1f mW" [expr {$macro_total * 1e3}]]
puts $summary [format "logic power  %.1f mW over %d tap cells" $logic_power_mw [llength $taps]]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    set sources [write_sources $net $report_dir/sources_${stage}_$net.csv $volts]
    set_pdnsim_net_voltage -net $net -voltage $volts
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $report_dir/sources_${stage}_$net.csv \
            -voltage_file $report_dir/voltage_${stage}_$net.csv
    }
    puts $text
    puts $summary "$net: $sources sources"
    puts $summary $text
}
close $summary
