# ------------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a layout for the equivalence check
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow settings.tcl]

# A routed netlist is linked against the views, a database read as it is
set source $::env(EQ_DB)
if {[file extension $source] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $source
    link_design $design
} else {
    read_db $source
}
set block [ord::get_db_block]

# Tap cells carry no logic and have no Liberty view.
write_verilog -remove_cells $tap_master $::env(EQ_NETLIST)

# Copy without the scan outputs
set removed 0
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
        incr removed
    }
}
if {$removed != 16} {
    error "write_netlist: $removed scan_out ports, not 16"
}
write_verilog -remove_cells $tap_master $::env(EQ_CHECKED)
