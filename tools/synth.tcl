# ------------------------------------------------------------------------------
# synth.tcl  Gate-level synthesis of the block
# ------------------------------------------------------------------------------

set top       $env(SYNTH_TOP)
set files     $env(SYNTH_FILES)
set netlist   $env(SYNTH_NETLIST)
set reports   $env(SYNTH_REPORTS)
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first library sets the units, so LVT leads.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Flops without a scan twin are barred, so every register maps to DFFHQN and
# the placed netlist can swap it for SDFH in place.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
    SDF*_ASAP7* ICG*DC_ASAP7*
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set_thread_count $env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
read_rtl -top $top -parameter LANES=$env(SYNTH_LANES) {*}$files
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------
# Inner stages guide the equivalence check and leave the netlist unchanged.
set stages [expr {[info exists env(SYNTH_STAGES)] ? [list -stages $env(SYNTH_STAGES)] : {}}]
synthesize {*}$stages
report_results                  > $reports/results.rpt
report_cell_usage -flat         > $reports/cells.rpt
report_design_area              > $reports/area.rpt
report_estimate -path_count 4   > $reports/estimate.rpt
report_checks -path_count 20 -format end > $reports/endpoints.rpt
write_netlist $netlist
