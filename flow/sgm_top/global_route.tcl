# Global route of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Keep every other M7 track, for the spacing of the runs over the partition rows
if {$::env(TOP_M7_EVERY_OTHER_TRACK)} {
    source flow/sgm_top/m7_tracks.tcl
}

# Put a repeater in every gap that a net crosses
# The channel moves after the tree treat a chain of repeaters as single cells and gather them beside their
# driver (runs/top_route.rst, seventh pass), so the repeaters of nets over the partition rows are placed here, in
# the channels and margins, at the reach of the specification's section on repeater reach.
source flow/sgm_top/channel_repeaters.tcl

# Leave the repeaters to the repairs
# The script marks them dont_touch while it places them; kept so, they stopped design repair (RSZ-3006 on a
# repeater's output net) and the driver upsizing (ODB-0368) on the eighth pass's global route.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "channel_repeater_*" [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# Route up to M8 with M8 emptied
source flow/sgm_top/route_layers.tcl

# Keep the routes from the partitions' side pins on M4
source flow/sgm_top/side_pin_routes.tcl
block_side_edge_m7

# Route globally
# The route may finish congested, so that the run reaches the detailed router, which reports what is left.
pin_access
foreach old_report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    file delete $old_report
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_iterations $::env(TOP_GRT_PASSES) \
    -verbose -allow_congestion

# Report timing on the global route
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Balance the clock branches again on the router's wires
set ::clock_balance_estimate global_routing
source flow/sgm_top/clock_balance.tcl
report_branches "after the balance on the global route"
estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global route
# As in the flow's own stage: design repair, then timing repair, each followed by legalization and an
# incremental route of the nets that moved. The cells that the repairs add are moved into the channels where
# their connections turn before each legalization (flow/sgm_top/channel_snap.tcl). TOP_GRT_REPAIR = 0 skips
# this, for a trial whose route is still congested.
if {$::env(TOP_GRT_REPAIR)} {
    source flow/sgm_top/channel_snap.tcl
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
    # Aim 20% below the slew and capacitance limits on the router's wires, as the partition does: sign-off read
    # 368 pins over the slew limit on the fifth pass, where repair had aimed at the limit itself. The margin is
    # set here only, because with it the tree's clock-net repair spread the register groups by up to 40 ps and
    # hold repair after the tree ran out of buffers (eighth pass, first try).
    set ::env(SLEW_MARGIN) 20
    set ::env(CAP_MARGIN) 20
    # A repair that stops leaves the route as it is, with a warning that the run record has to carry.
    if {[catch {repair_design_helper} message]} {
        utl::warn FLW 990 "Design repair on the global route stopped: $message"
    }
    global_route -start_incremental
    snap_to_channels "after design repair on the global route"
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

    # Repair hold at the partition inputs with 35 ps more margin
    # The route ECO slows early branches by threshold voltage, and an RVT buffer is 1.7 times as slow at SS as
    # at FF where the partition's own tree is 1.4 times. Registers balanced at SS then launched up to 40 ps early
    # at FF into the partitions (runs/top_route.rst, fifth pass). Only delay on the data paths, added before the
    # detailed route, mends that. The pin uncertainty replaces the SDC's 8 ps there, and is taken off again
    # before the SDC is written.
    set face_clock_pins [get_pins u_face*/clk]
    set_clock_uncertainty -hold 43 $face_clock_pins
    estimate_parasitics -global_routing
    report_worst_slack -min
    if {[catch {repair_timing_helper} message]} {
        utl::warn FLW 991 "Timing repair on the global route stopped: $message"
    }
    unset_clock_uncertainty -hold $face_clock_pins
    global_route -start_incremental
    snap_to_channels "after timing repair on the global route"
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

    # Upsize the drivers that the moves left with long wires
    estimate_parasitics -global_routing
    global_route -start_incremental
    upsize_slew_drivers "after the channel moves"
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_upsize.rpt

    # Split the long runs that upsizing left over the target
    estimate_parasitics -global_routing
    global_route -start_incremental
    split_long_runs "after the upsizing"
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_split.rpt
    estimate_parasitics -global_routing
    global_route -start_incremental
    upsize_slew_drivers "after the split"
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_split.rpt
    check_placement -verbose
    report_channel_detours "after repair on the global route"

    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# Report the channels' usage and stop on overflow
# The detailed router turns every overflowed gcell into shorts that it may not clear, so the stage fails on
# overflow unless TOP_GRT_ALLOW_OVERFLOW is 1, for a trial that goes on to see where the router ends. The
# floorplan plans each channel at about 80% of its usable tracks, and a channel over that is reported.
source flow/sgm_top/channel_usage.tcl
set last_congestion [expr {$::env(TOP_GRT_REPAIR) ? "congestion_post_split.rpt" : "congestion.rpt"}]
lassign [report_channel_usage $::env(REPORTS_DIR)/channel_usage_grt.rpt \
    [list $::env(REPORTS_DIR)/$last_congestion] 80.0] overflow full
puts "global route: overflow $overflow, channels over 80% of their usable tracks: [join $full {, }]"
if {[llength $full]} {
    utl::warn FLW 999 "Channels over 80% of their usable tracks after the global route: [join $full {, }]."
}
if {$overflow > 0 && !$::env(TOP_GRT_ALLOW_OVERFLOW)} {
    # Keep the routed database under another name, for the congestion map and the next fix
    write_guides $::env(RESULTS_DIR)/route_overflow.guide
    source flow/sgm_top/route_layers_restore.tcl
    write_db $::env(RESULTS_DIR)/5_1_grt_overflow.odb
    utl::error FLW 998 "Global route of the top ends with overflow $overflow\
        ($::env(REPORTS_DIR)/$last_congestion, $::env(REPORTS_DIR)/channel_usage_grt.rpt)."
}

# Hand the guides to the detailed router with M7 on top again
straighten_level_crossings
write_guides $::env(RESULTS_DIR)/route.guide
source flow/sgm_top/route_layers_restore.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
