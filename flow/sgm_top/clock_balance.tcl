# Clock branch balance

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

# Read the partition's latency from its slow view
# The view gives the shortest and the longest path of the partition's own tree from its clock pin, and the
# registers are balanced to the mean of the two rises.
set view_file $::env(FACE_VIEWS)/sgm_face_slow.lib
set view [open $view_file]
set view_text [read $view]
close $view
set pattern {pin\("clk"\).*?SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}
foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $view_text - ::face_latency_$side]} {
        utl::error FLW 975 "No ${side}_clock_tree_path on pin clk in $view_file."
    }
}
set ::face_latency [expr {($::face_latency_min + $::face_latency_max) / 2.0}]
utl::info FLW 976 [format "Partition latency from %s: %.1f to %.1f ps, balancing to %.1f ps." $view_file \
    $::face_latency_min $::face_latency_max $::face_latency]

# Wire estimate
# After the tree the balance runs on placement estimates. On the global route it runs again on the router's
# wires (::clock_balance_estimate global_routing), with each round's new buffers routed incrementally: there
# the partition pins' branches came out about 20 ps earlier than on the estimates, and the top's registers
# 2 ps later, which the hold repair at that stage could only mend with a buffer on every port path.
if {![info exists ::clock_balance_estimate]} {
    set ::clock_balance_estimate placement
}
proc clock_estimate {} {
    estimate_parasitics -$::clock_balance_estimate
}
set_propagated_clock [all_clocks]

# A later session reads the branches with the procedures below and balances nothing
set report_only [expr {[info exists ::clock_balance_report_only] && $::clock_balance_report_only}]

# Repeat the long clock wires before the balance
# The shared post_cts.tcl repairs long clock wires after it, and each repeater there would make one branch 40 to
# 90 ps late.
if {$::clock_balance_estimate eq "placement" && !$report_only} {
    estimate_parasitics -placement
    repair_clock_nets
}

# Find the taps and the partition pin buffers
# Each branch of clock_trunk.tcl ends in one of them, and its delay buffers go in front of it. The partition
# pins are balanced to the latest pin, and each register group's mean to that plus the partition's latency,
# at the slow corner. clock_trunk.tcl marks each end with the property clock_branch_end, so that a later
# session finds them.
set ::clock_ends [dict create]
foreach inst [$block getInsts] {
    if {[odb::dbBoolProperty_find $inst clock_branch_end] ne "NULL"} {
        dict set ::clock_ends [$inst getName] $inst
    }
}
if {![dict size $::clock_ends]} {
    utl::error FLW 974 "No clock branch end is marked; the trunk of clock_trunk.tcl is missing."
}
clock_estimate

# Find the branch end above a clock net
proc branch_end {net} {
    set walked {}
    set found ""
    while {$net ne "NULL"} {
        if {[dict exists $::clock_net_end [$net getName]]} {
            set found [dict get $::clock_net_end [$net getName]]
            break
        }
        lappend walked [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[dict exists $::clock_ends [$inst getName]]} {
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
        dict set ::clock_net_end $name $found
    }
    return $found
}

# Collect the clock pins of each branch
# The partitions' clock pins are among the register clock pins, as their views are sequential cells.
proc branch_pins {} {
    set ::clock_net_end [dict create]
    set branches [dict create]
    foreach pin [all_registers -clock_pins] {
        set end [branch_end [[sta::sta_to_db_pin $pin] getNet]]
        if {$end ne ""} {
            dict lappend branches $end $pin
        }
    }
    return $branches
}

proc arrival_stats {pins} {
    set sum 0.0
    set low Inf
    set high -Inf
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low [expr {$sum / [llength $pins]}] $high]
}

proc report_branches {title} {
    utl::info FLW 977 "Clock arrival at the slow corner, $title:"
    dict for {end pins} [branch_pins] {
        lassign [arrival_stats $pins] low mean high
        utl::info FLW 978 [format "  %-22s %5d pins  min %7.1f  mean %7.1f  max %7.1f ps" $end [llength $pins] \
            $low $mean $high]
    }
}

# Add delay buffers in front of a branch end, or take them out
proc add_delay {end} {
    set block [ord::get_db_block]
    # A later session counts on from the delay buffers of the earlier ones
    set index [incr ::clock_delay_index([$end getName])]
    while {[$block findNet "[$end getName]_delay_$index"] ne "NULL" || [$block findInst "[$end getName]_delay_$index"] ne "NULL"} {
        set index [incr ::clock_delay_index([$end getName])]
    }
    set input [[$end findITerm A] getNet]
    set name "[$end getName]_delay_$index"
    set buffer [odb::dbInst_create $block $::clock_delay_master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$end findITerm A] disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    [$end findITerm A] connect $output
    lassign [$end getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [$end getGroup]
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
}

proc remove_delay {end} {
    set output [[$end findITerm A] getNet]
    set buffer [[$output getFirstOutput] getInst]
    if {[$buffer getMaster] ne $::clock_delay_master} {
        return 0
    }
    set input [[$buffer findITerm A] getNet]
    [$end findITerm A] disconnect
    [$end findITerm A] connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return 1
}
set ::clock_delay_master $delay_master

proc is_face_branch {pins} {
    return [[[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getMaster] isBlock]
}

if {$report_only} {
    return
}

# Set the targets
# The latest partition pin sets the pins' target unless a register group lags behind it by more than the
# partition's latency.
set face_ends {}
set base -Inf
dict for {end pins} [branch_pins] {
    lassign [arrival_stats $pins] low mean high
    if {[is_face_branch $pins]} {
        lappend face_ends $end
        set base [expr {max($base, $mean)}]
    } else {
        set base [expr {max($base, $mean - $::face_latency)}]
    }
}
report_branches "before the balance"

# Delay each branch to its target in rounds
# Each round legalizes the new buffers and estimates the wires again, because the chains' delay depends on
# where the legalizer puts their cells. The first round assumes 16 ps a buffer, as one SLVT BUFx2 driving
# another takes at the slow corner.
set step 16.0
for {set round 1} {$round <= 4} {incr round} {
    if {$::clock_balance_estimate eq "global_routing"} {
        global_route -start_incremental
    }
    set changes [dict create]
    set changed 0
    dict for {end pins} [branch_pins] {
        set target [expr {$end in $face_ends ? $base : $base + $::face_latency}]
        set mean [lindex [arrival_stats $pins] 1]
        set count [expr {int(round(($target - $mean) / $step))}]
        dict set changes $end [list $mean $count]
        set inst [dict get $::clock_ends $end]
        for {set added 0} {$added < $count} {incr added} {
            add_delay $inst
        }
        # On the global route delay buffers are only added: a net destroyed there stays among the estimator's
        # invalid nets, and the repair that follows stops on it (EST-0104).
        for {set removed 0} {$removed < -$count && $::clock_balance_estimate eq "placement"} {incr removed} {
            if {![remove_delay $inst]} break
        }
        if {$count != 0} {
            incr changed
        }
    }
    if {!$changed} {
        if {$::clock_balance_estimate eq "global_routing"} {
            global_route -end_incremental -allow_congestion
        }
        break
    }
    detailed_placement
    if {$::clock_balance_estimate eq "global_routing"} {
        global_route -end_incremental -allow_congestion
    }
    clock_estimate

    # Measure the step from the branches that changed most
    set sum 0.0
    set buffers 0
    dict for {end pins} [branch_pins] {
        lassign [dict get $changes $end] mean count
        if {abs($count) >= 3} {
            set sum [expr {$sum + [lindex [arrival_stats $pins] 1] - $mean}]
            incr buffers $count
        }
    }
    if {$buffers > 0} {
        set step [expr {$sum / $buffers}]
    }
    utl::info FLW 979 [format "Balance round %d: %d branches changed, %.1f ps a delay buffer." $round $changed $step]
}
set inserted 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $delay_master && [string match "*_delay_*" [$inst getName]]} {
        incr inserted
    }
}
utl::info FLW 980 [format "%d delay buffers in the clock branches, partition pins at %.1f ps, registers at %.1f ps." \
    $inserted $base [expr {$base + $::face_latency}]]
