# sgm_top, mode func

# Clock
set clk_period 1111
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Hold test_mode low as in operation, so the clock mux passes clk and scan_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low as in operation, so the scan muxes and the clock gates' test enables drop out of the paths.
set_case_analysis 0 [get_ports scan_en]
# Hold scan_clk low: it is no clock in this mode, and the mux keeps it from every register.
set_case_analysis 0 [get_ports scan_clk]

# Scan links out of the partitions
# Each partition's scan_out is its chain's lockup latch ANDed with test_mode, so it is held low in this mode. The
# partition's timing view keeps the latch's falling-edge arc whatever test_mode is, which would time every link to
# the next chain stage as a half-cycle path of clk. Mode shift times these links at scan_clk, and the four-state
# testbench checks that every partition's scan_out stays low while test_mode is low.
set_false_path -through [get_pins u_face*/scan_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# Set sgm_views to 1 before reading this file to write a timing model. write_timing_model counts the clock port's
# driver into every arc, and it takes the port loads off while it times. A load on an input port also keeps the
# timer from the wire between the pin and its first cell, so the view script's timing of the inputs would miss
# that wire where write_timing_model includes it.
if {!([info exists ::sgm_views] && $::sgm_views)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_load 3 [get_ports {in_data_* in_valid_* in_ready_*}]
    set_load 10 [get_ports {out_data_* out_valid_* flag_*}]
    set_load 5 [get_ports {clk scan_clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]
}

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: the warp engine abuts
set beats [get_ports {in_data_* in_valid_*}]
set_input_delay {*}$outside -max 445 $beats
set_input_delay {*}$outside -min 0 $beats
set_output_delay {*}$outside -max 445 [get_ports in_ready_*]
set_output_delay {*}$outside -min 0 [get_ports in_ready_*]

# East edge: the depth writer sits across a channel
set_output_delay {*}$outside -max 555 [get_ports {out_data_* out_valid_*}]
set_output_delay {*}$outside -min 0 [get_ports {out_data_* out_valid_*}]

# South edge: flags
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports flag_*]
set_output_delay {*}$outside -min 0 [get_ports flag_*]

# North edge: scan data, budgeted in operation as the flags are
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
# No register takes scan_in while scan_en is low. The RTL reads scan_in only in the scan links, and sign-off's
# equivalence check, run with scan_en and test_mode low, finds both levels' netlists equal to it, so the setup
# paths from scan_in are false in this mode. Mode shift times them at scan_clk, and hold stays timed here.
set_false_path -setup -from [get_ports scan_in[*]]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Reset
# Bound rst_n to one clk period and drop its hold check: it is asserted asynchronously, and the synchronizers take its release.
# Its input delay counts from the clock edge, not from the tree's mean arrival, so that the bound, which ignores the
# clock latency at the synchronizers, does not take the tree's insertion delay off the wire from the pin.
set_input_delay -clock [get_clocks clk] 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
