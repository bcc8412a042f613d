source [file join [file dirname [info script]] .. flow common.tcl]

read_db [file join $build_dir $::env(ECO_ROUTE_FROM).odb]
set reports [file join $build_dir reports]
file mkdir $reports

# WIRES
# The nets that have lost their wires (every signal net, or only the nets
# of the last slew fix) are routed from the guides; the rest keep theirs.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
    }
}
puts "nets without wires before the route: $unrouted"

# DETAILED ROUTING
set stage $::env(ECO_ROUTE_TO)
set drc_report [file join $reports ${stage}_drc.rpt]
set violations [route_in_detail $drc_report [file join $build_dir logs ${stage}_maze.log]]
if {$violations} {
    write_stage ${stage}_failed
    flow_error "$violations router violations, see $drc_report"
}

write_stage $stage
