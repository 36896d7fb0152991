# After the clock tree

set block [ord::get_db_block]

# A level may move cells ahead of each legalization here by setting ::pre_legalize to a script.
proc run_pre_legalize {} {
    if {[info exists ::pre_legalize]} {
        uplevel #0 $::pre_legalize
    }
}
if {![info exists ::sram_clock_pins]} {
    set ::sram_clock_pins {}
}

# Find whether a clock gate stands anywhere between a leaf net and the root
proc clock_gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} { return 1 }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} { return 0 }
        set net $input
    }
    return 0
}

# Trim the balancing delay of the ungated register tree
# The tree builder delays the root of the ungated registers' tree (clk_regs) by a chain of buffers to meet its
# estimate of the gated branches, and overshoots. Remove as many of those buffers as bring the mean arrival of
# the ungated registers nearest to 20 ps ahead of the gated ones. The ungated tree holds the port registers and
# feeds the SRAMs, whose 50 ps input hold time favours an early clock.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}
set register_root [$block findNet clk_regs]
if {$register_root ne "NULL"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set gated_pins {}
    set free_pins {}
    set gated_cache [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set clock_net [[sta::sta_to_db_pin $pin] getNet]
        if {![dict exists $gated_cache $clock_net]} {
            dict set gated_cache $clock_net [clock_gated $clock_net]
        }
        if {[dict get $gated_cache $clock_net]} { lappend gated_pins $pin } else { lappend free_pins $pin }
    }
    set gated_mean [mean_arrival $gated_pins]
    set free_mean [mean_arrival $free_pins]

    # Collect the delay chain above the root, nearest first
    set chain {}
    set net $register_root
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        if {[string match delaybuf_* [$driver getName]]} { lappend chain $driver }
        set net [[$driver findITerm A] getNet]
    }
    set step [expr {[llength $chain] ? ($free_mean - $gated_mean + 20.0) / 35.0 : 0}]
    set remove [expr {max(0, min([llength $chain], int(round($step))))}]
    utl::info FLW 953 [format "Ungated registers %.1f ps, gated %.1f ps: removing %d of %d delay buffers above clk_regs." \
        $free_mean $gated_mean $remove [llength $chain]]

    # Bypass each removed buffer: its loads move to its input net
    foreach buffer [lrange $chain 0 [expr {$remove - 1}]] {
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# Hang each SRAM on the register tree
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net above the leaf of the
# nearest register that is clocked without a clock gate. The SRAM then sees about the insertion delay of the
# registers around it, and its large pin and wire stay off the tree's upper nets.
set leaf_flops {}
set leaf_gated [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    if {![dict exists $leaf_gated $clock_net]} {
        dict set leaf_gated $clock_net [clock_gated $clock_net]
    }
    if {[dict get $leaf_gated $clock_net]} continue
    lassign [$inst getLocation] x y
    lappend leaf_flops [list $x $y $clock_net]
}
if {[llength $::sram_clock_pins] && ![llength $leaf_flops]} {
    utl::error FLW 951 "No register on an ungated leaf of the clock tree."
}
foreach entry $::sram_clock_pins {
    lassign $entry name original_net
    set clock_pin [[$block findInst $name] findITerm clk]
    lassign [$clock_pin getAvgXY] found x y
    set best {}
    foreach flop $leaf_flops {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    set leaf [lindex $best 1]
    set parent NULL
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set parent [[[$iterm getInst] findITerm A] getNet]
        }
    }
    if {$parent eq "NULL"} {
        set parent $leaf
    }
    regsub -all {/} "${name}_clock" {_} net_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] "${net_name}_buffer"]
    set sram_net [odb::dbNet_create $block $net_name]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $sram_net
    $clock_pin connect $sram_net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 952 [format "%s on a buffer from %s, %.1f um from its register" $name [$parent getName] \
        [ord::dbu_to_microns [lindex $best 0]]]
}

# Stitch the scan chains along the leaves of the tree
source flow/common/scan_stitch.tcl

# Buffer the scan enable and the test mode
# Case analysis holds scan_en and test_mode constant in both modes, so timing repair leaves their fanout
# (every scan flop, every scan output gate) unbuffered. Lift it for one design repair, which builds their
# buffer trees, and repair the clock nets that the SRAM buffers and the lockup latches joined.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_clock_nets

# Buffer clock sinks whose slew is over the limit
# Sign-off holds clock pins to 60 ps of slew at the typical corner, and the slow corner reads 1.4 to 1.5 times
# the typical slew on these nets, so sinks over 75 ps at the slow corner get a buffer of their own.
# A level may set CLOCK_SLEW_REPAIR_PS lower, where sign-off still read a sink over the limit.
source flow/common/clock_slew.tcl
set clock_slew_limit [expr {[env_var_exists_and_non_empty CLOCK_SLEW_REPAIR_PS] ? $::env(CLOCK_SLEW_REPAIR_PS) : 75}]
set clock_slew_group 20
repair_clock_sink_slew $clock_slew_limit $clock_slew_group

# Bring lagging port registers nearer the mean arrival
# Only a level that sets PORT_SKEW_REPAIR_PS does this (flow/common/port_register_skew.tcl).
if {[env_var_exists_and_non_empty PORT_SKEW_REPAIR_PS]} {
    source flow/common/port_register_skew.tcl
    repair_port_register_skew $::env(PORT_SKEW_REPAIR_PS)
}

# Read the port budgets again against the built tree
set ::clock_tree_built 1
source $::env(SGM_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair timing and legalize
# Legalizing after the hold buffers moves some registers away from their leaf buffers, so the clock nets
# are repaired once more.
# A level may add arguments to the repair by setting ::repair_timing_args.
if {![info exists ::repair_timing_args]} {
    set ::repair_timing_args {}
}
repair_timing_helper {*}$::repair_timing_args
run_pre_legalize
detailed_placement
repair_clock_nets
if {[repair_clock_sink_slew $clock_slew_limit $clock_slew_group]} {
    repair_timing_helper {*}$::repair_timing_args
}
# The repairs since the first port register round can move port registers from the mean again.
if {[env_var_exists_and_non_empty PORT_SKEW_REPAIR_PS] && [repair_port_register_skew $::env(PORT_SKEW_REPAIR_PS)]} {
    repair_timing_helper {*}$::repair_timing_args
}
run_pre_legalize
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
