# ------------------------------------------------------------------------------
# cdcs_views.sdc  Additions for the block's timing views only
# ------------------------------------------------------------------------------
# Read after the mode's own constraints, in the sessions that write the
# timing views. ::view_mode names the mode.

# ------------------------------------------------------------------------------
# Func: chain outputs
# ------------------------------------------------------------------------------
# The func constraints cut every path to scan_out with set_false_path -to,
# which the view writer passes by, and it keeps arcs through a disabled port.
# Each chain output has a buffer of its own, so disabling that buffer cuts
# the same paths and nothing else.
if {$::view_mode eq "func"} {
    foreach port [get_ports {scan_out[*]}] {
        set net  [get_nets -of_objects $port]
        set pins [get_pins -of_objects $net]
        if {[llength $pins] != 1 || [get_property [lindex $pins 0] direction] ne "output"} {
            error "cdcs_views.sdc: [get_full_name $port] is not driven by a cell of its own"
        }
        set_disable_timing [get_cells -of_objects $pins]
    }
}
