# ------------------------------------------------------------------------------
# spare_timing.tcl  Slack of a metal-only ECO's changed endpoints
# ------------------------------------------------------------------------------
# One corner a session (CORNERS=ss or ff), in func mode: shift paths enter
# through SI, which no metal-only change here touches.
source [file join [file dirname [info script]] .. flow route_setup.tcl]

set eco_dir  $::env(ECO_DIR)
set corner   [lindex $corners 0]
set margin   [expr {$corner eq "ff" ? $hold_margin : 0}]

read_db $eco_dir/7_final.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl
extract_for_timing $eco_dir/timing_$corner.spef

set block [ord::get_db_block]
set file  [open $eco_dir/reports/endpoints.txt]
set endpoints [split [string trim [read $file]] \n]
close $file

# ------------------------------------------------------------------------------
# Changed endpoints
# ------------------------------------------------------------------------------
set out [open $eco_dir/reports/timing_$corner.rpt w]
puts $out [format "%-48s %10s %10s" endpoint setup_ps hold_ps]
set misses {}
set late {}
foreach name $endpoints {
    set pin [get_pins -quiet "$name/D"]
    if {[llength $pin] != 1} { error "spare_timing: no D pin on $name" }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $out [format "%-48s %10.1f %10.1f" [string map {\\ {}} $name] $setup $hold]
    if {$corner eq "ff" && $hold < $margin} { lappend misses $name }
    if {$setup < 0} { lappend late $name }
}
puts $out ""
puts $out [format "worst setup %.1f ps, hold %.1f ps over the block" [worst_slack -max] [worst_slack -min]]
close $out
puts "spare_timing: $corner worst setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

report_checks -to [get_pins [lmap name $endpoints { string cat $name /D }]] -path_delay max -digits 1
report_checks -to [get_pins [lmap name $endpoints { string cat $name /D }]] -path_delay min -digits 1

# Setup has no spare to mend it in a metal change, so a late endpoint stops
# the stage; the mapping's reach must change instead.
if {[llength $late] > 0} {
    error "spare_timing: [llength $late] changed endpoints miss setup at $corner: [join $late {, }]"
}

if {$corner eq "ff"} {
    set file [open $eco_dir/reports/hold_misses.txt w]
    foreach name $misses { puts $file "register $name" }
    close $file
    puts "spare_timing: [llength $misses] changed endpoints under the hold margin of $margin ps"
}
