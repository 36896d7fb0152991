# Wider M7 spacing for nets over a partition row

# Extraction of the tenth pass read a seam bus's 240 um M7 run over a row at 3.2 kOhm and 64 fF, 58 fF of it
# coupling to neighbours at the minimum spacing of 32 nm, and such runs ended 200 to 440 ps of slew at SS
# (runs/top_route.rst). M7 takes signal wires only at 32 nm width (its width table), so the rule keeps the
# width and triples the spacing to 96 nm, which leaves the tracks on either side of each wire empty. The global
# route does not carry the rule: with a rule on 2,094 nets it dropped the rule from 900 of them in 41 rounds of
# 77 minutes (eleventh pass, first try). The detailed router applies it inside the guides, where the M7 over
# the partitions is about a third used. TOP_ROW_NDR = 1 turns it on.
proc assign_row_crossing_ndr {min_length_um} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule row_crossing] eq "NULL"} {
        create_ndr -name row_crossing -width {M7 0.032} -spacing {M7 0.096}
    }
    set rule [$block findNonDefaultRule row_crossing]

    # Partition outlines
    set faces {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend faces [$inst getBBox]
        }
    }
    if {![llength $faces]} {
        utl::error FLW 937 "No partition instance: the rows for the M7 spacing rule are unknown."
    }

    # Sum each net's M7 guide length over the partitions
    set min_length [ord::microns_to_dbu $min_length_um]
    set assigned 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
        set length 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne "M7"} continue
            set box [$guide getBox]
            foreach face $faces {
                if {[$box xMax] <= [$face xMin] || [$box xMin] >= [$face xMax]} continue
                set low [expr {max([$box yMin], [$face yMin])}]
                set high [expr {min([$box yMax], [$face yMax])}]
                if {$high > $low} {
                    incr length [expr {$high - $low}]
                }
            }
        }
        if {$length < $min_length} continue
        $net setNonDefaultRule $rule
        incr assigned
    }
    utl::info FLW 938 "Row crossings: $assigned nets with at least $min_length_um um of M7 over the partitions\
        on the 96 nm M7 spacing rule."
    return $assigned
}

if {[env_var_exists_and_non_empty TOP_ROW_NDR] && $::env(TOP_ROW_NDR)} {
    assign_row_crossing_ndr 100.0
}
