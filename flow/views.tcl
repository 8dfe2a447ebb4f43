# ------------------------------------------------------------------------------
# views.tcl  LEF abstract, netlists and timing views of the routed block
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# VIEW=abstract writes the LEF, the netlists and the parasitics, and
# VIEW=MODE_CORNER (func_ss, shift_ff, ...) the timing view of that mode and
# corner.
set view        $::env(VIEW)
set view_dir    $root_dir/build/views
set routed_db   $root_dir/build/route/7_final.odb
set spef        $view_dir/cdcs.spef
set timing_views {func_ss func_tt func_ff shift_ss shift_ff}

if {$view ni [concat abstract $timing_views]} {
    error "views: VIEW must be abstract or one of $timing_views, not '$view'"
}
file mkdir $view_dir

# Side runs take four threads.
set_thread_count 4

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# ------------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ------------------------------------------------------------------------------
# Every file is written under a temporary name and renamed at the end, so a
# failed session leaves nothing that make would take for a finished view.
if {$view eq "abstract"} {
    read_db $routed_db

    # The clock ports keep the signal type of the netlist, which the top's
    # tree builder would not take for clocks.
    set block [ord::get_db_block]
    foreach port {clk_dsp hclk clk_scan} {
        [$block findBTerm $port] setSigType CLOCK
    }

    # The block's wiring and straps take every metal layer, so each layer in
    # use is closed over the whole block and the top routes round it.
    write_abstract_lef -bloat_occupied_layers $view_dir/cdcs.lef.tmp

    # The writer states no symmetry, and a placer then keeps the block at N.
    # Both instances may be mirrored about either axis (datasheet, section 2.3).
    set file [open $view_dir/cdcs.lef.tmp]
    set lef [read $file]
    close $file
    if {![regsub {(\n  SIZE [^\n]*;\n)} $lef "\\1  SYMMETRY X Y ;\n" lef]} {
        error "views: no SIZE line in the abstract"
    }
    set file [open $view_dir/cdcs.lef.tmp w]
    puts -nonewline $file $lef
    close $file

    write_verilog $view_dir/cdcs.v.tmp
    write_verilog -include_pwr_gnd $view_dir/cdcs_pg.v.tmp

    # The rules hold one process corner, so every timing view and report
    # shares this extraction.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.tmp

    foreach name {cdcs.lef cdcs.v cdcs_pg.v cdcs.spef} {
        file rename -force $view_dir/$name.tmp $view_dir/$name
    }
    exit
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# With SS and FF in one session the fast view took the slow corner's
# clock-to-output, so every view is written from a session of its own.
lassign [split $view _] mode corner
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }]

define_corners $corner
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------
read_db $routed_db
read_spef $spef

# A driving cell on the ports would be counted into every arc, while the top
# times its own driver. The mode's constraints are read from a copy without
# the set_driving_cell lines, so both modes are written the same way.
set sdc_file  [expr {$mode eq "shift" ? $shift_sdc : $func_sdc}]
set sdc_copy  $view_dir/${view}_no_driver.sdc
set handle    [open $sdc_file]
set lines     [split [read $handle] \n]
close $handle
set kept      [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "views: $sdc_file sets no driving cell, so the copy for the view may be stale"
}
if {[string first set_driving_cell [join $kept \n]] >= 0} {
    error "views: $sdc_file names set_driving_cell other than at a line's start"
}
set copy [open $sdc_copy w]
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
set ::timing_views 1
set ::view_mode $mode
read_sdc $sdc_copy
read_sdc $root_dir/constraints/cdcs_views.sdc

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
set library $view_dir/cdcs_$view.lib
write_timing_model -library_name cdcs_$view $library.tmp

# The header says what the figures rest on, in the Liberty comment and in a
# comment block the top's engineers will read.
set header [list \
    "Timing view of cdcs, mode $mode, corner [string toupper $corner]." \
    "Written from build/route/7_final.odb with the parasitics of build/views/cdcs.spef." \
    "Clock-to-output and clock tree arcs carry no derate, so the top derates this instance like any cell." \
    "Setup and hold arcs hold the block's own derates." \
    "No arc holds clock uncertainty, and minimum_period holds both the derates and the uncertainty."]
if {$corner ne "tt"} {
    lappend header "The SRAM macros have a typical view only, so at [string toupper $corner] every figure through a macro is an estimate."
}

set model [open $library.tmp]
set text  [read $model]
close $model
if {[string first {comment : "";} $text] < 0} {
    error "views: $library.tmp has no empty comment attribute to fill"
}
set text [string map [list {comment : "";} "comment : \"[join $header { }]\";"] $text]
set at [string first \n $text]
set text "[string range $text 0 $at]/*\n   [join $header "\n   "]\n*/\n[string range $text $at+1 end]"
set model [open $library.tmp w]
puts -nonewline $model $text
close $model

file rename -force $library.tmp $library
