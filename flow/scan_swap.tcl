# ------------------------------------------------------------------------------
# scan_swap.tcl  Flops swapped for their scan twins
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/1_floorplan.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# DFFHQN and SDFH both give QN as the complement of the captured bit, so the
# logic behind each flop keeps its polarity. The reset synchronizer's flops
# clear asynchronously and stay out of the chains. SI stays open until the
# chains are stitched after global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set plain_name [string map {\\ {}} $name]
    if {[llength [lmap pattern $scan_keep { if {[string match $pattern $plain_name]} { set pattern } else continue }]]} {
        lappend kept $plain_name
        continue
    }

    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $term] connect $net }
    }
    [$twin findITerm SE] connect $scan_en
    incr swapped
}

# The scan_en tree is built after the chains are stitched, so repairs leave
# its net alone until then.
$scan_en setDoNotTouch 1

global_connect

puts "scan_swap: $swapped flops swapped, [llength $kept] kept: [join $kept {, }]"
if {$swapped == 0} {
    error "scan_swap: no flop was swapped"
}

write_db $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
