# ------------------------------------------------------------------------------
# check_floorplan.tcl  Placed layout held to the floorplan and scan plan
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/5_place.def"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc plain {name} {
    string map {\\ {}} $name
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
verdict settings_utilization [expr {$utilization == 0.62}] "utilization $utilization"
verdict settings_aspect      [expr {$aspect == 1.3}] "height over width $aspect"
verdict settings_keepout     [expr {$keepout_size == 35.0}] "keep-out $keepout_size um"

set top_signal [lindex [split $signal_layers -] end]
set top_clock  [lindex [split $clock_layers -] end]
verdict settings_signal_layers \
    [expr {[[$tech findLayer $top_signal] getRoutingLevel] <= 7 && [[$tech findLayer $top_clock] getRoutingLevel] <= 7}] \
    "signals $signal_layers, clocks $clock_layers"
verdict settings_supply_layers [expr {$supply_layers eq {M8 M9}}] "supply pins on $supply_layers"
verdict settings_chains [expr {$scan_chains_dsp == 15 && $scan_chains_hclk == 1}] \
    "$scan_chains_dsp clk_dsp chains, $scan_chains_hclk hclk chain"

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set ratio      [expr {$die_height / $die_width}]
verdict outline_aspect [expr {abs($ratio / $aspect - 1.0) <= 0.01}] \
    [format "die %.3f x %.3f um, height over width %.4f" $die_width $die_height $ratio]

set keepout_x1 [$die xMin]
set keepout_y1 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set keepout_x2 [expr {[$die xMin] + round($keepout_size * $dbu)}]
set keepout_y2 [$die yMax]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict set macros [plain [$inst getName]] $inst
    } elseif {[$master getType] ne "CORE_WELLTAP" && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set kx1 [expr {max($keepout_x1, [$core xMin])}]
set ky1 [expr {max($keepout_y1, [$core yMin])}]
set kx2 [expr {min($keepout_x2, [$core xMax])}]
set ky2 [expr {min($keepout_y2, [$core yMax])}]
set keepout_in_core [expr {[um [expr {$kx2 - $kx1}]] * [um [expr {$ky2 - $ky1}]]}]
set core_free [expr {[um [$core dx]] * [um [$core dy]] - $keepout_in_core}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_free}]

# The outline is sized at the target from the scan netlist, and repair adds
# a few percent of cell area after that.
verdict utilization \
    [expr {$placed_utilization >= $utilization - 0.005 && $placed_utilization <= $utilization + 0.04}] \
    [format "%.2f%% placed (cells %.0f um2, macros %.0f um2, free core %.0f um2), target %.0f%%" \
        [expr {100 * $placed_utilization}] $cell_area $macro_area $core_free [expr {100 * $utilization}]]

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        lappend inside [plain [$inst getName]]
    }
}
verdict keepout_cells [expr {![llength $inside]}] "[llength $inside] cells inside [lrange $inside 0 2]"

set rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} { incr rows }
}
verdict keepout_rows [expr {$rows == 0}] "$rows rows inside"

proc covers {box} {
    expr {[$box xMin] <= $::keepout_x1 && [$box yMin] <= $::keepout_y1 &&
          [$box xMax] >= $::keepout_x2 && [$box yMax] >= $::keepout_y2}
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox]]} { set placement_blocked 1 }
}
verdict keepout_placement_blockage $placement_blocked "hard blockage over the keep-out"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box]} { lappend blocked_layers [[$box getTechLayer] getName] }
}
set missing {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$name ni $blocked_layers} { lappend missing $name }
}
verdict keepout_obstructions [expr {![llength $missing]}] "obstructed [lsort -unique $blocked_layers], missing $missing"

set straps 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} { incr straps }
        }
    }
}
verdict keepout_supply [expr {$straps == 0}] "$straps supply shapes inside"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
proc macro {name} {
    if {![dict exists $::macros $name]} { return "" }
    dict get $::macros $name
}

set wrong {}
set count 0
foreach buffer {a b} {
    foreach index {0 1 2 3} {
        set inst [macro "u_work_memory.gen_buffer_$buffer\[$index\].u_sram.u_macro"]
        if {$inst eq ""} { lappend wrong "buffer_$buffer\[$index\] missing"; continue }
        incr count
        set wanted [expr {$index < 2 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} { lappend wrong "buffer_$buffer\[$index\] [$inst getOrient]" }
    }
}
for {set row 0} {$row < 8} {incr row} {
    foreach {bank wanted} {y MY x R0} {
        set inst [macro "u_bank_memory.gen_bank_$bank\[$row\].u_sram.u_macro"]
        if {$inst eq ""} { lappend wrong "bank_$bank\[$row\] missing"; continue }
        incr count
        if {[$inst getOrient] ne $wanted} { lappend wrong "bank_$bank\[$row\] [$inst getOrient]" }
    }
}
verdict macro_orientation [expr {$count == 24 && ![llength $wrong]}] "$count of 24 macros found, wrong: $wrong"

# Banks: Y west of X, row i of both at one height, row 0 on top
set wrong {}
for {set row 0} {$row < 8} {incr row} {
    set x_bank [macro "u_bank_memory.gen_bank_x\[$row\].u_sram.u_macro"]
    set y_bank [macro "u_bank_memory.gen_bank_y\[$row\].u_sram.u_macro"]
    if {$x_bank eq "" || $y_bank eq ""} { lappend wrong "row $row missing"; continue }
    set x_box [$x_bank getBBox]
    set y_box [$y_bank getBBox]
    if {[$x_box yMin] != [$y_box yMin]} { lappend wrong "row $row heights differ" }
    if {[$y_box xMax] >= [$x_box xMin]} { lappend wrong "row $row Y not west of X" }
    set bank_row($row) [list [$x_box yMin] [$x_box yMax]]
    if {$row > 0 && [$x_box yMax] > [lindex $bank_row([expr {$row - 1}]) 0]} { lappend wrong "row $row above row [expr {$row - 1}]" }
}
verdict bank_rows [expr {![llength $wrong]}] "wrong: $wrong"

set a_box [[macro "u_work_memory.gen_buffer_a\[0\].u_sram.u_macro"] getBBox]
set b_box [[macro "u_work_memory.gen_buffer_b\[0\].u_sram.u_macro"] getBBox]
set y_box [[macro "u_bank_memory.gen_bank_y\[0\].u_sram.u_macro"] getBBox]
verdict data_flow [expr {[$a_box xMax] < [$b_box xMin] && [$b_box xMax] <= [$y_box xMin]}] \
    "buffer A west of buffer B, B west of the banks"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc edge_of {term} {
    set box  [$term getBBox]
    set die  $::die
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return inside
}

set groups {
    north {^(hclk|hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hready|hwdata\[\d+\]|hrdata\[\d+\]|hreadyout|hresp|irq|clk_dsp)$}
    east  {^(coef_\w+(\[\d+\])?|eq_block_start)$}
    west  {^(rst_dsp_n|clk_scan|scan_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$}
}
set wrong {}
set signal_pins 0
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$term getName]
    set side ""
    foreach {edge pattern} $groups {
        if {[regexp $pattern $name]} { set side $edge }
    }
    set at [edge_of $term]
    if {$side eq "" || $at ne $side} { lappend wrong "$name on $at" }
    if {$side eq "west" && [[$term getBBox] yMax] > $keepout_y1} { lappend wrong "$name above the keep-out's south side" }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend wrong "$name on [[$box getTechLayer] getName]" }
        }
    }
}
verdict pin_sides [expr {$signal_pins == 642 && ![llength $wrong]}] "$signal_pins signal pins, wrong: [lrange $wrong 0 5]"

set clock_box [[$block findBTerm clk_dsp] getBBox]
set offset    [um [expr {[$clock_box xMin] - $keepout_x2}]]
verdict clock_pin [expr {[edge_of [$block findBTerm clk_dsp]] eq "north" && $offset >= 0 && $offset <= 5.0}] \
    [format "clk_dsp %.2f um east of the keep-out" $offset]

# coef_data bit 32i to 32i+31 is coefficient i, which lives in bank row i/2.
set wrong {}
for {set bit 0} {$bit < 512} {incr bit} {
    set term [$block findBTerm "coef_data\[$bit\]"]
    if {$term eq "NULL"} { lappend wrong "coef_data\[$bit\] missing"; continue }
    set box [$term getBBox]
    lassign $bank_row([expr {$bit / 64}]) low high
    if {[$box yMin] < $low || [$box yMax] > $high} { lappend wrong "coef_data\[$bit\]" }
}
verdict coef_data_order [expr {![llength $wrong]}] "[llength $wrong] bits outside their bank row: [lrange $wrong 0 3]"

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------
foreach net_name {VDD VSS} {
    set layers {}
    set term [$block findBTerm $net_name]
    if {$term ne "NULL"} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    verdict supply_pins_$net_name [expr {$layers eq {M8 M9}}] "pins on $layers"
}

set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { incr high_signal; break }
    }
}
verdict signal_layers [expr {$high_signal == 0}] "$high_signal signal nets above M7"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Walk back through buffers and inverters to the driving flop or port.
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return {none {}} }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return [list cell $inst] }
        set net [[lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
    }
    return {none {}}
}

# The root clock mux that a flop's clock comes through
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return none }
        set owner [plain [[$driver getInst] getName]]
        if {[string match u_clock_mux_dsp.* $owner]}  { return clk_dsp }
        if {[string match u_clock_mux_hclk.* $owner]} { return hclk }
        set inputs [lmap term [[$driver getInst] getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set term } else continue
        }]
        set net [[lindex $inputs 0] getNet]
    }
    return none
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops $inst 1 }
}

set chains {}
set wrong  {}
set visited {}
for {set index 0} {$index < 16} {incr index} {
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} {
        lappend wrong "scan_out\[$index\] missing"
        continue
    }
    lassign [source_of [$out getNet]] kind item
    set chain {}
    while {$kind eq "flop" && ![dict exists $visited $item]} {
        dict set visited $item 1
        set chain [linsert $chain 0 $item]
        lassign [source_of [[$item findITerm SI] getNet]] kind item
    }
    if {$kind ne "port" || $item ne "scan_in\[$index\]"} {
        lappend wrong "chain $index starts at $kind [expr {$kind eq "flop" || $kind eq "cell" ? [plain [$item getName]] : $item}]"
        continue
    }
    set domains [lsort -unique [lmap inst $chain { domain_of $inst }]]
    if {[llength $domains] != 1} { lappend wrong "chain $index crosses $domains" }
    lappend chains [list $index [lindex $domains 0] [llength $chain] [lindex $chain end]]
}
set unchained [expr {[dict size $scan_flops] - [dict size $visited]}]
verdict chains_traced [expr {[llength $chains] == 16 && ![llength $wrong] && $unchained == 0}] \
    "[llength $chains] chains from scan_in to scan_out, $unchained scan flops in none, wrong: [lrange $wrong 0 3]"

set lengths {}
set counts {clk_dsp 0 hclk 0}
foreach chain $chains {
    lassign $chain index domain length last
    dict incr counts $domain
    if {$domain eq "clk_dsp"} { lappend lengths $length }
}
verdict chains_per_domain [expr {[dict get $counts clk_dsp] == 15 && [dict get $counts hclk] == 1}] \
    "clk_dsp [dict get $counts clk_dsp], hclk [dict get $counts hclk]"
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    verdict chains_balanced [expr {$longest <= 1.1 * $shortest}] "clk_dsp chains $shortest to $longest flops"
} else {
    verdict chains_balanced 0 "no clk_dsp chain traced"
}

# A chain's last flop must not be a synchronizer's first stage, whose data
# come from the other clock or straight from a port.
set wrong {}
foreach chain $chains {
    lassign $chain index domain length last
    lassign [source_of [[$last findITerm D] getNet]] kind item
    if {$kind eq "port" || ($kind eq "flop" && [domain_of $item] ne $domain)} {
        lappend wrong "chain $index ends on [plain [$last getName]]"
    }
}
verdict chain_ends [expr {[llength $chains] && ![llength $wrong]}] "wrong: $wrong"

set direct 0
set loads 0
foreach term [[[$block findBTerm scan_en] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    incr loads
    if {[[$term getMTerm] getName] eq "SE"} { incr direct }
}
verdict scan_en_tree [expr {$direct == 0 && $loads > 0 && $loads <= $scan_en_fanout}] \
    "scan_en drives $loads pins, $direct of them SE pins"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures checks failed on $def_file"
    exit 1
}
puts "check_floorplan: every check passed on $def_file"
