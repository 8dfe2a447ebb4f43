# ------------------------------------------------------------------------------
# floorplan_damage.tcl  Placed layout with deliberate floorplan faults
# ------------------------------------------------------------------------------
# Makes a bad DEF from the placed database: a bank macro turned, clk_dsp on
# the south edge, a cell in the keep-out, two coef_data pins swapped between
# bank rows and one chain cut. check_floorplan must reject it.

source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc find_inst {wanted} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $wanted} { return $inst }
    }
    error "floorplan_damage: no instance $wanted"
}

# Bank macro turned the wrong way
set bank [find_inst "u_bank_memory.gen_bank_x\[3\].u_sram.u_macro"]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

# clk_dsp moved to the south edge
place_pin -pin_name clk_dsp -layer M5 -location [list 100.0 0.0] -pin_size {0.024 0.4} -force_to_die_boundary

# Two coefficient bits swapped between rows 0 and 7
proc pin_box {name} {
    set box [lindex [[$::block findBTerm $name] getBPins] 0]
    set rect [lindex [$box getBoxes] 0]
    list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $::dbu}] [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $::dbu}]
}
set first  [pin_box "coef_data\[0\]"]
set second [pin_box "coef_data\[511\]"]
place_pin -pin_name "coef_data\[0\]"   -layer M4 -location $second -pin_size {0.4 0.024} -force_to_die_boundary
place_pin -pin_name "coef_data\[511\]" -layer M4 -location $first  -pin_size {0.4 0.024} -force_to_die_boundary

# A cell in the PLL keep-out
set cell [find_inst "u_cdc.u_sync_request.meta\$_DFF_P_"]
$cell setLocation [expr {round(10 * $dbu)}] [expr {[$die yMax] - round(10 * $dbu)}]

# A chain cut after its first flop
set out [$block findBTerm "scan_out\[3\]"]
$out disconnect

file mkdir $build_dir/tests
write_def $build_dir/tests/floorplan_damaged.def
