# Sessions that may fail, for the post-route routes of the top's ECO stage
# and of the ECO revision. Sourced after session.tcl.

# A step in an openroad session of its own, with settings passed as
# environment variables: returns whether the session ended without error.
proc session_ends_well {script log settings} {
    global build_dir
    dict for {name value} $settings {
        set ::env($name) $value
    }
    set log [file join $build_dir logs $log.log]
    expr {![catch {exec openroad -no_init -no_splash -exit -threads [ord::thread_count] -log $log \
        [file join $::top_flow_dir $script] >@ stdout 2>@ stderr}]}
}

# Detailed routing of a routed database whose changed nets have lost their
# wires. The router can stop with DRT-1231 (a pin without access point) on
# a net that it ripped up but that nothing had changed, as it did on
# u_regs/gen_slice[0].drop_header[19] at the top twice (clean build 2).
# The wires of the nets named in such errors are then taken off as well,
# and the route runs again, at most twice in all: in clean build 2 each of
# three attempts stopped on a new pin (u_regs/gen_slice[0].drop_header[19]/D,
# u_dispatch/slice_flit[423]/D, u_ingress_port0/entry[5][155]/SE), about
# 25 minutes in, so the callers then take every wire off and route from
# the guides. The settings name
# the database read (from_key) and the rest; returns the database routed
# from, or an empty string if the route failed for another reason or
# twice.
proc route_until_access {script log from_key from settings} {
    global build_dir
    for {set attempt 1} {$attempt <= 2} {incr attempt} {
        set name [expr {$attempt == 1 ? $log : "${log}_$attempt"}]
        dict set settings $from_key $from
        if {[session_ends_well $script $name $settings]} {
            return $from
        }
        set in [open [file join $build_dir logs $name.log]]
        set found [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $in]]
        close $in
        set pins [lsort -unique [lmap {match pin} $found {set pin}]]
        if {![llength $pins]} {
            return ""
        }
        puts "$name: no access point on [join $pins {, }]; their nets lose their wires"
        run_session strip_nets.tcl strip_${log}_$attempt [dict create FLOW_STRIP_FROM $from \
            FLOW_STRIP_TO ${from}_strip$attempt FLOW_STRIP_PINS $pins FLOW_STRIP_ALL 0]
        set from ${from}_strip$attempt
    }
    return ""
}
