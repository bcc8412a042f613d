source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] session.tcl]

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set stage $::env(FLOW_REPAIR_TO)
set from [file join $build_dir $::env(FLOW_REPAIR_FROM).odb]

# PARASITICS
# Extracted in a session of its own, which leaves the wires as routed
set spef [file join $build_dir ${stage}.spef]
extract_session $from $spef ${stage}_extract

read_db $from
read_timing $corner [expr {$mode eq "shift"}]
set_parasitics
set_top_dont_use
read_spef $spef
set reports [file join $build_dir reports]
file mkdir $reports

# CONSTRAINTS
# As sign-off reads them, with scan_en held by the mode's case analysis
set ::clock_tree_built 1
read_constraints $mode 0

puts "$mode at $corner before the round"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# A round repairs when a slack is under its margin, not only when it is
# negative: a round that found +0.12 ps of hold at FF and repaired nothing
# left -0.09 ps at sign-off (ECO revision, rehearsal on top back end 4).
# Detailed routing after the rounds moves hold slack by a few ps, so hold
# gets a margin of 8 ps, and setup 5 ps.
set eco_hold_margin 8
set eco_setup_margin 5
set setup_round [expr {$corner eq "SS" && $mode eq "func"}]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {$setup_round && ([sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]) > 0}]
set hold_short [expr {$hold_slack < $eco_hold_margin}]
set setup_short [expr {$setup_round && $setup_slack < $eco_setup_margin}]

# INPUT PORTS
# A path from an input port counts from the mean clock arrival, and the
# fabric input registers are clocked after it, so such a path holds by
# its wire and a chain of buffers, all in RVT, the slowest threshold that
# the top uses. The hold swap after the last route can only slow a cell
# down, so it cannot mend these paths when that route moves their wires.
# Their setup budgets leave hundreds of ps, so at FF they get a margin of
# their own, input_hold_margin, met by buffers ahead of the endpoint
# (below).
set input_hold_margin 20
set input_ports [all_inputs -no_clocks]
proc input_hold_paths {margin} {
    find_timing_paths -path_delay min -from $::input_ports -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1
}
set input_short [expr {$corner eq "FF" && [llength [input_hold_paths $input_hold_margin]] > 0}]
if {!$hold_short && !$setup_short && !$electrical && !$input_short} {
    puts "nothing to repair"
    write_stage $stage
    exit 0
}

# CONNECTIVITY BEFORE
# Pins and places of every signal net, so that the nets that the repair
# touched lose their wires and are routed again.
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
                [[$inst getMaster] getName]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set before [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
set_routing_layers -signal M2-$routing_top($level) -clock M4-$routing_top($level)
set_global_routing_layer_adjustment M2-$routing_top($level) 0.25
global_route -start_incremental
if {$electrical} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$setup_short} {
    repair_timing -setup -setup_margin $eco_setup_margin -verbose
}
if {$hold_short} {
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
}

# Each pass gives every input path still under input_hold_margin one
# RVT buffer ahead of its endpoint, beside the endpoint's cell; the new
# nets are timed without wires until they are routed.
proc free_input_buffer {block prefix} {
    while 1 {
        incr ::input_buffer_index
        set name $prefix$::input_buffer_index
        if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} {
            return $name
        }
    }
}
if {$corner eq "FF"} {
    set ::input_buffer_index 0
    set block [ord::get_db_block]
    set input_buffers 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        set paths [input_hold_paths $input_hold_margin]
        if {![llength $paths]} break
        set endpoints [dict create]
        foreach path $paths {
            set pin [get_property $path endpoint]
            dict set endpoints [get_full_name $pin] $pin
        }
        puts [format "input hold pass %d: %d endpoints under %.0f ps, worst %.2f ps" $pass [dict size $endpoints] \
                  $input_hold_margin [get_property [lindex $paths 0] slack]]
        dict for {endpoint pin} $endpoints {
            set cut [string last / $endpoint]
            set inst [$block findInst [string map {[ \\[ ] \\]} [string range $endpoint 0 [expr {$cut - 1}]]]]
            set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $endpoint [expr {$cut + 1}] end]]}]
            if {$iterm eq "NULL"} {
                flow_error "input hold: no pin $endpoint in the database"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            set name [free_input_buffer $block ${stage}_in_hold]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [dbu_to_um $x] [dbu_to_um $y]] -buffer_name $name -net_name ${name}_net
            incr input_buffers
        }
    }
    set left [input_hold_paths $input_hold_margin]
    puts [format "input hold: %d buffers; %d input paths under %.0f ps, worst %s" $input_buffers [llength $left] \
              $input_hold_margin [expr {[llength $left] ? [format "%.2f ps" [get_property [lindex $left 0] slack]] : "none"}]]
}
# Only new and resized cells move. Legalizing the whole routed design
# shifted thousands of cells by a site or two and sent 4,095 nets back to
# the router for 28 hold buffers.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets to route again: $rerouted"
global_route -end_incremental

write_stage $stage
