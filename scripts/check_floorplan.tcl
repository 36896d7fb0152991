# Floorplan and scan rules
#
# Run in openroad with the database and the level:
#   openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl  (env: ODB, LEVEL, REV, MAX_LAYER)
# Prints one line for each rule and ends with FLOORPLAN PASS or FLOORPLAN FAIL.

set odb_path $::env(ODB)
set level $::env(LEVEL)
set rev [expr {[info exists ::env(REV)] ? $::env(REV) : "full"}]
set max_layer $::env(MAX_LAYER)

set failures 0
proc rule {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS %-22s %s" $name $detail]
    } else {
        puts [format "FAIL %-22s %s" $name $detail]
        incr failures
    }
}

read_db $odb_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { return [ord::dbu_to_microns $value] }

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set outlines {
    sgm_face,full {240.0 224.1}
    sgm_face,short {240.0 205.2}
    sgm_top,full {500.0 712.0}
    sgm_top,short {500.0 655.03}
}
lassign [dict get $outlines "$level,$rev"] want_width want_height

# Hold the die to the nanometre
# One site (0.054 um) or one row (0.27 um) off must fail, and the specified figures are whole nanometres.
rule outline [expr {abs($die_width - $want_width) < 0.0005 && abs($die_height - $want_height) < 0.0005}] \
    [format "die %.3f x %.3f um, specified %.3f x %.3f" $die_width $die_height $want_width $want_height]

# Collect macros and cells
set macros {}
set cell_area 0.0
set flops 0
set scan_flops 0
set reset_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    # the reset synchronizer's asynchronous flops stay out of the chains
    if {[regexp {^DFFASRH} $name]} {
        incr reset_flops
    } elseif {[regexp {^(DFF|SDF)} $name]} {
        incr flops
        if {[regexp {^SDF} $name]} { incr scan_flops }
    }
    if {![$inst isPlaced]} {
        rule placed 0 "[$inst getName] is not placed"
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Macros inside the die and apart
set overlaps 0
set outside 0
foreach one $macros {
    set box [$one getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
    }
    foreach two $macros {
        if {$one eq $two} continue
        set other [$two getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            incr overlaps
        }
    }
}
rule macros_legal [expr {$outside == 0 && $overlaps == 0}] "[llength $macros] macros, $outside outside the die, [expr {$overlaps / 2}] overlapping pairs"

# Keep-outs: no standard cell on a macro
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set other [$macro getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            incr covered
            break
        }
    }
}
rule keep_outs [expr {$covered == 0}] "$covered standard cells on a macro"

# Pin sides
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
proc edge_of {box die} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y1 >= [$die yMax]} { return north }
    if {$y0 <= [$die yMin]} { return south }
    return inside
}
if {$level eq "sgm_face"} {
    set sides {
        pix_* west thru_in* west
        dep_* east thru_out* east
        clk north rst_n north test_mode north scan_en north scan_in* north scan_out* north face_id* north
        seam_w_* north seam_n_* north frame_start north frame_done north cfg_* north
        seam_e_* south seam_s_* south
    }
} else {
    set sides {
        in_* west
        out_* east
        clk north scan_clk north rst_n north test_mode north scan_en north scan_in* north scan_out* north
        flag_* south
    }
}
set wrong {}
set unplaced {}
set high_layer {}
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set want $side; break }
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend unplaced $name
        continue
    }
    if {$want eq "" || [edge_of $box $die] ne $want} { lappend wrong $name }
    if {[[$tech findLayer [lindex $box 4]] getRoutingLevel] > $max_level} { lappend high_layer $name }
}
rule pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
rule pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge [lrange $wrong 0 4]"
rule pin_layers [expr {[llength $high_layer] == 0}] "[llength $high_layer] pins above $max_layer [lrange $high_layer 0 4]"

# Routing layers of the flow
set top_wire_level 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        set layers [list [$path cget -layer]]
        while {[$paths getNextShape $shape]} {
            lappend layers [$shape cget -layer]
        }
        foreach layer $layers {
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_wire_level} { set top_wire_level [$layer getRoutingLevel] }
        }
    }
}
rule routing_layers [expr {$top_wire_level <= $max_level}] "highest signal wire level $top_wire_level, limit $max_layer (level $max_level)"

# Level-specific rules
if {$level eq "sgm_face"} {
    set utilization [expr {100.0 * $cell_area / $core_area}]
    rule utilization [expr {$utilization <= 56.0}] [format "%.1f%% (cells, taps and SRAMs over the core), limit 56%%, 40%% planned at RTL freeze" $utilization]
    rule macro_count [expr {[llength $macros] == 12}] "[llength $macros] SRAMs, 12 specified"

    # Pin edges of each SRAM pair face one shared channel
    set facing 0
    set pairs 0
    foreach wrapper {u_row_up u_row_ul u_row_ur u_seam_w u_seam_n} {
        set pin_x {}
        foreach half {u_ram_lo u_ram_hi} {
            foreach macro $macros {
                if {[string match "*$wrapper*$half*" [$macro getName]]} {
                    set box [[$macro findITerm clk] getBBox]
                    lappend pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [[$macro getBBox] xMin]] [um [[$macro getBBox] xMax]]
                }
            }
        }
        incr pairs
        if {[llength $pin_x] != 6} continue
        lassign $pin_x low_pin low_x0 low_x1 high_pin high_x0 high_x1
        # west SRAM's pins on its east side, east SRAM's pins on its west side
        if {$low_x1 <= $high_x0 && $low_pin > ($low_x0 + $low_x1) / 2 && $high_pin < ($high_x0 + $high_x1) / 2} { incr facing }
    }
    rule macro_orientation [expr {$facing == $pairs}] "$facing of $pairs SRAM pairs face a shared pin channel"

    # Flush with the north and south edges, within one cell row
    set flush 0
    set row [ord::microns_to_dbu 0.270]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$core yMax] - [$box yMax] <= $row || [$box yMin] - [$core yMin] <= $row} { incr flush }
    }
    rule macro_rows [expr {$flush == [llength $macros]}] "$flush of [llength $macros] SRAMs within one row of the core's north or south edge"
} else {
    set faces [lsort $macros]
    rule partition_count [expr {[llength $macros] == 6}] "[llength $macros] partitions, 6 specified"

    # Channels between partitions and to the die edge
    set gaps {}
    set xs {}
    set ys {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend xs [um [$box xMin]] [um [$box xMax]]
        lappend ys [um [$box yMin]] [um [$box yMax]]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    # The short outline's die starts above y = 0, in the chip coordinates of revision full
    set edges_x [concat [um [$die xMin]] $xs [um [$die xMax]]]
    set edges_y [concat [um [$die yMin]] $ys [um [$die yMax]]]
    set widest 0.0
    foreach {a b} [lrange $edges_x 0 end] {
        if {$b eq ""} continue
        set widest [expr {max($widest, $b - $a)}]
    }
    foreach {a b} [lrange $edges_y 0 end] {
        if {$b eq ""} continue
        set widest [expr {max($widest, $b - $a)}]
    }
    rule channels [expr {$widest <= 10.0 + 1e-6}] [format "widest channel or margin %.3f um, limit 10 um" $widest]

    # West and east pins clear of the strip that the outline change removes
    set strip 56.97
    set low {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(in|out)_} [$bterm getName]]} continue
        set box [pin_box $bterm]
        if {$box ne "" && [um [lindex $box 1]] < $strip} { lappend low [$bterm getName] }
    }
    if {$rev eq "full"} {
        rule pins_above_strip [expr {[llength $low] == 0}] "[llength $low] west or east pins in the lowest $strip um"
    }

    # West and east pins in face order from north to south
    set order_ok 1
    foreach prefix {in_data out_data} {
        set previous ""
        foreach face {0 1 2 3 4 5} {
            set box [pin_box [$block findBTerm "${prefix}_${face}\[0\]"]]
            if {$box eq ""} { set order_ok 0; continue }
            set y [lindex $box 1]
            if {$previous ne "" && $y >= $previous} { set order_ok 0 }
            set previous $y
        }
    }
    rule face_order $order_ok "west and east streams in face order from north to south"
}

# Scan flops
rule scan_flops [expr {$flops > 0 && $flops == $scan_flops}] "$scan_flops of $flops flops are scan flops ($reset_flops reset synchronizer flops left out)"
puts "note: scan chains are stitched after the clock tree, and scripts/scan_shift.py traces them in the final netlist"

if {$failures} {
    puts "FLOORPLAN FAIL ($failures rules)"
    exit 1
}
puts "FLOORPLAN PASS"
