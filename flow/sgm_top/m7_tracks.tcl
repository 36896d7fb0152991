# Every other M7 track

# Keep every other track of M7's routing direction
# Sign-off's extraction puts the whole coupling of a straight M7 segment on one of its two nodes, the one at the
# load for the seam runs over a partition row, so a 206 um run between two neighbours at the minimum spacing
# (32 nm) reached a partition pin at up to 445 ps of slew, against 200 ps (runs/top_route.rst, fourteenth pass).
# With every other track, no two M7 wires stand nearer than 96 nm, where the kit's rules give 0.051 fF/um to a
# neighbour instead of 0.123. The partitions' M7 is about a third used, so half of its tracks still carry it.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set wide_step [expr {2 * [$layer getPitchX]}]
if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    utl::error FLW 875 "M7 has [$grid getNumGridPatternsX] and [$grid getNumGridPatternsY] track patterns, expected one each."
}
if {$x_step != $wide_step} {
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX $x_origin [expr {$x_count / 2}] $wide_step
    $grid addGridPatternY $y_origin $y_count $y_step
}
utl::info FLW 874 "M7 tracks: [lindex [$grid getGridPatternX 0] 1] north-south tracks every\
    [ord::dbu_to_microns $wide_step] um from x = [ord::dbu_to_microns $x_origin] um."
