set script_dir [file dirname [info script]]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set label $mode/$corner
set path_count 5

source [file join [file dirname [info script]] result.tcl]

proc describe {path} {
    format "%.1f ps, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

if {[catch {
    source [file join $script_dir flat_design.tcl]

    # WHOLE ENGINE
    foreach {side name} {max setup min hold} {
        set worst [sta::worst_slack -$side]
        set total [sta::total_negative_slack -$side]
        if {![string is double -strict $worst]} {
            error "no $name slack"
        }
        result [expr {$worst >= 0.0}] $label/$name \
            [format "worst %.1f ps, total negative %.1f ps" $worst $total] "worst at least 0 ps"
    }

    # SLEW
    # Every pin of both levels against its Liberty limit. The top's sign-off
    # reads the slice as its view, which states no limit on the slice's
    # inputs, so a slow edge that a top net brings to a slice pin reaches the
    # cells behind that pin unjudged there.
    set over [sta::max_slew_violation_count]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
            set worst [format "worst %s ps at %s (limit %s ps)" $slew $pin $limit]
            break
        }
    }
    if {$over > 0 && $worst eq ""} {
        error "$over pins over the slew limit, and the report names none"
    }
    result [expr {$over == 0}] $label/slew \
        [expr {$over ? "$over pins over Liberty's limit, $worst" : "no pin over Liberty's limit"}] \
        "no pin over its limit"

    # ACROSS THE SLICE BOUNDARY
    # A path crosses the boundary when it passes a load of a slice port on
    # the far side: inside the slice for an input, in the top for an output.
    set crossing {}
    foreach pin [get_pins -of_objects [get_cells $slices]] {
        if {[get_property $pin direction] eq "input"} {
            set net [get_nets -quiet [get_full_name $pin]]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        foreach load [get_pins -quiet -of_objects $net] {
            if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
                lappend crossing $load
            }
        }
    }
    if {![llength $crossing]} {
        error "no load found across the slice boundary"
    }
    foreach {side name} {max setup min hold} {
        set paths [find_timing_paths -through $crossing -path_delay $side \
                       -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "no $name path crosses the slice boundary"
        }
        set worst [lindex $paths 0]
        result [expr {[get_property $worst slack] >= 0.0}] $label/boundary_$name \
            [describe $worst] "worst at least 0 ps"
        foreach path [lrange $paths 1 end] {
            puts "     $label/boundary_$name [describe $path]"
        }
    }
} message]} {
    result 0 $label/run $message "the check could not run"
}

if {$failures} {
    exit 1
}
