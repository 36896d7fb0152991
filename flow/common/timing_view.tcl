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
# and written into the view (derated_constraints below).
proc write_budgeted_model {library cell path slew_budget} {
    set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
    set_input_transition -max $slew_budget $data_inputs
    set_input_transition -min 0 $data_inputs
    write_timing_model -library_name $library -cell_name $cell $path
    lassign [derated_constraints $data_inputs] derated plain excepted

    # State the budget on every data input
    set handle [open $path]
    set text [read $handle]
    close $handle
    set limited 0
    set retimed 0
    set kept 0
    set apart {}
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
        if {[regexp {^(setup|hold)_} $check] && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent value]
            && ![dict exists $derated $pin_name $check $edge] && [dict exists $excepted $pin_name $check $edge]} {
            incr kept
        } elseif {[regexp {^(setup|hold)_} $check] && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent value]} {
            if {![dict exists $derated $pin_name $check $edge] || ![string is double -strict $value]} {
                utl::error FLW 890 "The view's $check $edge value of $pin_name ($value) has no path timed again\
                    with the derates, or is not a single number."
            }
            set expected [dict get $plain $pin_name $check $edge]
            if {abs($value - $expected) > 2.0} {
                lappend apart [format "%s %s %s %.2f/%.2f" $pin_name $check $edge $value $expected]
            } else {
                set deviation [expr {max($deviation, abs($value - $expected))}]
                set line [format {%svalues("%.5f");} $indent [dict get $derated $pin_name $check $edge]]
                incr retimed
            }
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
    # Keep the model's value where the timing without derates reads more than 2 ps apart from it
    # On the top, the hold of in_valid_5 read 1.3 ps (full) and 3.6 ps (short) apart; more than one value in a
    # hundred apart means that the inputs were not timed as write_timing_model times them.
    if {[llength $apart] > $expected_count / 100} {
        utl::error FLW 891 "The view $path has [llength $apart] of $expected_count values more than 2 ps apart from\
            the same timing without derates, such as [lrange $apart 0 2]; the inputs were not timed as\
            write_timing_model times them."
    }
    foreach entry $apart {
        utl::warn FLW 897 "Kept as written, 2 ps apart from the timing without derates (model/timed): $entry"
    }
    if {$retimed + [llength $apart] != $expected_count} {
        utl::error FLW 892 "The view $path took $retimed of $expected_count derated setup and hold values; the Liberty\
            timing groups were not read."
    }
    utl::info FLW 893 [format "The view %s carries %d setup and hold values timed with the derates; without\
        derates they were within %.2f ps of the model's. %d values under a timing exception are kept as written." \
        $path $retimed $deviation $kept]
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
# An input launched at the clock port's edge with no delay and no uncertainty gives the view's values: hold is
# the negative of the hold slack, and setup the period less the setup slack. The worst register behind each
# input counts, for a rising and a falling input apart. The derates are removed for the second pass, whose
# values must equal write_timing_model's within 2 ps, or the value keeps the model's. An input whose worst path is no setup or hold check (a
# bound by set_max_delay, or a false path) keeps the model's values, since they are not of this form.
proc derated_constraints {data_inputs} {
    set clock [get_clocks clk]
    set period [get_property $clock period]
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
    set_input_delay -clock $clock 0 $data_inputs
    set results {}
    foreach pass {derated plain} {
        if {$pass eq "plain"} {
            unset_timing_derate
        }
        set values [dict create]
        set excepted [dict create]
        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach {check delay} {hold_rising min setup_rising max} {
                    set path [lindex [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 1] 0]
                    if {$path eq "" || ![$path is_check]} {
                        dict set excepted $name $check $edge 1
                        continue
                    }
                    set endpoint [get_full_name [get_property $path endpoint]]
                    if {[get_ports -quiet $endpoint] ne ""} continue
                    set slack [get_property $path slack]
                    dict set values $name $check $edge [expr {$check eq "hold_rising" ? -$slack : $period - $slack}]
                }
            }
        }
        puts "timing view: timed [dict size $values] inputs, $pass"
        lappend results $values
    }
    lappend results $excepted
    return $results
}
