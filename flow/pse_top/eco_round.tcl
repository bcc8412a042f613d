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
if {!$hold_short && !$setup_short && !$electrical} {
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
