# Route ECO of the top, analysis

# This session finds the clock buffers' new flavours on extracted wires and writes them as commands, which
# route_eco_apply.tcl carries out on a fresh copy of the routed database. Extraction orders each net's wires
# and drops the detailed router's patches, so a database written after it had 14,941 M2 minimum-area
# violations that the router's own had not.
#
# Hold buffers are not added here, only flavours. A repair on extracted wires of the fifth pass added 3,199 buffers
# for the fast corner, and the detailed route of the 5,317 nets that they touched counted 74,051 violations a
# tenth of the way through its first pass (runs/top_route.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Give every instance a name that no net has
# A SPEF names a net's inner nodes net:index and a cell's pins instance:pin, so where a clock buffer shares its
# net's name the reader takes the nodes for pins, finds none, and drops the net's parasitics (STA-1652).
source flow/sgm_top/unique_names.tcl

# Extract the routed wires for both corners
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_route_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_route_eco.spef
}

# Balance the clock branches on the extracted wires
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
source flow/sgm_top/clock_vt_balance.tcl

# Read the port budgets again on the balanced tree
# The stage's SDC keeps the reference registers that were nearest the mean clock arrival at the global route.
# The balance moves the register groups by up to 97 ps, so those budgets went stale: this session read the
# input port registers of faces 2 and 3 at -10.4 ps of hold, where sign-off, which picks its references on
# the final tree, read them met (thirteenth pass, runs/top_route.rst). Each port delay of the SDC replaces
# the stage's one.
set ::clock_tree_built 1
source $::env(SGM_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Sharpen the clock pins over the slew limit by flavour
source flow/sgm_top/hold_flavours.tcl
repair_clock_slew_flavours $::env(ECO_CLOCK_SLEW_PS)

# Mend the last setup misses at the slow corner by flavour
repair_setup_flavours $::env(ECO_SETUP_FLAVOUR_MARGIN) $::env(ECO_SETUP_HOLD_GUARD)

# Mend the last hold misses at the fast corner by flavour
repair_hold_flavours $::env(ECO_HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SETUP_GUARD)

# Mend what is left by the launching register's flavour
repair_hold_launch_flavours $::env(ECO_HOLD_SLACK_MARGIN) $::env(ECO_LAUNCH_SETUP_GUARD)

# Write the new flavours for the second session
set swaps [open $::env(RESULTS_DIR)/5_3_clock_swaps.tcl w]
puts $swaps "# Clock buffer flavours from flow/sgm_top/route_eco.tcl, generated; do not edit"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
        puts $swaps [list replace_cell [$inst getName] $master]
        incr count
    }
}
close $swaps
utl::info FLW 973 "Wrote $count new flavours of clock buffers and hold path cells to $::env(RESULTS_DIR)/5_3_clock_swaps.tcl."
