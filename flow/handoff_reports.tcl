# ------------------------------------------------------------------------------
# handoff_reports.tcl  Timing reports and constraints for the hand-off
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# MODE and CORNER pick the report. The session reads the views' parasitics
# and the mode's own constraints, input driver included, as sign-off does.
set mode        $::env(MODE)
set corner      $::env(CORNER)
set view_dir    $root_dir/build/views
set out_dir     $root_dir/build/handoff/reports
set routed_db   $root_dir/build/route/7_final.odb
set spef        $view_dir/cdcs.spef

if {$mode ni {func shift} || $corner ni {ss tt ff}} {
    error "handoff_reports: MODE must be func or shift and CORNER ss, tt or ff"
}
file mkdir $out_dir $root_dir/build/handoff/sdc

set_thread_count 4

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }] $macro_libs] {
    read_liberty $lib
}
read_db $routed_db
read_spef $spef

set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]

# The constraints as this session resolved them, reference pins included,
# so the top needs neither the project nor sign-off's helper to read them.
if {$corner eq "ss"} {
    write_sdc -no_timestamp $root_dir/build/handoff/sdc/cdcs_$mode.sdc.tmp
    file rename -force $root_dir/build/handoff/sdc/cdcs_$mode.sdc.tmp $root_dir/build/handoff/sdc/cdcs_$mode.sdc
}

# An ICG whose SE is held at 1 passes no rising edge in this timer, which
# would leave the gated registers untimed in shift. scan_en is freed here,
# as in the flow's reports; sign-off holds it at 1.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

set report $out_dir/timing_${mode}_$corner.rpt
set out [open $report.tmp w]

proc section {title} {
    puts $::out ""
    puts $::out [string repeat = 78]
    puts $::out $title
    puts $::out [string repeat = 78]
    flush $::out
}

proc append_report {command} {
    close $::out
    uplevel #0 [concat $command >> [list $::report.tmp]]
    set ::out [open $::report.tmp a]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
puts $out "Timing of cdcs, mode $mode, corner [string toupper $corner]"
puts $out "Database    build/route/7_final.odb"
puts $out "Parasitics  build/views/cdcs.spef"
puts $out "Constraints constraints/cdcs_$mode.sdc[expr {$mode eq "shift" ? ", scan_en freed" : ""}]"
puts $out [format "Setup WNS   %.2f ps" [worst_slack -max]]
puts $out [format "Hold WNS    %.2f ps" [worst_slack -min]]
with_output_to_variable periods { report_clock_min_period }
foreach line [split $periods \n] {
    if {[string match "* period_min = *" $line]} {
        puts $out $line
    }
}

# ------------------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------------------
section "Worst endpoints of each path group, setup and hold"
append_report {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 2}
append_report {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 2}

section "Worst path of each path group, setup and hold"
append_report {report_checks -path_delay max -fields {slew cap fanout} -digits 2}
append_report {report_checks -path_delay min -fields {slew cap fanout} -digits 2}

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------
set port_groups {
    "coefficient link" {coef_*}
    "block-start strobe" {eq_block_start}
    "AHB-Lite" {h*}
}
foreach {title pattern} $port_groups {
    set inputs  [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    set inputs  [lmap port $inputs { expr {[get_name $port] eq "hclk" ? [continue] : $port} }]
    if {![llength $inputs] && ![llength $outputs]} {
        error "handoff_reports: no port matches $pattern"
    }
    foreach {direction ports option} [list inputs $inputs -from outputs $outputs -to] {
        if {![llength $ports]} continue
        section "Port paths, $title $direction ($pattern)"
        set paths [find_timing_paths -path_delay min_max $option $ports]
        if {![llength $paths]} {
            error "handoff_reports: no timed path $option $title $direction"
        }
        append_report [list report_checks -path_delay max $option $ports -group_path_count 20 -endpoint_path_count 1 -format end -digits 2]
        append_report [list report_checks -path_delay min $option $ports -group_path_count 20 -endpoint_path_count 1 -format end -digits 2]
        append_report [list report_checks -path_delay max $option $ports -fields {slew cap} -digits 2]
        append_report [list report_checks -path_delay min $option $ports -fields {slew cap} -digits 2]
    }
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Func bounds each crossing and the asynchronous reset by set_max_delay, which
# puts them into the groups below. Shift runs on one clock and has none.
if {$mode eq "func"} {
    foreach group {{path delay} asynchronous} {
        if {$group ni [sta::path_group_names]} {
            error "handoff_reports: no path group '$group' in func"
        }
        section "Max-delay paths, group $group"
        append_report [list report_checks -path_group [list $group] -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -format end -digits 2]
        append_report [list report_checks -path_group [list $group] -path_delay max -fields {slew cap} -digits 2]
    }
} else {
    section "Max-delay paths"
    puts $out "Shift sets no max-delay bound."
}

close $out
file rename -force $report.tmp $report
