# ------------------------------------------------------------------------------
# route_setup.tcl  Corners and settings of the stages after placement
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

set route_dir   $root_dir/build/route

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Repair sees SS and FF together. A report may load one corner through CORNERS.
set corners     [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "ss ff"}]
set fast_libs   [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

set_thread_count $threads
define_corners {*}$corners

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# The macros have a typical view only, which serves both corners.
foreach corner $corners {
    set libs [expr {$corner eq "ff" ? $fast_libs : $slow_libs}]
    foreach lib [concat $libs $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

# ------------------------------------------------------------------------------
# Clock tree and skew plan
# ------------------------------------------------------------------------------
# Offsets count from the mean clk_dsp arrival at the registers, in ps.
set macro_offset        {ss -60 ff -35}
set offset_tolerance    15
set max_insertion       380
set max_skew            60
set tree_skew_target    30

set trunk_cell          BUFx24_ASAP7_75t_SL
set trunk_layers        M6-M7
set clock_buffers       [lmap size {24 16f 12f 10 8 6f 4f} { string cat BUFx $size _ASAP7_75t_SL }]
set delay_cell          BUFx2_ASAP7_75t_SL
set hclk_step           20
set macro_root_cells    [lmap size {24 16f 12f 10 8 6f 4f 3 2} { string cat BUFx $size _ASAP7_75t_SL }]

# ------------------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------------------
set setup_margin        10
set hold_margin         5
set route_gate          15
set hold_pattern        {^hold[0-9]+$}
set fill_cells          [lmap vt {L R SL} { string cat FILLER*_ASAP7_75t_ $vt }]

# ------------------------------------------------------------------------------
# Tool options
# ------------------------------------------------------------------------------
set tree_options        {}

proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

set tool_hooks          $root_dir/tools/layout_hooks.tcl
if {[file exists $tool_hooks]} {
    source $tool_hooks
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# Arrival of the rising edge at each register clock pin of a clock, midway
# between early and late, as {pin time}. Macros and clock gates are left out.
proc register_arrivals {clock corner} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} { lappend blocks [$master getName] }
        }
    }
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst ref_name] in $blocks} continue
        set gate 0
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} continue
        set arrival [pin_arrival $pin $clock $corner]
        if {$arrival ne ""} { lappend found $pin $arrival }
    }
    return $found
}

proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
