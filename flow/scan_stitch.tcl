# ------------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains and scan_en tree by placement
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_global.odb
source $flow_dir/load.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net  [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_chain"]
        $term connect $net
    }
    return $net
}

proc find_port {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return $port
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------
# Scan flops go to the clock that reaches them in functional mode.
set flops {}
foreach clock {clk_dsp hclk} {
    dict set flops $clock {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend flops $clock $inst
        }
    }
}
set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr all_scan }
}
set found [expr {[llength [dict get $flops clk_dsp]] + [llength [dict get $flops hclk]]}]
if {$found != $all_scan} {
    error "scan_stitch: $all_scan scan flops, but only $found in clk_dsp or hclk"
}

# A flop whose data come straight from the other clock or from a port, past
# buffers and inverters only, is a synchronizer's first stage, which must not
# end a chain.
proc data_source {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
    }
    return ""
}

set first_stage {}
foreach clock {clk_dsp hclk} {
    foreach inst [dict get $flops $clock] { dict set domain $inst $clock }
}
foreach clock {clk_dsp hclk} {
    foreach inst [dict get $flops $clock] {
        set source [data_source [[$inst findITerm D] getNet]]
        if {$source eq "port" || ([dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
            dict set first_stage $inst 1
        }
    }
}
puts "scan_stitch: [dict size $first_stage] synchronizer first stages kept off the chain ends"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Each domain's flops are cut into strips of equal count by x, and each strip
# is walked up in bands of four rows, west to east and back.
set band [expr {4 * 0.27 * $dbu}]

proc order_strip {insts} {
    set bands {}
    foreach inst $insts {
        lassign [center $inst] x y
        dict lappend bands [expr {int($y / $::band)}] [list $x $inst]
    }
    set order {}
    set east 0
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {$east} { set row [lreverse $row] }
        foreach item $row { lappend order [lindex $item 1] }
        set east [expr {!$east}]
    }
    return $order
}

proc cut_chains {insts count} {
    set sorted {}
    foreach inst $insts {
        lappend sorted [list [lindex [center $inst] 0] $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 $sorted] { lindex $item 1 }]
    set chains {}
    set total [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last  [expr {($i + 1) * $total / $count - 1}]
        lappend chains [order_strip [lrange $sorted $first $last]]
    }
    return $chains
}

# A chain that would end on a first stage ends one flop earlier instead.
proc mend_end {chain} {
    set end [expr {[llength $chain] - 1}]
    for {set i $end} {$i > 0} {incr i -1} {
        if {![dict exists $::first_stage [lindex $chain $i]]} break
    }
    if {$i == $end} { return $chain }
    set tail [lrange $chain $i end]
    return [concat [lrange $chain 0 [expr {$i - 1}]] [lrange $tail 1 end] [list [lindex $tail 0]]]
}

set chains {}
foreach chain [cut_chains [dict get $flops clk_dsp] $scan_chains_dsp] {
    lappend chains [list clk_dsp [mend_end $chain]]
}
foreach chain [cut_chains [dict get $flops hclk] $scan_chains_hclk] {
    lappend chains [list hclk [mend_end $chain]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# scan_out stands tied low in the netlist until now: its tie cells go.
# Synthesis may have put an output buffer between the tie and the port, so
# the constant's drivers are removed back to the tie.
proc remove_constant_driver {net} {
    if {[llength [$net getBTerms]]} return
    set inputs {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} return
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_constant_driver $input
    }
}
set list_file [open $build_dir/scan_chains.txt w]
puts $list_file "# Scan chains of $design, written by flow/scan_stitch.tcl."
puts $list_file "# Each flop's QN feeds the next flop's SI, so every stage inverts."

set index 0
foreach entry $chains {
    lassign $entry clock chain

    set scan_in  [find_port "scan_in\[$index\]"]
    set in_net   [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }

    set previous $in_net
    foreach inst $chain {
        set chain_in [$inst findITerm SI]
        $chain_in disconnect
        $chain_in connect $previous
        set previous [output_net $inst]
    }

    set scan_out [find_port "scan_out\[$index\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
        remove_constant_driver $old_net
    }
    $scan_out connect $previous

    puts $list_file "chain $index clock $clock length [llength $chain] in scan_in\[$index\] out scan_out\[$index\]"
    foreach inst $chain {
        puts $list_file "  [string map {\\ {}} [$inst getName]]"
    }
    puts [format "scan_stitch: chain %2d %-7s %5d flops" $index $clock [llength $chain]]
    incr index
}
close $list_file

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------
# Every SE pin, flops and clock gates alike, hangs on a buffer of its own
# group, and the groups on buffers above them, up to the port.
set scan_en  [$block findNet scan_en]
set buffer   [$db findMaster $scan_en_buffer]
set trunk    [$db findMaster $scan_en_trunk]
set loads    [lmap term [$scan_en getITerms] { if {[$term isInputSignal]} { set term } else continue }]
$scan_en setDoNotTouch 0

proc group_by_place {terms size} {
    set items [lmap term $terms { list {*}[center [$term getInst]] $term }]
    set strips [expr {max(1, int(ceil(sqrt([llength $items] / double($size)))))}]
    set items [lsort -integer -index 0 $items]
    set per_strip [expr {int(ceil([llength $items] / double($strips)))}]
    set groups {}
    for {set first 0} {$first < [llength $items]} {incr first $per_strip} {
        set strip [lsort -integer -index 1 [lrange $items $first [expr {$first + $per_strip - 1}]]]
        for {set at 0} {$at < [llength $strip]} {incr at $size} {
            lappend groups [lmap item [lrange $strip $at [expr {$at + $size - 1}]] { lindex $item 2 }]
        }
    }
    return $groups
}

set level 1
set buffers 0
set tree {}
while {[llength $loads] > $scan_en_fanout} {
    set inputs {}
    set number 0
    foreach group [group_by_place $loads $scan_en_fanout] {
        set name  "scan_en_tree_${level}_$number"
        set net   [odb::dbNet_create $block "${name}_net"]
        set inst  [odb::dbInst_create $block [expr {$level == 1 ? $buffer : $trunk}] $name]
        set x 0
        set y 0
        foreach term $group {
            lassign [center [$term getInst]] term_x term_y
            incr x $term_x
            incr y $term_y
            $term disconnect
            $term connect $net
        }
        $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $inst setPlacementStatus PLACED
        lappend tree $inst $net
        [$inst findITerm Y] connect $net
        [$inst findITerm A] connect $scan_en
        lappend inputs [$inst findITerm A]
        incr number
        incr buffers
    }
    set loads $inputs
    incr level
}
# Repairs keep the tree as built.
foreach object [concat $tree $scan_en] {
    $object setDoNotTouch 1
}
global_connect
puts "scan_stitch: scan_en tree of $buffers buffers in [expr {$level - 1}] levels"

write_db $build_dir/4_stitch.odb
write_def $build_dir/4_stitch.def
