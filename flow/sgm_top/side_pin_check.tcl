# Side pin clearance

# Check that no west or east pin's M4 wire can meet a supply via pad
# A pin wire runs east or west on its M4 track, so it shorts to any supply shape on M4 within 1 um of its edge
# whose span in y comes nearer than the M4 spacing plus half a wire (36 nm).
set block [ord::get_db_block]
set die [$block getDieArea]
set edge_reach [ord::microns_to_dbu 1.0]
set keep [ord::microns_to_dbu 0.036]
set pads {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape xMin] > [$die xMin] + $edge_reach && [$shape xMax] < [$die xMax] - $edge_reach} continue
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {"M4" in $layers} {
                lappend pads [list [$shape yMin] [$shape yMax] [$net getName]]
            }
        }
    }
}

set blocked {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} continue
    foreach pad $pads {
        lassign $pad low high net
        if {[$box yMax] + $keep > $low && [$box yMin] - $keep < $high} {
            lappend blocked "[$bterm getName] ($net at y [ord::dbu_to_microns $low])"
            break
        }
    }
}
puts "side pins: [llength $pads] supply shapes on M4 within 1 um of the west and east edges"
if {[llength $blocked]} {
    utl::error FLW 943 "[llength $blocked] west or east pins lie on a supply via pad's M4 track, such as [lrange $blocked 0 2]."
}
puts "side pins: every west and east pin is clear of them"
