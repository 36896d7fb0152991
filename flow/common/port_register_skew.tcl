# Port register skew repair

# Clock sinks and their mean arrival
# Sign-off holds each port register to the mean arrival of all the clock's sinks (registers, latches and SRAM
# clock pins), so the repair measures against the same mean.
proc clock_sink_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|DLL)} $master]} {
            set pin [$inst findITerm CLK]
        } elseif {[[$inst getMaster] isBlock]} {
            set pin [$inst findITerm clk]
        } else {
            continue
        }
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend pins [get_pins [$pin getName]]
        }
    }
    return $pins
}

# Registers on timed port paths, as clock pins
# A register counts when a path from a data input ends at it, through any logic, or a path to an output starts
# at it. Scan and test inputs are held by case analysis in the functional mode and are left out.
proc port_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[regexp {^(clk|scan_en|scan_in|test_mode)} [get_full_name $port]]} continue
        lappend inputs $port
    }
    set clock_pins [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            dict set clock_pins [$clock_pin getName] $clock_pin
        }
    }
    set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_out}]
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [$iterm getMTerm] ne "NULL"
            && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set clock_pins [$iterm getName] $iterm
        }
    }
    return [dict values $clock_pins]
}

proc mean_sink_arrival {sink_pins} {
    set sum 0.0
    set count 0
    foreach pin $sink_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Worst distance from the mean of a list of clock pins (db iterms)
proc worst_from_mean {iterms mean} {
    set worst 0.0
    foreach iterm $iterms {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        if {$arrival eq ""} continue
        set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    return $worst
}

# Clock port registers far from the mean from a buffer of their own
# The tree builder clusters sinks by place, so a port register at the far edge of the partition can hang on a
# leaf whose input wire runs over 100 um from the branch above it, and the SRAMs' clock buffers and the clock
# slew repair load such mid-tree nets further. A port register whose estimated arrival is more than limit_ps
# from the mean of all clock sinks gets a clock buffer of its own, shared with the other port registers of its
# leaf on the same side of the mean. The buffer stands at the centre of its registers, so its own net stays
# short. A late group's buffer is fed from one of up to four nets above the leaf; an early group's from the
# leaf itself. The feed that brings the group nearest the mean is kept, if it gains at least a
# fifth of the limit and leaves every port register that was within the limit within it (2 ps of tolerance). Only registers
# without a clock gate above them take part, so no register changes its gating.
proc repair_port_register_skew {limit_ps} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Measure the port registers against the mean of all sinks
    set sink_pins [clock_sink_pins]
    set port_pins [port_register_clock_pins]
    if {![llength $port_pins] || ![llength $sink_pins]} {
        utl::error FLW 924 "No port register or clock sink found ([llength $port_pins] port registers,\
            [llength $sink_pins] sinks)."
    }
    set mean [mean_sink_arrival $sink_pins]
    set before [worst_from_mean $port_pins $mean]

    # Group the late registers by leaf
    set groups [dict create]
    set gated_cache [dict create]
    foreach clock_pin $port_pins {
        set arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
        if {$arrival eq "" || abs($arrival - $mean) <= $limit_ps} continue
        set net [$clock_pin getNet]
        if {![dict exists $gated_cache [$net getName]]} {
            dict set gated_cache [$net getName] [clock_gated $net]
        }
        if {[dict get $gated_cache [$net getName]]} continue
        dict lappend groups [list [$net getName] [expr {$arrival > $mean ? "late" : "early"}]] $clock_pin
    }

    # The registers within the limit must stay near it
    set outliers [concat {*}[dict values $groups]]
    set inside [lmap pin $port_pins {expr {$pin in $outliers ? [continue] : $pin}}]
    set inside_bar [expr {max([worst_from_mean $inside $mean], $limit_ps) + 2.0}]

    # Try each group on its feeds
    set moved 0
    dict for {key members} $groups {
        lassign $key leaf_name side
        set leaf [$block findNet $leaf_name]
        set worst [worst_from_mean $members $mean]

        # The group's centre
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign [$member getAvgXY] - x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $members] - [$buffer_master getWidth] / 2}]
        set centre_y [expr {$sum_y / [llength $members]}]

        # An early group hangs below its leaf, which adds a buffer's delay; a late one on the nets above
        # its leaf, nearest first.
        set feeds {}
        if {$side eq "early"} {
            lappend feeds $leaf
        }
        set net $leaf
        while {$side eq "late" && [llength $feeds] < 4} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
            set input [[[$driver getInst] findITerm A] getNet]
            if {$input eq "NULL"} break
            lappend feeds $input
            set net $input
        }

        set index [incr ::port_clock_buffers]
        while {[$block findInst port_clock_buffer_$index] ne "NULL" || [$block findNet port_clock_net_$index] ne "NULL"} {
            set index [incr ::port_clock_buffers]
        }
        set buffer [odb::dbInst_create $block $buffer_master port_clock_buffer_$index]
        set own_net [odb::dbNet_create $block port_clock_net_$index]
        $own_net setSigType CLOCK
        [$buffer findITerm Y] connect $own_net
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        foreach member $members {
            $member disconnect
            $member connect $own_net
        }
        set best {}
        foreach feed $feeds {
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            set trial_mean [mean_sink_arrival $sink_pins]
            set trial_worst [worst_from_mean $members $trial_mean]
            set trial_others [worst_from_mean $inside $trial_mean]
            if {$trial_others <= $inside_bar && $worst - $trial_worst >= $limit_ps / 5.0
                && ($best eq {} || $trial_worst < [lindex $best 0])} {
                set best [list $trial_worst $feed $trial_others]
            }
            [$buffer findITerm A] disconnect
        }
        if {$best eq {}} {
            foreach member $members {
                $member disconnect
                $member connect $leaf
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $own_net
            estimate_parasitics -placement
            utl::warn FLW 925 [format "%s: %d port registers, up to %.1f ps from the mean, no net above it brings them nearer." \
                $leaf_name [llength $members] $worst]
            continue
        }
        [$buffer findITerm A] connect [lindex $best 1]
        estimate_parasitics -placement
        set mean [mean_sink_arrival $sink_pins]
        utl::info FLW 926 [format "%s: %d port registers, up to %.1f ps from the mean, %.1f ps on a buffer at (%.1f, %.1f) fed from %s; the rest within %.1f ps." \
            $leaf_name [llength $members] $worst [lindex $best 0] [ord::dbu_to_microns $centre_x] \
            [ord::dbu_to_microns $centre_y] [[lindex $best 1] getName] [lindex $best 2]]
        incr moved [llength $members]
    }
    set after [worst_from_mean $port_pins $mean]
    utl::info FLW 927 [format "%d of %d port registers on buffers of their own; worst %.1f ps from the mean of %d sinks before, %.1f ps after." \
        $moved [llength $port_pins] $before [llength $sink_pins] $after]
    return $moved
}
