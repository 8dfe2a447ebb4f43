# ------------------------------------------------------------------------------
# finish.tcl  Fill, final DEF and database, GDS merge
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] route_setup.tcl]

read_db $route_dir/6_eco_func.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Final database and DEF
# ------------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
write_db      $route_dir/7_final.odb
write_def     $route_dir/final.def
write_verilog $route_dir/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
set cell_gds [lmap vt {L R SL} { string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
exec klayout -zz \
    -rd design_def=$route_dir/final.def \
    -rd out=$route_dir/final.gds \
    -rd lyt=$platform/KLayout/asap7.lyt \
    -rd tech_lef=$tech_lef \
    -rd lefs=[join [concat $cell_lefs $macro_lefs] ,] \
    -rd cells=[join $cell_gds ,] \
    -r $flow_dir/merge_gds.py >@ stdout 2>@ stderr
