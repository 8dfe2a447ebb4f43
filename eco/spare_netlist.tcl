# ------------------------------------------------------------------------------
# spare_netlist.tcl  Metal-only ECO edits on the base's routed database
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow route_setup.tcl]

set eco_dir    $::env(ECO_DIR)
set edits      $::env(ECO_EDITS)
set base_db    $::env(ECO_BASE_DB)
set base_synth $::env(ECO_BASE_SYNTH)

read_db $base_db
source $edits

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $eco_dir/reports

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------
set synthesized [dict create]
set file [open $base_synth]
while {[gets $file line] >= 0} {
    if {[regexp {^  [A-Za-z0-9_]+ \\?(\S+)\s+\($} $line -> name]} {
        dict set synthesized $name 1
    }
}
close $file

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "spare_netlist: [$inst getName] has no output"
}

proc loads {net} {
    if {$net eq "NULL"} { return 0 }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# The net behind the layout's buffers that leads only to the endpoint. A
# gate that the layout made is cut there and swept with the replaced logic;
# a net that also loads other logic is left to it, and the endpoint's pin
# gets a net of its own.
proc root_net {net} {
    global synthesized
    if {[loads $net] > 1} { return "" }
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {[dict exists $synthesized [$inst getName]]} { return $net }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1 || ![string match BUF* [[$inst getMaster] getName]]} { return $net }
        set before [[lindex $inputs 0] getNet]
        if {[loads $before] > 1} { return $net }
        set net $before
    }
}

# Every net that gains or loses a pin is routed again.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc spare_inst {name master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "spare_netlist: no spare $name" }
    if {$master ne "" && [[$inst getMaster] getName] ne $master} {
        error "spare_netlist: $name is a [[$inst getMaster] getName], not a $master"
    }
    if {[info exists ::used($name)]} { error "spare_netlist: spare $name is used twice" }
    set ::used($name) 1
    $inst setDoNotTouch 0
    return $inst
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# Tie nets are held dont_touch by the base, which edits must lift
foreach net [$block getNets] {
    if {[regexp {^spare_.*_net_(low|high)$} [$net getName]]} { $net setDoNotTouch 0 }
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
# A changed register keeps the layout's buffers ahead of its D pin, and the
# new cone drives the net that the old root drove.
set net_of [dict create]
set cut_roots {}
foreach endpoint $eco_rewired {
    lassign $endpoint name signal
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare_netlist: no register $name" }
    set d_pin [$inst findITerm D]
    set root [root_net [$d_pin getNet]]
    if {$root eq ""} {
        set root [odb::dbNet_create $block eco_metal_d[llength $cut_roots][dict size $net_of]]
        move_pin $d_pin $root
        puts "spare_netlist: the D net of $name loads other logic, so $name gets a net of its own"
    } else {
        set driver [driver_of $root]
        if {$driver ne "NULL"} {
            lappend cut_roots [[$driver getInst] getName]
            $driver disconnect
        }
        touch $root
    }
    dict set net_of $signal $root
}

proc eco_net {name} {
    global net_of block
    if {[dict exists $net_of $name]} { return [dict get $net_of $name] }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_metal_* $name]} { error "spare_netlist: no net $name in the base" }
        set net [odb::dbNet_create $block $name]
    }
    dict set net_of $name $net
    return $net
}

# ------------------------------------------------------------------------------
# Spare flip-flops and gates
# ------------------------------------------------------------------------------
set used_flops 0
foreach flop $eco_flops {
    lassign $flop name register pins
    set inst [spare_inst $name DFFHQNx1_ASAP7_75t_L]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "spare_netlist: $name has no pin $pin" }
        move_pin $iterm [eco_net $net_name]
    }
    incr used_flops
    puts "spare_netlist: $register on $name"
}

set used_gates 0
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [spare_inst $name $master]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "spare_netlist: $name has no pin $pin" }
        move_pin $iterm [eco_net $net_name]
    }
    $inst setDoNotTouch 1
    incr used_gates
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
set used_holds 0
foreach hold $eco_holds {
    lassign $hold register name
    set inst [spare_inst $name HB1xp67_ASAP7_75t_L]
    set target [$block findInst $register]
    if {$target eq "NULL"} { error "spare_netlist: no register $register" }
    set d_pin [$target findITerm D]
    set net [$d_pin getNet]
    set delayed [odb::dbNet_create $block eco_metal_hold$used_holds]
    move_pin [$inst findITerm A] $net
    move_pin [$inst findITerm Y] $delayed
    move_pin $d_pin $delayed
    $inst setDoNotTouch 1
    incr used_holds
}

# ------------------------------------------------------------------------------
# Version bits
# ------------------------------------------------------------------------------
# The bit's loads move onto the spare tie cell's net. The old tie cell keeps
# its net without a load, since a cell with no pin connected counts as
# removed.
foreach bit $eco_version {
    lassign $bit cell name
    set old [$block findInst $cell]
    if {$old eq "NULL"} { error "spare_netlist: no version cell $cell" }
    set tie [spare_inst $name ""]
    set tie_net [[output_of $tie] getNet]
    set net [[output_of $old] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { move_pin $iterm $tie_net }
    }
    puts "spare_netlist: version cell $cell replaced by $name"
}

# ------------------------------------------------------------------------------
# Replaced logic
# ------------------------------------------------------------------------------
# From each cut root back towards the registers, a cell whose outputs load
# nothing keeps its place, with its inputs tied low by the nearest cluster.
proc nearest_tie {inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach cluster $::eco_clusters {
        lassign $cluster name cx cy
        set distance [expr {abs($cx * 1000 - $x) + abs($cy * 1000 - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set net [$::block findNet ${best}_net_low]
    if {$net eq "NULL"} { error "spare_netlist: no tie net ${best}_net_low" }
    return $net
}

set dead {}
set queue $cut_roots
while {[llength $queue] > 0} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL" || [lsearch -exact $dead $inst] >= 0} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [string match spare_* [$inst getName]]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [loads [$iterm getNet]] > 0} { set busy 1 }
    }
    if {$busy} continue
    set tie [nearest_tie $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            touch $net
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset ::touched [$net getName]
                odb::dbNet_destroy $net
            }
        } elseif {[$iterm isInputSignal]} {
            move_pin $iterm $tie
            if {[loads $net] == 0} {
                set driver [driver_of $net]
                if {$driver ne "NULL"} { lappend queue [[$driver getInst] getName] }
            }
        }
    }
    lappend dead $inst
}
puts "spare_netlist: [llength $dead] cells of replaced logic left in place with tied inputs"

foreach net [$block getNets] {
    if {[regexp {^spare_.*_net_(low|high)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set moved 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "spare_netlist: cell $name was added" }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} { incr changed_cells }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
}
if {[llength [$block getInsts]] != [dict size $before] || $moved || $changed_cells} {
    error "spare_netlist: cells were added, removed, moved or resized"
}

# Every net whose pins changed loses its wiring; a clock net must not be one.
set file [open $eco_dir/reports/changed_nets.txt w]
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
        error "spare_netlist: clock or supply net $name would be routed again"
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $file $name
    incr rerouted
}
close $file

# Endpoints whose D logic changed, for the timing of each round
set file [open $eco_dir/reports/endpoints.txt w]
foreach endpoint $eco_rewired { puts $file [[$block findInst [lindex $endpoint 0]] getName] }
foreach flop $eco_flops { puts $file [lindex $flop 0] }
close $file

puts "spare_netlist: $used_flops spare flip-flops, $used_gates spare gates, $used_holds delay buffers,\
    [llength $eco_version] version bits, [llength $dead] replaced cells tied, $rerouted nets to route"

write_db  $eco_dir/1_netlist.odb
write_def $eco_dir/1_netlist.def
