# Route ECO of the top, changes

# The routed database is read afresh, so that the wires stay as the detailed router left them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Rename as the analysis session did, so that its instance names apply
source flow/sgm_top/unique_names.tcl

# Give the clock buffers their new flavours
set swaps $::env(RESULTS_DIR)/5_3_clock_swaps.tcl
if {![file exists $swaps]} {
    utl::error FLW 959 "No $swaps: run flow/sgm_top/route_eco.tcl first."
}
source $swaps

# Place the fill, as the flow's fill step does
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
