# After the clock tree of the top

# Balance the branches before the scan chains and timing repair
source flow/sgm_top/clock_balance.tcl
detailed_placement
report_branches "after the balance"
