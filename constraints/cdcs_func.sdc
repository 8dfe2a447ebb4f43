# ------------------------------------------------------------------------------
# cdcs_func.sdc  Functional mode of the block, in ps and fF
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# CDCS_DSP_PERIOD_PS sets the clk_dsp period of a speed grade; without it the
# period is release 1.0's 709 ps.
set dsp_period [expr {[info exists ::env(CDCS_DSP_PERIOD_PS)] ? $::env(CDCS_DSP_PERIOD_PS) : 709}]

create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name hclk    -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 21 [get_clocks clk_dsp]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk_dsp hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# scan_mode low steers both clock muxes to the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low takes every scan flop's data input and opens no clock gate.
set_case_analysis 0 [get_ports scan_en]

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
# The block's timing views are written without the driver. A view can count
# the driver's delay into every arc, while the top times its own driver.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk_dsp: coefficient link and block-start strobe
# ------------------------------------------------------------------------------
set link_outputs [get_ports {coef_valid coef_last coef_data[*]}]
set link_inputs  [get_ports {coef_ready eq_block_start}]

set outside [at_mean_arrival clk_dsp]
set_input_delay  {*}$outside -max 320 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 280 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# ------------------------------------------------------------------------------
# hclk: AHB-Lite subordinate and interrupt
# ------------------------------------------------------------------------------
set bus_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]

set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 1350 $bus_inputs
set_input_delay  {*}$outside -min 0    $bus_inputs
set_output_delay {*}$outside -max 1350 $bus_outputs
set_output_delay {*}$outside -min 0    $bus_outputs

# ------------------------------------------------------------------------------
# Reset and test ports
# ------------------------------------------------------------------------------
# rst_dsp_n is asynchronous and reaches only the reset synchronizer's clears.
# The bound keeps its wire within one clk_dsp period, and hold has no meaning.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]

# Chains 0 to 14 hold clk_dsp flops and chain 15 hclk flops, so each chain
# port is clocked like its chain.
set outside [at_mean_arrival clk_dsp]
for {set chain 0} {$chain < 15} {incr chain} {
    set_input_delay  {*}$outside 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside 0 [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[15]}]

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# The chain ports carry data only in shift mode, where the shift
# constraints time them against clk_scan.
set_false_path -from $scan_inputs
set_false_path -to   $scan_outputs

# ------------------------------------------------------------------------------
# Crossings between hclk and clk_dsp
# ------------------------------------------------------------------------------
# Each crossing enters a two-flop synchronizer or a snapshot register that the
# synchronized request qualifies. The bound of one clk_dsp period keeps the
# wire short against the synchronizer's settling time, and hold has no meaning
# between the asynchronous clocks.
set dsp_captures [get_pins {
    u_cdc.u_sync_request.meta*/D
    u_cdc.u_sync_host_reset.meta*/D
    u_cdc.snap_disp*/D
    u_cdc.snap_flat*/D
    u_cdc.snap_taper*/D
}]
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks hclk] -to $dsp_captures
set_false_path -hold -from [get_clocks hclk] -to $dsp_captures

# The status levels and the acknowledge return to hclk the same way, each
# through its own two-flop synchronizer, with the same bound and no hold.
set bus_captures [get_pins {
    u_cdc.u_sync_acknowledge.meta*/D
    u_cdc.u_sync_synth.meta*/D
    u_cdc.u_sync_commit_wait.meta*/D
    u_cdc.u_sync_fading.meta*/D
    u_cdc.u_sync_set_valid.meta*/D
    u_cdc.u_sync_dsp_reset.meta*/D
}]
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to $bus_captures
set_false_path -hold -from [get_clocks clk_dsp] -to $bus_captures
