# Port buffers back beside their ports

# Global placement of the short outline left three input buffers of face 3 up to 376 um from their port and
# from the register that they drive, both in the west margin, and design repair then strung wire buffers along
# that path (setup -1,019 ps after placement, runs/top_route.rst). A buffer between a port and a single cell is
# put back on the straight line between them, here at the register's end, and the legalizer finds its row.
# Buffers that stand within max_distance of that spot are left alone.
proc return_port_buffers {{max_distance_um 20.0}} {
    set block [ord::get_db_block]
    set max_distance [ord::microns_to_dbu $max_distance_um]
    set moved 0
    set worst 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set port NULL
        set other NULL
        set fanout_ok 1
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set bterms [$net getBTerms]
            if {[llength $bterms] == 1 && [llength [$net getITerms]] == 1} {
                set port [lindex $bterms 0]
            } elseif {![llength $bterms] && [llength [$net getITerms]] == 2} {
                foreach peer [$net getITerms] {
                    if {$peer ne $iterm} { set other $peer }
                }
            } else {
                set fanout_ok 0
            }
        }
        if {$port eq "NULL" || $other eq "NULL" || !$fanout_ok} continue
        if {[$port getFirstPinPlacementStatus] eq "NONE"} continue

        # Aim at the cell's end of the line from the port
        set port_box [$port getBBox]
        set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
        set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
        set peer_box [[$other getInst] getBBox]
        set peer_x [expr {([$peer_box xMin] + [$peer_box xMax]) / 2}]
        set peer_y [expr {([$peer_box yMin] + [$peer_box yMax]) / 2}]
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set target_x [expr {$peer_x - $width / 2}]
        set target_y [expr {$peer_y - $height / 2}]
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        set line_length [expr {abs($port_x - $peer_x) + abs($port_y - $peer_y)}]
        if {$distance <= $max_distance || $distance <= $line_length} continue
        $inst setLocation $target_x $target_y
        incr moved
        set worst [expr {max($worst, $distance)}]
    }
    utl::info FLW 954 [format "Port buffers: %d moved back beside the cell that they serve, the farthest %.1f um." \
        $moved [ord::dbu_to_microns $worst]]
    return $moved
}

return_port_buffers
