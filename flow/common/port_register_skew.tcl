# Port register skew repair

# Find the registers on port paths
# A register is on a port path when its D pin is reached from an input port, or its output reaches an output
# port, through buffers and inverters only. Clock, reset, test and tie ports are left out.
proc port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out|face_id)} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set todo [list $net]
        set seen [dict create]
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(DFF|SDF)} $master]} {
                    dict set registers [$inst getName] $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach next [$inst getITerms] {
                        set onward [expr {$input ? [$next isOutputSignal] : [$next isInputSignal]}]
                        if {$onward && [$next getNet] ne "NULL"} {
                            lappend todo [$next getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict values $registers]
}

# Clock port registers that lag the mean from a buffer higher in the tree
# The tree builder clusters sinks by place, so a port register at the far edge of the partition can hang on a
# leaf whose input wire runs over 100 um from the branch above it. A register whose estimated arrival is more
# than limit_ps from the mean of the port registers gets a clock buffer of its own, beside the driver of one of
# the nets above its leaf, shared with the other outliers of that leaf. Each of up to four such nets is tried,
# and the one that brings the group nearest the mean is kept, if it gains at least a fifth of the limit. Only registers without a clock gate above them
# take part, so no register changes its gating.
proc repair_port_register_skew {limit_ps} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
    estimate_parasitics -placement

    # Measure the port registers
    set arrivals {}
    foreach inst [port_registers] {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        set arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
        if {$arrival eq ""} continue
        lappend arrivals [list $inst $arrival [clock_gated $net]]
    }
    if {![llength $arrivals]} {
        utl::error FLW 924 "No port register has a clock arrival."
    }
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]

    # Group the outliers by leaf
    set groups [dict create]
    foreach entry $arrivals {
        lassign $entry inst arrival is_gated
        if {$is_gated || abs($arrival - $mean) <= $limit_ps} continue
        set clock_pin [$inst findITerm CLK]
        dict lappend groups [[$clock_pin getNet] getName] [list $clock_pin $arrival]
    }

    # Try each group on the nets above its leaf
    set moved 0
    dict for {leaf_name members} $groups {
        set leaf [$block findNet $leaf_name]
        set worst 0.0
        foreach member $members {
            set worst [expr {max($worst, abs([lindex $member 1] - $mean))}]
        }
        set feeds {}
        set net $leaf
        while {[llength $feeds] < 4} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
            set input [[[$driver getInst] findITerm A] getNet]
            if {$input eq "NULL"} break
            set feed_driver [$input getFirstOutput]
            if {$feed_driver eq "NULL"} break
            lappend feeds [list $input [[$feed_driver getInst] getLocation]]
            set net $input
        }

        set index [incr ::port_clock_buffers]
        set best [list $worst {}]
        foreach feed [concat $feeds [list {}]] {
            if {[info exists buffer]} {
                foreach member $members {
                    [lindex $member 0] disconnect
                    [lindex $member 0] connect $leaf
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $own_net
                unset buffer
            }
            if {$feed eq {}} {
                set feed [lindex $best 1]
                if {$feed eq {} || $worst - [lindex $best 0] < $limit_ps / 5.0} break
                set final 1
            } else {
                set final 0
            }
            lassign $feed input location
            set buffer [odb::dbInst_create $block $buffer_master port_clock_buffer_$index]
            set own_net [odb::dbNet_create $block port_clock_net_$index]
            $own_net setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $own_net
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            foreach member $members {
                [lindex $member 0] disconnect
                [lindex $member 0] connect $own_net
            }
            if {$final} {
                unset buffer
                break
            }
            estimate_parasitics -placement
            set trial_worst 0.0
            foreach member $members {
                set trial [get_property [get_pins [[lindex $member 0] getName]] arrival_max_rise]
                set trial_worst [expr {max($trial_worst, abs($trial - $mean))}]
            }
            if {$trial_worst < [lindex $best 0]} {
                set best [list $trial_worst $feed]
            }
        }
        if {[lindex $best 1] eq {} || $worst - [lindex $best 0] < $limit_ps / 5.0} {
            utl::warn FLW 925 [format "%s: %d port registers, up to %.1f ps from the mean, no net above it brings them nearer." \
                $leaf_name [llength $members] $worst]
            continue
        }
        utl::info FLW 926 [format "%s: %d port registers, up to %.1f ps from the mean, %.1f ps on a buffer fed from %s." \
            $leaf_name [llength $members] $worst [lindex $best 0] [[lindex [lindex $best 1] 0] getName]]
        incr moved [llength $members]
    }
    estimate_parasitics -placement
    utl::info FLW 927 [format "%d port registers on buffers of their own; mean arrival %.1f ps before." $moved $mean]
    return $moved
}
