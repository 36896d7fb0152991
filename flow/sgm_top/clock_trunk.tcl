# Clock trunk of the top

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set branch_master [$db findMaster BUFx12_ASAP7_75t_SL]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Place a new cell centred on a point
# A cell whose point lies inside a fence joins the fence, because the legalizer would otherwise move it out
# of an exclusive region, tens of um away at the spine's ends.
proc place_clock_cell {inst x y} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set dbu_x [ord::microns_to_dbu $x]
    set dbu_y [ord::microns_to_dbu $y]
    $inst setLocation [expr {$dbu_x - [$master getWidth] / 2}] [expr {$dbu_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$dbu_x >= [$box xMin] && $dbu_x <= [$box xMax] && $dbu_y >= [$box yMin] && $dbu_y <= [$box yMax]} {
                [$block findGroup [$region getName]] addInst $inst
                return
            }
        }
    }
}

proc clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_clock_cell $inst $x $y
    return $output
}

# Run a clock wire with repeaters, along x first
# Repeaters every 120 um at most keep each clock wire below the 151 um at which repair_clock_nets would add
# its own after the balance. The last buffer stands at the end point, and its output net is returned.
proc clock_wire {master name feed from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::clock_repeater_spacing)))}]
    for {set index 1} {$index < $count} {incr index} {
        set along [expr {$length * $index / $count}]
        set run [expr {abs($x1 - $x0)}]
        if {$along <= $run} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? $along - $run : $run - $along)}]
        }
        set feed [clock_buffer $master "${name}_repeater_$index" $feed $x $y]
    }
    return [clock_buffer $master $name $feed $x1 $y1]
}
set ::clock_repeater_spacing 120.0

# Find the partitions, the columns and the spine
set faces {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend faces $inst
    }
}
set die [$block getDieArea]
set die_middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set spine_low -Inf
set spine_high Inf
set row_spans {}
foreach face $faces {
    set box [$face getBBox]
    if {[microns [$box xMax]] < $die_middle} {
        set spine_low [expr {max($spine_low, [microns [$box xMax]])}]
    } else {
        set spine_high [expr {min($spine_high, [microns [$box xMin]])}]
    }
    lappend row_spans [list [microns [$box yMin]] [microns [$box yMax]]]
}
set spine_x [expr {($spine_low + $spine_high) / 2}]
set row_spans [lsort -real -decreasing -index 0 [lsort -unique $row_spans]]

# Name the gaps from north to south
# Gap r lies north of partition row r, and the last gap is the south margin.
set gaps {}
set north_edge [microns [$die yMax]]
foreach span $row_spans {
    lappend gaps [list $north_edge [lindex $span 1]]
    set north_edge [lindex $span 0]
}
lappend gaps [list $north_edge [microns [$die yMin]]]
set gap_names {}
for {set gap 0} {$gap < [llength $gaps]} {incr gap} {
    if {$gap == 0} {
        lappend gap_names north
    } elseif {$gap == [llength $gaps] - 1} {
        lappend gap_names south
    } else {
        lappend gap_names "C[expr {$gap - 1}]$gap"
    }
}

proc gap_middle {gap} {
    lassign [lindex $::clock_gaps $gap] top bottom
    return [expr {($top + $bottom) / 2}]
}
set ::clock_gaps $gaps

# Row of a point inside a partition row, or -1 in a gap
proc row_of {y} {
    set row 0
    foreach span $::clock_row_spans {
        if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
            return $row
        }
        incr row
    }
    return -1
}
set ::clock_row_spans $row_spans

proc gap_of {y} {
    set gap 0
    foreach span $::clock_gaps {
        if {$y <= [lindex $span 0] && $y >= [lindex $span 1]} {
            return $gap
        }
        incr gap
    }
    return -1
}

# Find the root
set root [[[lindex $faces 0] findITerm clk] getNet]
set mux [[$root getFirstOutput] getInst]
utl::info FLW 970 "Clock root [$root getName], driven by [$mux getName] ([[$mux getMaster] getName])."

# Sort the sinks into groups
# Registers in a gap join the group of their column side, registers in the spine between two gaps the spine
# group of the nearer gap, and registers in a side margin the group of their row. Each group gets a branch to a
# tap at its centre, and the tree builder builds below the taps only.
set group_sinks [dict create]
set group_gap [dict create]
set face_pins {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend face_pins $iterm
        continue
    }
    lassign [inst_centre $inst] x y
    set row [row_of $y]
    set side [expr {$x < $spine_x ? "west" : "east"}]
    if {$row < 0} {
        set gap [gap_of $y]
        set group "[lindex $gap_names $gap]_$side"
    } elseif {$x >= $spine_low && $x <= $spine_high} {
        set above_distance [expr {[lindex $row_spans $row 1] - $y}]
        set below_distance [expr {$y - [lindex $row_spans $row 0]}]
        set gap [expr {$above_distance <= $below_distance ? $row : $row + 1}]
        set group "[lindex $gap_names $gap]_spine"
    } else {
        set gap -1
        set group "row${row}_$side"
    }
    dict lappend group_sinks $group $iterm
    dict set group_gap $group $gap
}

# Drive the trunks from buffers beside the mux
# The mux is a small AND-OR cell, so it drives one buffer, and that drives a local buffer for each trunk.
lassign [inst_centre $mux] mux_x mux_y
set root_net [clock_buffer $trunk_master clock_root $root $mux_x $mux_y]

# Run the trunk down the spine as a binary tree
# Each split stands midway between the junctions that it feeds, so that every junction is the same wire length
# and number of buffers from the root. A chain down the spine made each gap about 110 ps later than the one
# north of it. The delay buffers that made up for that scale with the corner and the trunk's wires do not, so
# the north groups, balanced at the slow corner, came 70 ps early at the fast one.
# The trunk buffers are SLVT, because the trunk's delay is common to every branch and adds to the on-chip
# variation that the port budgets pay.
proc trunk_tree {feed x feed_y names ys} {
    if {[llength $ys] == 1} {
        return [list [clock_wire $::clock_trunk_master "clock_trunk_[lindex $names 0]" $feed [list $x $feed_y] \
            [list $x $ys]]]
    }
    set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    set split [clock_wire $::clock_trunk_master "clock_split_[lindex $names 0]_[lindex $names end]" $feed \
        [list $x $feed_y] [list $x $middle]]
    set half [expr {[llength $ys] / 2}]
    return [concat [trunk_tree $split $x $middle [lrange $names 0 $half-1] [lrange $ys 0 $half-1]] \
        [trunk_tree $split $x $middle [lrange $names $half end] [lrange $ys $half end]]]
}
set ::clock_trunk_master $trunk_master
set feed [clock_buffer $trunk_master clock_spine $root_net $mux_x $mux_y]
set junctions [trunk_tree $feed $spine_x $mux_y $gap_names \
    [lmap gap $gaps {expr {([lindex $gap 0] + [lindex $gap 1]) / 2}}]]

# Run a trunk down each side margin
# The side margins hold the port registers, and their branches from the spine would cross 245 um of channel
# after the spine's 700 um, which made them the latest groups by 70 ps. A trunk along the north margin and down
# the free strip of each side margin, 1 um in from the die edge, reaches them first. It splits like the spine
# trunk, with a junction beside the centre of each row's margin group.
set side_junctions [dict create]
foreach side {west east} {
    set x [expr {$side eq "west" ? [microns [$die xMin]] + 1.0 : [microns [$die xMax]] - 1.0}]
    set names {}
    set ys {}
    for {set row 0} {$row < [llength $row_spans]} {incr row} {
        set group "row${row}_$side"
        if {![dict exists $group_sinks $group]} continue
        set sum_y 0.0
        foreach iterm [dict get $group_sinks $group] {
            set sum_y [expr {$sum_y + [lindex [inst_centre [$iterm getInst]] 1]}]
        }
        lappend names $group
        lappend ys [expr {$sum_y / [llength [dict get $group_sinks $group]]}]
    }
    set feed [clock_buffer $trunk_master "clock_side_$side" $root_net $mux_x $mux_y]
    set feed [clock_wire $trunk_master "clock_side_${side}_corner" $feed [list $mux_x $mux_y] [list $x [gap_middle 0]]]
    foreach group $names y $ys junction [trunk_tree $feed $x [gap_middle 0] $names $ys] {
        dict set side_junctions $group [list $junction $x $y]
    }
}

# Branch to each partition pin
# The branch starts at the junction of the gap north of the pin and ends in a buffer beside the pin. Driven
# from the junction alone, the 125 um wire to the pin reached 136 ps of slew, and the design repair after the
# balance put a buffer there, 14 ps late for every partition.
set branch_ends {}
foreach pin $face_pins {
    set face [$pin getInst]
    lassign [$pin getAvgXY] - pin_x pin_y
    set gap [gap_of [expr {[microns [[$face getBBox] yMax]] + 0.5}]]
    set name "clock_[$face getName]"
    set pin_net [clock_wire $branch_master $name [lindex $junctions $gap] [list $spine_x [gap_middle $gap]] \
        [list [microns $pin_x] [expr {[lindex $gaps $gap 1] + 1.0}]]]
    $pin disconnect
    $pin connect $pin_net
    lappend branch_ends $name
    odb::dbBoolProperty_create [$block findInst $name] clock_branch_end 1
}

# Branch to each register group
set tap_nets {}
dict for {group sinks} $group_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $sinks]
    set gap [dict get $group_gap $group]
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$gap < 0} {
        lassign [dict get $side_junctions $group] junction x y
        set tap [clock_wire $branch_master "clock_$group" $junction [list $x $y] $centre]
        set source "the $group side junction"
    } else {
        set head [clock_buffer $branch_master "clock_${group}_head" [lindex $junctions $gap] $spine_x [gap_middle $gap]]
        set tap [clock_wire $branch_master "clock_$group" $head [list $spine_x [gap_middle $gap]] $centre]
        set source [lindex $gap_names $gap]
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap
    }
    lappend branch_ends [$tap getName]
    odb::dbBoolProperty_create [$block findInst [$tap getName]] clock_branch_end 1
    lappend tap_nets [$tap getName]
    utl::info FLW 971 [format "Clock group %-12s %5d registers, tap at (%.1f, %.1f), fed from %s" $group $count \
        {*}$centre $source]
}

# Build the trees below the taps only
# Without the list the tree builder would buffer the trunk and the branches again.
lappend ::env(CTS_ARGS) -clk_nets $tap_nets
set ::clock_branch_ends $branch_ends
