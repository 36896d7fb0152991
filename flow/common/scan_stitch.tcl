# Scan chain stitching

# Runs once the clock tree is built, when every scan flop has a location and a leaf of the tree. The flops are
# cut into eight chains of equal length by location: eight stripes from west to east, each walked south along
# its west half and back north along its east half, so that every chain starts and ends near the scan ports on
# the north edge. Within a stripe the flops of one clock leaf follow each other.
# SDFH has only QN, so each link inverts, and a chain's length decides its polarity.
# A partition's chain ends in a lockup latch that opens while the clock is low, so the next stage, in another
# partition or the top, can take its clock late or early by up to half a period.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set test_mode [$block findNet test_mode]
if {$test_mode eq "NULL"} {
    utl::error FLW 948 "No net test_mode to gate the scan outputs."
}
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc compare_keys {a b} {
    foreach left [lindex $a 1] right [lindex $b 1] {
        if {$left < $right} { return -1 }
        if {$left > $right} { return 1 }
    }
    return 0
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[center_of $inst]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 940 "Only $flop_count scan flops for $chain_count chains."
}

# Find each chain's head net and tail net
# In a partition the chain runs from port scan_in[k] to port scan_out[k]. At the top the partitions are
# already chained in the RTL, from port scan_in[k] through u_face0 to u_face5, so the top's own flops go
# between u_face5 and port scan_out[k]. They then take the chain from u_face5's lockup latch, and the port
# leaves from a flop of the top at the full shift budget.
set last_face [$block findInst u_face5]
set heads {}
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in_port [$block findBTerm "scan_in\[$k\]"]
    set scan_out_port [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in_port eq "NULL" || $scan_out_port eq "NULL"} {
        utl::error FLW 941 "Port scan_in\[$k\] or scan_out\[$k\] is missing."
    }
    if {$last_face ne "NULL"} {
        # Part u_face5's scan output from the net that carries it to the port, or to the port's buffer
        set face_out [$last_face findITerm "scan_out\[$k\]"]
        set tail [$face_out getNet]
        if {$tail eq "NULL"} {
            utl::error FLW 942 "u_face5/scan_out\[$k\] is not connected."
        }
        $face_out disconnect
        set head [odb::dbNet_create $block "scan_face_out_$k"]
        $face_out connect $head

        # Remove the repair buffers from u_face5 to the port
        # Placement buffered the wire from u_face5 to the port, and the chain's last top flop stands elsewhere.
        while {![llength [$tail getBTerms]]} {
            set loads {}
            foreach iterm [$tail getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
            if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
                utl::error FLW 948 "u_face5/scan_out\[$k\] does not reach its port through buffers alone."
            }
            set next [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $tail
            set tail $next
        }
    } else {
        set head [$scan_in_port getNet]
        if {$head eq "NULL"} {
            set head [odb::dbNet_create $block "scan_in_chain_$k"]
            $scan_in_port connect $head
        }
        set tail [$scan_out_port getNet]
        # Remove the tie cells, and any buffer behind one, that hold scan_out low in the RTL
        foreach iterm [$tail getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master_name [[$driver getMaster] getName]
            if {[regexp {^BUF} $master_name]} {
                set tie_net [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                foreach tie_iterm [$tie_net getITerms] {
                    set tie [$tie_iterm getInst]
                    if {![regexp {^TIE} [[$tie getMaster] getName]]} continue
                    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $tie_net
                    }
                    break
                }
            } elseif {[regexp {^TIE} $master_name]} {
                odb::dbInst_destroy $driver
            } else {
                utl::error FLW 943 "scan_out\[$k\] is driven by [$driver getName] ($master_name), not by a tie cell."
            }
        }
        if {[llength [$tail getBTerms]] != 1} {
            utl::error FLW 947 "scan_out\[$k\] shares its net with other ports."
        }
    }
    lappend heads $head
    lappend tails $tail
}

# Position of a point on the walk through a stripe
# The walk goes south along the west half and back north along the east half, snaking across bands of four
# rows, and the returned list sorts in walk order.
proc walk_key {x y middle band} {
    set row_band [expr {int($y / $band)}]
    set across [expr {$row_band % 2 ? -$x : $x}]
    if {$x < $middle} {
        return [list 0 [expr {-$row_band}] $across]
    }
    return [list 1 $row_band $across]
}

# Group the flops by clock leaf
# Flops on one leaf net of the tree follow each other in a chain, so that most links see no skew.
set leaf_members [dict create]
foreach flop $flops {
    lassign $flop inst x y
    dict lappend leaf_members [[[$inst findITerm CLK] getNet] getName] $flop
}

# Cut into stripes of equal count from west to east
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {double($flop_count) / $chain_count}]
set band [ord::microns_to_dbu [expr {4 * $row_height}]]
set lockup_count 0
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {round($k * $per_chain)}]
    set last [expr {round(($k + 1) * $per_chain) - 1}]
    set stripe [lrange $flops $first $last]
    set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]

    # Order the leaf groups by the walk position of their centre, and the flops of a group by their own
    set in_stripe [dict create]
    foreach flop $stripe {
        dict set in_stripe [lindex $flop 0] 1
    }
    set keyed {}
    dict for {leaf members} $leaf_members {
        set part {}
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $members {
            if {![dict exists $in_stripe [lindex $flop 0]]} continue
            lappend part $flop
            set sum_x [expr {$sum_x + [lindex $flop 1]}]
            set sum_y [expr {$sum_y + [lindex $flop 2]}]
        }
        if {![llength $part]} continue
        set group_key [walk_key [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $middle $band]
        foreach flop $part {
            lassign $flop inst x y
            lappend keyed [list $inst [concat $group_key [walk_key $x $y $middle $band]]]
        }
    }
    set order {}
    foreach item [lsort -command compare_keys $keyed] { lappend order [lindex $item 0] }

    # Link the flops
    set previous [lindex $heads $k]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Close the chain
    # A partition's chain ends in a lockup latch on the last flop's clock and an AND with test_mode, which holds
    # scan_out low outside test mode as the RTL does. Every chain leaves through a buffer at its port.
    set last_flop [lindex $order end]
    lassign [center_of $last_flop] x y
    if {$last_face eq "NULL"} {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        set latched [odb::dbNet_create $block "scan_lockup_out_$k"]
        [$lockup findITerm Q] connect $latched
        set out_gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
        [$out_gate findITerm A] connect $latched
        [$out_gate findITerm B] connect $test_mode
        set previous [odb::dbNet_create $block "scan_out_gated_$k"]
        [$out_gate findITerm Y] connect $previous
        foreach inst [list $lockup $out_gate] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr lockup_count
    } else {
        # At the top the chain ends in a top flop with no reset, so the port takes the same AND with test_mode,
        # which keeps scan_out low outside test mode as in the RTL. Without it the four-state run read scan_out
        # unknown after a reset in two of the four pixel phases.
        set out_gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
        [$out_gate findITerm A] connect $previous
        [$out_gate findITerm B] connect $test_mode
        set previous [odb::dbNet_create $block "scan_out_gated_$k"]
        [$out_gate findITerm Y] connect $previous
        $out_gate setLocation $x $y
        $out_gate setPlacementStatus PLACED
    }
    # At the top the buffer stands at the port, so that the wire from the last flop, which may stand a few
    # hundred um away, is an inner net that design repair buffers: the repair left the 250 um net to the port
    # unbuffered, at 1.4 ns of slew on the platform's wire estimate (runs/top_route.rst).
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect [lindex $tails $k]
    if {$last_face ne "NULL"} {
        set port_box [[$block findBTerm "scan_out\[$k\]"] getBBox]
        set die_box [$block getDieArea]
        set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
        set y [expr {max([$die_box yMin], min([$die_box yMax] - [[$out_buffer getMaster] getHeight],
            ([$port_box yMin] + [$port_box yMax]) / 2))}]
    }
    $out_buffer setLocation $x $y
    $out_buffer setPlacementStatus PLACED
    utl::info FLW 944 [format "chain %d: %d flops, from %s to %s" $k [llength $order] \
        [[lindex $order 0] getName] [$last_flop getName]]
}

# Check that no flop still loops to itself
set loops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr loops }
    }
}
if {$loops} {
    utl::error FLW 945 "$loops scan flops are left out of the chains."
}
utl::info FLW 946 "Stitched $flop_count scan flops into $chain_count chains with $lockup_count lockup latches."
