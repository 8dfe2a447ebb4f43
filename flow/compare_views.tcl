# ------------------------------------------------------------------------------
# compare_views.tcl  Flat port timing beside one timing view
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# VIEW names the view (func_ss, shift_ff, ...). The session loads what the
# view's own session loaded, so only the writer stands between the two.
set view        $::env(VIEW)
set view_dir    $root_dir/build/views
set out_dir     $view_dir/compare
lassign [split $view _] mode corner
file mkdir $out_dir

set_thread_count 4

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach lib [concat [lmap lib $slow_libs { string map [list _SS_ _[string toupper $corner]_] $lib }] $macro_libs] {
    read_liberty $lib
}
read_db $root_dir/build/route/7_final.odb
read_spef $view_dir/cdcs.spef

set ::clock_tree_built 1
set ::timing_views 1
set ::view_mode $mode
read_sdc $view_dir/${view}_no_driver.sdc
read_sdc $root_dir/constraints/cdcs_views.sdc

# ------------------------------------------------------------------------------
# Ports at the view's table point
# ------------------------------------------------------------------------------
# The view's arcs count from the clock port, so each port's delay is set to 0
# against its clock there, without the reference pin. Outputs carry no load,
# which is the first load index of the view (the pin's own capacitance), and
# no port has a driver, so every slew at a port is 0.
set groups {
    output coef_valid     clk_dsp
    output coef_data[*]   clk_dsp
    output hrdata[*]      hclk
    input  coef_ready     clk_dsp
    input  eq_block_start clk_dsp
    input  hwdata[*]      hclk
}

set out [open $out_dir/$view.tsv w]
puts $out "flavour\tport\tfigure\tvalue_ps"

# Ports are left out of the minimum period, so it is read before their
# delays change.
with_output_to_variable text { report_clock_min_period }
foreach {line clock period} [regexp -all -inline {(\S+) period_min = ([-0-9.]+)} $text] {
    puts $out [format "constraints\t%s\tminimum_period\t%.2f" $clock $period]
}
if {![string match "*period_min*" $text]} {
    error "compare_views: no minimum period in $view"
}

# The mode's constraints, then without uncertainty, then without derates
# too, since the view's delay and check arcs leave out different parts.
foreach flavour {constraints derated bare} {
    if {$flavour eq "derated"} {
        set_clock_uncertainty 0 [all_clocks]
    }
    if {$flavour eq "bare"} {
        unset_timing_derate
    }

    foreach {direction pattern clock} $groups {
        if {$mode eq "shift"} {
            set clock clk_scan
        }
        set ports  [get_ports $pattern]
        set period [get_property [get_clocks $clock] period]
        if {![llength $ports]} {
            error "compare_views: no port matches $pattern"
        }

        if {$direction eq "output"} {
            unset_output_delay -clock $clock $ports
            set_output_delay 0 -clock $clock $ports
            set_load 0 $ports
            set late  [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
            set early [find_timing_paths -to $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1]
            if {![llength $late] || ![llength $early]} {
                error "compare_views: no $clock path reaches $pattern in $view"
            }
            set latest   [tcl::mathfunc::max {*}[lmap end $late { get_property $end arrival }]]
            set earliest [tcl::mathfunc::min {*}[lmap end $early { get_property $end arrival }]]
            puts $out [format "%s\t%s\tclock_to_output_late\t%.2f" $flavour $pattern $latest]
            puts $out [format "%s\t%s\tclock_to_output_early\t%.2f" $flavour $pattern $earliest]
        } else {
            unset_input_delay -clock $clock $ports
            set_input_delay 0 -clock $clock $ports
            set setup {}
            set hold  {}
            foreach port $ports {
                set late  [find_timing_paths -from $port -path_delay max]
                set early [find_timing_paths -from $port -path_delay min]
                if {![llength $late] || ![llength $early]} {
                    error "compare_views: no $clock path starts at [get_full_name $port] in $view"
                }
                lappend setup [expr {$period - [get_property $late slack]}]
                lappend hold  [expr {-[get_property $early slack]}]
            }
            puts $out [format "%s\t%s\tsetup\t%.2f" $flavour $pattern [tcl::mathfunc::max {*}$setup]]
            puts $out [format "%s\t%s\thold\t%.2f" $flavour $pattern [tcl::mathfunc::max {*}$hold]]
        }
    }
}
close $out
