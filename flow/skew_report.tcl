# ------------------------------------------------------------------------------
# skew_report.tcl  Insertion delay, skew and macro offsets against the plan
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] route_setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_final"}]
read_db $route_dir/$stage.odb
set ::clock_tree_built 1
source $flow_dir/load.tcl

set report_dir $route_dir/reports
file mkdir $report_dir
extract_for_timing $route_dir/$stage.spef
set out [open $report_dir/skew_$stage.rpt w]
set failures 0

proc check {label value limit ok} {
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    puts $::out [format "%-34s %9.1f ps  %-16s %s" $label $value $limit $verdict]
    if {!$ok} { incr ::failures }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
puts $out "Clock trees, mid of early and late arrival"
foreach corner $corners {
    foreach clock {clk_dsp hclk} {
        set times [dict values [register_arrivals $clock $corner]]
        if {![llength $times]} {
            error "skew_report: $clock reaches no register at $corner"
        }
        set mean($clock,$corner) [mean_of $times]
        set insertion [tcl::mathfunc::max {*}$times]
        set skew      [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
        puts $out [format "%-34s %9.1f ps  %d registers" "$clock $corner mean" $mean($clock,$corner) [llength $times]]
        if {$clock eq "clk_dsp"} {
            check "$clock $corner insertion" $insertion "<= $max_insertion" [expr {$insertion <= $max_insertion}]
            check "$clock $corner skew" $skew "<= $max_skew" [expr {$skew <= $max_skew}]
        } else {
            puts $out [format "%-34s %9.1f ps" "$clock $corner insertion" $insertion]
            puts $out [format "%-34s %9.1f ps" "$clock $corner skew" $skew]
        }
    }
}
puts $out ""

# ------------------------------------------------------------------------------
# Macro offsets
# ------------------------------------------------------------------------------
puts $out "Macro clock offsets from the clk_dsp register mean"
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins [get_pins [$inst getName]/clk]
    }
}
if {![llength $macro_pins]} {
    error "skew_report: no macro clock pins"
}
foreach corner $corners {
    set plan [dict get $macro_offset $corner]
    set low  [expr {$plan - $offset_tolerance}]
    set high [expr {$plan + $offset_tolerance}]
    foreach pin $macro_pins {
        set arrival [pin_arrival $pin clk_dsp $corner]
        if {$arrival eq ""} {
            error "skew_report: [get_full_name $pin] has no clk_dsp arrival at $corner"
        }
        set offset [expr {$arrival - $mean(clk_dsp,$corner)}]
        set name [string map {\\ {} .u_sram.u_macro/clk {}} [get_full_name $pin]]
        check "$name $corner" $offset "$plan +- $offset_tolerance" \
            [expr {$offset >= $low && $offset <= $high}]
    }
}
puts $out ""

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Registers on the link, strobe and bus ports sit at their clock's mean.
puts $out "Port register offsets from their clock's register mean"
set port_groups {
    clk_dsp {coef_* eq_block_start}
    hclk    {h* irq}
}
foreach corner $corners {
    dict for {clock patterns} $port_groups {
        set pins {}
        foreach port [get_ports $patterns] {
            if {[get_property $port direction] eq "input"} {
                set ends [get_fanout -from $port -endpoints_only -flat]
                foreach end $ends {
                    set cell [get_cells -of_objects $end]
                    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] { dict set pins [get_full_name $pin] $pin }
                }
            } else {
                foreach start [get_fanin -to $port -startpoints_only -flat] {
                    if {[get_property $start is_port]} continue
                    dict set pins [get_full_name $start] $start
                }
            }
        }
        set worst 0.0
        set count 0
        dict for {name pin} $pins {
            set arrival [pin_arrival $pin $clock $corner]
            if {$arrival eq ""} continue
            set offset [expr {$arrival - $mean($clock,$corner)}]
            if {abs($offset) > abs($worst)} { set worst $offset }
            incr count
        }
        if {!$count} {
            error "skew_report: no $clock port registers found at $corner"
        }
        check "$clock $corner worst of $count" $worst "0 +- $offset_tolerance" \
            [expr {abs($worst) <= $offset_tolerance}]
    }
}

close $out
puts [read [set file [open $report_dir/skew_$stage.rpt]]]
close $file
if {$failures} {
    puts "skew_report: $failures item(s) outside the plan"
    exit 1
}
