source [file join [file dirname [info script]] .. flow common.tcl]

read_db [file join $build_dir $::env(ECO_ROUTE_FROM).odb]
set reports [file join $build_dir reports]
file mkdir $reports

# WIRES
# The nets that the step before changed have lost their wires, and the rest
# keep theirs. With ECO_ROUTE_STRIP_ALL set (the fallback when that route
# fails), every signal wire is taken off and the router works from the
# guides: its first pass routes every net again either way.
set stripped 0
set unrouted 0
set strip_all [expr {[info exists ::env(ECO_ROUTE_STRIP_ALL)] && $::env(ECO_ROUTE_STRIP_ALL)}]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$strip_all && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    } elseif {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
    }
}
puts "wires taken off: $stripped nets; nets without wires before: $unrouted"

# DETAILED ROUTING
set stage $::env(ECO_ROUTE_TO)
set drc_report [file join $reports ${stage}_drc.rpt]
set violations [route_in_detail $drc_report [file join $build_dir logs ${stage}_maze.log]]
if {$violations} {
    write_stage ${stage}_failed
    flow_error "$violations router violations, see $drc_report"
}

write_stage $stage
