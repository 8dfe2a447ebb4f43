# ------------------------------------------------------------------------------
# settings.tcl  Settings of the block by flow stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------
set design          cdcs
set threads         8
set platform        $::env(FLOW_HOME)/platforms/asap7
set site            asap7sc7p5t
set tap_master      TAPCELL_ASAP7_75t_L
set flow_dir        [file dirname [file normalize [info script]]]
set root_dir        [file dirname $flow_dir]
set build_dir       $root_dir/build/flow

set tech_lef        $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs       [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs      [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_128x64.lef]
set macro_libs      [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_128x64.lib]
set slow_libs       {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}

set func_sdc        $root_dir/constraints/cdcs_func.sdc
set shift_sdc       $root_dir/constraints/cdcs_shift.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Cells after scan plus macros over the core less the keep-out.
set utilization     0.62
set aspect          1.3
set core_margin     2.16
set core_x_step     0.432
set core_y_step     0.54

set keepout_size    35.0
set keepout_layers  {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Macros go on a 0.432 by 0.048 um grid, which puts their M4 pins on the
# M4 tracks and their west edges on the sites.
set macro_x_step    0.432
set macro_y_step    0.048
set macro_halo_x    0.54
set macro_halo_y    1.08

# Stacked macros keep a gap, because pins at an abutting edge crowd M4
# against the neighbour and its ground.
set macro_gap       0.576

# Rows stop farther from a macro than its supply grid reaches, so the rail
# beside each macro still meets the core straps.
set grid_halo       0.54

# Channels hold the pin registers. Each keeps rows of 14 um at least
# between the halos, because shorter rows beside a macro get no taps.
set work_channel    15.12
set bank_channel    15.12
set east_strip      16.20
set mouth_depth     6.48

set tap_distance    25

set signal_layers   M2-M7
set clock_layers    M4-M7
set supply_layers   {M8 M9}
set pin_layer_ns    M5
set pin_layer_ew    M4

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set supply_volts        0.63
set macro_power_mw      {fakeram_256x128 8.0 fakeram7_128x64 4.0}
set source_pitch        20.0

# The logic is taken at about half the macros' power, well above the timer's
# estimate without a clock tree, until the testbench gives activity.
set logic_power_mw      60.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains_dsp     15
set scan_chains_hclk    1
set scan_keep           {u_reset_sync.*}
set scan_en_fanout      24
set scan_en_buffer      BUFx4_ASAP7_75t_L

# Upper levels of the scan-enable tree drive buffers spread over the die,
# so they are stronger to keep the slew under 320 ps at SS.
set scan_en_trunk       BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Repairs may resize and buffer, but never bring in a flop without a scan
# twin, a latch or a second clock gate.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* SDFL*_ASAP7* ICG*_ASAP7*
}
set route_adjustment    0.25
set place_density       0.68
set place_seed          1
set improve_effort      2

# Clock wires are priced as M5, not at the platform's 51 ohm per um.
set clock_rc_layer      M5

# ------------------------------------------------------------------------------
# Block setup
# ------------------------------------------------------------------------------
# CDCS_BLOCK_SETUP names a speed grade's own settings, read last so that they
# take the place of the values above. Without it the block is release 1.0's.
if {[info exists ::env(CDCS_BLOCK_SETUP)] && $::env(CDCS_BLOCK_SETUP) ne ""} {
    source $::env(CDCS_BLOCK_SETUP)
}
