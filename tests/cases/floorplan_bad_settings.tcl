# ------------------------------------------------------------------------------
# floorplan_bad_settings.tcl  Settings that break the floorplan targets
# ------------------------------------------------------------------------------
# Deliberately wrong: check_floorplan must reject every value below.

set utilization     0.70
set aspect          1.0
set keepout_size    30.0
set signal_layers   M2-M9
set supply_layers   {M7 M8 M9}
set scan_chains_dsp 16
