# ------------------------------------------------------------------------------
# setup.tcl  Libraries, views and wire values for every stage
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
