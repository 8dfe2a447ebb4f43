# ------------------------------------------------------------------------------
# place.tcl  Global placement of the scan netlist
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_scan.odb
source $flow_dir/load.tcl

# Port buffers
buffer_ports -inputs -outputs

global_placement \
    -timing_driven \
    -routability_driven \
    -density     $place_density \
    -random_seed $place_seed

write_db $build_dir/3_global.odb
write_def $build_dir/3_global.def
