# ------------------------------------------------------------------------------
# rounding_finish.tcl  Fill, final layout and GDS of revision 1.1
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow route_setup.tcl]

set eco_dir $root_dir/build/rounding/eco
read_db $eco_dir/3_repair_func.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Fillers are named by row and site, so those where nothing changed come
# back under their release 1.0 names.
filler_placement $fill_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Final database and DEF
# ------------------------------------------------------------------------------
write_db      $eco_dir/7_final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
set cell_gds [lmap vt {L R SL} { string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds }]
exec klayout -zz \
    -rd design_def=$eco_dir/final.def \
    -rd out=$eco_dir/final.gds \
    -rd lyt=$platform/KLayout/asap7.lyt \
    -rd tech_lef=$tech_lef \
    -rd lefs=[join [concat $cell_lefs $macro_lefs] ,] \
    -rd cells=[join $cell_gds ,] \
    -r $flow_dir/merge_gds.py >@ stdout 2>@ stderr
