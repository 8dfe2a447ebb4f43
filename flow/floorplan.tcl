# ------------------------------------------------------------------------------
# floorplan.tcl  Die, keep-out, macros, pins and taps of the block
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

proc um {value} {
    expr {round($value * $::dbu)}
}

# ------------------------------------------------------------------------------
# Area after scan
# ------------------------------------------------------------------------------
# Every flop but the reset synchronizer's becomes its SDFH twin later, so the
# outline is sized with the twin's area.
set db         [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Solve (W - 2m)(aW - 2m) - (k - m)^2 = (cells + macros) / utilization for
# the die width W, with m the core margin and k the keep-out side.
set m      $core_margin
set needed [expr {($cell_area + $macro_area) / $utilization + ($keepout_size - $m) ** 2}]
set qa     $aspect
set qb     [expr {-2.0 * $m * (1.0 + $aspect)}]
set qc     [expr {4.0 * $m * $m - $needed}]
set width  [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

set core_width  [snap_up [expr {$width - 2 * $m}] $core_x_step]
set core_height [snap_up [expr {$aspect * $width - 2 * $m}] $core_y_step]

# A block setup may give a frozen die instead, as {width height} in um; its
# core keeps the same margin. The cells must then fit the budget it sets.
if {[info exists die_size]} {
    puts [format "floorplan: die solved from the cells %.3f x %.3f um, frozen die %.3f x %.3f um" \
        [expr {$core_width + 2 * $m}] [expr {$core_height + 2 * $m}] {*}$die_size]
    set core_width  [expr {[lindex $die_size 0] - 2 * $m}]
    set core_height [expr {[lindex $die_size 1] - 2 * $m}]
    foreach {value step} [list $core_width $core_x_step $core_height $core_y_step] {
        if {abs($value / $step - round($value / $step)) > 1e-6} {
            error "floorplan: frozen core side $value um is off the $step um step"
        }
    }
    if {[info exists cell_area_budget] && $cell_area > $cell_area_budget} {
        error [format "floorplan: cells %.1f um2 after scan exceed the budget of %.1f um2" \
            $cell_area $cell_area_budget]
    }
}
set die_width   [expr {$core_width + 2 * $m}]
set die_height  [expr {$core_height + 2 * $m}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] \
    -site      $site
source $platform/openRoad/make_tracks.tcl

set core_free [expr {$core_width * $core_height - ($keepout_size - $m) ** 2}]
puts [format "floorplan: cells %.1f um2 after scan, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_free}]]

# ------------------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------------------
set keepout_x1 0.0
set keepout_y1 [expr {$die_height - $keepout_size}]
set keepout_x2 $keepout_size
set keepout_y2 $die_height

set blockage [odb::dbBlockage_create $block \
    [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]]
foreach name $keepout_layers {
    odb::dbObstruction_create $block [[$block getTech] findLayer $name] \
        [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Work buffers stand at the south edge, A at the west core edge and B beside
# the bank columns, each as two stacks of two macros around a channel. The
# left stack is mirrored, so both stacks face the channel with their pins.
proc find_macro {wanted} {
    foreach inst $::macros {
        if {[string map {\\ {}} [$inst getName]] eq $wanted} { return $inst }
    }
    error "floorplan: no macro $wanted"
}

proc put_macro {inst x y orient} {
    set x [snap_down [expr {$x + 1e-6}] $::macro_x_step]
    set y [snap_down $y $::macro_y_step]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set work_master [$db findMaster fakeram_256x128]
set work_w      [expr {[$work_master getWidth] / double($dbu)}]
set work_h      [expr {[$work_master getHeight] / double($dbu)}]
set bank_master [$db findMaster fakeram7_128x64]
set bank_w      [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h      [expr {[$bank_master getHeight] / double($dbu)}]

set core_x1 $m
set core_y1 $m
set core_x2 [expr {$die_width - $m}]
set core_y2 [expr {$die_height - $m}]

# Bank columns: Y west with pins east, X east with pins west, row 0 on top.
set bank_x_x  [snap_down [expr {$core_x2 - $east_strip - $bank_w}] $macro_x_step]
set bank_y_x  [snap_down [expr {$bank_x_x - $bank_channel - $bank_w}] $macro_x_step]
set bank_pitch [expr {$bank_h + $macro_gap}]
set bank_span  [expr {8 * $bank_pitch - $macro_gap}]
set bank_top  [snap_down [expr {($core_y1 + $core_y2 - $keepout_size + $bank_span) / 2.0}] $macro_y_step]
set bank_bottom [expr {$bank_top - $bank_span}]
for {set row 0} {$row < 8} {incr row} {
    set y [expr {$bank_top - $row * $bank_pitch - $bank_h}]
    put_macro [find_macro "u_bank_memory.gen_bank_y\[$row\].u_sram.u_macro"] $bank_y_x $y MY
    put_macro [find_macro "u_bank_memory.gen_bank_x\[$row\].u_sram.u_macro"] $bank_x_x $y R0
}

# Work buffers: macros 0 and 1 in the left stack, 2 and 3 in the right.
set stack_pitch  [snap_up [expr {$work_w + $work_channel}] $macro_x_step]
set buffer_width [expr {$stack_pitch + $work_w}]
set buffer_x(a)  $core_x1
set buffer_x(b)  [snap_down [expr {$bank_y_x - $buffer_width}] $macro_x_step]
foreach buffer {a b} {
    set left  $buffer_x($buffer)
    set right [expr {$left + $stack_pitch}]
    put_macro [find_macro "u_work_memory.gen_buffer_$buffer\[0\].u_sram.u_macro"] $left  [expr {$core_y1 + $work_h + $macro_gap}] MY
    put_macro [find_macro "u_work_memory.gen_buffer_$buffer\[1\].u_sram.u_macro"] $left  $core_y1 MY
    put_macro [find_macro "u_work_memory.gen_buffer_$buffer\[2\].u_sram.u_macro"] $right [expr {$core_y1 + $work_h + $macro_gap}] R0
    put_macro [find_macro "u_work_memory.gen_buffer_$buffer\[3\].u_sram.u_macro"] $right $core_y1 R0
    set channel($buffer) [list [expr {$left + $work_w}] $right]
}
set work_top [expr {$core_y1 + 2 * $work_h + $macro_gap}]

# ------------------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------------------
# Soft blockages keep logic out of the open ends of the channels, where the
# pin registers' wires leave them.
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $::block [um $x1] [um $y1] [um $x2] [um $y2]]
    $blockage setSoft
}

foreach buffer {a b} {
    lassign $channel($buffer) x1 x2
    soft_blockage $x1 $work_top $x2 [expr {$work_top + $mouth_depth}]
}
set bank_channel_x1 [expr {$bank_y_x + $bank_w}]
soft_blockage $bank_channel_x1 $bank_top $bank_x_x [expr {$bank_top + $mouth_depth}]
soft_blockage $bank_channel_x1 [expr {$bank_bottom - $mouth_depth}] $bank_x_x $bank_bottom

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------
# Rows that reach into the keep-out are shortened to start at its east side.
# tapcell then cuts them around the macros by the halo.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $keepout_y1] || [$box xMin] >= [um $keepout_x2]} continue
    set name    [$row getName]
    set site_db [$row getSite]
    set orient  [$row getOrient]
    set step    [$site_db getWidth]
    set start   [expr {int(ceil(double([um $keepout_x2]) / $step)) * $step}]
    set count   [expr {([$box xMax] - $start) / $step}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_db $start [$box yMin] $orient HORIZONTAL $count $step
}

tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_depth 0.4
proc put_pin {name layer x y} {
    if {$layer eq $::pin_layer_ns} {
        set size [list 0.024 $::pin_depth]
    } else {
        set size [list $::pin_depth 0.024]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# North: clk_dsp at the keep-out's east side, then the AHB-Lite subordinate
set x [expr {$keepout_x2 + 1.0}]
put_pin clk_dsp $pin_layer_ns $x $die_height
set bus_pins [concat hclk hresetn hsel hready hwrite [bus htrans 2] [bus hsize 3] [bus haddr 12] \
    [bus hwdata 32] [bus hrdata 32] hreadyout hresp irq]
set pitch [expr {min(1.0, ($core_x2 - $x - 10.0) / [llength $bus_pins])}]
set x [expr {$x + 6.0}]
foreach name $bus_pins {
    put_pin $name $pin_layer_ns $x $die_height
    set x [expr {$x + $pitch}]
}

# East: coefficient i of a beat leaves beside bank row i/2, so bits 64r to
# 64r+63 spread over the height of bank row r. The link's control pins sit
# in the gap between rows 3 and 4, because coef_ready loads every output
# register of the column.
set pitch [expr {($bank_h - 2.0) / 64.0}]
for {set row 0} {$row < 8} {incr row} {
    set row_top [expr {$bank_top - $row * $bank_pitch - 1.0}]
    for {set bit 0} {$bit < 64} {incr bit} {
        set y [expr {$row_top - ($bit + 0.5) * $pitch}]
        put_pin "coef_data\[[expr {64 * $row + $bit}]\]" $pin_layer_ew $die_width $y
    }
}
set y [expr {$bank_top - 4 * $bank_pitch + 0.75}]
foreach name {coef_valid coef_ready eq_block_start coef_last} {
    put_pin $name $pin_layer_ew $die_width $y
    set y [expr {$y - 0.5}]
}

# West: reset and test between the work buffer and the keep-out
set test_pins [concat rst_dsp_n clk_scan scan_mode scan_en [bus scan_in 16] [bus scan_out 16]]
set pitch [expr {($keepout_y1 - $work_top - 4.0) / [llength $test_pins]}]
set y [expr {$keepout_y1 - 2.0}]
foreach name $test_pins {
    put_pin $name $pin_layer_ew 0 $y
    set y [expr {$y - $pitch}]
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source $flow_dir/pdn.tcl

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
