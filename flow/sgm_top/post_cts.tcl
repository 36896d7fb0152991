# After the clock tree of the top

# Balance the branches before the scan chains and timing repair
source flow/sgm_top/clock_balance.tcl
detailed_placement
report_branches "after the balance"

# Give far clock sinks buffers beside their leaf rather than behind it
# The top's registers are balanced to the partitions within a few ps, and a buffer behind a leaf made its
# sinks up to 80 ps late.
set ::clock_slew_beside_leaf 1

# Move repair and hold buffers into the channels where their connections turn before each legalization
source flow/sgm_top/channel_snap.tcl
set ::pre_legalize {snap_to_channels "after timing repair"}
source flow/common/post_cts.tcl
report_channel_detours "after the tree and timing repair"

# Estimate the wires again for the reports
# The channel moves before the last legalization leave the estimates of the moved cells' wires stale, and the
# shared script's last report then read -310 ps where a fresh estimate of the same database read +32.7 ps.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Report the tree after timing repair
report_branches "after timing repair"
report_clock_skew -setup
report_clock_skew -hold
report_tns
