source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow pse_top session.tcl]

set eco_dir [file dirname [file normalize [info script]]]
set flow_copy [file normalize $::env(ECO_FLOW)]

# Every signal wire is taken off and the design is routed again from the
# guides, because an incremental route stopped on a pin without access point
# (DRT-1231) in every earlier build.
proc route_changed {from to} {
    global eco_dir
    run_session strip_nets.tcl strip_${to}_all [dict create FLOW_STRIP_FROM $from \
        FLOW_STRIP_TO ${from}_all FLOW_STRIP_ALL 1 FLOW_STRIP_PINS {}]
    run_session [file join $eco_dir route.tcl] $to [dict create ECO_ROUTE_FROM ${from}_all ECO_ROUTE_TO $to]
}

set resume [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) : ""}]
if {$resume ni {route swap buffer fix hold}} {
    # EGRESS BUS
    # Pins, port buffers and repeaters on the base's routed top, then a detailed
    # route, so that the rounds time the new wires as extracted.
    run_session [file join $eco_dir egress.tcl] egress {}
    route_changed egress egress_routed

    # TIMING ROUNDS
    # The flow's own rounds, run from a copy of flow/ beside a constraints
    # folder that holds the revision's SDC, because read_constraints reads the
    # folder next to the scripts.
    run_rounds egress_routed eco [file join $flow_copy pse_top eco_round.tcl]
}

if {$resume ni {swap buffer fix hold}} {
    # ROUTING AND TIMING AFTER
    # The rounds' nets are routed as the egress move was. The flow's ECO route
    # then finds every net wired, writes the stage and times it at SS.
    # ECO_RESUME=route starts here from the saved eco_ss_func.odb.
    route_changed eco_ss_func eco_routed
    run_session [file join $flow_copy pse_top eco_route.tcl] eco_route [dict create FLOW_REPAIR_FROM eco_routed]
}

if {$resume ni {buffer fix hold}} {
    # SLEW
    # The flow's swap, which also notes in eco.short whether setup or slew still
    # misses. ECO_RESUME=swap starts here from the saved eco.odb.
    run_session [file join $flow_copy pse_top slew_swap.tcl] slew_swap [dict create FLOW_SWAP_DB eco]

    # SECOND PASS
    # As the base's (flow/pse_top/eco.tcl): when the first pass ends short, the
    # rounds run again on the routed database and the top is routed from the
    # guides once more.
    if {[file exists [file join $build_dir eco.short]]} {
        run_rounds eco eco2 [file join $flow_copy pse_top eco_round.tcl]
        route_changed eco2_ss_func eco2_routed
        run_session [file join $flow_copy pse_top eco_route.tcl] eco_route_second [dict create FLOW_REPAIR_FROM eco2_routed]
    }

    # LAST SWAP
    run_session [file join $flow_copy pse_top slew_swap.tcl] slew_swap_second [dict create FLOW_SWAP_DB eco \
        FLOW_SWAP_SETUP 1]
}

# SLEW BUFFERS
# As the base's: a buffer halfway along each net still over the slew limit,
# then one more route from the guides and the last swap. ECO_RESUME=buffer
# starts here from the saved eco.odb. The revision buffers every pin over
# 300 ps, 20 ps under Liberty's limit, as the swaps read it: its last route
# in clean build 4 moved one wire by 5.4 ps past the limit, where the base's
# stayed under it.
proc buffer_count {stage} {
    global build_dir
    set in [open [file join $build_dir $stage.count]]
    set count [string trim [read $in]]
    close $in
    return $count
}

# Slew buffers at LIMIT (ps, or liberty) into STAGE; when there are any,
# every wire comes off for a route from the guides into ROUTED, and the
# flow's ECO route and last swap follow, logged with SUFFIX.
proc buffer_and_route {log limit stage routed suffix} {
    global flow_copy
    run_session [file join $flow_copy pse_top slew_buffer.tcl] $log [dict create FLOW_BUFFER_DB eco \
        FLOW_BUFFER_LIMIT $limit FLOW_BUFFER_TO $stage]
    if {[buffer_count $stage] > 0} {
        route_changed $stage $routed
        run_session [file join $flow_copy pse_top eco_route.tcl] eco_route_$suffix [dict create \
            FLOW_REPAIR_FROM $routed]
        run_session [file join $flow_copy pse_top slew_swap.tcl] slew_swap_$suffix [dict create FLOW_SWAP_DB eco \
            FLOW_SWAP_SETUP 1]
    }
}

if {$resume ni {fix hold}} {
    buffer_and_route slew_buffer 300 eco_buffered eco_buffered_routed buffered
}

# LAST SLEW FIX
# Every route from the guides moves every wire, by up to 42 ps of slew on
# the revision's long nets in clean build 4, so a pin can pass Liberty's
# limit after the last buffers: u_dispatch/slice_flit[203]/D read 332.77 ps
# there, after 300 ps or less before that route. A pin over Liberty's limit
# (as sign-off reads it, without the 300-ps margin) gets a buffer as above,
# and the top is routed from the guides once more. A route of only the new
# buffers' nets, the rest keeping their wires, stopped twice on DRT-1231
# (a pin without access point) on pins that nothing had changed. When a pin
# still misses after this, the revision is left for sign-off to judge.
# ECO_RESUME=fix starts here.
if {$resume ne "hold"} {
    buffer_and_route slew_fix liberty eco_fixed eco_fixed_full full
}

# HOLD AFTER THE LAST ROUTE
# As the base's: cells of paths short of hold at FF take a slower threshold
# of the same layout (flow/pse_top/hold_swap.tcl). ECO_RESUME=hold starts
# here.
foreach {mode fresh} {func 1 shift 0} {
    run_session [file join $flow_copy pse_top hold_swap.tcl] hold_swap_$mode [dict create FLOW_SWAP_DB eco \
        FLOW_HOLD_STEP hold FLOW_MODE $mode FLOW_HOLD_FRESH $fresh]
}
run_session [file join $flow_copy pse_top hold_swap.tcl] hold_swap_setup [dict create FLOW_SWAP_DB eco \
    FLOW_HOLD_STEP setup FLOW_HOLD_FRESH 0]

# FILL AND GDS
run_session [file join $flow_copy finish.tcl] finish [dict create FLOW_FINISH_FROM eco]
