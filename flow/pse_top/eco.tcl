source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] session.tcl]

# TIMING ECO
# Rounds on the routed database with extracted parasitics, one corner and
# mode a session as sign-off times them. Each round legalizes its new cells
# and strips the wires of the nets that it touched, and one detailed route
# follows the last. Nets stripped by an earlier round are timed without
# wires in the later ones, which reads them a little fast.
set resume [expr {[info exists ::env(FLOW_ECO_RESUME)] ? $::env(FLOW_ECO_RESUME) : ""}]
if {$resume ni {swap buffer hold}} {
    run_rounds route eco
    # Every signal wire is then taken off and the top is routed again from the
    # guides. An incremental route of the touched nets stopped on a pin without
    # access point (DRT-1231) about 25 minutes in, in every earlier build, on
    # nets that no round had changed.
    run_session strip_nets.tcl strip_all [dict create FLOW_STRIP_FROM eco_ss_func \
        FLOW_STRIP_TO eco_ss_func_all FLOW_STRIP_ALL 1 FLOW_STRIP_PINS {}]
    run_session eco_route.tcl eco_route_all [dict create FLOW_REPAIR_FROM eco_ss_func_all]
}

if {$resume ni {buffer hold}} {
    # SLEW
    # Drivers near Liberty's slew limit after the route take their LVT cell,
    # whose layout is the same (flow/pse_top/slew_swap.tcl). The session notes
    # in eco.short whether setup or slew still misses. FLOW_ECO_RESUME=swap
    # starts here from the saved eco.odb.
    run_session slew_swap.tcl slew_swap [dict create FLOW_SWAP_DB eco]

    # SECOND PASS
    # The rounds time the nets that an earlier round touched without wires, and
    # the route from the guides moves every wire, so the first pass can end
    # short: the base of clean build 4 read -55.3 ps of setup at SS and two
    # slews over the limit after it. Then the same rounds run again on the
    # routed database, whose nets all have wires, and every wire comes off for
    # one more route from the guides.
    if {[file exists [file join $build_dir eco.short]]} {
        run_rounds eco eco2
        run_session strip_nets.tcl strip_second [dict create FLOW_STRIP_FROM eco2_ss_func \
            FLOW_STRIP_TO eco2_ss_func_all FLOW_STRIP_ALL 1 FLOW_STRIP_PINS {}]
        run_session eco_route.tcl eco_route_second [dict create FLOW_REPAIR_FROM eco2_ss_func_all]
    }

    # LAST SWAP
    # Slew drivers and the cells of paths that miss setup at SS take their next
    # faster threshold of the same layout.
    run_session slew_swap.tcl slew_swap_second [dict create FLOW_SWAP_DB eco FLOW_SWAP_SETUP 1]
}

# SLEW BUFFERS
# A pin still over the slew limit gets a buffer halfway along its net
# (flow/pse_top/slew_buffer.tcl), and the top is routed once more from the
# guides, with the last swap after it. FLOW_ECO_RESUME=buffer starts here
# from the saved eco.odb.
if {$resume ne "hold"} {
    run_session slew_buffer.tcl slew_buffer [dict create FLOW_BUFFER_DB eco]
    set in [open [file join $build_dir eco_buffered.count]]
    set buffers [string trim [read $in]]
    close $in
    if {$buffers > 0} {
        run_session strip_nets.tcl strip_buffered [dict create FLOW_STRIP_FROM eco_buffered \
            FLOW_STRIP_TO eco_buffered_all FLOW_STRIP_ALL 1 FLOW_STRIP_PINS {}]
        run_session eco_route.tcl eco_route_buffered [dict create FLOW_REPAIR_FROM eco_buffered_all]
        run_session slew_swap.tcl slew_swap_buffered [dict create FLOW_SWAP_DB eco FLOW_SWAP_SETUP 1]
    }
}

# HOLD AFTER THE LAST ROUTE
# Nothing after the last route repairs hold, so the cells of a path short
# of it at FF take a slower threshold of the same layout, and a swap that
# leaves its path short of setup at SS is taken back
# (flow/pse_top/hold_swap.tcl). FLOW_ECO_RESUME=hold starts here.
foreach {mode fresh} {func 1 shift 0} {
    run_session hold_swap.tcl hold_swap_$mode [dict create FLOW_SWAP_DB eco FLOW_HOLD_STEP hold \
        FLOW_MODE $mode FLOW_HOLD_FRESH $fresh]
}
run_session hold_swap.tcl hold_swap_setup [dict create FLOW_SWAP_DB eco FLOW_HOLD_STEP setup FLOW_HOLD_FRESH 0]
