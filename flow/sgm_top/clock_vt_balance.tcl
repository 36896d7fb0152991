# Clock balance on extracted wires

# The clock branches are balanced on the global route's wires (clock_balance.tcl). Once routed and extracted,
# the register groups beside the partition rows came out about 110 ps early and the partition pins about 40 ps
# late against the plan. route_eco.tcl sources this file with the extracted wires loaded: it slows the early
# branches by giving their clock buffers a higher threshold voltage. The kit's flavours of a cell share one
# layout, so the routed wires stay as they are.
set block [ord::get_db_block]

# Branch ends, as clock_trunk.tcl marks them
set ends [dict create]
foreach inst [$block getInsts] {
    if {[odb::dbBoolProperty_find $inst clock_branch_end] ne "NULL"} {
        dict set ends [$inst getName] $inst
    }
}
if {![dict size $ends]} {
    utl::error FLW 962 "No clock branch end is marked; the trunk of clock_trunk.tcl is missing."
}

# Register clock pins below each branch end
# The partitions' clock pins count among them, as their views are sequential cells.
proc branch_pins {ends} {
    set branches [dict create]
    set net_end [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set walked {}
        set found ""
        while {$net ne "NULL"} {
            if {[dict exists $net_end [$net getName]]} {
                set found [dict get $net_end [$net getName]]
                break
            }
            lappend walked [$net getName]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[dict exists $ends [$inst getName]]} {
                set found [$inst getName]
                break
            }
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    break
                }
            }
        }
        foreach name $walked {
            dict set net_end $name $found
        }
        if {$found ne ""} {
            dict lappend branches $found $pin
        }
    }
    return $branches
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc report_branches {branches title} {
    utl::info FLW 968 "Clock arrival at the slow corner on extracted wires, $title:"
    dict for {end pins} $branches {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        utl::info FLW 969 [format "  %-26s %5d pins  min %7.1f  mean %7.1f  max %7.1f ps" $end [llength $pins] \
            [tcl::mathfunc::min {*}$arrivals] [mean_arrival $pins] [tcl::mathfunc::max {*}$arrivals]]
    }
}

# Clock buffers that serve one branch alone, in groups that are swapped together
# The delay buffers in front of the end go one by one, then the end itself, then each level of the tree that
# the tree builder built below it, whole, so that the branch's own skew stays as it is.
proc branch_cells {end} {
    set groups {}
    set net [[$end findITerm A] getNet]
    set chain {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![string match "*_delay_*" [$buffer getName]]} break
        lappend chain $buffer
        set net [[$buffer findITerm A] getNet]
    }
    foreach buffer $chain {
        lappend groups [list $buffer]
    }
    lappend groups [list $end]
    set level [list $end]
    while {[llength $level]} {
        set next {}
        foreach inst $level {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            foreach iterm [$output getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [[$load getMaster] getName] in {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}} {
                    lappend next $load
                }
            }
        }
        if {[llength $next]} {
            lappend groups $next
        }
        set level $next
    }
    return $groups
}

# Next slower flavour of a buffer, or nothing
proc slower {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match "*$from" $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Read the partition's latency from its slow view
set view_file $::env(FACE_VIEWS)/sgm_face_slow.lib
set view [open $view_file]
set view_text [read $view]
close $view
set pattern {pin\("clk"\).*?SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $view_text - latency_$side]} {
        utl::error FLW 963 "No ${side}_clock_tree_path on pin clk in $view_file."
    }
}
set face_latency [expr {($latency_min + $latency_max) / 2.0}]

# Set the targets
# A branch can only be slowed. The partition pins go to the latest of them, or later where a register group
# runs later than that plus the partition's latency.
set branches [branch_pins $ends]
report_branches $branches "after detailed routing"
set base -Inf
set face_ends {}
dict for {end pins} $branches {
    set mean [mean_arrival $pins]
    if {[[[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getMaster] isBlock]} {
        lappend face_ends $end
        set base [expr {max($base, $mean)}]
    } else {
        set base [expr {max($base, $mean - $face_latency)}]
    }
}
utl::info FLW 970 [format "Partition latency %.1f ps from its view; balancing the partition pins to %.1f ps and the register groups to %.1f ps." \
    $face_latency $base [expr {$base + $face_latency}]]

# Slow each branch toward its target
# Each group of cells takes its next flavour while that brings the branch's mean nearer the target.
set swapped 0
dict for {end pins} $branches {
    set target [expr {$end in $face_ends ? $base : $base + $face_latency}]
    set mean [mean_arrival $pins]
    foreach group [branch_cells [dict get $ends $end]] {
        while {1} {
            set old [lmap inst $group {[$inst getMaster] getName}]
            set new [lmap master $old {slower $master}]
            if {"" in $new} break
            foreach inst $group master $new {
                replace_cell [$inst getName] $master
            }
            set trial [mean_arrival $pins]
            if {abs($target - $trial) < abs($target - $mean)} {
                set mean $trial
                incr swapped [llength $group]
            } else {
                foreach inst $group master $old {
                    replace_cell [$inst getName] $master
                }
                break
            }
        }
    }
}
utl::info FLW 971 "Clock balance on extracted wires: $swapped clock buffers given a higher threshold voltage."
report_branches [branch_pins $ends] "after the balance"
report_worst_slack -max
report_worst_slack -min
report_tns
