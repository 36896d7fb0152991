# Timing repair by threshold voltage

# Slow the data paths of hold misses at the fast corner by giving their LVT and SLVT cells the RVT flavour
# The kit's flavours of a cell share one layout, so the routed wires stay as they are. On each path the cell
# with the most setup slack at the slow corner changes, if that slack is at least setup_guard_ps, and each round
# reads the paths again until none is under margin_ps. Registers keep their flavour: with the launching
# registers of scan links changed to RVT as well, the eighth pass's worst setup slack fell to -1,577 ps in the
# same session (runs/top_route.rst). A round that makes the worst setup slack at the slow corner worse than
# before the repair, or than zero, is undone and ends the repair.
proc repair_hold_flavours {margin_ps setup_guard_ps {rounds 8}} {
    set swapped [dict create]
    set setup_before [sta::worst_slack -max]
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000 \
            -endpoint_path_count 1]
        if {![llength $paths]} break
        set changes 0
        set chosen {}

        # Read every path's pins first, since a slack query invalidates the paths found
        set path_pins {}
        foreach path $paths {
            set pins {}
            foreach point [get_property $path points] {
                lappend pins [get_full_name [get_property $point pin]]
            }
            lappend path_pins $pins
        }
        foreach pins $path_pins {
            set best {}
            foreach pin_name [lrange $pins 0 end-1] {
                set pin [get_pins -quiet $pin_name]
                if {$pin eq ""} continue
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq "" || [dict exists $swapped [get_full_name $cell]]} continue
                set lib_cell [get_property $cell ref_name]
                if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $lib_cell -> base]} continue
                if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} continue
                set slower [get_lib_cells -quiet */${base}_ASAP7_75t_R]
                if {$slower eq ""} continue
                if {[catch {get_property $pin slack_max} setup_slack] || $setup_slack eq ""} continue
                if {$setup_slack < $setup_guard_ps} continue
                if {$best eq "" || $setup_slack > [lindex $best 0]} {
                    set best [list $setup_slack [get_full_name $cell] ${base}_ASAP7_75t_R]
                }
            }
            if {$best ne ""} {
                lappend chosen $best
            }
        }

        # Change the cells once every path is read, since a change makes the paths found so far invalid
        set undo {}
        foreach best $chosen {
            lassign $best - name master
            if {[dict exists $swapped $name]} continue
            lappend undo [list $name [get_property [get_cells $name] ref_name]]
            replace_cell $name $master
            dict set swapped $name $master
            incr changes
        }
        set setup_now [sta::worst_slack -max]
        if {$setup_now < min($setup_before, 0.0)} {
            foreach entry $undo {
                replace_cell {*}$entry
                dict unset swapped [lindex $entry 0]
            }
            utl::warn FLW 929 [format "Hold flavours, round %d: setup fell to %.2f ps, the round is undone." $round $setup_now]
            break
        }
        utl::info FLW 928 "Hold flavours, round $round: [llength $paths] paths under $margin_ps ps, $changes cells to RVT."
        if {!$changes} break
    }
    report_checks -path_delay min -slack_max $margin_ps -group_path_count 20 -format end
    report_worst_slack -min
    report_worst_slack -max
    return [dict size $swapped]
}

# Hold repair by the launching register's flavour
# A scan link from one register straight into the next one's scan input has no cell that repair_hold_flavours
# may change, and a path whose cells are all RVT already has none left. Where such a path stays under
# margin_ps, its launching register takes the RVT flavour if every path through its outputs keeps
# setup_guard_ps at the slow corner. The round is undone if the worst setup slack falls below its value before
# or below zero. On the twelfth pass two links between clock branches read -5.0 and -2.6 ps at FF, and +6.0 and
# +9.3 ps with their launching registers in RVT, whose outputs kept 315 and 675 ps of setup slack.
proc repair_hold_launch_flavours {margin_ps setup_guard_ps} {
    set setup_before [sta::worst_slack -max]

    # Read the launching registers first, since a later search invalidates the paths found
    set launches {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000 \
        -endpoint_path_count 1] {
        set first [lindex [get_property $path points] 0]
        set cell [get_cells -quiet -of_objects [get_property $first pin]]
        if {$cell ne ""} {
            lappend launches [get_full_name $cell]
        }
    }

    # Change each launching register whose outputs keep the guard
    set undo {}
    foreach name [lsort -unique $launches] {
        set lib_cell [get_property [get_cells $name] ref_name]
        if {![regexp {^((SDF|DFF)\S+)_ASAP7_75t_(L|SL)$} $lib_cell -> base]} continue
        if {[get_lib_cells -quiet */${base}_ASAP7_75t_R] eq ""} continue
        set guard_kept 1
        foreach pin [get_pins -quiet $name/Q*] {
            set paths [find_timing_paths -through $pin -path_delay max]
            if {[llength $paths] && [get_property [lindex $paths 0] slack] < $setup_guard_ps} {
                set guard_kept 0
            }
        }
        if {!$guard_kept} continue
        lappend undo [list $name $lib_cell]
        replace_cell $name ${base}_ASAP7_75t_R
    }
    set setup_now [sta::worst_slack -max]
    if {$setup_now < min($setup_before, 0.0)} {
        foreach entry $undo {
            replace_cell {*}$entry
        }
        utl::warn FLW 929 [format "Launch flavours: setup fell to %.2f ps, the change is undone." $setup_now]
        return 0
    }
    utl::info FLW 928 "Launch flavours: [llength [lsort -unique $launches]] launching cells of paths under\
        $margin_ps ps, [llength $undo] registers to RVT."
    report_worst_slack -min
    report_worst_slack -max
    return [llength $undo]
}

# Setup repair by threshold voltage
# Speed the data paths of setup misses at the slow corner by giving their RVT and LVT cells the next faster
# flavour (RVT to LVT, LVT to SLVT). Every gate and buffer on a path under margin_ps changes if its pins keep
# hold_guard_ps of hold slack at the fast corner; registers and clock gates keep their flavour. A round that
# makes the worst hold slack at the fast corner worse than before the repair, or than zero, is undone and
# ends the repair. With the derated partition views, a scan input of u_face0 read -7.0 ps in mode func at SS
# behind two LVT buffers (thirteenth pass, runs/top_route.rst).
proc repair_setup_flavours {margin_ps hold_guard_ps {rounds 4}} {
    set faster [dict create R L L SL]
    set swapped [dict create]
    set hold_before [sta::worst_slack -min]
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 1000 \
            -endpoint_path_count 1]
        if {![llength $paths]} break

        # Read every path's pins first, since a slack query invalidates the paths found
        set path_pins {}
        foreach path $paths {
            foreach point [get_property $path points] {
                lappend path_pins [get_full_name [get_property $point pin]]
            }
        }
        set chosen {}
        foreach pin_name [lsort -unique $path_pins] {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[dict exists $swapped $name] || [dict exists $chosen $name]} continue
            if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> base flavour]} continue
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} continue
            set master ${base}_ASAP7_75t_[dict get $faster $flavour]
            if {[get_lib_cells -quiet */$master] eq ""} continue
            set hold_kept 1
            foreach cell_pin [get_pins -quiet -of_objects $cell] {
                if {[catch {get_property $cell_pin slack_min} hold_slack] || $hold_slack eq ""} continue
                if {$hold_slack < $hold_guard_ps} {
                    set hold_kept 0
                }
            }
            if {$hold_kept} {
                dict set chosen $name $master
            }
        }

        # Change the cells once every path is read
        set undo {}
        dict for {name master} $chosen {
            lappend undo [list $name [get_property [get_cells $name] ref_name]]
            replace_cell $name $master
            dict set swapped $name $master
        }
        set hold_now [sta::worst_slack -min]
        if {$hold_now < min($hold_before, 0.0)} {
            foreach entry $undo {
                replace_cell {*}$entry
                dict unset swapped [lindex $entry 0]
            }
            utl::warn FLW 894 [format "Setup flavours, round %d: hold fell to %.2f ps, the round is undone." $round $hold_now]
            break
        }
        utl::info FLW 895 "Setup flavours, round $round: [llength $paths] paths under $margin_ps ps, [llength $undo] cells faster."
        if {![llength $undo]} break
    }
    report_checks -path_delay max -slack_max $margin_ps -group_path_count 20 -format end
    report_worst_slack -max
    report_worst_slack -min
    return [dict size $swapped]
}

# Clock pin slew repair by threshold voltage
# Give the clock buffer that drives a register clock pin over limit_ps at the slow corner its next faster
# flavour (RVT to LVT, LVT to SLVT), at most twice. The short top's first route ECO left five clock pins of one
# leaf (BUFx12 in LVT, 18 registers of u_seam_5e_3n) at 66.2 ps at TT in sign-off, over the 60 ps limit, and
# at 73.0 ps at SS on the flow's extraction.
proc repair_clock_slew_flavours {limit_ps} {
    set faster [dict create R L L SL]
    set changed 0
    for {set round 1} {$round <= 2} {incr round} {
        set drivers [dict create]
        foreach pin [all_registers -clock_pins] {
            if {[catch {get_property $pin slew_max} slew] || $slew eq "" || $slew <= $limit_ps} continue
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
            set driver [[$net getFirstOutput] getInst]
            dict set drivers [$driver getName] $driver
        }
        set count 0
        dict for {name driver} $drivers {
            if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$driver getMaster] getName] -> base flavour]} continue
            set master ${base}_ASAP7_75t_[dict get $faster $flavour]
            if {[get_lib_cells -quiet */$master] eq ""} continue
            replace_cell $name $master
            incr count
        }
        utl::info FLW 896 "Clock slew flavours, round $round: [dict size $drivers] clock buffers drive pins over\
            $limit_ps ps at the slow corner, $count of them faster."
        incr changed $count
        if {!$count} break
    }
    return $changed
}
