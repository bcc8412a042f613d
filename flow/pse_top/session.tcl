set top_flow_dir [file dirname [file normalize [info script]]]

# Internal clock latency of the slice, midway between the view's shortest
# and longest clock tree path, in ps
proc slice_clock_latency {corner} {
    set in [open [slice_liberty $corner]]
    set text [read $in]
    close $in
    set values {}
    foreach kind {min max} {
        set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\)}
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            flow_error "no ${kind}_clock_tree_path in [slice_liberty $corner]"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# The top is built without SLVT, which keeps the engine's SLVT share down.
proc top_dont_use {} {
    concat $::env(FLOW_DONT_USE) *_ASAP7_75t_SL
}

proc set_top_dont_use {} {
    set_dont_use [top_dont_use]
}

# A step of a stage in an openroad session of its own, with settings
# passed as environment variables
proc run_session {script log settings} {
    global build_dir
    dict for {name value} $settings {
        set ::env($name) $value
    }
    set log [file join $build_dir logs $log.log]
    if {[catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] -log $log \
            [file join $::top_flow_dir $script] >@ stdout 2>@ stderr}]} {
        flow_error "$script failed, see $log"
    }
}

# Extraction of a database into a SPEF, in a session that writes no database
proc extract_session {odb spef log} {
    run_session ../extract.tcl $log [dict create FLOW_EXTRACT_DB $odb FLOW_EXTRACT_SPEF $spef]
}

# Timing repair at one corner and mode. The step reads the database named
# from and writes the one named to.
proc run_repair {from to corner parasitics mode} {
    run_session repair.tcl repair_$to [dict create FLOW_REPAIR_FROM $from FLOW_REPAIR_TO $to \
        FLOW_CORNER $corner FLOW_PARASITICS $parasitics FLOW_MODE $mode]
}

# The four post-route timing rounds, from a stage into PREFIX_ff_func,
# PREFIX_ff_shift, PREFIX_ss_shift and PREFIX_ss_func
proc run_rounds {from prefix {script eco_round.tcl}} {
    foreach {name corner mode} {ff_func FF func ff_shift FF shift ss_shift SS shift ss_func SS func} {
        run_session $script ${prefix}_$name [dict create FLOW_REPAIR_FROM $from \
            FLOW_REPAIR_TO ${prefix}_$name FLOW_CORNER $corner FLOW_MODE $mode]
        set from ${prefix}_$name
    }
}

# Global routing on the top's layers
proc route_globally {congestion} {
    global routing_top level
    set top_layer $routing_top($level)
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    set_global_routing_layer_adjustment M2-$top_layer 0.25
    pin_access
    if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
        flow_error "global route: $message\ncongestion markers in $congestion"
    }
    estimate_parasitics -global_routing
}

# The next threshold of the same function, size and layout, so that a swap
# changes no wire: faster runs RVT, LVT, SLVT, and slower the other way.
# Registers and gates keep theirs.
proc next_threshold {master direction} {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
        return ""
    }
    set order {_R _L _SL}
    if {$direction eq "slower"} {
        set order [lreverse $order]
    }
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        if {[regsub "${from}\$" $master $to next]} {
            return $next
        }
    }
    return ""
}

# The combinational and buffer cells that drive a timing path's points,
# without the clock tree and the slices
proc path_cells {path block} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name $pin]
        set cut [string last / $name]
        if {$cut < 0} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match clkbuf* [$inst getName]]} continue
        lappend cells $inst
    }
    return $cells
}

# Swaps an instance to its next threshold in the direction given and
# returns the new cell's name, or "" when it has none
proc swap_threshold {inst direction} {
    set next [next_threshold [[$inst getMaster] getName] $direction]
    if {$next eq ""} {
        return ""
    }
    set new [[ord::get_db] findMaster $next]
    if {$new eq "NULL"} {
        return ""
    }
    $inst swapMaster $new
    return $next
}
