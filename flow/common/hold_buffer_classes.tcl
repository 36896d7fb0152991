# Hold buffers by endpoint class

# Count the hold buffers of a database by what their chain drives and where the chain's data comes from. A
# chain is a run of hold buffers, each driving the next; its buffers are counted once, under the class of the
# pins at its end. The flow's hold repair names its cells hold<N>, the route ECO's too.
proc buffer_like {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_hold_buffer {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

# Class of a load pin at the end of a chain
proc load_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match "fakeram*" [$master getName]]} {
        return "SRAM input"
    }
    if {[$master isBlock]} {
        return "partition input"
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        return [expr {$pin eq "SI" ? "scan input of a register" : "register data input"}]
    }
    return "logic input"
}

# Endpoints behind a logic input: the register, SRAM and port pins that the gate's outputs reach through logic
proc endpoints_through_logic {iterm} {
    set classes {}
    set frontier [list [$iterm getInst]]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach inst $frontier {
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set class [load_class $load]
                    if {$class eq "logic input"} {
                        lappend next [$load getInst]
                    } else {
                        lappend classes $class
                    }
                }
                if {[llength [[$output getNet] getBTerms]]} {
                    lappend classes "output port"
                }
            }
        }
        set frontier $next
        if {[dict size $seen] > 200} break
    }
    if {[llength $frontier]} {
        lappend classes "deeper logic"
    }
    return [lsort -unique $classes]
}

# Source of a chain: the first driver upstream that is not a buffer or inverter
proc source_class {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            return "input port"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {![buffer_like $inst]} {
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                return [expr {[string match "fakeram*" $master] ? "SRAM output" : "partition output"}]
            }
            return [expr {[regexp {^(DFF|SDF|DLL)} $master] ? "register" : "logic"}]
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return "logic"
        }
        set net $input
    }
    return "logic"
}

proc report_hold_buffer_classes {report_file} {
    set block [ord::get_db_block]
    set counts [dict create]
    set total 0
    foreach inst [$block getInsts] {
        if {![is_hold_buffer $inst]} continue
        incr total
        # Start at the head of a chain only
        set input_net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input_net [$iterm getNet]
            }
        }
        if {$input_net eq ""} continue
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} continue

        # Walk the chain to its loads
        set length 0
        set loads {}
        set frontier [list $inst]
        while {[llength $frontier]} {
            set next {}
            foreach buffer $frontier {
                incr length
                foreach iterm [$buffer getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                    set net [$iterm getNet]
                    foreach load [$net getITerms] {
                        if {[$load getInst] eq $buffer || ![$load isInputSignal]} continue
                        if {[is_hold_buffer [$load getInst]]} {
                            lappend next [$load getInst]
                        } elseif {[load_class $load] eq "logic input"} {
                            foreach class [endpoints_through_logic $load] {
                                lappend loads "$class through logic"
                            }
                        } else {
                            lappend loads [load_class $load]
                        }
                    }
                    foreach bterm [$net getBTerms] {
                        lappend loads "output port"
                    }
                }
            }
            set frontier $next
        }
        set loads [lsort -unique $loads]
        set load [join $loads " + "]
        set key [list $load [source_class $input_net]]
        dict incr counts $key $length
    }

    set out [open $report_file w]
    puts $out [format "%-64s %-18s %8s" "chain ends at" "data from" "buffers"]
    set counted 0
    foreach {key count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
        lassign $key load source
        puts $out [format "%-64s %-18s %8d" $load $source $count]
        incr counted $count
    }
    puts $out [format "%-83s %8d" "all hold buffers" $total]
    close $out
    if {$counted != $total} {
        utl::error FLW 930 "Hold buffer classes count $counted of $total buffers; a chain was missed or counted twice."
    }
    utl::info FLW 931 "Hold buffers by class: $total in all ($report_file)."
}

# Read the database and write the report
read_db $::env(HOLD_DB)
report_hold_buffer_classes $::env(HOLD_REPORT)
