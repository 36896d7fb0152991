# Timing view with an input slew budget

# The view's setup and hold values are single numbers, taken at the input slew of the session that writes
# them. Without one they assume a step at every pin, and flat timing read the partition's broadcast inputs up to
# 91 ps worse than the view did (runs/top_route.rst, fifth pass); 320 ps of slew at the pin cost cfg_addr[1]
# 65 ps of setup inside the partition. Setup is therefore taken at the slew budget of the inputs, which the
# Liberty also states as each input's max_transition, so that the next level's repair and sign-off hold its nets
# to it. Hold is taken at a step, which gives the shortest delay.
#
# write_timing_model leaves out set_timing_derate, so each input's setup and hold values lack the 5% OCV on the
# clock tree and data path inside the level (14.7 ps of hold at the full partition's pix_data[0] at FF, which
# the top then missed in flat timing). Every data input's values are therefore timed again with the derates
# and written into the view (derated_constraints below). Any value that reads apart from the model's without
# the derates stops the script, because it was then not timed as write_timing_model times it. The session's SDC
# must therefore leave out the port loads, which write_timing_model takes off: with a load on an input port the
# timer leaves out the wire from the pin, and every input of the top read up to 1.5 ps apart.
proc write_budgeted_model {library cell path slew_budget} {
    set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
    set_input_transition -max $slew_budget $data_inputs
    set_input_transition -min 0 $data_inputs
    write_timing_model -library_name $library -cell_name $cell $path
    lassign [derated_constraints $data_inputs] derated plain

    # State the budget on every data input
    set handle [open $path]
    set text [read $handle]
    close $handle
    set limited 0
    set retimed 0
    set apart {}
    set tolerance 0.01
    set deviation 0.0
    set lines {}
    set pin_name {}
    set check {}
    set edge {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
            set check {}
        }
        regexp {^\s*timing_type : (\S+);} $line -> check
        regexp {^\s*(rise|fall)_constraint} $line -> edge

        # Put the derated value in place of the model's, after checking that the plain one equals it
        if {[regexp {^(setup|hold)_} $check] && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent value]} {
            if {![dict exists $derated $pin_name $check $edge] || ![string is double -strict $value]} {
                utl::error FLW 890 "The view's $check $edge value of $pin_name ($value) has no path timed again\
                    with the derates, or is not a single number."
            }
            set expected [dict get $plain $pin_name $check $edge]
            set deviation [expr {max($deviation, abs($value - $expected))}]
            if {abs($value - $expected) > $tolerance} {
                lappend apart [format "%s %s %s %.2f/%.2f" $pin_name $check $edge $value $expected]
            }
            set line [format {%svalues("%.5f");} $indent [dict get $derated $pin_name $check $edge]]
            incr retimed
        }
        lappend lines $line
        if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin_name ne "clk"} {
            lappend lines "${indent}max_transition : $slew_budget;"
            incr limited
        }
    }
    set expected_count 0
    dict for {pin_name checks} $derated {
        dict for {check edges} $checks {
            incr expected_count [dict size $edges]
        }
    }
    if {[llength $apart]} {
        utl::error FLW 891 [format "The view %s has %d of %d values more than %.2f ps apart from the same timing\
            without derates (model/timed), such as %s; the inputs were not timed as write_timing_model times them." \
            $path [llength $apart] $expected_count $tolerance [lrange $apart 0 2]]
    }
    if {$retimed != $expected_count} {
        utl::error FLW 892 "The view $path took $retimed of $expected_count derated setup and hold values; the Liberty\
            timing groups were not read."
    }
    utl::info FLW 893 [format "The view %s carries %d setup and hold values timed with the derates; without\
        derates they were within %.2f ps of the model's." $path $retimed $deviation]
    if {$limited < [llength $data_inputs] / 2} {
        utl::error FLW 923 "The view $path states the slew budget on $limited of [llength $data_inputs] data\
            inputs; the Liberty pin format was not read."
    }
    set handle [open $path w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
    return $limited
}

# Time every data input's setup and hold with and without the derates
# Each value is formed as write_timing_model forms it, from the path ends behind the input launched at the clock
# port's edge: setup is the data arrival less the capture clock's delay plus the setup time, and hold the
# capture clock's delay plus the hold time less the data arrival. The largest value over the path ends counts,
# for a rising and a falling input apart. The derates are removed for the second pass, whose values must equal
# write_timing_model's.
proc derated_constraints {data_inputs} {
    set_input_delay -clock [get_clocks clk] 0 $data_inputs
    set results {}
    foreach pass {derated plain} {
        if {$pass eq "plain"} {
            unset_timing_derate
        }
        set values [dict create]
        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach {check delay} {hold_rising min setup_rising max} {
                    set paths [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 1]
                    if {![llength $paths]} continue

                    # Take every endpoint of a set_max_delay bound
                    # The bound ignores the clock's delay, so its worst slack need not be the largest value.
                    if {[[lindex $paths 0] is_path_delay]} {
                        set paths [find_timing_paths -path_delay $delay -${edge}_from $port \
                            -group_path_count 10000 -endpoint_path_count 1]
                    }
                    set value {}
                    foreach path $paths {
                        if {[get_ports -quiet [get_full_name [get_property $path endpoint]]] ne ""} continue
                        set arrival [sta::time_sta_ui [$path data_arrival_time]]
                        set clock_delay [sta::time_sta_ui [$path target_clk_delay]]
                        set margin [sta::time_sta_ui [$path margin]]
                        set form [expr {$check eq "hold_rising" ? $clock_delay + $margin - $arrival \
                            : $arrival - $clock_delay + $margin}]
                        if {$value eq "" || $form > $value} {
                            set value $form
                        }
                    }
                    if {$value ne ""} {
                        dict set values $name $check $edge $value
                    }
                }
            }
        }
        puts "timing view: timed [dict size $values] inputs, $pass"
        lappend results $values
    }
    return $results
}
