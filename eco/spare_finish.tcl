# ------------------------------------------------------------------------------
# spare_finish.tcl  Final database, netlist and GDS of a metal-only ECO
# ------------------------------------------------------------------------------
# The spliced DEF is the final layout as it stands: it is read, never
# written again, so every unchanged net keeps the base's text.
source [file join [file dirname [info script]] .. flow route_setup.tcl]

set eco_dir $::env(ECO_DIR)
file copy -force $eco_dir/3_spliced.def $eco_dir/final.def
read_def $eco_dir/final.def
global_connect

write_db      $eco_dir/7_final.odb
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
