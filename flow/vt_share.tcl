# ------------------------------------------------------------------------------
# vt_share.tcl  Share of SLVT cells against the limit
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] route_setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_final"}]
read_db $route_dir/$stage.odb

set slvt_limit 25.0
set block      [ord::get_db_block]

# Fill, taps and macros are left out of the count.
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        puts "vt_share: FAIL, $name of [$inst getName] has no known threshold voltage"
        exit 1
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
    puts "vt_share: FAIL, $stage holds no standard cells"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $slvt_limit ? "pass" : "FAIL"}]
puts [format "vt_share: %d cells, LVT %d, RVT %d, SLVT %d, SLVT %.2f%% (limit %.0f%%) %s" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $slvt_limit $verdict]
if {$verdict ne "pass"} {
    exit 1
}
