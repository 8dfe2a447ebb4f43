# ------------------------------------------------------------------------------
# detail_place.tcl  Repair and legal, timing-driven placement
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_stitch.odb
source $flow_dir/load.tcl

estimate_parasitics -placement
repair_design
detailed_placement

# Wide fan-outs of the multipliers' digit registers lose their time on wire
# after placement, so setup is repaired here rather than after the tree.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement

improve_placement -effort $improve_effort -random_seed $place_seed
check_placement

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
