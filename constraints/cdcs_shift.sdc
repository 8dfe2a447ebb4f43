# ------------------------------------------------------------------------------
# cdcs_shift.sdc  Scan shift mode of the block, in ps and fF
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 75 [get_clocks clk_scan]
set_clock_uncertainty -hold  8  [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_mode high steers both clock muxes to clk_scan.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high takes every scan flop's chain input and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk_scan: every port
# ------------------------------------------------------------------------------

# clk_dsp and hclk reach only the deselected inputs of the clock muxes. A
# delay on them would be timed as a gating check against clk_scan there.
set functional_clocks [get_ports {clk_dsp hclk}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $functional_clocks $port] < 0} {
        lappend inputs $port
    }
}
set outputs [all_outputs]

set outside [at_mean_arrival clk_scan]
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
