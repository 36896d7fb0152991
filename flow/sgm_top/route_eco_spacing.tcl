# Route ECO of the top, M7 spacing for slew

# The routed database of the previous ECO session is read with its extracted wires. Every net whose load reads
# more slew at SS than ECO_SPACING_FACE_SLEW_PS at a partition pin or ECO_SPACING_CELL_SLEW_PS at a cell pin is
# routed again with a wider M7 spacing. No cell changes. The stage is not part of make top-route-eco: its
# detailed route read 20,361 violations after the first pass on the short top and was stopped (runs/top_route.rst,
# fourteenth pass).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set start [clock seconds]
source flow/sgm_top/unique_names.tcl

set spef $::env(RESULTS_DIR)/5_3_route_eco_after.spef
if {![file exists $spef]} {
    utl::error FLW 882 "No $spef: run flow/sgm_top/route_eco_apply.tcl first."
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(SGM_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Find the nets over the slew thresholds
# Extraction puts a straight wire's whole coupling capacitance on one of its two nodes, which is the far end for
# many of these nets, so a 206 um M7 run beside two neighbours at 32 nm reads about twice the distributed
# delay (runs/top_route.rst, fourteenth pass). The clock nets keep their tree's own rule.
set face_limit $::env(ECO_SPACING_FACE_SLEW_PS)
set cell_limit $::env(ECO_SPACING_CELL_SLEW_PS)
set targets [dict create]
set worst 0.0
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew <= $face_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set limit [expr {[[[$iterm getInst] getMaster] isBlock] ? $face_limit : $cell_limit}]
    if {$slew <= $limit} continue
    dict set targets [$net getName] $iterm
    set worst [expr {max($worst, $slew)}]
    puts "route_eco_spacing: [get_full_name $pin] [format %.1f $slew] ps on [$net getName]"
}
utl::info FLW 881 "[dict size $targets] nets over [format %.0f $face_limit] ps at a partition pin or\
    [format %.0f $cell_limit] ps at a cell pin, worst [format %.1f $worst] ps."
if {![dict size $targets]} {
    orfs_write_db $::env(RESULTS_DIR)/5_3_spacing.odb
    exit
}

# Keep the long north-south runs off the thin layers
# Of the short top's pins over the limit, 21 ended a run of about 206 um on M3 or M5 in the spine, beside a
# partition row, where M3's resistance is 2.5 times M7's. Their capacity in the spine beside the rows is taken
# away for this route, so the rerouted nets cross the rows on M7.
source $::env(FASTROUTE_TCL)
source flow/sgm_top/route_layers.tcl
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
}
set row_gaps 0
dict for {span faces} $rows {
    lassign $span y0 y1
    set faces [lsort -integer -index 0 $faces]
    for {set index 1} {$index < [llength $faces]} {incr index} {
        set x0 [lindex $faces [expr {$index - 1}] 1]
        set x1 [lindex $faces $index 0]
        if {$x1 <= $x0} continue
        set box [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] \
            [ord::dbu_to_microns $y1]]
        foreach layer {M3 M5} {
            set_global_routing_region_adjustment $box -layer $layer -adjustment 0.9
        }
        incr row_gaps
    }
}
utl::info FLW 880 "$row_gaps spine sections beside partition rows keep a tenth of M3 and M5 for this route."

# Route the nets globally again
# The global router counts the kept wires as used tracks and routes only the nets without wires, so an
# incremental route is not needed. It does not carry the spacing rule: with the rule it dropped it from 327 of
# the short top's 518 nets in rounds of four minutes, and from 264 with the spine left as it is, and was
# stopped both times.
dict for {name iterm} $targets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
pin_access
global_route -allow_congestion -congestion_iterations $::env(TOP_GRT_PASSES) -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco_spacing.rpt

# Give the nets the wider M7 spacing for the detailed route
# M7 takes signal wires at 32 nm only. With 160 nm of spacing, two tracks stay empty on each side of a wire,
# and the coupling to each neighbour falls from 0.123 to 0.037 fF/um in the kit's extraction rules.
if {[$block findNonDefaultRule slew_spacing] eq "NULL"} {
    create_ndr -name slew_spacing -width {M7 0.032} -spacing {M7 0.160}
}
set rule [$block findNonDefaultRule slew_spacing]
dict for {name iterm} $targets {
    [$block findNet $name] setNonDefaultRule $rule
}
source flow/sgm_top/route_layers_restore.tcl

# Route only the rerouted nets, among the kept wires
# Every net's guides are kept aside first, so that the nets of a violation that is left can be routed again.
set guides [dict create]
set relaxed_rules [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set kept {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested]]
    }
    dict set guides $name $kept
    if {[dict exists $targets $name]} continue
    $net clearGuides
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set relaxed_rules $name [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
utl::info FLW 879 "[dict size $relaxed_rules] kept nets held to the LEF's spacing in this route."

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set drc_report $::env(REPORTS_DIR)/5_3_route_eco_spacing_drc.rpt
log_cmd detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
set violations [detailed_route_num_drvs]

# Route the nets of the violations that are left again, from their own guides
# A net that the first route did not touch has no guides and keeps its wires, so the router could not move it
# where a rerouted net met it.
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [$net getName]
        }
    }
    set names [lsort -unique $names]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            $net clearGuides
        }
    }
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach guide [dict get $guides $name] {
            lassign $guide layer via_layer x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
    }
    utl::info FLW 876 "Round $round: $violations violations left; [llength $names] nets routed again: $names."
    log_cmd detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
    set violations [detailed_route_num_drvs]
}
dict for {name rule_kept} $relaxed_rules {
    [$block findNet $name] setNonDefaultRule $rule_kept
}
orfs_write_db $::env(RESULTS_DIR)/5_3_spacing.odb
if {![design_is_routed -verbose]} {
    utl::error FLW 878 "The spacing route left unrouted nets."
}
utl::info FLW 877 "The spacing route of [dict size $targets] nets left $violations detailed-route violations\
    ($drc_report), in [expr {[clock seconds] - $start}] s."

# Report slack and slew on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_spacing.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_spacing.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
