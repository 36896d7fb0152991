# Route ECO of the top

# Hold is not repaired here. A repair on extracted wires of the previous routed top added 3,199 buffers for the
# fast corner, and the detailed route of the 5,317 nets that they touched counted 74,051 violations a tenth
# of the way through its first pass (runs/top_route.rst).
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
source flow/sgm_top/clock_vt_balance.tcl

# Place the fill, as the flow's fill step does
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
