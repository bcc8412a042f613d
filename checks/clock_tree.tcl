set script_dir [file dirname [info script]]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set label $mode/$corner
set insertion_max {clk 600.0 axi_clk 715.0 scan_clk 600.0}
set expected_clocks(func) {clk axi_clk}
set expected_clocks(shift) {scan_clk}
set skew_max 100.0

source [file join [file dirname [info script]] result.tcl]

# Latency of a register's active edge, midway between early and late, in ps
proc latency {pin edge} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($late + $early) / 2.0}
}

if {[catch {
    source [file join $script_dir flat_design.tcl]

    # INSERTION DELAY AND SKEW
    # Registers are the kit's flops and latches at both levels. The stores'
    # clock pins are left out.
    set measured {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $insertion_max $name]} continue
        lappend measured $name
        set latencies {}
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
                if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
                lappend latencies [list [latency $pin $edge] [get_full_name $pin]]
            }
        }
        if {![llength $latencies]} {
            error "$name reaches no register"
        }
        set latencies [lsort -real -index 0 $latencies]
        lassign [lindex $latencies 0] earliest first
        lassign [lindex $latencies end] latest last
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
        set in_slices [llength [lsearch -all -glob [lmap entry $latencies {lindex $entry 1}] u_slice*]]
        set bound [dict get $insertion_max $name]
        result [expr {$latest <= $bound}] $label/insertion/$name \
            [format "latest %.1f ps at %s, mean %.1f ps, %d registers (%d in slices)" \
                 $latest $last $mean [llength $latencies] $in_slices] \
            "at most $bound ps"
        result [expr {$latest - $earliest <= $skew_max}] $label/skew/$name \
            [format "%.1f ps, earliest %.1f ps at %s" [expr {$latest - $earliest}] $earliest $first] \
            "at most $skew_max ps"
    }

    foreach name $expected_clocks($mode) {
        if {$name ni $measured} {
            error "the SDC of $mode defines no clock $name"
        }
    }

    # CLOCK SLEW
    # Judged only where the SDC limits it with set_max_transition -clock_path.
    set limit ""
    foreach file $sdc_files {
        set in [open $file]
        foreach line [split [read $in] \n] {
            if {![regexp {^\s*set_max_transition\M} $line] || ![string match *-clock_path* $line]} continue
            if {![regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s} $line -> value]} {
                error "$file: unparsed line: $line"
            }
            set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
        }
        close $in
    }
    if {$limit ne ""} {
        set worst 0.0
        set worst_pin ""
        set over 0
        set count 0
        foreach pin [get_pins -hierarchical *] {
            if {![sta::is_clock $pin]} continue
            incr count
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        result [expr {$count > 0 && !$over}] $label/clock_slew \
            [format "worst %.1f ps at %s, %d of %d clock pins over" $worst $worst_pin $over $count] \
            "at most $limit ps"
    } else {
        puts "NOTE $label/clock_slew: the SDC sets no set_max_transition -clock_path, so clock slew is not judged here"
    }
} message]} {
    result 0 $label/run $message "the check could not run"
}

if {$failures} {
    exit 1
}
