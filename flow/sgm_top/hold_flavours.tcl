# Hold repair by threshold voltage

# Slow the data paths of hold misses at the fast corner by giving their LVT and SLVT cells the RVT flavour
# The kit's flavours of a cell share one layout, so the routed wires stay as they are. On each path the cell
# with the most setup slack at the slow corner changes, if that slack is at least setup_guard_ps, and each round
# reads the paths again until none is under margin_ps.
proc repair_hold_flavours {margin_ps setup_guard_ps {rounds 8}} {
    set swapped [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000 \
            -endpoint_path_count 1]
        if {![llength $paths]} break
        set changes 0
        foreach path $paths {
            set best {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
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
                lassign $best - name master
                replace_cell $name $master
                dict set swapped $name $master
                incr changes
            }
        }
        utl::info FLW 928 "Hold flavours, round $round: [llength $paths] paths under $margin_ps ps, $changes cells to RVT."
        if {!$changes} break
    }
    report_worst_slack -min
    return [dict size $swapped]
}
