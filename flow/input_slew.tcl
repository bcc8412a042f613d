# INPUT SLEW LIMIT
# The timing model states no slew limit on the inputs, so neither the
# repairs nor the sign-off of the level above would judge the edge that its
# net brings to a pin: clean build 4 had 472 ps at SS behind the slice's
# cfg_rank[4], read only by flat timing. Every input gets 300 ps, the kit's
# 320 ps on the cells behind the pins less a margin for the level's own
# wire, which is checked here. Call it after the model is written, since it
# sets the input transition.
set input_slew_limit 300.0

proc limit_input_slew {lib_file} {
    set input_limit $::input_slew_limit
    set cell_limit 320.0
    set_input_transition $input_limit [all_inputs]
    set worst_gain 0.0
    foreach port [all_inputs] {
        set net [get_nets -quiet [get_full_name $port]]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
            set worst_gain [expr {max($worst_gain, $slew - $input_limit)}]
            if {$slew > $cell_limit} {
                flow_error "[get_full_name $load] reads $slew ps behind [get_full_name $port] at $input_limit ps"
            }
        }
    }
    puts [format "input slew limit %.0f ps, the wire behind a pin adds at most %.1f ps" $input_limit $worst_gain]

    set in [open $lib_file]
    set text [read $in]
    close $in
    set limited [regsub -all {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : input;\n)} $text \
                     "\\1\\2  max_transition : [format %.1f $input_limit];\n" text]
    if {$limited < [llength [all_inputs]]} {
        flow_error "$lib_file: $limited input pins limited for [llength [all_inputs]] inputs"
    }
    set out [open $lib_file w]
    puts -nonewline $out $text
    close $out
}
