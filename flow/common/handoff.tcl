# Hand-off views of one level

# Run by the handoff targets through the flow's run target, once for each corner (HANDOFF_CORNER) and once for
# each mode's constraints (HANDOFF_MODE), every one in a session of its own, so that no view sees two corners.
set design $::env(DESIGN_NAME)
set database $::env(HANDOFF_DB)
set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]

# Liberty of the corner
# The partition adds its SRAMs, which have only a typical view. The top adds the partition view of the same corner.
set corner_libs [dict create slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES)]
if {![dict exists $corner_libs $corner]} {
    utl::error FLW 950 "Unknown hand-off corner $corner, expected slow, fast or typical."
}
set libraries [dict get $corner_libs $corner]
if {$design eq "sgm_top"} {
    lappend libraries $::env(FACE_VIEWS)/sgm_face_$corner.lib
} else {
    lappend libraries {*}$::env(ADDITIONAL_LIBS)
}
foreach file [concat [list $database] $libraries] {
    if {![file readable $file]} {
        utl::error FLW 951 "Hand-off input $file is missing."
    }
}

# Load the level
# The kit's Liberty has timing groups on output pins that OpenSTA skips, with a warning for each.
suppress_message STA 1212
puts "handoff: $design, corner $corner[expr {$mode ne "" ? ", mode $mode" : ""}], from $database"
read_db $database
foreach library $libraries {
    read_liberty $library
}

# Write the constraints of one mode
# They are read with the extracted wires of the slow corner and written back with every reference pin resolved,
# so the file needs neither the project's SDC helpers nor the tree measurement.
if {$mode ne ""} {
    read_spef $out/$design.slow.spef
    set ::clock_tree_built 1
    read_sdc constraints/$design.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/$design.$mode.sdc
    puts "handoff: wrote $out/$design.$mode.sdc"
    exit
}

# Extract the wires as the flow's final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.$corner.spef
file delete $design.totCap
read_spef $out/$design.$corner.spef
puts "handoff: wrote $out/$design.$corner.spef"

# Write the netlist and the abstract once, with the slow corner
if {$corner eq "slow"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set type [$master getType]
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
            }
            if {[string match ENDCAP* $type] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
                || (!$signal && ![llength [get_lib_cells -quiet */[$master getName]]])} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$design.v
    puts "handoff: wrote $out/$design.v without [llength $physical] physical-only masters"

    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    set lef [open $out/$design.lef]
    set text [read $lef]
    close $lef
    set signals 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    set written [regexp -all -line {^  PIN } $text]
    foreach supply {VDD VSS} {
        if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> body] || ![regexp {USE (POWER|GROUND)} $body]} {
            utl::error FLW 952 "The abstract $out/$design.lef has no $supply supply pin."
        }
    }
    if {$written != $signals + 2} {
        utl::error FLW 953 "The abstract $out/$design.lef has $written pins, the database $signals signal pins and two supplies."
    }
    puts "handoff: wrote $out/$design.lef with $written pins"
}

# Write the timing model
# The SDC leaves out the input drivers and the port loads when sgm_views is set, because write_timing_model
# would count the clock port's driver into every arc and times without the loads. test_mode is left free, so that each scan_out keeps its arc for the next level's
# shift mode, as in the partition views.
set ::sgm_views 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# Every data input is budgeted at 200 ps of slew, as the partition views are.
source flow/common/timing_view.tcl
set limited [write_budgeted_model ${design}_$corner $design $out/${design}_$corner.lib 200]
puts "handoff: wrote $out/${design}_$corner.lib, $limited inputs limited to 200 ps of slew"
