# Route ECO of the top, changes

# The routed database is read afresh, so that the wires stay as the detailed router left them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]

# Rename as the analysis session did, so that its instance names apply
source flow/sgm_top/unique_names.tcl

# Give the clock buffers their new flavours
set swaps $::env(RESULTS_DIR)/5_3_clock_swaps.tcl
if {![file exists $swaps]} {
    utl::error FLW 959 "No $swaps: run flow/sgm_top/route_eco.tcl first."
}
source $swaps

# Give the clock buffers listed by flat timing a faster flavour
# Flat timing takes a path that starts inside a partition through the partition's netlist, where the analysis
# session takes it through the view's clock-to-output arc, and the two can read a few ps apart.
foreach {name master} $::env(ECO_CLOCK_FLAVOURS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} {
        utl::error FLW 884 "ECO_CLOCK_FLAVOURS names $name, which is missing or already a $master."
    }
    utl::info FLW 883 "$name: [[$inst getMaster] getName] -> $master, from flat timing."
    replace_cell $name $master
}

# Read the detailed route's last violations
# Each violation's nets are routed again below, with the nets whose guides pass within ECO_GUIDE_HALO_UM of it.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set drc_names {}
set drc_boxes {}
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    foreach name [regexp -all -inline {net:(\S+)} $text] {
        if {![string match net:* $name]} {
            lappend drc_names $name
        }
    }
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([0-9.]+),\s*([0-9.]+)\s*\) - \(\s*([0-9.]+),\s*([0-9.]+)\s*\)} $text] {
        lappend drc_boxes [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] \
            [ord::microns_to_dbu $y1]]
    }
}
utl::info FLW 915 "[llength $drc_boxes] detailed-route violations on [llength [lsort -unique $drc_names]] net names in $drc_report."

# Keep the routed wires where the ECO gives flavours only
# With ECO_REPAIR and ECO_HOLD_BUFFERS at 0, the round ends here, with the fill, as the flow's fill step does,
# unless violations are left and ECO_DRC_REROUTE is 1.
if {!$::env(ECO_REPAIR) && !$::env(ECO_HOLD_BUFFERS) && !$::env(ECO_SETUP_REPAIR) && (![llength $drc_boxes] || !$::env(ECO_DRC_REROUTE))} {
    if {[env_var_exists_and_non_empty FILL_CELLS]} {
        filler_placement $::env(FILL_CELLS)
    }
    check_placement -verbose
    orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
    exit
}

# Read the extracted wires of the analysis session
# The flavours share their cells' layout, so the wires that it extracted are still those of this database.
set spef $::env(RESULTS_DIR)/5_3_route_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# Read the port budgets again on the balanced tree, as the analysis session does
set ::clock_tree_built 1
source $::env(SGM_SDC_FILE)
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Record every cell's master and place, and every net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Repair slew, capacitance and timing on the extracted wires
# The global route's estimate kept 41 pins over 256 ps, and the routed, extracted wires had 381 over the 320 ps
# limit, most of them partition inputs under their 200 ps budget at the end of M7 runs over a partition row.
# Hold is repaired here on the extracted wires at the fast corner, in place of the uncertainty that the global
# route adds at the partition pins.
# With ECO_REPAIR at 0 only the violations' nets are routed again.
remove_fillers
source $::env(FASTROUTE_TCL)
source flow/sgm_top/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/sgm_top/channel_snap.tcl
global_route -start_incremental

# Hang the far sinks of a long clock leaf on the nearest leaf of the same parent
# A leaf of the short top drove 18 registers over 120 um of wire, and its five far registers kept up to 69.8 ps
# of clock slew at SS after the flavours (64.7 ps at TT against the limit of 60), with a sibling leaf within
# 25 um of them. The moved registers are clocked about 15 ps earlier, so the hold buffers below see them.
set far_sinks {}
if {$::env(ECO_CLOCK_SINK_MOVES)} {
    foreach pin [all_registers -clock_pins] {
        if {[catch {get_property $pin slew_max} slew] || $slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS)} continue
        lappend far_sinks [list [sta::sta_to_db_pin $pin] $slew]
    }
}
set moved_sinks 0
foreach sink $far_sinks {
    lassign $sink iterm slew
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} continue
    lassign [[$iterm getInst] getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set nearest [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set target NULL
    foreach input [$parent getITerms] {
        set sibling [$input getInst]
        if {![$input isInputSignal] || [$sibling findITerm Y] eq "NULL"} continue
        set sibling_net [[$sibling findITerm Y] getNet]
        if {$sibling_net eq "NULL" || $sibling_net eq $net || [$sibling_net getSigType] ne "CLOCK"} continue
        lassign [$sibling getLocation] sibling_x sibling_y
        set distance [expr {abs($x - $sibling_x) + abs($y - $sibling_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set target $sibling_net
        }
    }
    if {$target eq "NULL"} continue
    utl::info FLW 898 "[[$iterm getInst] getName]: clock slew [format %.1f $slew] ps at SS, moved from\
        [$net getName] to [$target getName]."
    $iterm disconnect
    $iterm connect $target
    incr moved_sinks
}
utl::info FLW 899 "[llength $far_sinks] register clock pins over $::env(ECO_CLOCK_SLEW_PS) ps at SS, $moved_sinks\
    of them moved to a nearer leaf."

if {$::env(ECO_SETUP_REPAIR) && !$::env(ECO_REPAIR)} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$::env(ECO_REPAIR)} {
    set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
    set ::env(CAP_MARGIN) $::env(ECO_SLEW_MARGIN)
    repair_design_helper
    repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -max_buffer_percent $::env(ECO_MAX_HOLD_BUFFER_PERCENT)
}

# Buffer the hold misses that no flavour can mend
# The flavours slow only cells that stand between two registers. A scan link from one register's output straight
# into the next one's scan input has none, and such links in the east margin ended at -3.2 ps at FF in the tenth
# pass's sign-off. Each endpoint under the margin whose setup slack exceeds ECO_HOLD_SETUP_GUARD gets a buffer
# beside its register, up to three rounds. With far_links set, only the links between clock branches count:
# every input fed by a partition output, since the partition's own tree launches it, and the scan inputs,
# of which those at or above 0 ps only where launched more than 50 um away. Flat timing of the rebuilt full
# top read hold 6.4 to 9.6 ps worse at FF than the views on every partition link under 20 ps, and the same on
# the top's own paths. Part of it is the view's clock pin, a lumped load on which the top's clock driver reads
# 3.6 ps slower than on the partition's real clock wire.
proc buffer_hold_endpoints {margin guard {far_links 0}} {
    set master BUFx2_ASAP7_75t_R
    set far [ord::microns_to_dbu 50]
    set added 0
    for {set round 1} {$round <= 3} {incr round} {
        # Take the endpoints first: a later search frees the paths of this one
        set endpoints {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 \
            -endpoint_path_count 1] {
            lappend endpoints [list [get_property $path endpoint] [get_property $path startpoint] \
                [get_property $path slack]]
        }
        set pins {}
        foreach endpoint $endpoints {
            lassign $endpoint pin start slack
            if {[catch {sta::sta_to_db_pin $pin} db_pin] || $db_pin eq "NULL"} continue
            set inst [$db_pin getInst]
            if {$far_links} {
                if {[catch {sta::sta_to_db_pin $start} start_pin]} {
                    set start_pin NULL
                }
                set face_link [expr {$start_pin ne "NULL" && [[[$start_pin getInst] getMaster] isBlock]}]
                if {!$face_link && [[$db_pin getMTerm] getName] ne "SI"} continue
                if {!$face_link && $slack >= 0} {
                    if {$start_pin eq "NULL"} continue
                    lassign [$inst getLocation] x y
                    lassign [[$start_pin getInst] getLocation] start_x start_y
                    if {abs($x - $start_x) + abs($y - $start_y) <= $far} continue
                }
            }
            set setup [find_timing_paths -to $pin -path_delay max]
            if {![llength $setup] || [get_property [lindex $setup 0] slack] <= $guard} continue
            lappend pins $pin
        }
        if {![llength $pins]} break
        # Name each buffer and its net: without names insert_buffer crashed in the name search
        set block [ord::get_db_block]
        foreach pin $pins {
            # Put a partition input's buffer beside the pin's driver, since the partition's origin is far away
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {[[$inst getMaster] isBlock]} {
                set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
                if {$driver eq "NULL"} continue
                set inst [$driver getInst]
            }
            lassign [$inst getLocation] x y
            while {[$block findInst eco_hold_$::eco_hold_index] ne "NULL"
                   || [$block findNet eco_hold_${::eco_hold_index}_net] ne "NULL"} {
                incr ::eco_hold_index
            }
            insert_buffer -buffer_cell $master -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_hold_$::eco_hold_index -net_name eco_hold_${::eco_hold_index}_net
            incr added
        }
        utl::info FLW 957 "Hold buffers at endpoints, round $round: [llength $pins] endpoints under $margin ps."
    }
    return $added
}
if {$::env(ECO_HOLD_BUFFERS)} {
    set ::eco_hold_index 0
    set added 0

    # Buffer the scan links between clock branches
    # Links between clock branches are held to 10 ps more than the hold margin, because each carries the
    # difference of two branches. The scan inputs are timed with scan_en low too, as sign-off times them.
    if {$::env(ECO_HOLD_FAR_LINKS)} {
        incr added [buffer_hold_endpoints [expr {$hold_margin + 10}] $::env(ECO_HOLD_SETUP_GUARD) 1]
    }

    # Buffer other endpoints only below ECO_HOLD_BUFFER_MARGIN
    # This extraction read 145 endpoints under 5 ps on the twelfth pass, where sign-off read only two scan links
    # below 0 ps, so the data endpoints are left to the flavours unless the margin is set.
    if {[env_var_exists_and_non_empty ECO_HOLD_BUFFER_MARGIN]} {
        incr added [buffer_hold_endpoints $::env(ECO_HOLD_BUFFER_MARGIN) $::env(ECO_HOLD_SETUP_GUARD)]
    }
    utl::info FLW 958 "$added hold buffers at endpoints."
    report_worst_slack -min
}

# Move the new and resized cells into the channels and legalize them alone
# The others are locked first, so that the channel moves leave their routed places as they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
snap_to_channels "after the route ECO's repairs"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells and nets that changed
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 1] ne [lindex $now 1]
        || [lindex [dict get $cells_before $name] 2] ne [lindex $now 2]
        || [[[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]] getWidth] != [[$inst getMaster] getWidth]} {
        lappend changed_cells $inst
    }
}
set changed_nets [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
        dict set changed_nets $name $net
    }
}

# Route the nets of the detailed route's last violations again
# Their wires are dropped with the changed nets' ones, so that the router starts them afresh.
set drc_nets 0
foreach name [lsort -unique $drc_names] {
    # The report escapes the brackets of a name that the database may hold either way
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
        dict set changed_nets [$net getName] $net
        incr drc_nets
    }
}
set report [open $::env(REPORTS_DIR)/5_3_route_eco_changes.rpt w]
puts $report "# Cells and nets changed by flow/sgm_top/route_eco_apply.tcl, generated"
foreach inst $changed_cells {
    set name [$inst getName]
    set was [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : "new"}]
    puts $report "$name: $was -> [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
foreach name [lsort [dict keys $changed_nets]] {
    puts $report "net $name"
}
close $report
utl::info FLW 965 "[llength $changed_cells] cells new, resized or moved; [dict size $changed_nets] nets to reroute,\
    $drc_nets of them for the detailed route's violations."

# Drop the changed nets' wires and route them globally
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion -congestion_iterations $::env(TOP_GRT_PASSES) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
source flow/sgm_top/route_layers_restore.tcl

# Keep guides on the new nets and on the routed nets around the changed cells
# As in the partition's ECO (flow/sgm_face/route_eco.tcl): a routed net without guides cannot be ripped up, and
# one with guides is routed again in full.
set bin [ord::microns_to_dbu 1]
set near [dict create]
set around {}
if {$::env(ECO_GUIDE_HALO_UM) ne "all"} {
    foreach inst $changed_cells {
        set box [$inst getBBox]
        lappend around [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set around [concat $around $drc_boxes]
}
foreach box $around {
    set halo [ord::microns_to_dbu $::env(ECO_GUIDE_HALO_UM)]
    lassign $box x0 y0 x1 y1
    for {set x [expr {($x0 - $halo) / $bin}]} {$x <= ($x1 + $halo) / $bin} {incr x} {
        for {set y [expr {($y0 - $halo) / $bin}]} {$y <= ($y1 + $halo) / $bin} {incr y} {
            dict set near $x,$y 1
        }
    }
}
set unrouted 0
set neighbours 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getGuides]] > 0} {
            incr unrouted
        }
        continue
    }
    # Keep the clock nets' wires unless they changed
    # On the short top, 101 spacing markers stayed for twelve passes, all between ripped-up root nets of the
    # tree's double-spacing rule or between those and the supply rails (runs/top_route.rst).
    if {([$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL")
        && ![dict exists $changed_nets [$net getName]]} {
        $net clearGuides
        continue
    }
    set keep [expr {$::env(ECO_GUIDE_HALO_UM) eq "all"}]
    foreach guide [expr {$keep ? {} : [$net getGuides]}] {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $bin}]} {!$keep && $x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                if {[dict exists $near $x,$y]} {
                    set keep 1
                    break
                }
            }
        }
        if {$keep} break
    }
    if {$keep} {
        incr neighbours
    } else {
        $net clearGuides
    }
}
utl::info FLW 966 "$unrouted nets without wires and $neighbours routed nets near the changed cells keep their guides."

# Route the changed nets among the kept wires
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Hold the kept clock nets to the LEF's spacing, as sign-off's routing check does
# The tree's root nets carry a rule of double spacing. With their wires kept, the router read about 100 M1 and
# M2 spacing markers between them and the supply rails, which it could not mend because it may not move those
# wires, where the detailed route that drew them had ended without a violation. The rule goes back on once the
# route is done.
set relaxed_rules [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [dict exists $changed_nets [$net getName]]} continue
    dict set relaxed_rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
}
utl::info FLW 885 "[dict size $relaxed_rules] kept nets held to the LEF's spacing in the route ECO."

# Route again where a pin lost its access point
# The router can stop with DRT-1231 on a pin of a net that it never touched. Such a net's wires are dropped and
# the route is started once more, with the net routed afresh from its guides.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_eco_drc.rpt -verbose 1 \
        {*}$route_args} message]} break
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
        utl::error FLW 889 "The top's route ECO stopped in detailed routing: $message"
    }
    set pin_name [string map {\\ {}} $pin_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] eq "NULL"} {
        utl::error FLW 888 "The top's route ECO stopped on a pin that the database does not hold: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    utl::warn FLW 887 "Detailed routing stopped on $pin_name; net [$net getName] is routed afresh."
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]]} {
        utl::error FLW 886 "Net [$net getName] has no guides to route afresh from."
    }
}
set violations [detailed_route_num_drvs]
dict for {name rule} $relaxed_rules {
    [$block findNet $name] setNonDefaultRule $rule
}
if {![design_is_routed]} {
    utl::error FLW 967 "The top's route ECO left unrouted nets."
}
utl::info FLW 972 "The top's route ECO left $violations detailed-route violations\
    ($::env(REPORTS_DIR)/5_3_route_eco_drc.rpt), in [expr {[clock seconds] - $start}] s."

# Place the fill, as the flow's fill step does
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Report slack and slew on the new wires
# Extraction rewrites the wires in this session, so it runs only once the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_route_eco_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_route_eco_after.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
