# ------------------------------------------------------------------------------
# views.tcl  LEF abstract and timing views of the routed block
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# VIEW=abstract writes the LEF and the parasitics, VIEW=ss, tt or ff the
# timing view of that corner.
set view        $::env(VIEW)
set view_dir    $root_dir/build/views
set routed_db   $root_dir/build/route/7_final.odb
set spef        $view_dir/cdcs.spef

if {$view ni {abstract ss tt ff}} {
    error "views: VIEW must be abstract, ss, tt or ff, not '$view'"
}
file mkdir $view_dir

# The corners run side by side, so each session takes four threads.
set_thread_count 4

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# ------------------------------------------------------------------------------
# Abstract and parasitics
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

    # The rules hold one process corner, so the three timing views share
    # this extraction.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.tmp

    file rename -force $view_dir/cdcs.lef.tmp $view_dir/cdcs.lef
    file rename -force $spef.tmp $spef
    exit
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# With SS and FF in one session the fast view took the slow corner's
# clock-to-output, so every corner is written from a session of its own.
set corner      $view
set corner_libs [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }]

define_corners $corner

# The SRAM macros have a typical view only, which serves at SS and FF too,
# so their arcs in those views are estimates.
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------
read_db $routed_db
read_spef $spef

# The tree is built, so the clocks are propagated. ::timing_views leaves the
# input driver out of the constraints.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
set library $view_dir/cdcs_$corner.lib
write_timing_model -library_name cdcs_$corner $library.tmp
file rename -force $library.tmp $library
