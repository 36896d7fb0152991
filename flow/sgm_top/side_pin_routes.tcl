# Routes at the partitions' side pins

# The partitions' east and west pins are M4 stubs 0.4 um long inside the partition's edge, under its M1 to M6
# obstruction. The global router may still take a pin's gcell up to M7, which is free over the partitions, run
# a few gcells north or south and come down again, because it counts no via capacity in a gcell. On the tenth
# pass that detour put M5 and M6 inside the obstruction on ten nets, which the detailed router never cleared
# (40 M6 shorts, runs/top_route.rst). The procedures here keep such routes on M4.

# Block M7 along the inside of every partition's east and west edges
# The strip covers the two gcell columns that hold the pins, so a route from a side pin leaves on M4. It takes
# about 18 of the 3,750 M7 tracks over each partition on each side.
proc block_side_edge_m7 {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M7]
    set width [ord::microns_to_dbu 1.14]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]
        odb::dbObstruction_create $block $layer [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]
        incr count 2
    }
    utl::info FLW 912 "Side pin routes: $count M7 strips along the partitions' east and west edges."
}

# Route each level crossing straight on M4
# A net between an east-edge pin and the neighbour's west-edge pin at the same height gets one M4 guide over
# the gcell row of the pins, from the first pin's gcell to the last. The floorplan stands these pins level so
# that the wires cross the spine without a jog, and no power via of the spine lies on their tracks.
proc straighten_level_crossings {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M4]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    set count 0
    set bent 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getBTerms]]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 2} continue
        set pins {}
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} break
            set shapes [$iterm getGeometries]
            if {[llength $shapes] != 1} break
            lassign [lindex $shapes 0] shape_layer shape
            if {[$shape_layer getName] ne "M4"} break
            lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {[llength $pins] != 2} continue
        lassign [lindex $pins 0] ax0 ay0 ax1 ay1
        lassign [lindex $pins 1] bx0 by0 bx1 by1
        if {$ay0 != $by0 || $ay1 != $by1} continue

        # Take the gcells that hold the pins and the row between them
        set low_x [expr {min($ax0, $bx0)}]
        set high_x [expr {max($ax1, $bx1)}]
        set centre_y [expr {($ay0 + $ay1) / 2}]
        set x0 [lindex $grid_x [expr {max(0, [lsearch -integer -sorted -bisect $grid_x $low_x])}]]
        set index [lsearch -integer -sorted -bisect $grid_x $high_x]
        set x1 [expr {$index + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$index + 1}]] : [$die xMax]}]
        set index [lsearch -integer -sorted -bisect $grid_y $centre_y]
        set y0 [lindex $grid_y $index]
        set y1 [expr {$index + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$index + 1}]] : [$die yMax]}]

        # Count the nets whose global route left the row or M4
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getName] ne "M4" || [$box yMin] != $y0} {
                incr bent
                break
            }
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set guide [odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
        $guide setIsConnectedToTerm 1
        incr count
    }
    utl::info FLW 949 "Side pin routes: $count level crossings guided straight on M4, $bent of them had left M4 or their row."
    return $count
}
