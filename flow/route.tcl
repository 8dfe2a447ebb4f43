# ------------------------------------------------------------------------------
# route.tcl  Global route, antenna check and detailed route
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] route_setup.tcl]

read_db $route_dir/4_cts.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl

set report_dir $route_dir/reports
file mkdir $report_dir

# The trunk is the net that carries the wide rule.
if {[info procs hold_net_layers] ne ""} {
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            hold_net_layers [$net getName] $trunk_layers
        }
    }
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Without -allow_congestion the router stops where an edge runs out of
# tracks. Edges over the reserved share that still have free tracks are
# only listed in the congestion report, and counted here.
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement

global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# Setup short by more than a few picoseconds here does not close in the
# router, so the run stops before its longest step.
set congested 0
set file [open $report_dir/congestion.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr congested }
}
close $file

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
puts [format "route: global route setup %.1f ps, hold %.1f ps, %d edges over the reserve" \
    $setup_wns $hold_wns $congested]
report_worst_slack -max
report_tns

write_db $route_dir/5_groute.odb
if {$setup_wns < -$route_gate} {
    error [format "route: setup %.1f ps after global route, past the gate of -%s ps" $setup_wns $route_gate]
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's LEF has no antenna rules, so the check is expected to be clean.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    error "route: $antenna_nets nets break antenna rules and the kit has no diode"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc            $report_dir/route_drc.rpt \
    -bottom_routing_layer  $bottom_layer \
    -top_routing_layer     $top_layer \
    -verbose               1

write_db $route_dir/6_route.odb
