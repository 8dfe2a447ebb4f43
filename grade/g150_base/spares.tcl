# ------------------------------------------------------------------------------
# spares.tcl  Spare-cell clusters of the ECO-ready base
# ------------------------------------------------------------------------------
# Sourced by the detailed placement stage of the base's copy, after global
# placement and scan stitching and before legalization, so that the cells
# that the clusters displace are legalized around them. The plan is in
# grade/g150_base/settings.tcl and the specification, section 13.
#
# Each cluster is a row-aligned group of cells, fixed (FIRM), around a grid point:
#   - spare flip-flops (spare_dff_cell), clocked from the ungated root of
#     their domain before the tree is built, so that the tree builder takes
#     them as ordinary sinks; D tied low; not in any scan chain (the chains
#     were stitched before this stage);
#   - spare gates (spare_gate_mix), dont_touch, every input tied to the
#     cluster's tie-low cell, outputs open;
#   - one tie-high and one tie-low cell, whose nets are dont_touch.
# It writes $build_dir/spares/plan.tsv (one line a spare cell) and
# $build_dir/spares/registers.tsv (each register of the design and its clock)
# for flow/spare_reach.py, and $build_dir/spares/crowded.txt (the crowded
# columns, one box a line) for the picture.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc spare_um {value} { expr {round($value * $::dbu)} }

# ------------------------------------------------------------------------------
# Registers and their clocks, before any spare exists
# ------------------------------------------------------------------------------
file mkdir $build_dir/spares
set register_file [open $build_dir/spares/registers.tsv w]
puts $register_file "# instance\tclock\t(written by spares.tcl from the placed design)"
set register_count 0
foreach clock {clk_dsp hclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] isBlock]} continue
        puts $register_file "[$inst getName]\t$clock"
        incr register_count
        if {$clock eq "hclk"} { lappend hclk_registers $inst }
    }
}
close $register_file
puts "spares: $register_count registers of clk_dsp and hclk listed"

# ------------------------------------------------------------------------------
# Roots of the ungated trees
# ------------------------------------------------------------------------------
set spare_root(clk_dsp) [[[$block findInst u_clock_mux_dsp.u_select] findITerm Y] getNet]
set spare_root(hclk)    [[[$block findInst u_clock_mux_hclk.u_select] findITerm Y] getNet]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Rows by their lower edge; fixed cells (taps and end caps) by row, as spans
# in database units that a spare may not overlap.
set core_box [$block getCoreArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc spare_free {y x1 x2} {
    if {![dict exists $::taken $y]} { return 1 }
    foreach span [dict get $::taken $y] {
        lassign $span a b
        if {$x1 < $b && $x2 > $a} { return 0 }
    }
    return 1
}

# The row segment at lower edge y that holds x, or "" if none.
proc spare_row {x y} {
    if {![dict exists $::rows_at $y]} { return "" }
    foreach row [dict get $::rows_at $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} { return $row }
    }
    return ""
}

proc spare_inside {x y box} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# ------------------------------------------------------------------------------
# One cluster
# ------------------------------------------------------------------------------
# Cells are laid west to east from the cluster's west edge in up to
# spare_cluster_rows rows centred on the grid point, each row at most
# spare_cluster_width wide, skipping fixed cells. Returns 0 if the cells do
# not fit, and then places none.
proc spare_cluster {name domain x y cells} {
    set width  [spare_um $::spare_cluster_width]
    set x0     [expr {([spare_um $x] - $width / 2) / $::site_width * $::site_width}]
    set y_mid  [expr {[spare_um $y] / $::row_height * $::row_height}]
    set first  [expr {$y_mid - ($::spare_cluster_rows / 2) * $::row_height}]
    set plan   {}
    set row_index 0
    set cursor $x0
    set queue  $cells
    while {[llength $queue]} {
        if {$row_index >= $::spare_cluster_rows} { return 0 }
        set y_row [expr {$first + $row_index * $::row_height}]
        lassign [lindex $queue 0] inst_name master_name
        set master [$::db findMaster $master_name]
        set w      [$master getWidth]
        set row    [spare_row $cursor $y_row]
        if {$row eq "" || $cursor + $w > $x0 + $width || $cursor + $w > [[$row getBBox] xMax]} {
            incr row_index
            set cursor $x0
            continue
        }
        if {![spare_free $y_row $cursor [expr {$cursor + $w}]]} {
            incr cursor $::site_width
            continue
        }
        lappend plan [list $inst_name $master $cursor $y_row [$row getOrient]]
        dict lappend ::taken $y_row [list $cursor [expr {$cursor + $w}]]
        set cursor [expr {$cursor + $w}]
        set queue  [lrange $queue 1 end]
    }

    # Ties first, then the rest, each connected as the header says. The tie
    # nets' names differ from the tie cells' (a netlist cannot hold a net
    # and a cell of one name).
    set tie_low  [odb::dbNet_create $::block ${name}_net_low]
    set tie_high [odb::dbNet_create $::block ${name}_net_high]
    foreach item $plan {
        lassign $item inst_name master cx cy orient
        set inst [odb::dbInst_create $::block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $cx $cy
        $inst setPlacementStatus FIRM
        set master_name [$master getName]
        set kind gate
        if {[string match TIELO* $master_name]} {
            [$inst findITerm L] connect $tie_low
            set kind tie_low
        } elseif {[string match TIEHI* $master_name]} {
            [$inst findITerm H] connect $tie_high
            set kind tie_high
        } elseif {[string match DFF* $master_name]} {
            [$inst findITerm CLK] connect $::spare_root($domain)
            [$inst findITerm D] connect $tie_low
            set kind flop
        } else {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { $term connect $tie_low }
            }
        }
        if {$kind ne "flop"} { lappend ::spare_fixed_names $inst_name }
        puts $::plan_file [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $inst_name $name $domain $kind $master_name \
            [expr {$cx / double($::dbu)}] [expr {$cy / double($::dbu)}]]
    }
    lappend ::spare_tie_nets [$tie_low getName] [$tie_high getName]
    return 1
}

# The cells of one cluster, named after it.
proc spare_cells {name flops extra_hold} {
    set cells [list [list ${name}_tie_low $::spare_tie_low_cell] [list ${name}_tie_high $::spare_tie_high_cell]]
    for {set i 0} {$i < $flops} {incr i} {
        lappend cells [list ${name}_dff$i $::spare_dff_cell]
    }
    foreach {cell count} $::spare_gate_mix {
        set short [lindex [split $cell _] 0]
        for {set i 0} {$i < $count} {incr i} { lappend cells [list ${name}_${short}_$i $cell] }
    }
    for {set i 0} {$i < $extra_hold} {incr i} {
        lappend cells [list ${name}_hold_extra_$i $::spare_hold_cell]
    }
    return $cells
}

# ------------------------------------------------------------------------------
# Grid of clk_dsp clusters
# ------------------------------------------------------------------------------
set thin_file [open $build_dir/spares/crowded.txt w]
foreach box $spare_thin_boxes { puts $thin_file [join $box ,] }
close $thin_file
set plan_file [open $build_dir/spares/plan.tsv w]
puts $plan_file "# instance\tcluster\tdomain\tkind\tmaster\tx_um\ty_um\t(written by spares.tcl)"
set spare_fixed_names {}
set spare_tie_nets    {}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                             [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc spare_near_macro {x y margin} {
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {[spare_inside $x $y [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                                      [expr {$x2 + $margin}] [expr {$y2 + $margin}]]]} { return 1 }
    }
    return 0
}

set core_x1 [expr {[$core_box xMin] / double($dbu)}]
set core_y1 [expr {[$core_box yMin] / double($dbu)}]
set core_x2 [expr {[$core_box xMax] / double($dbu)}]
set core_y2 [expr {[$core_box yMax] / double($dbu)}]

# A place for a cluster: not in the keep-out, clear of the macros, outside
# the crowded columns and not within half a pitch of a cluster already laid.
set cluster_centres {}
proc spare_allowed {x y} {
    if {[spare_inside $x $y $::spare_keepout_box]} { return 0 }
    if {[spare_near_macro $x $y $::spare_macro_clearance]} { return 0 }
    foreach box $::spare_thin_boxes {
        if {[spare_inside $x $y $box]} { return 0 }
    }
    foreach centre $::cluster_centres {
        lassign $centre cx cy
        if {abs($cx - $x) + abs($cy - $y) < $::spare_pitch / 2.0} { return 0 }
    }
    return 1
}

# Offsets from a grid point, nearest first, up to spare_search in x and y:
# a point on a macro or in a crowded column moves into the nearest channel
# or open area that holds the cluster.
set offsets {}
for {set dx -$spare_search} {$dx <= $spare_search} {set dx [expr {$dx + $spare_search_step}]} {
    for {set dy -$spare_search} {$dy <= $spare_search} {set dy [expr {$dy + $spare_search_step}]} {
        lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

set placed  0
set moved   0
set dropped 0
set index   0
for {set y [expr {$core_y1 + $spare_pitch / 2.0}]} {$y < $core_y2} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_x1 + $spare_pitch / 2.0}]} {$x < $core_x2} {set x [expr {$x + $spare_pitch}]} {
        set done 0
        foreach offset $offsets {
            lassign $offset distance dx dy
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {![spare_allowed $px $py]} continue
            set name  [format spare_c%03d $index]
            set extra [expr {[spare_near_macro $px $py $spare_hold_reach] ? $spare_hold_extra : 0}]
            if {[spare_cluster $name clk_dsp $px $py [spare_cells $name $spare_flops $extra]]} {
                lappend cluster_centres [list $px $py]
                incr placed
                incr index
                if {$distance > 0} { incr moved }
                set done 1
                break
            }
        }
        if {!$done} { incr dropped }
    }
}
puts "spares: $placed clk_dsp clusters at a pitch of $spare_pitch um, $moved of them moved off their grid point, $dropped grid points without a place within $spare_search um"

# ------------------------------------------------------------------------------
# hclk clusters
# ------------------------------------------------------------------------------
# The first at the centre of the hclk registers (the AHB-Lite region); then,
# while a hclk register is farther than spare_hclk_reach from every hclk
# cluster, one more beside the farthest, up to spare_hclk_clusters.
set hclk_points {}
foreach inst $hclk_registers {
    set box [$inst getBBox]
    lappend hclk_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set sx 0.0
set sy 0.0
foreach point $hclk_points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
set target [list [expr {$sx / [llength $hclk_points]}] [expr {$sy / [llength $hclk_points]}]]
set hclk_centres {}
for {set g 0} {$g < $spare_hclk_clusters} {incr g} {
    lassign $target tx ty
    set name [format spare_h%02d $g]
    set done 0
    foreach offset $offsets {
        lassign $offset distance dx dy
        set px [expr {$tx + $dx}]
        set py [expr {$ty + $dy}]
        if {[spare_inside $px $py $spare_keepout_box] || [spare_near_macro $px $py $spare_macro_clearance]} continue
        if {[spare_cluster $name hclk $px $py [spare_cells $name $spare_flops 0]]} {
            lappend hclk_centres [list $px $py]
            set done 1
            break
        }
    }
    if {!$done} { error "spares: no room for hclk cluster $name near ($tx, $ty)" }
    set worst 0.0
    foreach point $hclk_points {
        lassign $point hx hy
        set near Inf
        foreach centre $hclk_centres {
            lassign $centre cx cy
            set near [expr {min($near, abs($cx - $hx) + abs($cy - $hy))}]
        }
        if {$near > $worst} { set worst $near; set target $point }
    }
    if {$worst <= $spare_hclk_reach} break
}
puts [format "spares: %d hclk clusters, farthest hclk register %.1f um from one" [llength $hclk_centres] $worst]
close $plan_file

global_connect
set_dont_touch $spare_fixed_names
set_dont_touch [lmap name $spare_tie_nets { get_nets $name }]
puts "spares: [llength $spare_fixed_names] gates and ties set dont_touch, [llength $spare_tie_nets] tie nets held"
