# Pin comparison of two revisions

# Run in openroad with the two routed databases of one level:
#   PINS_FULL=... PINS_SHORT=... openroad -exit -no_init scripts/compare_pins.tcl
# PINS_KEPT lists the edges whose pins keep their place (default: west east north) and PINS_ORDERED those whose
# pins keep their order (default: south); other edges are not compared. Exit status 0 when the kept edges
# match, 1 on a difference, 2 when the comparison cannot run.

proc fail_to_run {text} {
    puts "compare_pins: ERROR $text"
    puts "compare_pins: FAIL, cannot run"
    exit 2
}

proc um {dbu} {
    return [format %.3f [expr {$dbu / double($::dbu_per_micron)}]]
}

foreach name {PINS_FULL PINS_SHORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_to_run "$name is not set"
    }
    if {![file readable $::env($name)]} {
        fail_to_run "no database $::env($name)"
    }
}

# Read one database and sort its pins by edge
# Coordinates are kept from the north-west corner of the die (x east, y south), the corner that both outlines share.
proc read_pins {revision path} {
    puts "compare_pins: reading $revision from $path"
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        fail_to_run "cannot read $path: $message"
    }
    if {![info exists ::dbu_per_micron]} {
        set ::dbu_per_micron [$db getDbuPerMicron]
    } elseif {[$db getDbuPerMicron] != $::dbu_per_micron} {
        fail_to_run "$revision has [$db getDbuPerMicron] database units per um, the other $::dbu_per_micron"
    }
    set block [[$db getChip] getBlock]
    set die [$block getDieArea]
    set west [$die xMin]
    set east [$die xMax]
    set north [$die yMax]
    set south [$die yMin]
    set pins [dict create]
    set problems {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set shapes {}
        set edges {}
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] eq "NONE"} continue
            foreach box [$bpin getBoxes] {
                set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
                lappend shapes [list $layer [expr {[$box xMin] - $west}] [expr {$north - [$box yMax]}] \
                    [$box getDX] [$box getDY]]
                if {[$box xMin] == $west} { lappend edges west }
                if {[$box xMax] == $east} { lappend edges east }
                if {[$box yMax] == $north} { lappend edges north }
                if {[$box yMin] == $south} { lappend edges south }
            }
        }
        set edges [lsort -unique $edges]
        if {![llength $shapes]} {
            lappend problems "$name has no placed shape"
        } elseif {[llength $edges] != 1} {
            lappend problems "$name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
        } else {
            dict set pins $name [list [lindex $edges 0] [lsort $shapes]]
        }
    }
    if {[llength $problems]} {
        foreach problem [lrange $problems 0 9] {
            puts "compare_pins: $revision: $problem"
        }
        fail_to_run "[llength $problems] pins of $revision lie on no single edge of the die"
    }
    if {![dict size $pins]} {
        fail_to_run "$revision has no signal pins"
    }
    set counts {}
    foreach edge {west east north south} {
        lappend counts "$edge [llength [dict keys [dict filter $pins script {name pin} {expr {[lindex $pin 0] eq $edge}}]]]"
    }
    puts [format "compare_pins: %s is %s, die %s x %s um, pins: %s" $revision [$block getName] \
        [um [$die dx]] [um [$die dy]] [join $counts {, }]]
    return [list [$block getName] $pins]
}

lassign [read_pins full $::env(PINS_FULL)] full_design full_pins
lassign [read_pins short $::env(PINS_SHORT)] short_design short_pins
if {$full_design ne $short_design} {
    fail_to_run "the databases hold different designs ($full_design and $short_design)"
}

set differences 0
proc differ {text} {
    incr ::differences
    if {$::differences <= 20} {
        puts "compare_pins: DIFF $text"
    }
}

proc describe {shapes} {
    set words {}
    foreach shape $shapes {
        lassign $shape layer x y width height
        lappend words "$layer at ([um $x], [um $y]) size [um $width] x [um $height]"
    }
    return [join $words {; }]
}

# Compare the kept edges pin by pin
set kept [expr {[info exists ::env(PINS_KEPT)] && $::env(PINS_KEPT) ne "" ? $::env(PINS_KEPT) : {west east north}}]
set ordered [expr {[info exists ::env(PINS_ORDERED)] && $::env(PINS_ORDERED) ne "" ? $::env(PINS_ORDERED) : {south}}]
foreach edge [concat $kept $ordered] {
    if {$edge ni {west east north south}} {
        fail_to_run "PINS_KEPT or PINS_ORDERED names $edge, which is no edge"
    }
}
foreach edge {west east north south} {
    if {$edge ni $kept && $edge ni $ordered} {
        puts "compare_pins: $edge edge not compared, since the short outline keeps neither its pins' places nor their order"
    }
}
foreach edge $kept {
    set compared 0
    set before $differences
    dict for {name pin} $full_pins {
        lassign $pin full_edge full_shapes
        if {$full_edge ne $edge} continue
        incr compared
        if {![dict exists $short_pins $name]} {
            differ "$edge pin $name is missing in short"
            continue
        }
        lassign [dict get $short_pins $name] short_edge short_shapes
        if {$short_edge ne $edge} {
            differ "$edge pin $name is on the $short_edge edge in short"
        } elseif {$full_shapes ne $short_shapes} {
            differ "$edge pin $name: full [describe $full_shapes], short [describe $short_shapes]"
        }
    }
    dict for {name pin} $short_pins {
        if {[lindex $pin 0] eq $edge && ![dict exists $full_pins $name]} {
            differ "$edge pin $name of short is not in full"
        }
    }
    puts "compare_pins: $edge edge, $compared pins compared from the north-west corner, [expr {$differences - $before}] differ"
}

# Compare the other edges by order and layer
# The south edge is read west to east, the side edges north to south.
proc edge_order {pins edge} {
    set order {}
    dict for {name pin} $pins {
        lassign $pin pin_edge shapes
        if {$pin_edge ne $edge} continue
        lassign [lindex $shapes 0] layer x y
        set key [expr {$edge in {north south} ? $x : $y}]
        lappend order [list $key $name [lsort -unique [lmap shape $shapes {lindex $shape 0}]]]
    }
    return [lsort -integer -index 0 [lsort -index 1 $order]]
}

foreach edge $ordered {
    if {$edge in $kept} continue
    set full_order [edge_order $full_pins $edge]
    set short_order [edge_order $short_pins $edge]
    set before $differences
    if {[llength $full_order] != [llength $short_order]} {
        differ "$edge edge holds [llength $full_order] pins in full and [llength $short_order] in short"
    }
    foreach full_pin $full_order short_pin $short_order {
        lassign $full_pin - full_name full_layers
        lassign $short_pin - short_name short_layers
        if {$full_name ne $short_name} {
            differ "$edge edge order: full has [expr {$full_name eq {} ? {nothing} : $full_name}] where short has\
                [expr {$short_name eq {} ? {nothing} : $short_name}]"
        } elseif {$full_layers ne $short_layers} {
            differ "$edge pin $full_name is on $full_layers in full and on $short_layers in short"
        }
    }
    set direction [expr {$edge in {north south} ? "west to east" : "north to south"}]
    puts "compare_pins: $edge edge, [llength $full_order] pins compared by order $direction, [expr {$differences - $before}] differ"
}

# Give the verdict
set total [dict size $full_pins]
if {$differences > 20} {
    puts "compare_pins: [expr {$differences - 20}] more differences not listed"
}
if {$differences} {
    puts "compare_pins: FAIL $full_design, $differences [expr {$differences == 1 ? "difference" : "differences"}] among $total pins"
    exit 1
}
puts "compare_pins: PASS $full_design, $total pins, kept edges unchanged"
exit 0
