# ------------------------------------------------------------------------------
# hold_area.tcl  Hold-buffer area as a share of cell area
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] route_setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_final"}]
read_db $route_dir/$stage.odb

set hold_limit  7.0
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]

# Fill, taps and macros are no standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

# A design without hold buffers has not been through hold repair.
if {!$hold_count} {
    puts "hold_area: FAIL, no instance matches $hold_pattern in $stage"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $hold_limit ? "pass" : "FAIL"}]
puts [format "hold_area: %d buffers, %.1f um2 of %.1f um2, %.2f%% (limit %.0f%%) %s" \
    $hold_count $hold_area $cell_area $share $hold_limit $verdict]
if {$verdict ne "pass"} {
    exit 1
}
